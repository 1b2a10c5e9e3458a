The top bench at fewer lanes
============================

The top's ``LANES`` parameter takes 5 to 8 (Specification). Sign-off's bench check runs the design as its design file gives it, at 8 lanes, and allows no parameter override in the bench, so the runs at fewer lanes are made outside it.

``make bench-lanes BENCH_LANES=N`` (``tools/sim/run_top_lanes.sh``) copies rtl/ and tb/ to build/top_lanes/N, sets the bench's ``LANES`` to N and passes it to the top in the copy, refuses a copy that the edits missed, generates the cases for N lanes there with ``model/gen_cases.py --lanes N``, and makes every run of the top's design file at sign-off's clock period (0.66667 ns). It passes only if every run ends with ``BENCH PASS``. ``make ci`` runs it at 5 lanes.

Results
-------

Runs of 2026-12-25 on the sources of 841677f, one after the other:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Runs passed
     - Workload, slowest lane (crossings per 1000 cycles)
     - Time
   * - 5
     - 10 of 10
     - 928.9 (lane 2)
     - 34 s
   * - 6
     - 10 of 10
     - 928.1 (lane 0)
     - about 35 s
   * - 7
     - 10 of 10
     - 913.8 (lane 5)
     - about 35 s

The bench prints the figure as an integer (929, 928 and 914). Each workload lane's figure is above the goal of 900, which the workload run checks.

A bad input
-----------

In the 5-lane copy, with cases generated for 6 lanes, the workload run ends ``BENCH FAIL`` (``ERROR cycle 12: in reset: rec_ready 0, span_valid 00x00000`` and on), and the script counts a run as passed only on ``BENCH PASS``. That run was made by hand, once.

Not run: the 8-lane bench through this script (sign-off's bench check runs it), and coverage or mutants at fewer lanes.
