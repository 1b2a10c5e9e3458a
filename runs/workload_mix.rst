The sustained workload's line lengths
=====================================

The Specification (Lane pipeline) sets the goal of 900 crossings per 1000 cycles under the sustained workload. Its definition gave the range of line lengths, 64 to 256 crossings, but not their mix, while the next paragraph of the same section showed that lines of 64 crossings give at most 889 crossings per thousand cycles. A workload that met the definition could therefore miss the goal while the lane kept to its own cycle budget of ``n + 8`` cycles a line and about ``n`` more for each repeat pass.

Lines of the workload test
--------------------------

``python3 model/gen_cases.py --out build/wl/cases`` (seed 20261222, LANES = 8) prints, for each lane of each workload test, the lines' count, range and mean:

.. list-table::
   :header-rows: 1

   * - Test
     - Lines
     - Crossings a line
     - Mean
     - Lines with repeat passes
   * - lane bench, ``+test=workload``
     - 64
     - 64 to 256
     - 176.3
     - 2
   * - top bench, lanes 0 to 7
     - 128 each
     - 64 to 256
     - 174.8 (lane 1) to 179.9 (lane 4)
     - 4 each

At LANES = 5 (``gen_cases.top_workload`` with the same seed, called from a Python session) the top's lanes average 175.2 to 179.8. Every lane's mean lies above the figure that the definition now gives: at least 160 crossings a line on average, with two repeat passes in every 64 lines. By the stepper's budget that mix gives at most 1000 x 160 / (168 + 2 x 160 / 64) = 925 crossings per thousand cycles. The benches' figures on these lines are in ``release_1_2`` (lane 924, slowest top lane 908); the cases were not changed, so those runs stand for this workload.

Changes
-------

- The Specification's definition now reads "Its lines hold 64 to 256 crossings, at least 160 on average, spread over the whole scan line", and its next paragraph gives the 925 bound and says that the goal is set for that mix, not for every line length in the range.
- ``check_workload`` in ``model/gen_cases.py`` refuses a workload whose lines average under ``WORKLOAD_MEAN_LEAST`` = 160 crossings, and prints each lane's mean. The cases written again into build/wl/cases are byte-for-byte those of tests/cases (``diff -rq`` lists only the hand-written files that the generator does not write).
- ``eco/model.patch`` was brought to the new line numbers of ``model/gen_cases.py`` (only its hunk headers changed), and ``eco/make_cases.sh`` then wrote eco/cases unchanged.
- ``scripts/workload_check_demo.py`` (``make workload-check-demo``, and a step of ``make ci``) builds 64 lines of 96 crossings, two of them holding a cluster that needs a repeat pass. They meet every other rule of the workload, and the check must refuse them for their mean; the lane workload test's lines must pass.

Results
-------

::

   $ python3 scripts/workload_check_demo.py
   workload_check_demo: short case: 64 lines of 96 to 96 crossings, 2 with repeat passes, every other rule met
   workload_check_demo: refused as expected: short lines: lines average 96.0 crossings, under 160
       lane: 64 lines of 64 to 256 crossings, 176.3 on average, every class used, 2 lines with repeat passes
   workload_check_demo: the lane workload test's lines pass
   workload_check_demo: pass

The same script on a copy of the generator with ``WORKLOAD_MEAN_LEAST`` set to 90 fails, exit status 1::

   workload_check_demo: FAIL, 64 lines of 96 crossings passed the workload check
   workload_check_demo: FAIL

Not run here: a bench run of the 96-crossing lines. The lane's rate on such lines is bounded by the same budget at 1000 x 96 / (104 + 2 x 96 / 64) = 897 crossings per thousand cycles, under the goal, which is why the definition now sets a least mean.
