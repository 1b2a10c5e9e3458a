Release 1.0
===========

The release run built both revisions of both levels from a clean clone and
ran every sign-off run with the release bars (``make release``, which is
``make signoff`` with ``--release`` on each sign-off run). It ran on a clone of
commit 02ae371 with ten cores, from 03:47 to 06:00 UTC on 2026-12-23, with the
locked limits beside the clone.

The base revision passed every step. The changed revision did not: its lane
failed parasitics, power, drop, goals and record, its top failed frozen,
levels and record, and the equivalence check of the ECO lane gave no answer.
The causes lay in the ECO's scripts and the changed revision's configuration,
and were mended (below). The run was stopped there, and the changed revision
was run again in the same clone, pulled to commit cb79c37, with ``make
eco-signoff SIGNOFF_FLAGS=--release`` (06:16 to 07:25 UTC, 69 minutes). That
target redoes the ECO, its views and the changed copy of the sources, and then
every sign-off run and project script of the changed revision. The base
layouts were not rebuilt, because none of their inputs had changed. ``make
handoff`` then wrote both revisions' views in the same clone (14 views for
each revision and level).

Base revision
-------------

.. code-block:: text

   SIGNOFF PASS ebe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ebe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ir_split: pass
   flat_timing: pass
   scan_shift: PASS (lane 4 chains of 1934 flops; top)
   equivalence, ebe_lane: PASS in 12 s
   equivalence, ebe_top: PASS in 8 s
   ebe_lane  PASS     0.4 s   (reset check)
   ebe_top   PASS     0.3 s
   signoff: base revision, every step passed

Both reports have ``release`` set. The lane's run took 14 minutes and the
top's 35, 34 of them in DRC on 299 of the die's 1,491 windows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup at SS, worst (ps)
     - +10.1 (``span_ready`` into the merger's spare register)
     - +11.8
   * - Hold, worst (ps)
     - +8.0 (shift at FF)
     - +6.9 (func at FF, the FIFO's scan path)
   * - Power (mW)
     - 64.35
     - 526.2, each lane counted at its own run's 64.35
   * - Static drop, worst rail
     - 0.191%
     - 1.069%
   * - Placed cells
     - 33,725
     - 45,569 (315,369 with eight lanes)
   * - Die area (um2)
     - 14,361
     - 144,768
   * - Bench rate (crossings per 1000 cycles)
     - 924
     - 908, slowest lane

Flat timing read +9.6 ps of setup at SS (+10.5 ps into the ``span_ready``
pins) and +6.9 ps of hold at FF (+17.3 ps at the ``span_ready`` pins), and
every column's registers clock 2.9 to 5.9 ps ahead of their lanes'. The drop
split gives 1.22% on VDD and 1.26% on VSS.

Changed revision
----------------

.. code-block:: text

   eco_check: cells added 150, moved 0, given another master in place 19, removed 5
   SIGNOFF PASS ebe_lane: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ebe_top: 30 passed; not applicable: lock, antenna, rebuilt, faults
   ir_split: pass
   flat_timing: pass
   scan_shift: PASS (lane chains of 1934, 1938, 1959 and 1934 flops; top 72796 clk and 131 hclk flops)
   equivalence, ebe_lane: PASS (RTL to synthesis 8 s, synthesis to the ECO netlist 22 s)
   equivalence, ebe_top: PASS (5 s and 13 s)
   reset check: ebe_lane PASS, ebe_top PASS
   signoff: changed revision, every step passed

Both reports have ``release`` set. The lock check is not applicable in the
changed copy, which has no locked limits beside it; its configurations
include the same locked limits files as the base. The lane's frozen check
kept the base lane's clock tree, pins, pin order and outline, with the 29
new flops allowed on the tree's leaves, and its goal on the cells added and
moved read 150 against 150. The top's frozen check kept the base top's
netlist, clock tree, placement, pins, pin order and outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, base
     - Lane, changed
     - Top, changed
   * - Setup at SS, worst (ps)
     - +10.1
     - +7.7 (the merger loop)
     - +12.5
   * - Hold, worst (ps)
     - +8.0
     - +8.5
     - +6.9 at FF
   * - Power (mW)
     - 64.35
     - 64.48
     - 527.1
   * - Static drop, worst rail
     - 0.191%
     - 0.191%
     - 1.070%
   * - Placed cells
     - 33,725
     - 33,870
     - 45,569 (316,529 with eight lanes)
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20
     - 29 of 30, 20 of 20

Flat timing of the changed revision read +7.7 ps of setup at SS (inside the
lanes, +9.4 ps into the ``span_ready`` pins) and +6.9 ps of hold at FF (+17.6
ps at the ``span_ready`` pins). The columns clock 4.5 to 6.1 ps ahead of their
lanes at SS and 3.0 to 5.0 ps at FF. The drop split gives 1.221% on VDD and
1.261% on VSS. The changed lane's record of figures (eco/runs/signoff.csv)
was written by a run of its own with ``--record`` in the first clone's
changed copy, which passed with 28 checks (setup +7.5 ps).

What the first attempt found
----------------------------

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - Fix
   * - Lane parasitics: 14 of 34,437 nets without or with partial parasitics; lane power and drop: the parasitics name an instance that the layout lacks
     - The ECO created each base cell that it resized in place again under the patch's name, with bare bit brackets where the database escapes them.
     - The new instance keeps the old one's name (ca038ba). The loop into ``in_ready`` then read +7.5 ps, against +22.4 ps before.
   * - Lane goals: no figure ``cells_added + cells_moved``
     - A goal on a formula needs a name and the formula as its value.
     - ``figure = "cells_changed"``, ``value = "cells_added + cells_moved"`` (ca038ba).
   * - Lane record: 30,091 synthesized cells against 29,231 recorded
     - The changed RTL synthesizes to 860 more cells, beyond the base record's 2%.
     - The changed revision has its own record (eco/runs/signoff.csv, d383749 and cb79c37).
   * - Top frozen: the start is the final layout itself
     - The changed top's layout is the base top's, so its final DEF equals the start.
     - The start is the base top's routed DEF, which differs from the final DEF only in the supply nets' pin lists (6161fee).
   * - Top levels and record
     - They followed the lane's failure (no lane power).
     - None needed.
   * - Equivalence of the ECO lane: no answer after 541 s
     - The ECO keeps the base synthesis's logic, and the changed synthesis's stage files do not describe it.
     - Two proofs, RTL to the changed synthesis and that netlist to the ECO netlist gate to gate (bf572dd). A copy of the ECO netlist with one sum gate swapped fails the second proof.

What failed or went unchecked
-----------------------------

- Global routing of the top overflows by 1 to 2 tracks on M4 edges in the
  spine (signoff/pending). Sign-off does not judge the global route, and
  detailed routing has no violation.
- The release run's changed revision is a rerun in the same clone at a later
  commit, not a second run from a new clone. Between 02ae371 and cb79c37 the
  base revision's inputs did not change.
- The changed lane's mutants leave two survivors (109 and 110 of the control
  draw), and the base lane's one (110); their arguments in the design review
  are not proofs.
- The changed lane's loop into ``in_ready`` keeps +7.5 ps at SS.
- Every figure that rests on the SRAMs' typical-only views is an estimate.
- CI (``.ci/run`` with an empty HOME) passed 13 of 13 steps on a clean
  clone of 6161fee in 24 minutes, and on one of 51c87b6, the release commit,
  in 19 minutes.
