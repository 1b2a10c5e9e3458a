Lane mutants after the cycle check
==================================

The sign-off command's mutant check draws 30 mutants over all of the lane's modules and 20 more in control logic, and runs the lane bench on each. In its last run before this record, mutant 21 survived among the 30 and mutant 110 among the 20, and mutants 9, 13 and 98 were proved equivalent and replaced. Both survivors change only when a word moves, not what it is. The bench checked values and bounded rates, so it could not see either.

Cause and fix
-------------

The lane bench now compares every port with the lane's cycle model in every cycle (run record ``cycle_exact_check``). That alone did not kill either survivor, because no run put the re-sort in the state where the mutant acts. Counted on an instrumented copy of the RTL, both states occurred in none of the nine runs.

Mutant 21 acts when the merger stalls while the re-sort's output register is empty and a word arrives behind it. The ``backpressure`` case now ends with a phase that stalls the head just as a line's third span leaves at its marker, with a line of 60 crossings behind it. On a copy of the RTL with the change made by hand, the run stops at::

    ERROR cycle 20418: cycle mismatch: span_valid is 0, the model expects 1

The same copy passes the same run with the cycle compare switched off, so the kill is the cycle check's.

Mutant 110 acts only in a read slot in which three repeat pairs are read and not yet taken. No run reached that state, and 24 more cases on the cycle model, with up to 20 repeat passes, 9 to 256 crossings a line and three ``span_ready`` patterns, reached it in no cycle either. The argument that no input reaches it was wrong, because a bounded search later reached the state (Formal checks, below). Phase 3 of ``+test=short`` now brings such a case to the re-sort from the lane's ports, and the mutant check catches mutant 110 (Lane case, below).

Run
---

``signoff run signoff/ebe_lane.toml --only mutants -j 4 --out build/verify/mutants_lane`` drew the same 53 mutants as before::

    PASS  mutants      2 of 2 items passed, 196 s
            note: survivor 110 (control): rtl/lane/resort.sv:499: u_resort.repeat_room stuck at 1

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - all modules (at least 85%)
     - 29 of 30 caught, 96.7%, mutant 21 survives
     - 30 of 30 caught, 100%
   * - control logic (at least 70%)
     - 19 of 20 caught, 95%, mutant 110 survives
     - 19 of 20 caught, 95%, mutant 110 survives
   * - proved equivalent and replaced
     - 9, 13, 98
     - 9, 13, 98
   * - time of the check
     - 524 s
     - 196 s

The check takes less than half its former time because a run on a mutant now ends at its first cycle mismatch. Of the 49 mutants caught, 34 are caught first by ``+test=short``.

Formal checks
-------------

The survivors of the control draw in both revisions were checked with SymbiYosys on their own units. Each check resets the unit in the first cycle and leaves every later input free except for the unit's port protocol. The clock gates are read as load enables, which is how the gate's latch behaves with its test enable low, and the conversion stops if a test enable is not tied low. You run every check with ``verify/formal/run.sh``, which prints each verdict and exits with 1 unless each check gives the verdict listed in the script.

Mutant 110 of the base revision is mutant 109 of the changed revision, because the late change leaves the re-sort as it was. The state in which it acts can be reached. The re-sort's harness gives its inputs the protocol of the skid side. A line is a start word with a count of at most 256, exactly that many crossings and a marker, each in the bias unit's format, and a word that waits for ``in_ready`` stays as it is. The reset and ``out_ready`` are free. The assertion is that no read slot finds the repeat reader busy, past its first cycle, clear of the ring's pending writes and held back by its limit of three pairs. A bounded search with the SRAMs' read data free broke it at step 46. The recorded inputs then broke it again on the whole re-sort with the bench's SRAM model and no input left free.

In that case a line of 21 crossings fails its order check, and two lines of one crossing and an empty line follow it. The re-sort has sent nothing to the merger yet, because its first line is the failed one, so ``out_ready`` plays no part. The repeat pass starts in cycle 38, when the collector still holds the trailer of the second one-crossing line and the end of the empty line. Both wait for a group credit, and the three credits are held by the failed line's last two groups and the first short line's trailer until the ring's writer has written them. The repeat reader issues in cycles 39, 41 and 43, the collector takes nothing, and in the read slot of cycle 45 only the limit keeps the reader back. The review's argument took a refusal by the collector to mean 8 crossings held in the middle of a pass, and it missed a pass that starts behind the ends and trailers of short lines.

The mutant changes the re-sort's output on the same case. It issues in cycles 45 and 47 as well, the count of stored pairs wraps from 3 to 0 in cycle 49 and a pair is lost. The unchanged re-sort ends the repeat pass and raises ``in_ready`` in cycle 70, and the mutant does not. A lane case that brings such lines to the re-sort with this timing therefore catches the mutant (Lane case, below).

Mutant 110 of the changed revision sets the block merge's ``compare_valid`` during reset. Its check puts the block merge and a copy with that change on the same free inputs and asserts that every output is equal in every cycle after the first reset. The property was proved, so the mutant is equivalent, as the argument in the record of the late change's tests said. A cover shows the mutant's extra ``merge_valid`` one cycle after the reset. The same check fails at step 3 when the copy also resets ``compare_count`` to 1, because the extra valid then hands a group of one crossing to the ring.

.. list-table::
   :header-rows: 1
   :widths: 14 10 30 24 8 14

   * - Mutant
     - Revision
     - Checked
     - How
     - Time
     - Verdict
   * - 110 (base), 109 (changed)
     - both
     - Read slot in which only the limit holds the repeat reader back
     - Bounded search (ABC ``bmc3``) on the re-sort, SRAM read data free
     - 140 s
     - reached at step 46
   * - 110 (base), 109 (changed)
     - both
     - The same state, recorded case
     - ``smtbmc`` on the whole re-sort with the bench's SRAM model, every input held
     - 7 s
     - reached at step 46
   * - 110 (base), 109 (changed)
     - both
     - Outputs of the mutant against the re-sort's, recorded case
     - ``smtbmc``, both designs on the same inputs
     - 34 s
     - ``in_ready`` differs in cycle 70
   * - 110 (changed)
     - changed
     - Every output of the block merge equal to the mutant's after the first reset
     - ABC ``pdr`` (unbounded), free inputs
     - 75 s
     - proved
   * - 110 (changed)
     - changed
     - The mutant's extra ``merge_valid`` occurs
     - cover, ``smtbmc``
     - 1 s
     - reached at step 3
   * - check of the check
     - changed
     - The same equality against a copy that also resets ``compare_count`` to 1
     - ABC ``pdr``
     - 5 s
     - fails at step 3

The times are those of one ``verify/formal/run.sh`` run, one check at a time on one thread, 4 minutes 22 seconds in all.

Lane case
---------

The formal case's inputs cannot be sent as they are, because the stepper spaces the short lines. A line starts only when the marker of the line before it has passed three stages (Lane pipeline, rule G4), so the empty line's end reaches the re-sort about five cycles later than in the formal case, and the repeat pass has already started. On the cycle model, a failed line of 21 crossings followed by two one-crossing lines and an empty line reached the state in none of 3,000 cases with random idle cycles between the records.

A longer failed line does reach it. A line of 25 crossings ends with a block of one crossing, so it needs four groups. Sent alone after a reset, its trailer waits six cycles for a group credit. Its order check fails that much later, and the short lines reach the collector in time, as in the formal case. The state was reached on the cycle model with failed lines of 25, 26, 33, 34, 41, 42, 49 and 50 crossings, after 0 to 3 idle cycles, and with none of 21 or 29 crossings.

Phase 3 of ``+test=short`` (``repeat_behind_short`` in ``model/gen_cases.py``) sends a failed line of 25 crossings and then one of 41, each followed by two one-crossing lines and an empty line. In bank 0 of that case every sub-tile has a bias of 48, so an entering edge with slope factor 127 moves back 95 sixteenths of a pixel, past 14 unbiased edges, and its line needs two passes. On the cycle model the read slot in which only the limit holds the repeat reader back comes in cycles 1297 and 1503. The run now takes 1,705 cycles, against 1,293 in the last whole sign-off run (``build/signoff/ebe_lane``).

Both simulators ran ``+test=short`` on the RTL and on a copy with ``repeat_room`` tied to 1 at ``resort.sv`` line 499, built with the bench's own SRAM and clock gate models:

.. list-table::
   :header-rows: 1

   * - Simulator
     - RTL
     - Mutant copy
   * - Verilator 5.046, as in the sign-off command
     - ``BENCH PASS``, 1,705 cycles
     - ``ERROR cycle 1346: cycle mismatch: span_valid is 1, the model expects 0``
   * - the team's simulator (tools/README.rst)
     - ``BENCH PASS``, 1,705 cycles
     - the same mismatch in cycle 1346

``signoff run signoff/ebe_lane.toml --only bench,mutants -j 4 --out build/bench110/check`` then drew the same 53 mutants::

    PASS  bench        13 of 13 items passed, 17 s
    PASS  mutants      2 of 2 items passed, 110 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (``build/verify/mutants_lane``)
     - After (``build/bench110/check``)
   * - all modules (at least 85%)
     - 30 of 30 caught, 100%
     - 30 of 30 caught, 100%
   * - control logic (at least 70%)
     - 19 of 20 caught, 95%, mutant 110 survives
     - 20 of 20 caught, 100%, mutant 110 by ``+test=short``
   * - proved equivalent and replaced
     - 9, 13, 98
     - 9, 13, 98
   * - time of the mutant check
     - 196 s
     - 110 s

Of the 50 mutants caught, 37 are caught first by ``+test=short``. The changed revision's model patch was brought to the new line numbers of ``model/gen_cases.py``, and its ``short`` case was generated again with ``eco/make_cases.sh``. In the changed revision's copy the same run passes on the RTL and stops at the same mismatch in cycle 1346 on a copy of the changed RTL with mutant 109 made by hand. ``eco/run_tests.sh bench`` passes, with 15 of 15 items at each level. ``eco/run_tests.sh mutants`` catches mutant 109 with ``+test=short`` and 30 of 30 and 19 of 20 mutants in all, in 163 s. Its one survivor is mutant 110, which the block merge's proof above shows to be equivalent.

What went unchecked
-------------------

The sign-off command's mutant check of the base revision was run again with ``bench`` alone beside it, not as a whole sign-off run. The re-sort's checks are bounded runs that reach a state, so no unbounded proof was needed or made for them. The block merge's proof holds for the unit, whose outputs are the only path from the mutant to the lane's ports. Only mutants 21 and 110 of the base revision and mutant 109 of the changed one were also run by hand on copies of the RTL. The other verdicts are the sign-off command's.
