Cycle-exact check of the lane
=============================

The requirements ask that any restructuring of the RTL keeps every output on the same cycle, as checked against the reference model. Until this run the model predicted values and the benches bounded rates, so a lane with one more pipeline stage still passed every run.

The lane now has a cycle model (``model/lane_cycles.py``). It steps the ingress, the stepper, the bias unit, the crossing skid, the re-sort and the span merger one clock edge at a time, and takes the data of each line (merge order, passes, spans and the crossing that sends each span) from the untimed model. Around it runs a copy of the lane bench's own processes: the command interpreter, the reset process and the ``span_ready`` patterns. The case generator writes, for every lane case, ``lane_cycles.hex`` with the values of ``rec_ready``, ``span_valid``, ``span_data``, ``line_done`` and ``cfg_ack`` at every cycle in which one of them changes. The lane bench compares the ports with that file in every cycle of every run, from the fourth cycle after the first reset to the end. It stops at the first difference and prints the port, the cycle, the seen and the expected value::

    ERROR cycle 1852: cycle mismatch: span_valid is 0, the model expects 1

To make the bench's own timing reproducible, its processes now run in a fixed order within a cycle: the port checker at the falling edge, the reset process a sixteenth of a period later and the command interpreter an eighth later. Before this, a ``wait_lines`` command or a change of the ``span_ready`` pattern could act one cycle earlier or later, depending on the order in which the simulator woke the processes.

Where the rules come from
-------------------------

The Lane pipeline page fixes the order in which each unit treats its data, and the Specification and Interface pages give these cycle facts, which the model uses as given: the two-entry input register with a registered ``rec_ready``, the line queue of 8, the bin of 256 entries and the priority of the stepper's reads, the 12 skid credits, the 7 bias stages, blocks of 8 and a network of 6 stages, the ring of 512 entries, one crossing a cycle through the merger with one cycle more for each line, the output register and the two-entry port skid, ``CFG_LATENCY`` = 3 and ``line_done`` one cycle after the take.

These facts do not fix a cycle. The page leaves every rule below open, and the model takes each one from the RTL's design (its source, not its traces). Each rule is marked in the model with its gap number. For these rules the check guards the frozen RTL against change, but it cannot tell whether the rule is the intended one. Each row is a gap in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 22 72

   * - Gap
     - Unit
     - Rule taken by the model
   * - G1
     - ingress
     - ``rec_ready`` is registered as "fewer than two records held after this edge". An edge leaves the input register for a one-entry bin write register, and waits only while that register holds a write that a stepper read keeps back. A line end waits for that register as well as for room in the queue, which the page does not say.
   * - G2
     - stepper reads
     - Each side of the merge reads ahead into four entries, and a read issued in one cycle is usable three edges later. The bin is read ahead for every closed line from the cycle after its line end is taken.
   * - G3
     - stepper merge
     - The compare of the two heads is registered one cycle ahead, so both sides need an entry in hand a cycle before a pop. A side whose partner is done pops only from its queue, not from its capture register.
   * - G4
     - line boundary
     - A line starts when its line end is queued, a skid credit is in hand and the previous line's marker has passed the issue, step and write stages (three edges). Its start word issues in that cycle and the bank's reads start with it. The page gives only "at most 8 cycles".
   * - G5
     - crossing skid
     - The head register is one of the 12 entries, and a credit returns one edge after the re-sort takes an entry.
   * - G6
     - collector
     - A block launches when 8 crossings are held or at the line's end, and two blocks of one pass never launch in neighbouring cycles. A line's end that follows a block launches a cycle later as a trailer. A launch that writes a group takes one of three group-store credits.
   * - G7
     - merge stages
     - Two register stages follow the network, and the pass result is registered once more (the "3 for the 8 + 8 merge and the order check" of the specification).
   * - G8
     - ring access
     - Write and read slots alternate every cycle, each moving a pair of crossings. The writer empties a stored group from its top. A read slot goes to a repeat pass first. A reader waits while a stored group holds a write to its pair. Reads return three edges later into a repeat buffer of 3 pairs or a merger buffer of 4 pairs.
   * - G9
     - line table
     - The start condition is registered. A line also needs one of 8 line slots. Entries freed by the merger count one edge late. The oldest failed line is passed again, chosen a cycle after its result.
   * - G10
     - reset
     - The lane registers ``rst_n`` once and every unit clears at the next edge. The configuration port register is cleared by ``rst_n`` itself, so a request in the first cycle after the reset is answered.
   * - G11
     - merger input
     - The merger's ready is a register that says the output register or the spare entry will be free. The line-end span loads in the first ready cycle after the marker.
   * - G12
     - re-sort output
     - One word a cycle leaves the merger buffer through one output register.

No run showed the RTL disagreeing with a rule that the pages do state.

Results
-------

Every lane run passes with the cycle compare, in the sign-off command's bench check (``signoff run signoff/ebe_lane.toml --only bench -j 4 --out build/verify/bench_lane``, 19 s for ten runs). The rates are those printed before. ``bench_cycles`` moved from 14,149 to 14,148 because the interpreter's last wait now ends in a fixed order.

``scripts/cycle_check_demo.sh`` copies the RTL to ``build/verify/cycle_demo``, adds a register between the bias unit and the crossing skid in the copy, builds the bench on both copies in Verilator as the bench check does, and runs every lane run on the changed copy. It passes only if the unchanged copy passes ``+test=short`` and every run on the changed copy ends with a cycle mismatch as its first error::

    unchanged copy: +test=short passes
    stage copy: workload       fails as it must: ERROR cycle 1852: cycle mismatch: span_valid is 0, the model expects 1
    stage copy: repass         fails as it must: ERROR cycle 2116: cycle mismatch: rec_ready is 1, the model expects 0
    stage copy: short          fails as it must: ERROR cycle 575: cycle mismatch: span_valid is 0, the model expects 1
    stage copy: config         fails as it must: ERROR cycle 14148: cycle mismatch: span_valid is 0, the model expects 1
    stage copy: bands          fails as it must: ERROR cycle 8048: cycle mismatch: span_valid is 0, the model expects 1
    cycle check demo PASS: every run stopped at the first cycle mismatch

.. list-table::
   :header-rows: 1

   * - Bench
     - Unchanged RTL
     - RTL with one more bias stage
   * - Rates and values only (commit e4e0f7a)
     - 9 of 9 runs pass
     - 9 of 9 runs pass (workload 924, alternating 530)
   * - With the cycle compare
     - 9 of 9 runs pass
     - 9 of 9 runs fail at their first cycle mismatch

The demo was run with the nine runs that the lane had at the time. The hand-off run was added later and passes on the unchanged RTL.

The top
-------

The top's span ports are wired to the lanes' span pins, but a lane's records and configuration requests reach it through the record ingress, the spine, the lane FIFO and the configuration fabric. The specification gives the spine one register a column and the FIFO's size, but not the cycle in which the ingress sends a beat or a FIFO returns a credit. The top bench therefore checks exactly only the latencies that the specification fixes:

.. list-table::
   :header-rows: 1

   * - Top port
     - Cycle-exact
     - Why
   * - ``rec_ready`` after a core reset
     - yes, high exactly 2C + 17 cycles after the synchronizer's output rises, low before
     - fixed by the specification (Resets)
   * - ``hreadyout`` on accesses to the top's ``hclk`` registers
     - yes, exactly one wait state
     - fixed by the Interface page (AHB-Lite slave)
   * - ``hreadyout``, ``hresp`` on an ERROR
     - yes, two cycles (as the bench already checked)
     - fixed by AHB-Lite
   * - ``rec_ready`` under traffic, ``span_valid``, ``span_data``
     - no, values and rates only
     - the ingress, spine and FIFO timing is not specified to the cycle
   * - ``hreadyout`` on lane accesses, ``hrdata``
     - no
     - the bridge's latency is given as about 12 to 20 ``hclk`` cycles
   * - ``irq``
     - no, checked ten ``hclk`` cycles after a change
     - it crosses a synchronizer
   * - deadline count (``DONE_LATENCY``)
     - no, strobes wait the latency and 8 cycles
     - the boundary cycle ``t + 2 + c <= s + 1`` is fixed, but no run strobes exactly at it yet

What failed or went unchecked
-----------------------------

No run fails on the unchanged RTL. The top bench's two new checks were each seen to fail once: the wait-state check on a first version of itself that also took the window's core-domain registers (``MISS_STICKY``, ``MISS_COUNT``, ``ABSENT_DROPS``), which cross the bridge, and the ``rec_ready`` check on a copy that expected the rise one cycle early::

    ERROR cycle 49: cycle mismatch: rec_ready is 0, the specification has it rise 26 cycles after rst_n

The top's runs pass with the same figures (908, and 375 against 507 for ``alternating``). The cycle model shares the RTL's micro-architecture for gaps G1 to G12, so an error in those rules would be repeated by the model and not found. The Lane pipeline page now states them as the design's cycle rules (section Cycle rules), so a change to the RTL that moves a transfer fails the bench unless the page and the model change with it. That the rules are the intended ones was not checked beyond the rates that the benches bound. The top's span ports and the boundary cycle of the deadline count are not checked cycle by cycle. The changed bench was run in Verilator only, not in the team's simulator.
