Release 1.1, first release run
==============================

The release run for 1.1 (``make release NUM_CORES=14``) started at 15:12 UTC on 2026-12-23 from a clean clone of commit 3134b47, with the locked limits beside the clone. It did not pass, so release 1.1 is not declared. The top of each revision failed one check, ``crossings``, on a reset crossing that the live scan enable opens in the shift mode (below), and every other sign-off check passed at both levels of both revisions, as did every project script of the base revision. The fix (e577c13) changes only the top's sign-off configuration of both revisions. A second release run from a new clone of the fixed commit was not started, because it takes over two hours and did not fit in the time left.

An earlier start from a clone of f125ec8 was stopped at 14:55, before any figure was taken, because a CI run on the same commit failed the top's floorplan check (column 0's spine region reached past lane 0, ``top_overflow``). The fix is 3134b47.

Base revision
-------------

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

Changed revision
----------------

.. code-block:: text

   eco_check: cells added 150, moved 0, given another master in place 19, removed 5
   SIGNOFF PASS ebe_lane: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The changed lane passed with the release bars: setup +7.5 ps at SS (the merger loop into ``in_ready``), hold +8.5 ps, 64.48 mW, drop 0.191%, 33,870 placed cells, 150 cells changed. The ECO's own timing step read hold +10.1 ps into the patch's flops at FF. The changed top failed the same check and passed the other 29 with the release bars::

   SIGNOFF FAIL ebe_top (not signed off): 29 passed; failed: crossings; not applicable: lock, antenna, rebuilt, faults

It read the changed revision's configuration at 3134b47, whose reset crossing entry covered the functional mode only. Its figures: setup +21.2 ps at SS, hold +7.5 ps at FF, 527.1 mW (within 2% of the record's power row), drop 0.959%, 47,001 placed cells. The drop split gives 1.143% on VDD and 1.150% on VSS. With the fixed configuration, ``--only crossings`` on the changed top in a changed copy built outside the release clone passed 10 of 10 items. Of the changed revision's project scripts, the drop split, flat timing and the lane's scan shift passed. Flat timing read +7.5 ps of setup at SS (the lanes' merger loop) and +7.5 ps of hold at FF, with the columns -3.7 to +3.5 ps from their lanes at SS and -1.4 to +1.2 ps at FF. The top's scan shift, both equivalence proofs and the reset check were still running when this record was written.

What failed or went unchecked
-----------------------------

- The base top failed ``crossings`` in the release run. The fix was checked with that check alone on the same layout, not in a whole release run.
- No release run of 1.1 has passed, so 1.1 is not declared, and ``make handoff`` (which refuses a level whose sign-off did not pass) was not run in the release clone. The read-back of the hand-off constraints ran on the base lane and an earlier top layout in a scratch folder (``make handoff-views`` with the base revision alone, every level passing) and runs in CI on the lane, but not on the 1.1 release run's layouts.
- The record of figures of the changed revision keeps the top's power from its earlier record, because a run with ``--only`` reads no lane power.
- Every figure that rests on the SRAMs' typical-only views is an estimate.
- CI (``.ci/run`` with an empty HOME) failed the top's floorplan check on a clean clone of f125ec8 (13 of 14 steps passed), which led to 3134b47, and passed 14 of 14 steps on a clean clone of e577c13 in 28 minutes, beside the release run.
