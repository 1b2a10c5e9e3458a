Release 1.1
===========

Release 1.1 took three release runs, each ``make release NUM_CORES=14`` from a clean clone with the locked limits beside it, and each with ``make handoff`` after it where the release passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Clone of
     - ``make release``
     - ``make handoff``
   * - first, 15:12 UTC on 2026-12-23
     - 3134b47
     - FAIL: each top failed ``crossings`` on the shift mode's reset crossing; fixed in e577c13
     - not run (it refuses a level whose sign-off failed)
   * - second, 17:44 to 19:57 UTC
     - e2cf8f4
     - PASS: every sign-off run of both levels and revisions SIGNOFF PASS with the release bars, every project script passed
     - FAIL: the changed lane's read-back; fixed in 2934e8f, which changes the hand-off step alone, and passed in the same clone after the fix was pulled
   * - third, 20:37 to 22:39 UTC
     - 2934e8f
     - PASS: the same as the second, with the changed lane at +7.5 ps
     - PASS: every view written, every read-back clean

The third run is the release run of record: release 1.1 is declared at 2934e8f.

Third release run
-----------------

``make release NUM_CORES=14`` ran from 20:37 to 22:39 UTC on 2026-12-23 on a clean clone of 2934e8f, and ``make handoff`` followed in the same clone, beside a CI run of the same commit until 21:10.

.. code-block:: text

   == base
   SIGNOFF PASS ebe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ebe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ir_split: pass
   flat_timing: pass
   scan_shift: lane 4 chains of 1,934 flops PASS; top clk 72,564 and hclk 131 scan flops PASS
   equivalence: ebe_lane: PASS in 13 s
   equivalence: ebe_top: PASS in 8 s
   reset check: ebe_lane PASS, ebe_top PASS
   signoff: base revision, every step passed
   == changed
   eco_check: cells added 150, moved 0, given another master in place 19, removed 5
   eco_check: pass
   SIGNOFF PASS ebe_lane: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ebe_top: 30 passed; not applicable: lock, antenna, rebuilt, faults
   ir_split: pass
   flat_timing: pass
   scan_shift: lane chains of 1,934, 1,938, 1,959 (inverting) and 1,934 flops PASS; top clk 72,796 and hclk 131 scan flops PASS
   equivalence: ebe_lane: PASS in 38 s
   equivalence: ebe_top: PASS in 26 s
   reset check: ebe_lane PASS, ebe_top PASS
   signoff: changed revision, every step passed
   signoff: both revisions, every step passed
   == make handoff (22:39 to 22:47)
   handoff_netlist: ebe_lane: 33732 instances written, 40711 without a signal pin left out (base)
   handoff_netlist: ebe_lane: 33877 instances written, 40669 without a signal pin left out (changed)
   readback: base ebe_lane: PASS, 4 sessions
   readback: base ebe_top: PASS, 4 sessions
   readback: changed ebe_lane: PASS, 4 sessions
   readback: changed ebe_top: PASS, 4 sessions
   handoff: every read-back passed (base changed)

Every figure of the base revision, and of the changed top, equals the second run's (table below). The changed lane read +7.5 ps of setup at SS and +8.5 ps of hold, as in the first run, and flat timing of the changed revision read +7.5 ps of setup (the lanes' merger loop) and +7.5 ps of hold, with the columns -3.7 to +3.5 ps from their lanes at SS and -1.4 to +1.2 ps at FF.

``make handoff`` wrote the 14 views of each level and revision into build/handoff with their manifests, and every read-back gave the figures of the second run's hand-off (table below), but for the changed lane's functional setup at SS, +7.50 ps as in its sign-off. The reference registers and their arrivals were those of the second run: for the lanes within 0.05 ps of the registers' mean ``clk`` arrival, for the top's ``clk`` within 0.04 ps, and for the top's ``hclk`` ``u_ahb.hrdata[6]``, 27.7 ps (SS) and 15.4 ps (FF) after the mean.

Second release run
------------------

``make release NUM_CORES=14`` ran from 17:44 to 19:57 UTC on 2026-12-23 on a clean clone of e2cf8f4 and ended ``signoff: both revisions, every step passed`` (exit 0). Every sign-off report has ``release`` set.

.. code-block:: text

   == base
   SIGNOFF PASS ebe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ebe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ir_split: pass
   flat_timing: pass
   scan_shift: lane 4 chains of 1,934 flops PASS; top clk 72,564 and hclk 131 scan flops PASS
   equivalence: ebe_lane: PASS in 17 s
   equivalence: ebe_top: PASS in 9 s
   reset check: ebe_lane PASS, ebe_top PASS
   signoff: base revision, every step passed
   == changed
   eco_check: cells added 150, moved 0, given another master in place 19, removed 5
   eco_check: pass
   SIGNOFF PASS ebe_lane: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ebe_top: 30 passed; not applicable: lock, antenna, rebuilt, faults
   ir_split: pass
   flat_timing: pass
   scan_shift: lane chains of 1,934, 1,938, 1,959 and 1,934 flops PASS; top clk 72,796 and hclk 131 scan flops PASS
   equivalence: ebe_lane: PASS in 31 s
   equivalence: ebe_top: PASS in 22 s
   reset check: ebe_lane PASS, ebe_top PASS
   signoff: changed revision, every step passed
   signoff: both revisions, every step passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Base lane
     - Base top
     - Changed lane
     - Changed top
   * - Setup at SS, worst (ps)
     - +10.1
     - +19.8
     - +7.7 (the merger loop into ``in_ready``; +7.5 in the first run)
     - +21.2
   * - Hold, worst (ps)
     - +8.0 (shift at FF)
     - +7.5 at FF
     - +8.5
     - +7.5 at FF
   * - Power (mW)
     - 64.35
     - 526.2
     - 64.48
     - 527.1
   * - Static drop, worst rail
     - 0.191%
     - 0.958%
     - 0.191%
     - 0.959%
   * - Drop split, VDD and VSS (lane + top)
     - 
     - 1.143% and 1.149%
     - 
     - 1.143% and 1.150%
   * - Placed cells
     - 33,725
     - 47,001 (316,801 with eight lanes)
     - 33,870
     - 47,001 (317,961 with eight lanes)
   * - Flat timing, setup at SS and hold at FF (ps)
     - 
     - +22.2 (``span_ready[2]`` into lane 2) and +7.5 (a FIFO entry in the top)
     - 
     - +7.7 (lane 7's merger loop) and +7.5
   * - Columns against their lanes, SS and FF (ps)
     - 
     - -3.5 to +3.7 and -1.3 to +1.3
     - 
     - -3.7 to +3.5 and -1.4 to +1.2
   * - Global-route overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0 (the base top's layout)

The figures of the base revision equal those of the first run. In the shift mode flat timing read +370.9 ps of setup and +7.5 ps of hold over 222,844 endpoints in both revisions. The changed lane's setup moved from +7.5 ps (first run) to +7.7 ps on the same inputs (What failed or went unchecked, below).

``make handoff`` in the same clone (19:58 to 20:04) wrote every view and constraints file and read back three levels clean, but failed the changed lane's read-back in all four sessions::

   readback: changed ebe_lane func SS: FAIL after 20 s
       Warning 198: build/handoff/changed/ebe_lane/ebe_lane.v line 34348, module FILLER_ASAP7_75t_L not found. Creating black box for FILLER_0_1009.
   readback: changed ebe_lane: FAIL, 4 of 4 sessions failed
   handoff: read-back failed for changed/ebe_lane

The changed lane's netlist came from the ECO stage, which writes every instance, the 40,669 fill, decap and tap cells included; the flow's netlists of the other levels leave out the cells that have no signal pin. A timer reading it with the Liberty views takes each of those cells for a black box. The timing itself read as in sign-off (setup +7.71 ps, hold +26.39 ps at SS). The fix (2934e8f) writes each level's delivered netlist from its database without the cells that have no signal pin, in the hand-off step only: none of ``make release``'s inputs changed. For the base lane and top the written netlists equal the flow's, line for line but the writer's header. The clone was brought to 2934e8f and ``make handoff`` run again (20:29 to 20:35): no stage of the release was rebuilt, and every read-back passed::

   readback: base ebe_lane: PASS, 4 sessions
   readback: base ebe_top: PASS, 4 sessions
   readback: changed ebe_lane: PASS, 4 sessions
   readback: changed ebe_top: PASS, 4 sessions
   handoff: every read-back passed (base changed)

.. list-table:: Read-back of the delivered constraints (ps), worst setup and hold of each mode and corner
   :header-rows: 1

   * - Level
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - base lane
     - +10.25 / +26.44
     - +129.02 / +8.49
     - +6539.93 / +25.34
     - +6726.51 / +8.31
   * - base top
     - +19.47 / +17.17
     - +164.55 / +7.51
     - +370.87 / +17.17
     - +512.75 / +7.51
   * - changed lane
     - +7.71 / +26.39
     - +128.67 / +8.49
     - +6540.22 / +24.63
     - +6726.21 / +8.16
   * - changed top
     - +20.93 / +17.17
     - +164.55 / +7.51
     - +370.87 / +17.17
     - +512.75 / +7.51

Each lies within 0.4 ps of its level's sign-off. The lanes' budgets count from the register nearest the mean ``clk`` arrival (within 0.05 ps at SS and FF); the top's ``hclk`` budgets count from ``u_ahb.hrdata[6]``, which the sign-off command's SDC helper picks and which arrives 27.7 ps (SS) and 15.4 ps (FF) after the ``hclk`` registers' mean (Integration notes, Port timing).

The ``hclk`` registers' arrivals fall in two groups, 52 near 45 ps and 79 near 125 ps at SS (25 to 73 ps at FF), with their mean (94.1 ps, 52.9 ps) between them. To see the AHB-Lite ports against the mean itself, a copy of the base top's delivered ``ebe_top_func.sdc`` was read with each ``hclk`` input and output delay counted from the clock's source edge and moved by the mean (inputs later, outputs earlier), in a plain timer session with the delivered netlist, Liberty and parasitics. This was a one-off probe in a scratch folder, not a project script; the shift mode and the changed top (whose top is the same) were not probed.

.. list-table:: AHB-Lite ports, functional mode, base top (ps)
   :header-rows: 1

   * - Check
     - Against ``u_ahb.hrdata[6]``
     - Against the mean
   * - input hold at SS
     - +34.5
     - +18.1
   * - input hold at FF
     - +12.4 (``u_bridge.request_wdata[0]``)
     - +2.6 (the same endpoint)
   * - input setup at SS
     - +273.7
     - +312.6
   * - output setup at SS
     - +501.2
     - +462.3
   * - output hold at FF
     - +37.4
     - +47.3

First release run
-----------------

The first release run for 1.1 (``make release NUM_CORES=14``) started at 15:12 UTC on 2026-12-23 from a clean clone of commit 3134b47, with the locked limits beside the clone. It did not pass, so release 1.1 is not declared. The top of each revision failed one check, ``crossings``, on a reset crossing that the live scan enable opens in the shift mode (below), and every other sign-off check passed at both levels of both revisions, as did every project script of the base revision. The fix (e577c13) changes only the top's sign-off configuration of both revisions. The second release run (above) started from a new clone of a later commit.

An earlier start from a clone of f125ec8 was stopped at 14:55, before any figure was taken, because a CI run on the same commit failed the top's floorplan check (column 0's spine region reached past lane 0, ``top_overflow``). The fix is 3134b47.

Base revision, first run
~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   SIGNOFF PASS ebe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ebe_top (not signed off): 29 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, faults
   ir_split: pass
   flat_timing: pass
   scan_shift: PASS (lane 4 chains of 1934 flops; top clk 72564 and hclk 131 scan flops)
   equivalence, ebe_lane: PASS in 13 s
   equivalence, ebe_top: PASS in 8 s
   reset check: ebe_lane PASS, ebe_top PASS
   signoff: base revision failed; signoff run signoff/ebe_top.toml -j 14 --release

Both reports have ``release`` set. The top's failure::

   FAIL  crossings    8 of 9 items passed, 109 s
           fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_core_reset.u_sync.meta (clk).

Until 1.1 the shift mode held ``scan_en`` at 1, so the synchronizer's first stage took its scan input and ``rst_n`` reached it in the functional mode only, which is where the entry was listed. With ``scan_en`` live in the shift mode (``scan_enable``), a capture cycle takes ``rst_n`` into the same stage. The entry now covers the shift mode too, with its reason, in both revisions' configurations. ``signoff run signoff/ebe_top.toml --only crossings`` on the same layout then passed::

   PASS  crossings    10 of 10 items passed, 56 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup at SS, worst (ps)
     - +10.1 (``span_ready`` into the merger's spare register)
     - +19.8
   * - Hold, worst (ps)
     - +8.0 (shift at FF)
     - +7.5 (at FF)
   * - Power (mW)
     - 64.35
     - 526.2, each lane counted at its own run's 64.35
   * - Static drop, worst rail
     - 0.191%
     - 0.958%
   * - Placed cells
     - 33,725
     - 47,001 (316,801 with eight lanes)
   * - Die area (um2)
     - 14,361
     - 144,768
   * - Global-route overflow
     - 0
     - 0 (2 tracks in release 1.0)

Flat timing read +22.2 ps of setup at SS (at the ``span_ready`` pins) and +7.5 ps of hold at FF, and every column's registers clock within -3.5 to +3.7 ps of their lanes' at SS and -1.3 to +1.3 ps at FF (release 1.0: -5.9 to -4.4 ps and -4.8 to -2.9 ps). The drop split gives 1.143% on VDD and 1.149% on VSS. In the shift mode flat timing read +370.9 ps of setup and +7.5 ps of hold over 222,844 endpoints, the scan enable's paths included.

Changed revision, first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   eco_check: cells added 150, moved 0, given another master in place 19, removed 5
   SIGNOFF PASS ebe_lane: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The changed lane passed with the release bars: setup +7.5 ps at SS (the merger loop into ``in_ready``), hold +8.5 ps, 64.48 mW, drop 0.191%, 33,870 placed cells, 150 cells changed. The ECO's own timing step read hold +10.1 ps into the patch's flops at FF. The changed top failed the same check and passed the other 29 with the release bars::

   SIGNOFF FAIL ebe_top (not signed off): 29 passed; failed: crossings; not applicable: lock, antenna, rebuilt, faults

It read the changed revision's configuration at 3134b47, whose reset crossing entry covered the functional mode only. Its figures: setup +21.2 ps at SS, hold +7.5 ps at FF, 527.1 mW (within 2% of the record's power row), drop 0.959%, 47,001 placed cells. The drop split gives 1.143% on VDD and 1.150% on VSS. With the fixed configuration, ``--only crossings`` on the changed top in a changed copy built outside the release clone passed 10 of 10 items. Of the changed revision's project scripts, the drop split, flat timing and the lane's scan shift passed. Flat timing read +7.5 ps of setup at SS (the lanes' merger loop) and +7.5 ps of hold at FF, with the columns -3.7 to +3.5 ps from their lanes at SS and -1.4 to +1.2 ps at FF. The top's scan shift, both equivalence proofs and the reset check were still running when the session that ran it ended, and were not read.

What failed or went unchecked
-----------------------------

- The first run failed both tops' ``crossings`` check (fixed in e577c13). The second run's ``make handoff`` failed the changed lane's read-back on the fill and decap cells of its netlist (fixed in 2934e8f, which changes the hand-off step alone).
- The changed lane's worst setup was +7.5 ps in the first and third runs and +7.7 ps in the second, on the same inputs: the ECO patch script wrote the same patch with the inputs of two OA33 gates in another order (the patch scripts of the second and third clones differ in those lines alone, from the same netlist). scripts/eco_patch.py walks Python sets of net names, whose order changes from one run to the next; that this is the cause was not checked with a fixed order, and making the order fixed changes the changed revision, so it waits for a later release.
- The top's ``hclk`` budgets count from a register 27.7 ps (SS) and 15.4 ps (FF) after the ``hclk`` registers' mean, because the sign-off command's helper names a register and none lies near the mean. Against the mean itself the AHB-Lite inputs keep +2.6 ps of hold at FF; that probe covered the functional mode of the base top only.
- The record of figures of the changed revision keeps the top's power from its earlier record, because a run with ``--only`` reads no lane power; the release's record check read 527.1 mW against it and passed.
- Every figure that rests on the SRAMs' typical-only views is an estimate.
- CI (``.ci/run`` with an empty HOME): 13 of 14 steps on a clean clone of f125ec8 (the top's floorplan check failed, which led to 3134b47); 14 of 14 on a clean clone of e577c13 in 28 minutes; 14 of 14 on a clean clone of 2934e8f in 32 minutes, each beside a release run.
