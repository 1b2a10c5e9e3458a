Lane mutants after the cycle check
==================================

The sign-off command's mutant check draws 30 mutants over all of the lane's modules and 20 more in control logic, and runs the lane bench on each. In its last run before this record, mutant 21 survived among the 30 and mutant 110 among the 20, and mutants 9, 13 and 98 were proved equivalent and replaced. Both survivors change only when a word moves, not what it is. The bench checked values and bounded rates, so it could not see either.

Cause and fix
-------------

The lane bench now compares every port with the lane's cycle model in every cycle (run record ``cycle_exact_check``). That alone did not kill either survivor, because no run put the re-sort in the state where the mutant acts. Counted on an instrumented copy of the RTL, both states occurred in none of the nine runs.

Mutant 21 acts when the merger stalls while the re-sort's output register is empty and a word arrives behind it. The ``backpressure`` case now ends with a phase that stalls the head just as a line's third span leaves at its marker, with a line of 60 crossings behind it. On a copy of the RTL with the change made by hand, the run stops at::

    ERROR cycle 20418: cycle mismatch: span_valid is 0, the model expects 1

The same copy passes the same run with the cycle compare switched off, so the kill is the cycle check's.

Mutant 110 acts only in a read slot in which three repeat pairs are read and not yet taken. No run reached that state, and 24 more cases on the cycle model, with up to 20 repeat passes, 9 to 256 crossings a line and three ``span_ready`` patterns, reached it in no cycle either. The argument why no input reaches it stands in the Design review page (Mutants), with those for mutants 9, 13 and 98. It is an argument and not a proof, so the mutant still survives.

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

What went unchecked
-------------------

Mutant 110 survives. A proof that no input reaches it would need a bounded model check of the re-sort with free data, which was not run. Only mutants 21 and 110 were also run by hand on copies of the RTL. The other verdicts are the sign-off command's.
