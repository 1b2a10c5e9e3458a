Tests of the late change
========================

The changed revision holds crossings of the solder-mask class to their own gap threshold, ``MIN_SPACE_SOLDER`` at lane word 0x103 (Specification, Late change). The merger selects the threshold by class bit 0 of the crossing that opens a span while a closed span is held. The threshold is sampled when the span closes, as ``MIN_SPACE`` is, so a line in flight may use either value of a write.

You build the changed revision as a copy of the base sources with ``eco/make_changed.sh DIR``. It applies ``eco/rtl.patch``, ``eco/model.patch`` (model and case generator) and ``eco/designs.patch`` (the new runs), and refuses any hunk that needs fuzz or an offset. It then copies the generated cases of ``eco/cases`` over the base ones. ``eco/make_cases.sh`` writes those cases with the changed generator. The benches needed no change, because every new test is a case. The lane's cycle model needed none either: it takes each line's spans from the untimed model, and the change moves no transfer by a cycle.

Tests
-----

Every lane run is compared with the cycle model in every cycle. The top bench checks values and the latencies that the specification fixes, as for the base revision (run record ``cycle_exact_check``). Pair lines place a held span and an opening span at a chosen gap with slope factor 0, so no bias moves them. The generator also works out their spans without the model and stops if the two disagree.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Run
     - Level
     - Contents
   * - ``solder``
     - lane
     - Reset values of 0x100 to 0x103. Writes of 0x100, 0x101, 0x102 and 0x103 in turn, with all four read back after each, then all ones into 0x103, 0x100 and 0x101 (0x103 reads 0x3ff). Gaps one under, at and one over each threshold for opening classes 0 to 3 behind held spans of every class, under 40 and 72, swapped, and 0 and 1. Held ends up to 2^18 - 4 under 1000 and 1023, where the limit needs its 19th bit. Writes of both thresholds while a line of 60 pairs is in flight, with the next lines at the new values to the unit. A reset in mid-traffic with both thresholds set, 0x103 read in the first cycle after it, and 32 pairs at gaps of 1 and 2 that the reset thresholds keep apart. A write and read of 0x103 in the first cycle after an idle reset.
   * - ``equal``
     - lane
     - Both thresholds 24, then 40, over 24 workload lines and 12 pairs. The solder threshold is written first and never read, so the base lane runs the same commands.
   * - ``solder``
     - top
     - 0x103 in every window at reset, written by lane windows, by broadcast over them and by one window over the broadcast, each read back in all eight windows. Decode isolation through windows 1 and 8 and through broadcast. All ones by broadcast. Pair lines on every lane under thresholds of its own, the top of the range, workload lines. A core reset with a read of 0x103 in flight, and a read as soon as the slave is free after ``rst_n`` rises (both ERROR). A core reset with nothing in flight, and a write in the first ``hclk`` cycle after ``rst_n`` rises (ERROR, no effect). An AHB reset with a read of 0x103 in flight, a write of 0x103 in the first cycle after it, and the core values read back in every window.
   * - all others
     - both
     - Every setup writes ``MIN_SPACE_SOLDER`` unequal to ``MIN_SPACE`` (40 and 24 at the lane, 40 + 3i and 24 + i on lane i of the top). The lane's short and bands runs and the top's short run leave it at its reset value of 0. The config cases expect 0x103 to read back what was written, and the lane's also steps it among its writes in flight. The overflow case reads every count after rule writes.

The lane's workload runs with ``MIN_SPACE`` 24 and ``MIN_SPACE_SOLDER`` 40 and prints its rate. The top's runs with unequal thresholds on each lane.

Results
-------

``eco/run_tests.sh`` builds ``build/eco_tests/tree`` and runs the sign-off command there (``signoff run signoff/ebe_lane.toml --only bench -j 4 --out ../bench_lane``, the same for the top, and ``--only mutants`` for the lane). The top's mutant check ran in the same copy with ``--only mutants -j 4 --out ../mutants_top``::

    lane: PASS  bench        15 of 15 items passed, 12 s
      figures: bench_crossings_per_kcycle=924 bench_cycles=14152 bench_alternating_crossings_per_kcycle=530 bench_handoff_crossings_per_kcycle=759
    top:  PASS  bench        15 of 15 items passed, 26 s
      figures: bench_crossings_per_kcycle=908 bench_cycles=34738 bench_alternating_crossings_per_kcycle=375
    lane: PASS  mutants      2 of 2 items passed, 181 s
          note: survivor 109 (control): rtl/lane/resort.sv:499: u_resort.repeat_room stuck at 1
          note: survivor 110 (control): rtl/lane/block_merge.sv:87: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_resort.u_merge.compare_valid
    top:  PASS  mutants      2 of 2 items passed, 820 s
          note: survivor 9 (all): rtl/lane/span_merger.sv:170: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_lane[4].u_merger.newest_class

``eco/check_base.sh`` runs the changed cases against the base revision::

    equal: SAME in every cycle up to 7591, 1577 changes with span_valid high
    solder: DIFFERENT from change 126: cycle 598 ... span_data 40a000286000, lane_cycles.hex has cycle 600 ... span_data 40a00028f000
    base RTL, +test=equal passes: 28 lines and 1577 spans taken in 7655 cycles
    base RTL, +test=solder fails as it must: ERROR cycle 111: read of 0x103 gives 00000000, expected 000000f0 under mask ffffffff
      and later: ERROR cycle 598: cycle mismatch: span_valid is 1, the model expects 0

With equal thresholds, the base model gives all 3,579 port changes of the ``equal`` case in the same cycles as the changed model, and both lanes pass the case. The two revisions therefore give the same spans in the same cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - Changed revision
   * - Lane runs passing with the cycle compare
     - 10 of 10
     - 12 of 12
   * - Top runs passing
     - 10 of 10
     - 11 of 11
   * - Lane workload, crossings per 1000 cycles
     - 924
     - 924 (thresholds 24 and 40)
   * - Top workload, slowest lane
     - 908
     - 908
   * - Lane mutants, all modules
     - 30 of 30
     - 30 of 30
   * - Lane mutants, control logic
     - 19 of 20
     - 18 of 20
   * - Top mutants, all modules and control logic
     - not recorded
     - 29 of 30 and 20 of 20
   * - Hand-made faults in the change
     -
     - 9 of 9 caught

``eco/hand_mutants.sh`` builds the changed lane with one fault at a time and runs every lane run. An unmutated build passes every run first.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Fault
     - Change
     - Caught by
   * - ``class_bit_1``
     - class bit 1 selects the threshold
     - 9 runs, first ``workload``
   * - ``space_for_solder``
     - ``solder_limit`` takes ``MIN_SPACE``
     - 7 runs, first ``workload``
   * - ``limit_18_bits``
     - the carry out of ``solder_limit`` is lost
     - ``solder`` alone
   * - ``decode_0x102``
     - the register decodes at 0x102
     - 8 runs
   * - ``no_gate_enable``
     - a write of 0x103 does not open the rule gate
     - 8 runs
   * - ``no_reset``
     - ``min_space_solder`` keeps its value at reset
     - ``solder`` alone, at the read after the mid-traffic reset
   * - ``no_read_back``
     - 0x103 reads 0
     - ``config``, ``solder``
   * - ``bit_9_lost``
     - bit 9 of a write is dropped
     - ``config``, ``solder``
   * - ``any_write_clears``
     - every write clears ``AET_DROPS``
     - ``overflow`` alone

Causes and fixes
----------------

The first ``solder`` case stopped at ``ERROR cycle 646: cycle mismatch: span_valid is 0, the model expects 1``. The case had swapped the two thresholds while four pair lines were still in the lane, and the lane merged a gap of 40 under the new ``MIN_SPACE`` of 72. The Interface page allows that, so the fault was the case's. Every threshold write of the new cases is now made as a write in flight, so the model refuses one that could reach a line still in the lane. The pair expectations also caught a pair placed with its start behind its end before any run.

Of the 53 mutants in the lane's draw, none lies in the changed lines. The top's draw has one there, mutant 105 (``closing`` stuck at 1 as the load condition of ``solder_limit``), caught by ``+test=alternating``. Mutant 109 is the base's mutant 110 under a new number, and the Design review page (Mutants) gives the argument. Mutant 110 is new to the draw. It sets the block merge's ``compare_valid`` during reset, so in the first cycle after the reset ``merge_valid`` rises once with ``merge_end``, ``merge_first`` and ``merge_count`` at their reset values of 0. ``group_valid`` and ``pass_first`` stay low, and the order check ignores a group of count 0. The merge stage loads ``merged`` once from the held and block words, which are still 0 from reset. No register that reaches a port differs, so the mutant is equivalent.

The top's survivor 9 resets ``newest_class`` to 1 in lane 4's merger. ``newest_class`` is loaded at every opening, and a span is emitted only after an opening since the last reset or marker, because the winding count rises above 0 only through one. ``earlier_class`` takes the reset value at the first opening, but it is read only while ``reopened`` is set, and the opening that sets ``reopened`` loads ``earlier_class`` again from ``newest_class``. The mutant is therefore equivalent too. Neither argument was proved by a tool.

A second draw (``--seed 2``) caught 27 of 30 and 14 of 20, none in the changed lines. Its mutant 92, which clears ``AET_DROPS`` on every write, survived because no run read a count between a write to another word and that count's own clear. The overflow case now reads every count after rule writes, and the same fault made by hand is caught. That draw was not run again.

What failed or went unchecked
-----------------------------

Seven more survivors of the second draw lie in the re-sort and the stepper, unchanged by the late change, and have neither a test nor an argument yet: 0, 25 and 98 (``sort_ring.sv``), 31 (``block_merge.sv``), 93 (``sort_network.sv``), 100 and 110 (``edge_stepper.sv``). Its survivor 108 holds the enable of the counters' clock gate at 1, which is equivalent because the counters then load their own value whenever neither ``line_done`` nor ``crossing_taken`` is set.

The top bench is not cycle-exact, so the top's ``solder`` run checks values only. The comparison with the base revision's spans was run on the lane alone. No top run makes the first access that reaches a lane right after a core reset, because the slave answers ERROR until two ``hclk`` cycles after it sees the reset end. The benches ran in Verilator only, which is two-state, so the four-state reset check of review row L9 was not run. The top's forwarding of 0x103 was tested on its RTL and not on the frozen top netlist (review row L7). The changed lane's synthesized and ECO netlists were not simulated.
