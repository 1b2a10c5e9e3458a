Third whole sign-off runs of both levels
========================================

Both levels were rebuilt from the files of commit 1b04ea3 and run whole with ``--record``, the lane first::

    SIGNOFF PASS ebe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ebe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lane's run took 10 minutes with 8 cores, and the top's 36 minutes, 30 of them in DRC. Both ``die_area_um2`` goals of the locked limits pass (``goals`` 2 of 2 at each level). Flat timing, the drop split and the drop model's convergence were run on these two runs (``top_column_clock``, ``top_drop_pieces``).

What changed since ``top_signoff_second``
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - Cause
     - Fix
     - Now
   * - Column clock balance (flat)
     - column 3 -17.9 ps at SS
     - the tree matched an estimate of the lanes' insertion, at SS only
     - the lane's views report its registers' insertion at each corner, and the tree matches both (``top_column_clock``)
     - within 6 ps at SS and FF
   * - ``span_ready`` window
     - top +2.75 ps setup, +0.37 ps hold after a hold ECO; flat -3.9 ps
     - the lane's budget left out the top's clock derates
     - the lane's budget takes them: 380 ps and -20 ps (``span_ready_window``)
     - top +11.8 ps setup, +10.9 ps hold at the pins, no ECO buffer; flat +10.5 and +17.3 ps
   * - Lane drop
     - 0.54% on VSS on the first build with the new budget (limit 0.5%)
     - a clock leaf buffer at a row's end beside an SRAM, fed along thin rails to M5 via stacks 2.7 um apart
     - M5 strap pitch 1.35 um (flow/ebe_lane/pdn.tcl)
     - 0.19%
   * - Global-route overflow
     - 1 track
     - the spine's middle rows beside the column clock clusters (``top_overflow``)
     - inner clock nets on M5 to M7
     - 2 tracks, still open

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup at SS, worst
     - +10.1 ps (``span_ready`` at its 380 ps budget)
     - +11.8 ps (``span_ready`` of lanes 2 and 6)
   * - Hold, worst of SS and FF
     - +8.0 ps
     - +6.9 ps (a lane FIFO's scan path at FF)
   * - Power on the workload
     - 64.4 mW, 51.3 mW of it in the SRAMs
     - 526.2 mW with the lanes
   * - Static drop, VDD and VSS
     - 0.19%
     - 1.03% and 1.07%
   * - Placed cells
     - 33,725
     - 45,569 (315,369 with 8 lanes)
   * - Outline
     - 168.318 x 85.32 um (14,361 um2), 66.0%
     - 706.428 x 204.93 um (144,768 um2)
   * - Router violations, DRC
     - 0, 0
     - 0, 0
   * - Mutants caught, all and control
     - 100%, 95%
     - pass

The drop split (scripts/ir_split.py) gives VDD 0.188% + 1.032% = 1.22% and VSS 0.191% + 1.069% = 1.26%, against 3% on each rail. The merger loop at SS on the routed, extracted lane, from the re-sort's output register (scripts/eco_loop_timing.tcl): into ``in_ready`` +78.9 ps, ``emit_valid`` +105.4 ps, ``reopened`` +154.7 ps, which are the paths through the gap compare that the late change lengthens. The loop's other paths from that register keep less than 60 ps: ``winding`` +55.6 ps and the span state (``width_ok``) +37.8 ps. From merger register to merger register the loop keeps +87.7 ps (scripts/routed_timing.tcl).

Not judged: antennas (the kit has none), faults (none listed), frozen and rebuilt (nothing is frozen in the base revision). The SRAMs' timing and power rest on typical-only views and are estimates.
