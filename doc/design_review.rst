Design review
=============

The plan was reviewed against the requirements before design work started, by reviewers who had no part in it, and each finding was shown with a case that fails. The first review gave findings R1 to R11. A second review, made on the plan as first written, gave cases S1 to S5. Every fix below is now part of the design, and the Specification, Interface and Lane pipeline pages describe it.

Each row names the bench run or layout run that covers it. A bench run named ``+test=NAME`` runs on the lane's bench, the top's bench or both, as the row says. The bench runs pass on the RTL of commit 8071c66 in the sign-off command's bench check, unless the row says otherwise. Layout runs are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An 8-entry skid buffer with a registered stop, behind 7 bias stages and the stepped-crossing register. After a re-sort stall the stepper still issues, so 9 or 10 crossings arrive for 8 entries and one is overwritten, which corrupts the winding count for the rest of the line. As a plain FIFO the skid gives 0.5 crossing a cycle. Every repeat pass stalls the re-sort, so the case is routine.
     - serious
     - The stepper holds one credit for each skid entry, and the skid has 12 entries, enough for the credit loop of about ten cycles at one crossing a cycle.
     - ``+test=backpressure`` on the lane and top benches, with repeated re-sort stalls and ``span_ready`` low in bursts, every span checked against the model and the rate measured within a line. Passes.
   * - R2
     - Alternating lines of 256 and 32 crossings, with SB0 and SB1 changing hands a whole line at a time. Line k+2 waits about 217 cycles for SB0, and two lines of 288 crossings take about 525 cycles, 0.55 crossing a cycle.
     - serious
     - SB0 and SB1 form one ring of 512 entries, interleaved by address bit 0, with the write and the read on opposite banks and entries freed as they are read.
     - ``+test=handoff`` on the lane bench: 24 lines of 220 to 238 crossings whose edges stay in the active table after the first line, so that the bin sets no bound, with five repeat-pass lines that hold the merger back. Lines wait for ring entries in 1,427 cycles (counted on the lane's cycle model, which follows the RTL cycle for cycle in this run), and the rate is 759 against the stepper's bound of 795 with the repeat passes, against the failing case's 550. The sustained workload also makes lines wait for ring entries (268 cycles) and runs at 924 against its bound of 930. ``+test=alternating`` (530 against the bin's ceiling of 562) never makes a line wait for the ring. Closed.
   * - R3
     - Line k+1 may enter the network only once line k's order check is known. Each boundary then costs 10 to 26 cycles, and a run of 32-crossing lines reaches at most 0.76 crossing a cycle.
     - serious
     - Lines follow one another through the network without a gap, a table of line descriptors keeps the merger reading lines in order, and the stepper's own line boundary costs at most 8 cycles. S3 sets how a failed line is passed again.
     - ``+test=workload``, lane and top, which prints ``crossings_per_kcycle``, and ``+test=repass``, lane and top, with consecutive repeat-pass lines checked against the model. Both pass: 924 at the lane, 908 on the top's slowest lane.
   * - R4
     - AHB-Lite releases ``hresetn`` synchronously, and a master may start a transfer in the first cycle after. Behind a two-flop synchronizer the slave stays in reset two more cycles, and a write in either of them is lost while its data phase returns OKAY.
     - serious
     - ``hresetn`` is the AHB domain's synchronous reset, timed at 560 ps like the other AHB inputs.
     - ``+test=resets`` on the top bench, with an AHB write and read in the first cycle after ``hresetn`` rises. Passes.
   * - R5
     - A read A is outstanding with its acknowledge high, and a short AHB reset clears the request and the acknowledge synchronizer. The AHB side sees the acknowledge low, raises the request for read B, samples A's acknowledge and completes B with A's data. In the other direction, a request held high across a core reset is executed again afterwards.
     - serious
     - The core side acts only on a request rise that it sees after its own reset. An access outstanding at a core reset ends with ERROR. The AHB side's acknowledge synchronizer has no reset, and a request rises only once the acknowledge reads low. A write outstanding at a reset may or may not land, as the Interface page states.
     - ``+test=resets`` on the top bench, with each reset alone while an access is in flight and the next access checked for its own data and response. Passes.
   * - R6
     - 129 pads on one line give 258 new edges. The bin fills at 256, the 257th edge waits, the line-end record that would drain the bin waits behind it, the lane FIFO runs out of credits and the shared stream stops for every head until a reset. A record for an absent lane stalls the stream the same way.
     - serious
     - A new edge that finds the bin full is dropped and counted with a sticky bit (narrowed by S2 to a bin full of the open line's edges). The top drops and counts records for absent lanes.
     - ``+test=overflow`` on the lane and top benches, which overfills one lane's bin and, at the top, sends records for an absent lane, then checks the other lanes' spans against the model and reads the status back. Passes.
   * - R7
     - A one-cycle core reset moves east one column a cycle while credits move west one column a cycle. A credit returned just before the reset reaches the ingress after it, and the counter reads 17 or more for 16 entries. Later records overwrite FIFO entries, and ``line_done`` pulses skew the deadline count the same way.
     - serious
     - The synchronized core reset is held for 16 cycles after the synchronizer releases it, and the Interface page gives each reset's least width.
     - ``+test=resets`` on the top bench, with a core reset of the least width in mid-traffic and the traffic after it checked against the model, and on the lane bench with the lane reset in mid-traffic. Passes.
   * - R8
     - The SRAMs draw 176 mW and the block about 320 mW on 0.137 mm2, 2.34 W/mm2. Scaled from the sign-off notes' figures for ASAP7 at 1.6 W/mm2, the top's drop is 3.9% with one source point a bump and 1.9% with pad footprints, against a top share of 2.0% when the lane had 1.0%.
     - serious
     - The 3% per rail is shared as 0.5% in the lane and 2.5% in the top, and each bump is taken as its pad's footprint on the M9 straps.
     - First full-pass sign-off IR figures, at both levels. The lane reads 0.289% against its 0.5% (run record ``lane_signoff_first``); the top has not been run.
   * - R9
     - The fakeram needs 50 ps of hold at every corner. With its clock on the register tree at zero skew, an LVT scan flop at FF gives about 42 ps of clock-to-output against about 61 ps required, so each of a lane's 390 SRAM inputs needs about two hold buffers, some 800 a lane, all in the SRAM channels.
     - serious
     - The SRAMs' clock branch arrives about 30 ps ahead of the register leaves at FF.
     - The lane's routed hold at FF and the hold-buffer count at SRAM inputs: +7.6 ps, and 58 hold buffers on 34 of the 390 SRAM inputs (run record ``lane_route``).
   * - R10
     - With the top at 25,000 cells, 7 lanes come nearer 305,000 cells than 8 once a lane exceeds 37,333 cells, while the floorplan, the clock taps and the address map assumed 8.
     - moderate
     - The rule stays, because the requirements make the lane count the sizing parameter from 5 to 8. The floorplan, the address map, the clock trunk and the scan ports are written for any count in that range.
     - First synthesis run record, with the cell counts and the chosen ``LANES`` (eight).
   * - R11
     - Lesser faults in the plan's figures and rules.
     - minor
     - Taken into the plan:

       * a logic budget of about 520 ps, not 545
       * the 60 ps reserve for the late change held on the routed and extracted base too
       * 30% growth for scan, taps, tree and repair
       * a channel of its own for each SRAM
       * 10 ps of hold margin across the lane boundary
       * SLVT counted at every placement
       * a broadcast write that waits for every present lane
       * ERROR for reads of unused windows
       * ``irq`` driven from an ``hclk`` register
       * the reset in every clock gate's enable
       * stepper reads of the bin ahead of ingress writes
       * new edges of a line in x order
       * an empty record kind for half beats
       * a line-end span for every line
       * inside meaning a winding count above zero

       Left to the specification and now in it: the saturation of x and of the slope factor, the order of tile records against band changes, and the latency of ``line_done`` in the deadline check.
     - ``+test=short`` (short and empty lines, each with its line-end span, and x saturated at the line's ends), ``+test=config`` (broadcast writes, unused windows, ``irq``) and ``+test=bands`` (tile order against band changes) on the lane and top benches, and ``+test=deadline`` (the ``line_done`` latency) on the top bench. All pass. The budget and floorplan items are covered by the layout runs and their sign-off, which have run at the lane and not yet at the top.
   * - S1
     - A narrow shape that inverts under a negative bias cut a gap in the polygon it overlaps. A pad from 0 to 100 with a trace from 50 to 54 and a bias of -3 gave two spans with a gap from 51 to 53.
     - serious
     - A crossing that lies inside another shape is never moved inward. The bias unit keeps a winding count in issue order and limits such a crossing's bias to zero or more.
     - ``+test=bands``, lane and top. Passes.
   * - S2
     - Normal back-pressure from the fill unit made the lane drop valid new edges while the bin held edges of closed lines.
     - serious
     - An edge is dropped only when all 256 entries of the bin belong to the open line. Otherwise the record waits in the lane's input register until the stepper frees an entry.
     - ``+test=backpressure``, lane and top. Passes.
   * - S3
     - A failed full line and the full line behind it filled the 512-entry ring. The repeat pass had no free entry to write into, and the merger, which reads lines in order, could free none, so the ring deadlocked.
     - serious
     - A repeat pass writes its line in place, and a failed line is passed again as soon as the network is free. A new line enters the network only when the ring has an entry for each of its crossings, or when every line ahead of it has passed its check and each of its crossings waits for a free entry.
     - ``+test=repass``, lane and top. Passes.
   * - S4
     - After an AHB reset alone, a new access could take the old access's acknowledge.
     - serious
     - The AHB side's request state is cleared by the core domain's reset status, not by ``hresetn``, and the bridge finishes the old handshake and discards its response before a new request rises.
     - ``+test=resets``, top. Passes.
   * - S5
     - Tiles of a later band could overwrite the bank that a delayed lane still reads.
     - serious
     - Tile and line-end records carry a bank bit, and the ingress holds a tile for a bank while a line of that bank is ahead of the bias unit's output.
     - ``+test=bands``, lane and top. Passes.

Mutants
-------

The lane's mutant check draws its mutants from the RTL. In the last run before the lane bench had its cycle compare, two of them survived and three were judged equivalent. Each has a test or an argument from the design below. A test was checked by running the lane bench on a copy of the RTL with that one change made by hand. The changed revision's draw gives the re-sort's mutant 110 the number 109 and adds a mutant 110 of its own, in the last row. Both survivors of the control draw were also checked with SymbiYosys on their units (run record ``lane_mutants``, Formal checks).

.. list-table::
   :header-rows: 1
   :widths: 6 30 12 52

   * - Mutant
     - Change
     - Verdict
     - Test or argument
   * - 21
     - ``resort.sv``: ``out_load`` loses ``!out_valid``, so the re-sort's empty output register loads only while the merger is ready
     - killed
     - The change costs a cycle and no value, so only the cycle compare can see it, and only if the merger stalls while the output register is empty and a word arrives behind it. Phase 5 of ``+test=backpressure`` stalls the head just as a line's third span leaves at its marker, with a long line behind it. The bench stops at ``ERROR cycle 20418: cycle mismatch: span_valid is 0, the model expects 1``. The same run with the compare off passes.
   * - 110
     - ``resort.sv``: ``repeat_room`` stuck at 1, so the repeat reader ignores the three-pair limit of its buffer
     - killed
     - The change acts in a read slot in which three repeat pairs are read and not yet taken and nothing else holds the reader back. A bounded search on the re-sort under its port protocol reached that state at step 46, and the recorded inputs reach it on the whole re-sort. A line of 21 crossings fails its check, and two lines of one crossing and an empty line follow it. The repeat pass starts while the collector still holds the second short line's trailer and the empty line's end, both waiting for a group credit, so it takes no pair while the reader issues three. On that case the mutant loses a pair, and its ``in_ready`` differs from cycle 70 on. The earlier argument missed a pass that starts behind short lines. Sent from the lane's ports, a failed line of 21 crossings does not reach the state on the cycle model, because the stepper spaces the short lines. A failed line of 25 crossings needs a fourth group, so its trailer waits for a group credit while the short lines catch up. Phase 3 of ``+test=short`` sends failed lines of 25 and 41 crossings, each followed by the same three lines. On a copy of the RTL with the change, the run stops at ``ERROR cycle 1346: cycle mismatch: span_valid is 1, the model expects 0`` in Verilator and in the team's simulator, and the sign-off command's mutant check catches mutant 110 with that run (run record ``lane_mutants``, Lane case). The changed revision numbers this mutant 109, and its copy of the run stops at the same cycle.
   * - 9
     - ``line_table.sv``: ``repeat_slot`` is not reset
     - equivalent
     - ``repeat_slot`` is loaded with the oldest failed slot in every cycle, reset or not. It is read only together with ``repeat_valid``: to start a repeat pass, to pick that pass's base and length, and to mark the slot. ``repeat_valid`` is still reset to 0, and it is loaded in the same cycle and from the same search as ``repeat_slot``. So every cycle in which ``repeat_slot`` is read follows a load that is the same in both designs.
   * - 13
     - ``clock_gate.sv``: test enable stuck at 1 on the bias unit's stage 6 clock gate
     - equivalent
     - The gate then lets ``p6`` and ``p6_shift`` load in every cycle, not only behind a valid stage 5. Those registers are read only by ``release_valid``, which is qualified by ``p6_valid``, and by ``out_data`` and ``release_bank``, whose own clock gate opens only with ``p6_valid``. ``p6_valid`` has its own ungated register. A value loaded while ``p6_valid`` is low is therefore overwritten before any register that reaches a port can take it.
   * - 98
     - ``edge_stepper.sv``: ``current_write_bank`` resets to 1, not 0
     - equivalent
     - ``current_write_bank`` is loaded at every line start, from the bank that the last line wrote, so the reset value lives only until the first line starts. Until then it reaches ``s1_write_bank``, ``s2_write_bank`` and ``w_write_bank``, which are used only in the bank enables and addresses behind ``write_next`` and ``bank_done``. Both are 0 until a line has issued, because ``write_next`` needs a stepped edge or a marker and ``bank_done`` a marker that has passed the write stage. The first line's start word carries the reset value along, but a start word writes nothing. The first edge after it carries the value loaded at the start. No SRAM access and no output can therefore see the reset value.
   * - 110 (changed revision)
     - ``block_merge.sv``: ``compare_valid`` is set during reset
     - equivalent
     - In the first cycle after reset the mutant's ``merge_valid`` rises once with ``merge_end``, ``merge_first`` and ``merge_count`` at 0. No group is handed to the ring, the order check is not touched, and ``merged`` loads zeros over zeros. SymbiYosys proved every output of the block merge equal to the mutant's in every cycle after a reset, with every input free (run record ``lane_mutants``).

Late change
-----------

The Specification's Late change section and the ECO plan (eco/plan.rst) were reviewed apart from their writing, against the requirements and nothing else. The review gave findings L1 to L18. A row whose test or run has not been made yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A select of the limit ahead of the compare puts the class bit, with 19 select loads and a buffer or two, in series with the compare. It settles 40 to 70 ps after ``space_limit`` and costs more than the 60 ps kept in the loop.
     - serious
     - The class bit selects the result of two parallel compares (``x < solder_limit`` and ``x < space_limit``), so it drives one gate in the loop.
     - The changed RTL (eco/rtl.patch). The trial ECO missed the loop into ``in_ready`` by 66 ps at SS. The final ECO keeps +7.5 ps there and +69.8 ps from merger register to merger register, and the changed lane's sign-off passes (``lane_eco_trial``, ``release_1_0``).
   * - L2
     - New flops on frozen clock leaves load them more, so the leaves' slew and delay rise, and the loop's launch moves.
     - moderate
     - Spread the new flops over leaves with spare load, check each leaf against the limits, and time the whole lane after the ECO.
     - The ECO: the rule gate's leaf went from 20 to 30 sinks and four merger leaves to 19 to 29, under the base's largest leaf of 55. The whole lane was timed after it, with no slew or load limit missed in any mode or corner, and the changed lane's sign-off passes its clock and electrical checks (``lane_eco_trial``, ``release_1_0``).
   * - L3
     - The Specification names a 10-bit threshold select ahead of the compare, which would put an adder in the loop. The plan builds two sums instead.
     - moderate
     - The Specification is to describe the built structure and its measured cell count and slack.
     - The Specification's Late change section now describes the two sums, the compare of each and the select after them.
   * - L4
     - The plan uses ``in_data[19]`` without naming it as class bit 0.
     - moderate
     - The Lane pipeline page gives the merger's crossing word with ``class`` in bits 20:19, so bit 19 is class bit 0. Only the opening crossing's class selects the threshold, as the Specification states.
     - The Lane pipeline page gives ``class`` in bits 20:19 of the merger's crossing word. The ``solder`` lane run has gaps at each threshold for opening classes 0 to 3 behind held spans of every class, and swapped thresholds (``eco_tests``). Passes.
   * - L5
     - A threshold written while lines are in flight is read when each span closes, so one line can use both values. The plan claims a line-boundary rule that the design does not keep.
     - serious
     - The Interface page's rule for ``MIN_SPACE`` applies: a line in flight may use either value for each of its crossings, and the model accepts either. The plan's sentence is to be corrected.
     - The plan now follows the Interface page's rule. The ``solder`` lane run writes both thresholds while a line is in flight, against the model's in-flight check (``eco_tests``). Passes.
   * - L6
     - Software that writes both thresholds in two accesses runs lines in between with unequal thresholds, and base software that writes only ``MIN_SPACE`` sees different spans for the solder-mask class.
     - moderate
     - Kept as the Specification states it: write both between frames to keep the base behaviour. The Integration notes say so.
     - The ``equal`` lane run gives the base revision's spans in the same cycles, and the base lane passes it too (``eco_tests``). Passes.
   * - L7
     - Broadcast and lane-window writes of 0x103 in either order, and read-back through the frozen top.
     - moderate
     - Check the top's forwarding of word 0x103 in its RTL and in a top run with the ECO lanes.
     - The top ``solder`` run writes 0x103 by lane windows, by broadcast and by a window over the broadcast, and reads it back in all eight windows, on the base top RTL with the changed lanes (``eco_tests``). Passes. Not run on the top's routed netlist.
   * - L8
     - The rule registers are told apart by ``cfg_addr[0]`` alone, so a write to 0x103 loads ``MIN_WIDTH``, and a new register on the shared rule gate with no load enable of its own takes every rule write.
     - serious
     - A full address compare for each rule register's load and for the read multiplexer.
     - The changed RTL. The lane and top ``solder`` runs write 0x100 to 0x103 in turn with read-back after each (``eco_tests``). Passes.
   * - L9
     - A synchronous reset of flops behind a gate that opens only on writes never reaches them.
     - moderate
     - The rule gate's enable already includes the reset (``rule_write | rst``), and the new register takes the core reset with the other rule registers, as the Interface page gives for them.
     - The lane ``solder`` run resets in mid-traffic with both thresholds set and reads 0x103 in the first cycle after. The project's four-state reset check of the changed RTL runs in ``make eco-signoff`` (``release_1_0``).
   * - L10
     - ``solder_limit`` without a reset, or with another reset than the ECO's flops, breaks equivalence or gives X after reset.
     - minor
     - ``solder_limit`` resets like ``space_limit``.
     - The changed RTL. The equivalence checker proves the ECO's routed netlist equal to the changed RTL through the changed synthesis (``release_1_0``).
   * - L11
     - The new flops stitched far from their neighbours, on another leaf, lengthen and unbalance a chain and may break shift hold.
     - moderate
     - Stitch each new register beside the base register that it sits next to, and time shift hold at FF.
     - The ECO: each new flop is stitched after its twin in the same chain (chains of 1,934 became 1,934, 1,938, 1,959 and 1,934), and shift hold at FF is +9.2 ps. Scan shift of the ECO netlist at both levels runs in ``make eco-signoff`` (``release_1_0``).
   * - L12
     - The 118-cell estimate leaves out load enables, buffers, hold cells and the second compare, and may come to 160 to 230 cells against 150.
     - serious
     - Count from a trial ECO, item by item, and keep a reserve.
     - The ECO: 150 cells added, 0 moved, 19 given another master in place and 5 removed, item by item in ``lane_eco_trial``. The changed lane's sign-off counts the same and passes its goal of 150.
   * - L13
     - Taking the whole fan-in cones of the loop's registers from a new netlist replaces most of the merger and its timing closure.
     - serious
     - Patch only at the changed nets: the new registers, their decode and read path, the second sum and compare, and the gate that forms ``gap_closed``. Sweep only cells that the patch left without loads.
     - Trial ECO: the patch is made at the nets, traced by register name and by function, and every base cell keeps its place (``lane_eco_trial``).
   * - L14
     - A proof against the changed RTL alone shares any fault of the patch.
     - moderate
     - Also prove the ECO netlist with ``MIN_SPACE_SOLDER`` tied to ``MIN_SPACE`` equal to the base netlist.
     - eco/equal_thresholds.sh proves the changed merger equal to the base merger with equal thresholds, by induction. The equivalence checker proves the ECO's routed netlist equal to the base routed netlist from reset (``make eco-equal-thresholds``, equal in 293 s on two threads). In a copy of the ECO netlist the ten ``MIN_SPACE_SOLDER`` flops load ``MIN_SPACE``'s data, so ``SOLDER_LIMIT`` follows ``SPACE_LIMIT``. Reads of 0x103 are turned into reads of the unused word 0x1ff in both designs, because the base reads 0 there. A copy with one gate of the second compare swapped fails, with ``span_data`` differing in frame 126 of the checker's trace.
   * - L15
     - The test list has no mid-traffic reset, no write in flight, no decode isolation and no limit near the top of the 19-bit range.
     - moderate
     - Add those cases.
     - The ``solder`` runs at both levels hold each of these cases (``eco_tests``). Passes.
   * - L16
     - The plan does not list the changed revision's views and project scripts.
     - moderate
     - The hand-off lists every view of both revisions at both levels, and make builds them.
     - ``make handoff`` writes both revisions at both levels, and ``make eco-signoff`` runs every project script on the changed revision (``release_1_0``).
   * - L17
     - Bits 31:10 of 0x103 are not specified.
     - minor
     - Writes to them are ignored and they read 0, as for ``MIN_SPACE``.
     - The lane and top ``solder`` runs write all ones into 0x103 and read 0x3ff (``eco_tests``). Passes.
   * - L18
     - ECO routing into the crowded merger area with every base cell locked may detour the loop.
     - minor
     - Allow a counted number of base cells to move if the router fails.
     - The ECO: the router ended with no violation, every base cell locked, and timing is met, so no base cell had to move.
