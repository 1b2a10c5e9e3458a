Top: the ports at a core reset, and hresetn at the bridge
=========================================================

The top bench's ``resets`` and ``deadline`` runs failed on the RTL of release 1.2 once the bench judged the ports from the second edge of every core reset. Edges are counted from the first ``clk`` edge that samples ``rst_n`` low. With a pulse of 3.1 periods (``rst_n`` falling half a period before edge 0 and rising 0.6 of a period after edge 2), ``rec_ready`` was still high at edges 2 and 3, the beat taken at edge 3 was cleared from the ingress skid with the stretched reset, and the lanes of the last column offered spans up to edge 8 for lines that the reset discards. A mid-cycle ``hresetn`` assertion made the bridge's ``start`` fall between ``hclk`` edges.

Cause
-----

``rec_ready`` was a register of the record ingress cleared by the stretched reset, one register behind the synchronizer, so it fell at edge 3 and was still high there. A lane's span registers are cleared through the synchronizer, the stretched reset, one register for each column to the west, the lane's pin copy and the lane's own reset register, so the ``span_valid`` of column ``c`` fell at edge 5 + ``c``. The slave formed ``start`` with a term of the raw ``hresetn``. ``start`` is the request flop's D input and, on another path, the enable of the request word's clock gate, so an assertion between edges could set the request while the gate kept the previous access's word, which the core side would then run again.

Bench lines on the release 1.2 RTL (``+test=resets``, 43 errors, BENCH FAIL)::

    ERROR cycle 24769: the bridge's start went to 0 at 16496.420 ns, 0.625 ns after the last rising hclk edge, with hresetn 0
    ERROR cycle 26264: in reset: rec_ready 1, span_valid 10101010
    ERROR cycle 26270: in reset: rec_ready 0, span_valid 10001000
    ERROR cycle 26398: lane 0 span 1151: expected span 256.0 to 512.0 class 1 (208000400000), seen line end 7 (800038000000)

Fix
---

- ``rec_ready`` is the ingress's ready register gated by the core reset synchronizer's output, so it is low from edge 2.
- Each lane's ``span_valid`` is gated in the top by a synchronizer of its own beside the span port and by a register that reopens the port only after the lane's column reset has fallen and risen again. A register of the column is the nearest point that knows the lane has been reset: the first trial took ``core_busy`` from the west end instead, and placed timing found that path 312.3 ps short of a cycle to lane 7.
- ``start`` comes from ``hclk`` registers alone.

With this RTL the ``resets`` and ``deadline`` runs pass at 8 lanes, and with cases generated for 5 lanes (``-G LANES=5``).

Layout
------

The span ports' gates must stand between the lane's span pins and the port, in the 4 um margin at the die edge. Each gets a placement region there, 4 um either side of the lane's ``span_valid`` pin (11 cells a lane). The top was placed and routed again at both grades on the unchanged lane views. Global routing had little room beside lane 4's FIFO clock gates, where the gated clocks' inner nets ran on M6, their only horizontal layer. Each attempt was judged at global route:

.. list-table::
   :header-rows: 1

   * - Attempt
     - 1.5 GHz overflow
     - 1.6 GHz overflow
     - Result
   * - Gates without a region
     - 3 tracks (M6, x 90 to 92 um)
     - 0
     - The 32 registers went into the spine between the columns' regions. Not kept.
   * - The same, M6 keeps back 5% of its tracks, not 10%
     - 3 tracks, the same edges
     - not run
     - M6's resource rose by 0.2%. Reverted.
   * - Gates in their margin regions
     - 0
     - 15 tracks (M6, x 92 to 106 um)
     - Kept, with one of the two below
   * - Spine regions filled to 75%, not 80% (scratch build)
     - 0, FF hold +1.9 ps
     - 0, FF hold +3.7 ps
     - Not kept
   * - Clock inner nets on M4 to M7, not M5 to M7 (scratch build)
     - 0, setup +20.8 ps, FF hold +7.2 ps
     - 0, setup +19.5 ps, FF hold +3.2 ps
     - Kept

The inner clock nets had left M4 when a track of M4 overflowed beside the FIFO clock gates (``top_overflow``), before the spine's strap bands and wider regions spread that logic. With those in place M4 takes them again without overflow.

A failed check used to pass when make ran again: the route check writes its report as it runs, make kept the report of the failed run, and the next ``make top-final`` of the same layout returned success. The Makefile now deletes a target whose recipe failed (``.DELETE_ON_ERROR``), and the 1.6 GHz top's failed route check above was deleted so.

The four-state reset check now asserts ``hresetn`` a quarter period before an ``hclk`` edge, in the first data-phase cycle of a core read, and fails if the bridge's ``start`` changes other than on a rising ``hclk`` edge. On a copy of the slave that forms ``start`` with ``hresetn`` it failed::

    ERROR: tools/sim/reset_check_top.sv:207: burst: the bridge's start went to 0 at 85.326 ns, 0.781 ns after a rising hclk edge, with hresetn 0

The top bench first probed ``start`` itself and overrode the top's ``LANES`` for runs at 5 lanes. The sign-off's design check failed both (``bench/parameters``, ``bench/inside``) in the first release run, of b5619fc, which was stopped there. The bench now reaches the design through its ports only, and the 5-lane runs were made once by hand, on cases generated for 5 lanes and a copy of the bench with ``LANES`` set to 5. They are not part of any make target.

Sign-off
--------

``make release NUM_CORES=14`` from a clean clone of f8bd5d4, with the locked limits beside it, ran from 01:02 to 02:52 UTC on 2026-12-25 and was stopped after the base revision, since the changed revision and the grade would have run past the session's time. The clone's layouts are the same, byte for byte in their DEFs, as this checkout's build (1.5 GHz top a6d1fbeb..., 1.6 GHz top a54f9fae..., 1.6 GHz lane 77cde0b7...), from which runs/top_route.png and runs/top_route_1600.png were drawn.

.. code-block:: text

   == base
   SIGNOFF PASS ebe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       17 of 19 items passed, 0 s
           fail excepted_endpoints: 33458, recorded as 33330 (within 0.02)
           fail wire_length_um: 3.7906e+05, recorded as 3.7009e+05 (within 7.4e+03)
   SIGNOFF FAIL ebe_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   ir_split: pass
   flat_timing: pass
   scan_shift: lane clk 7736 scan flops, 4 chains of 1934, PASS; top clk 72596 and hclk 131 scan flops, PASS
   equivalence: ebe_lane: PASS in 35 s
   equivalence: ebe_top: PASS in 19 s
   reset check: ebe_lane PASS, ebe_top PASS
   signoff: base revision failed; signoff run signoff/ebe_top.toml -j 14 --release

Every other check of the base top passed with the release bars, crossings (10 items, the span ports' synchronizers among them), coverage, mutants (29 of 30 and 20 of 20) and DRC among them. The top's run took 71 minutes, 53 of them in DRC, against 23 to 26 in release 1.2, with the grade's layout running beside it for its last 20 minutes. The record's two figures were renewed by ``signoff run signoff/ebe_top.toml --only routing,exceptions --record`` on the same layout, and the whole run was made again with the renewed record (below).

.. list-table:: The base top, before (release 1.2) and after
   :header-rows: 1

   * - Figure
     - Release 1.2
     - f8bd5d4
   * - Setup at SS, worst (ps)
     - +23.0
     - +20.8
   * - Hold at FF, worst (ps)
     - +3.3
     - +7.2
   * - Power (mW)
     - 526.25
     - 526.68
   * - Placed cells of the top
     - 47,032
     - 48,995
   * - Drop split, VDD and VSS (lane + top)
     - 1.183% and 1.153%
     - 1.272% and 1.181%
   * - Flat timing, setup at SS and hold at FF (ps)
     - +23.6 and +5.5
     - +21.5 and +7.2
   * - Columns against their lanes, SS and FF (ps)
     - 0.0 to +4.0 and -1.1 to +3.4
     - -1.2 to +3.8 and -1.0 to +0.4
   * - Wire length (um)
     - 370,086
     - 379,057

Sign-off of every changed level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs that the release run had left out were made on 2026-12-25 from 04:40 to 08:51 UTC, in the two clean clones of f8bd5d4 that had built the layouts (the first with both 1.5 GHz levels, the second with the grade's), each brought to a later commit that changes only documents and records. The layouts were not built again: their DEFs kept the hashes above. One whole sign-off run went at a time, every one with the release bars, and the scripts that read no sign-off run went beside them.

- Record rows. The changed top's and the 1.6 GHz top's wire length and excepted endpoints were renewed as the base top's had been, by ``--only routing,exceptions --record`` on their layouts, the changed top's in the changed revision's own tree (commits 00b8aee and 775c74f). The changed top's two figures equal the base top's (379,057 um and 33,458), since its own wires are the base top's; the grade's are 381,506 um and 33,458.
- Base top: ``signoff run signoff/ebe_top.toml -j 10 --release`` at 82347a7, from 04:40 to 05:48: SIGNOFF PASS, 30 checks, the record's 19 figures within their bounds. With the base lane's pass and the base scripts of the release run above, every step of ``make base-signoff`` has now passed on this layout.
- Changed revision: ``make eco-signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` at 00b8aee, from 05:55 to 07:37. It made the lane ECO and its patch under four hash seeds again, both levels' views and the changed revision's tree, and then every step passed.
- 1.6 GHz grade: the steps of ``make grade-signoff SIGNOFF_FLAGS=--release``, one by one with the same commands, in the grade's clone at 775c74f. The designs check, both scan shifts, both equivalence proofs and the reset check, which read no sign-off run, ran from 05:33 to 06:08 beside the base top's run; the lane's run from 07:31 to 07:42, the top's from 07:42 to 08:22, then the drop split and flat timing (08:22 to 08:42).
- Hand-off: ``make handoff HANDOFF_REVISIONS="base changed" NUM_CORES=3`` in the first clone (07:57 to 08:07), and the grade's views and ``make handoff-views HANDOFF_REVISIONS=grade1600`` in the grade's clone (08:44 to 08:51).

.. code-block:: text

   == base (top)
   SIGNOFF PASS ebe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == changed
   SIGNOFF PASS ebe_lane: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ebe_top: 30 passed; not applicable: lock, antenna, rebuilt, faults
   ir_split: pass
   flat_timing: pass
   scan_shift: lane clk 7765 scan flops, PASS; top clk 72828 and hclk 131 scan flops, PASS
   equivalence: ebe_lane: PASS in 50 s
   equivalence: ebe_top: PASS in 29 s
   reset check: ebe_lane PASS, ebe_top PASS
   signoff: changed revision, every step passed
   == grade 1600
   grade_designs: pass
   scan_shift: lane clk 7736 scan flops, 4 chains of 1934, PASS; top clk 72596 and hclk 131 scan flops, PASS
   equivalence: ebe_lane: PASS in 22 s
   equivalence: ebe_top: PASS in 12 s
   reset check: ebe_lane PASS, ebe_top PASS
   SIGNOFF PASS ebe_lane_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ebe_top_1600: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ir_split: pass
   flat_timing: pass
   == make handoff
   handoff: every read-back passed (base changed)
   handoff: every read-back passed (grade1600)

The changed revision's runs find no locked limits beside their tree, so their lock check is not applicable, as in release 1.2; the base runs compare the lock. The changed lane's layout and figures are those of release 1.2 (150 cells added, setup +7.5 ps, hold +8.5 ps, 64.48 mW).

.. list-table:: The mended top's sign-off runs
   :header-rows: 1

   * - Figure
     - Base top
     - Changed top
     - 1.6 GHz top
   * - Setup at SS, worst (ps)
     - +20.8
     - +21.5
     - +19.5
   * - Hold at FF, worst (ps)
     - +7.2
     - +7.2
     - +3.2
   * - Power (mW)
     - 526.68
     - 527.63
     - 561.62
   * - Placed cells of the top, SLVT
     - 48,995, none
     - 48,995, none
     - 50,923, 2,868 (5.6%)
   * - Drop split, VDD and VSS (lane + top)
     - 0.188% + 1.084% = 1.272%; 0.191% + 0.990% = 1.181%
     - 0.188% + 1.085% = 1.273%; 0.191% + 0.991% = 1.182%
     - 0.200% + 1.014% = 1.214%; 0.203% + 1.015% = 1.218%
   * - Flat timing, setup at SS and hold at FF (ps)
     - +21.5 and +7.2
     - +7.5 (inside the ECO lane, into ``in_ready``) and +7.2
     - +16.6 and +2.7
   * - Columns against their lanes, SS and FF (ps)
     - -1.2 to +3.8 and -1.0 to +0.4
     - -1.4 to +3.6 and -1.1 to +0.3
     - +0.8 to +6.3 and -3.9 to +6.3
   * - Read-back of the delivered SDC, setup at SS and hold at FF (ps)
     - +20.19 and +7.16
     - +21.45 and +7.16
     - +20.00 and +3.34
   * - Lane (setup, hold, power)
     - +10.1, +8.0, 64.35 mW (release run above)
     - +7.5, +8.5, 64.48 mW
     - +10.9, +4.9, 68.56 mW

The read-backs differ from the sign-off runs by up to 0.6 ps at the tops (base top +20.19 ps at SS against +20.76, the grade's +20.00 against +19.49) and 0.6 ps at the lanes (the grade's lane +11.50 against +10.9). The delivered constraints' ``hclk`` budgets count from ``u_ahb.state[2]`` at 1.5 GHz, 0.2 ps before the ``hclk`` registers' mean at SS and 0.6 ps after it at FF, and from ``u_ahb.irq_enable[2]`` in the grade, 0.3 ps before the mean at SS and 1.1 ps after it at FF.

Two things went wrong in these runs, and neither changed a layout:

- A ``make handoff`` started in the first clone beside ``make eco-signoff`` raced it on the top's route stamp: both wrote the stamp's new copy, one failed, and make deleted the stamp, so the other began to route the top again. It was stopped 80 s later, in the route stage's hold ECO step, after it had rewritten the global and detailed route databases and before it wrote the stage's result (``5_route.odb``), which is what the later stages read; the stamp was written again from the unchanged inputs, ``make top-final`` then found nothing to do, and the top's DEF kept its hash (a6d1fbeb...). The later runs ran one make at a time in each clone.
- The first ``make handoff`` failed (``missing or empty: build/ebe_top/abstract/ebe_top_tt.lib, build/ebe_top/abstract/ebe_top_ff.lib``): the stopped release run had been killed while it wrote the base top's views, after the slow corner's session had written the LEF, which is the views' make target, so make took the views as made. The LEF was deleted, the three corners' views were written again (26 s), and the hand-off passed. The views' recipe was changed after these runs: its sessions run at TT and FF before SS, the abstract is written under another name and takes its own at the end of the slow corner's session, and the recipe deletes the old abstract first, so a run stopped part way leaves no target. The slow corner's session of the changed script, run on the 1.5 GHz lane of these layouts, wrote the abstract and the SS view byte-for-byte as before. In the CI dry run's clone of 56fcd93, ``make lane-views`` was stopped in its TT session: it left no abstract, and the next ``make lane-views`` wrote the views again (41 s at one thread), the abstract byte-for-byte as before.

CI
--

``.ci/run`` on a clean clone of f8bd5d4 with an empty HOME, after the release run: 21 passed, 0 failed, in 3,043 s. The function checks with coverage took 1,321 s (the top, 4 cores) beside 445 s and 300 s (the lane and the changed revision's benches, 2 cores), and the 1.5 GHz layout chain, 3,033 s on 5 cores, set the length. On this machine the base top's whole sign-off run took 71 minutes, against 23 to 26 in release 1.2's run.

``.ci/run`` on a clean clone of 65807aa with an empty HOME, after the sign-off runs above: 21 passed, 0 failed, in 2,806 s (08:52 to 09:39 UTC); the top's function checks with coverage took 1,240 s.

``.ci/run`` on a clean clone of 56fcd93 with an empty HOME: 23 passed, 0 failed, in 3,217 s (11:14 to 12:08 UTC); the top's function checks with coverage took 1,387 s. The two new steps are the workload check's refusal of short lines (``workload_mix``) and the top bench at 5 lanes (``top_bench_lanes``).

A release run of 0894f51, stopped before the grade
--------------------------------------------------

``make release NUM_CORES=14`` from a clean clone of 0894f51, with the locked limits beside it, from 12:08 UTC. The commits after f8bd5d4 change no flow input of a layout; they change the order in which the views are written, and add checks, documents and records. Every layout of the run equals, byte for byte in its DEF, the layout of the same level in the clones above (1.5 GHz lane 4f00764d..., top a6d1fbeb..., ECO lane ce89257a...), the ECO patch is the same file, and every sign-off figure equals those above.

.. code-block:: text

   == base
   SIGNOFF PASS ebe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (to 12:39)
   SIGNOFF PASS ebe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults              (12:39 to 13:34)
   ir_split: pass            VDD 0.188 + 1.084 = 1.272%, VSS 0.191 + 0.990 = 1.181%
   flat_timing: pass         func SS setup +21.5 ps, func FF hold +7.2 ps
   scan_shift: PASS          top clk 72596 and hclk 131 scan flops
   equivalence: ebe_lane PASS in 22 s, ebe_top PASS in 11 s
   reset check: ebe_lane PASS, ebe_top PASS
   signoff: base revision, every step passed
   == changed
   eco_check: pass
   eco-patch-repeat: PASS, 4 hash seeds wrote the same patch
   SIGNOFF PASS ebe_lane: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults       (to 14:33)
   SIGNOFF PASS ebe_top: 30 passed; not applicable: lock, antenna, rebuilt, faults                (14:33 to 15:27)
   ir_split: pass            VDD 0.188 + 1.085 = 1.273%, VSS 0.191 + 0.991 = 1.182%
   flat_timing: pass         func SS setup +7.5 ps (inside lane 3, into in_ready), func FF hold +7.2 ps
   scan_shift: PASS          top clk 72828 and hclk 131 scan flops
   equivalence: ebe_lane PASS in 78 s, ebe_top PASS in 42 s
   reset check: ebe_lane PASS, ebe_top PASS
   signoff: changed revision, every step passed

The sign-off figures: base lane +10.1 ps setup, +8.0 ps hold, 64.35 mW; base top +20.8 ps, +7.2 ps at FF, 526.68 mW; changed lane +7.5 ps, +8.5 ps, 64.48 mW; changed top +21.5 ps, +7.2 ps at FF, 527.63 mW; the benches 924 crossings per 1000 cycles at the lane and 908 in the top's slowest lane. Flat timing put every column within -1.1 to +0.4 ps of its lanes at FF, and the 131 ``hclk`` registers within 3.7 ps of each other at FF.

The run was stopped at 16:05 UTC, as the 1.6 GHz grade's synthesis began, because the grade's flows and sign-off runs would have taken it past the time this machine had left for the session: the two revisions took 3 hours 57 minutes, and the grade's part took about 2 hours in the runs above. ``make handoff`` was not run in this clone. No release is declared from it: the grade's part and the hand-off were not run.
