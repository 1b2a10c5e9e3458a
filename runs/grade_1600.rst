The 1.6 GHz grade
=================

The 1.6 GHz grade (``ebe_lane_1600``, ``ebe_top_1600``) is the base revision's RTL built again at a ``clk`` period of 625 ps, in the same outlines, floorplan, pins, SRAM placement, power grid and clock structure. Its settings are in constraints/grades/ebe_lane_1600.mk and ebe_top_1600.mk, and ``make GRADE=1600`` builds it into build/ebe_lane_1600 and build/ebe_top_1600.

The 1.5 GHz layouts at 625 ps
-----------------------------

The 1.5 GHz lane and top of this session's build (the layouts of release 1.1, rebuilt from 44a85f7 with an identical lane DEF) were timed at SS against the grade's constraints by scripts/grade_paths.tcl, which sorts the paths that miss by the units where they start and end.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints under 0 ps
     - Worst
     - Example
   * - lane: ``span_ready`` into the span merger
     - 99
     - -31.6 ps
     - ``span_ready`` -> ``u_merger.spare_data[15]``
   * - lane: inside the re-sort (sorting network, line table)
     - 48
     - -18.1 ps
     - ``u_resort.pass_active`` -> ``u_resort.u_lines.repeat_slot[0]``
   * - lane: inside the stepper
     - 2
     - -11.2 ps
     - ``u_stepper.active_capture_bank`` -> ``u_stepper.take_active``
   * - lane: inside the ingress
     - 1
     - -10.4 ps
     - ``u_ingress.skid_read_pointer`` -> ``u_ingress.bin_count[8]``
   * - lane: re-sort into the merger loop
     - 1
     - -3.9 ps
     - ``u_resort.out_data[3]`` -> ``u_merger.width_ok``
   * - lane: skid into re-sort, ingress into stepper
     - 4
     - -2.6 ps
     - ``u_skid.out_data[30]`` -> ``u_resort.u_lines.open_ready``
   * - top: ``span_ready`` ports into the lanes' pins
     - 8
     - -21.9 ps
     - ``span_ready[2]`` -> ``u_lane[2]/span_ready``
   * - top: ``rec_data`` into the record ingress
     - 51
     - -14.6 ps
     - ``rec_data[95]`` -> ``u_ingress.main_data[92]``
   * - top: ``line_start`` and ``rec_valid``
     - 3
     - -3.4 ps
     - ``line_start[1]`` -> ``u_deadline.g_head[1].strobe``

No SRAM path misses. The worst SRAM write path (``u_stepper`` into the AET1 macro's write data) keeps +73.8 ps and no read path comes within 200 ps, because every SRAM is registered at both ends and its clock leads the registers by about 45 ps at SS. The merger loop keeps +87.7 ps register to register, and its worst entry from the re-sort misses by 3.9 ps. The lane's spine-facing ports keep more than 67 ps at the grade's budget of 302.5 ps. The spine's column stages keep more than 40 ps at the top.

Plan
----

Every class that misses is a few tens of picoseconds short, on paths of LVT cells that repair had sized for 666.7 ps. The plan was therefore to let repair choose SLVT where a path needs it, through the flow's own repair after placement, after the tree and at global routing, which changes a cell's threshold voltage in place (the grade's ``GRADE_USE_VT = LVT SLVT``). Synthesis stays LVT and times the netlist at 625 ps. The clock structure, the SRAM branch and the skew aims are those of 1.5 GHz, since no class comes from skew. Each step was judged at placement and global route before routing.

Lane
----

The lane met 625 ps at the first attempt, with the flow's settings of 1.5 GHz and the grade's settings alone (``make lane-final lane-views GRADE=1600``, about 2 minutes to the final database): +2.4 ps of setup at SS and +9.1 ps of hold at FF, with 2,630 of its 34,242 cells in SLVT (7.7%), and a whole sign-off run passed on it. Its placement check then failed one target: repair had built the scan enable's tree of larger buffers, with up to 66 loads on a net against 64::

    FAIL  scan_en reaches 7781 SE pins through 167 buffers, at most 66 loads on a net

The 1.5 GHz lane's tree has 323 buffers and at most 40 loads a net. The grade's flow now caps every net at 64 loads (``FLOW_MAX_FANOUT`` in the grade's settings, read by the lane's flow constraints), which repair honours on every net, ``span_ready``'s and the scan enable's included. The capped lane gives 331 buffers and at most 64 loads on the scan enable, and it is also faster, since ``span_ready``'s 100 loads are now split too:

.. list-table::
   :header-rows: 1

   * - Figure
     - First build
     - Fanout capped at 64
   * - Setup at SS (flow / sign-off)
     - +2.4 / +2.4 ps
     - +10.9 / +10.9 ps
   * - Hold at FF (flow / sign-off)
     - +9.1 / +9.1 ps
     - +4.9 / +4.9 ps
   * - Merger loop, register to register
     - +101.3 ps
     - +97.5 ps
   * - Cells, SLVT
     - 34,242, 2,630 (7.7%)
     - 33,967, 1,761 (5.2%)
   * - Scan enable tree
     - 167 buffers, 66 loads a net
     - 331 buffers, 64 loads a net
   * - Power (sign-off)
     - 68.5 mW
     - 68.6 mW

Counted by the unit whose registers each SLVT cell feeds (scripts/slvt_units.py), the capped lane's SLVT cells sit where the 625 ps reading found the misses:

.. list-table::
   :header-rows: 1

   * - Unit
     - SLVT cells
     - Share of the lane's SLVT cells
   * - ``u_resort`` (sorting network, merge, ring, line table)
     - 931
     - 52.9%
   * - ``u_merger``
     - 240
     - 13.6%
   * - ``u_config``
     - 224
     - 12.7%
   * - ``u_stepper``
     - 194
     - 11.0%
   * - ``u_bias``
     - 106
     - 6.0%
   * - ``u_ingress``, ``u_skid`` and the lane's own registers
     - 66
     - 3.7%

The whole sign-off run of the capped lane passed (``signoff run signoff/ebe_lane_1600.toml --record`` on 2026-12-24, 8 threads, about 16 minutes)::

    SIGNOFF PASS ebe_lane_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_crossings_per_kcycle=924 ... power_mw=68.562 period_ns=0.625 setup_slack_ns=0.0109 hold_slack_ns=0.004868

Its figures are recorded in runs/signoff.csv. The equivalence checker proves its routed netlist equal to the RTL (17 s).

Top
---

The top met timing at the first attempt too (+19.6 ps of setup at SS), but its global route ended with one track of overflow in column 2's lane FIFO, at (399.0, 108.3) um, where the FIFO's storage registers and read multiplexers stand between two of the spine's strap bands. Every edge over its adjusted capacity still had free tracks, and detailed routing left no violation, but the project's route check fails any overflow. Four attempts were judged at global route:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reason
     - Overflow at the end of global route
   * - The 1.5 GHz top's settings
     - First build
     - 1 track at (399.0, 108.3), column 2's FIFO
   * - Regions at 75% of their density, not 80%
     - The grade's repair adds cells in the spine
     - 7 tracks, at (214.3, 103.7), column 1's FIFO
   * - Strap bands at 30% density, not 25%
     - The edge lies between two bands, which push cells into the 4 um between them
     - 4 tracks, at (208.6, 114.0), column 1's FIFO
   * - The 1.5 GHz settings, with the balanced ``hclk`` tree of this release
     - The ``hclk`` mend changes the top's tree and placement
     - 0
   * - Column clock aims of 4 ps at SS and FF, not 8 and 6, on the balanced ``hclk`` tree
     - The grade's columns stood 3.6 to 5.6 ps after their lanes at SS in flat timing
     - 2 tracks, at (396.7, 103.7), column 2's FIFO

Each change moved the crowding from one column's FIFO to another's rather than removing it, which shows that the lane FIFOs of columns 1 and 2 lie near the limit of the spine's M2 at both grades. The settings kept are the fourth row's: the 1.5 GHz settings on the balanced ``hclk`` tree, with column aims of 8 and 6 ps, which the grade's routed figures hold within the 10 ps limit (below). Built again on the capped lane, that top also ends global routing with no overflow, though its last round but one still had 6 tracks over.

The top's 50,143 cells hold 3,027 SLVT cells (6.0%). By the unit that they feed: 1,480 the eight lane FIFOs, 424 the record ingress, 350 the spine's stages, 324 the lanes' input pins, 273 the configuration fabric and 176 the rest.

Sign-off and scripts
--------------------

Each figure below comes from the final layouts of this revision, built from commit a431b54: the capped lane and the top built on its views (the later commits rebuild the same top DEF byte for byte). None of these runs had the release bars.

.. code-block:: text

   SIGNOFF PASS ebe_lane_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ebe_top_1600: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures (top): bench_crossings_per_kcycle=908 ... power_mw=561.25 period_ns=0.625 setup_slack_ns=0.02422 hold_slack_ns=0.00369
   ir_split: VDD 0.200% + 1.055% = 1.255%, VSS 0.203% + 1.010% = 1.213%, pass
   flat_timing: func SS setup all worst +16.6 ps, func FF hold all worst +4.0 ps, pass
   scan_shift: lane 4 chains of 1,934 flops PASS; top clk 72,564 and hclk 131 scan flops PASS
   equivalence: ebe_lane PASS in 17 s; ebe_top PASS in 8 s
   check_floorplan: all pass (lane: scan_en through 331 buffers, at most 64 loads on a net); check_top_floorplan: all pass
   check_route: lane +10.9 / +4.9 ps, top +24.2 / +3.7 ps in the flow's routed timing, no overflow, no router violation
   make handoff-views HANDOFF_REVISIONS=grade1600:
   readback: grade1600 ebe_lane func SS: setup +11.50 ps, hold +21.37 ps; func FF: hold +4.77 ps; PASS, 4 sessions
   readback: grade1600 ebe_top func SS: setup +24.74 ps, hold +16.38 ps; func FF: hold +4.41 ps; PASS, 4 sessions
   handoff: every read-back passed (grade1600)

Both runs were made with ``--record`` and their figures are in runs/signoff.csv. The reset check is of the RTL, which the grade shares with the base revision.

Flat timing (``make flat-timing GRADE=1600``) reads the worst setup inside the lanes (+16.6 ps, the re-sort's merge in lane 6) and the worst hold on a crossing into a lane at FF (+4.0 ps). The clock arrival across the hierarchy, each column's registers less its two lanes' registers, in mean:

.. list-table::
   :header-rows: 1

   * - Column
     - SS
     - FF
   * - 0 (lanes 0 and 4)
     - +3.3
     - -3.1
   * - 1 (lanes 1 and 5)
     - +3.6
     - +1.8
   * - 2 (lanes 2 and 6)
     - +3.6
     - -0.7
   * - 3 (lanes 3 and 7)
     - -1.8
     - -1.2

Before the ``hclk`` mend and the lane's fanout cap, the grade's first top read +3.6 to +5.6 ps at SS and -1.5 to +5.4 ps at FF with the same aims. The ``hclk`` registers of the grade's top arrive within 17.1 ps of each other at SS (93.6 to 110.7 ps), less evenly than in the 1.5 GHz top (5.4 ps), and the reference register lies 0.4 ps from their mean at both corners. Against the mean the AHB-Lite ports keep input hold of +16.0 ps at FF and +39.2 ps at SS, input setup of +400.9 ps at SS and output hold of +33.6 ps at FF, in both modes (``make top-hclk-ports GRADE=1600``).

Layouts
-------

.. image:: lane_route_1600.png

.. image:: top_route_1600.png

The grade's routed lane and top, drawn from the layouts signed off above. Their DEFs have the sha256 sums 77cde0b7... (lane) and 0770a851... (top). runs/top_route.png shows the 1.5 GHz top of this revision, with the balanced ``hclk`` tree (DEF f190b6cb...).

Open
----

* No run of this grade had the release bars. The 1.2 release run is to give them.
* The top's global route passes with little room: at both grades the lane FIFOs of columns 1 and 2 are the spine's tightest M2, and small changes to the top move a track or two of overflow between them.
* The grade's merger loop is reported, not held to the 60 ps reserve, since the grade carries no late change.
