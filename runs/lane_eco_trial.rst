Lane ECO trial: solder-mask minimum space
=========================================

The late change was built once as an ECO on a copy of the routed base lane
(``6_final.odb`` of the base build, 74,443 instances with fill), with the
stage in ``flow/ebe_lane_eco/``. The patch routes clean and its next-state
check passes, but the layout misses setup at SS by 844 ps, and the merger loop
misses by 66 ps. The trial therefore answers findings L12, L13 and L18 of the
design review's Late change section, and it leaves L1 and L2 open.

What was built
--------------

The patch is made at the nets (finding L13). No fan-in cone is copied from a
new netlist, and no base cell moves or changes master. Seven base gates are
removed, each one left without loads or folded into a new gate.

.. list-table::
   :header-rows: 1

   * - Item
     - Added
     - Removed
   * - ``min_space_solder``, 10 flops with their OAI22 load gates and 2 decode gates
     - 22
     -
   * - Rule gate enable, 0x101 or 0x103 in place of 0x101
     - 2
     -
   * - ``min_width`` load on 0x101 alone, 15 pins moved to new decode nets
     - 4
     -
   * - Read-back of 0x103, 3 decode gates and 14 gates on the 10 bits
     - 17
     - 4 INVx1, 2 NOR2x1
   * - ``solder_limit``, 19 flops, 19 OAI22 load gates and 2 enable inverters
     - 40
     -
   * - Span end plus ``MIN_SPACE_SOLDER`` (9 FAx1, 18 gates, 9 inverters)
     - 36
     -
   * - Second gap compare, a copy of the base compare on ``solder_limit``
     - 26
     -
   * - Select by class bit 0 (OA33x2) and the class bit's inverter
     - 2
     - 1 OR2x2
   * - Total
     - 149
     - 7

Each new flop is clocked from an existing net: ``min_space_solder`` from the
rule gate's output (20 sinks before, 30 after) and ``solder_limit`` from the
nearest leaf with room (``clknet_leaf_90_clk`` +10 to 29 sinks, ``_94_`` +5 to
24, ``_93_`` +3 to 21, ``_95_`` +1 to 19, against 55 on the largest leaf). Each
flop is stitched into its twin's chain right after it (finding L11), with its
twin's scan enable net.

.. code-block:: text

   eco_check: cells added 149, moved 0, resized 0, removed 7
   eco_check: logic: 7810 register and clock gate inputs compared over 512 random states
   eco_check: scan base: chains of 1934, 1934, 1934, 1934 flops, 7736 scan flops
   eco_check: scan ECO: chains of 1934, 1938, 1959, 1934 flops, 7765 scan flops
   eco_check: pass
   eco: 277 nets touched, 125 wires taken out
   [INFO DRT-0199]   Number of violations = 0.

Legalization moved 31 new cells more than 12 rows from their targets (up to
8.2 um), because the merger's padding is the only free room there. The router
took 53, 7, 1 and then 0 violations. The ECO's DEF is the same in two runs, and
the GDS was streamed with the lane flow's own ``do-gds``.

Before and after
----------------

Both layouts were timed with OpenROAD's extraction and the lane's own
constraints (``routed_timing.tcl``), and the loop with ``eco_loop_timing.tcl``
(worst path from a merger register or ``u_resort.out_data`` into each group).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - func SS setup, worst (ps)
     - +10.1
     - -844.2
   * - func SS setup, total (ps) and endpoints failing
     - 0.0, 0
     - -9460.4, 27
   * - func SS hold, worst (ps)
     - +26.4
     - +25.4
   * - func FF hold, worst (ps)
     - +8.5
     - +7.0
   * - shift SS hold and FF hold, worst (ps)
     - +23.5, +9.0
     - +23.1, +7.0
   * - Loop into ``in_ready`` (ps)
     - +78.9
     - -66.1
   * - Loop into ``reopened`` (ps)
     - +154.7
     - +44.4
   * - Loop into ``emit_valid`` (ps)
     - +105.4
     - -39.7
   * - Loop into ``winding`` (ps)
     - +55.6
     - +54.0
   * - Loop into the span registers (ps)
     - +37.8
     - -1.0
   * - Merger registers to merger registers (ps)
     - +87.7
     - +17.4
   * - Router violations
     - 0
     - 0

Why it fails
------------

The failing endpoints are bits 3 to 18 of ``solder_limit`` (-844 to -6 ps),
eight bits of ``u_config.cfg_rdata`` (-159 to -77 ps), ``in_ready``,
``emit_valid`` and ``width_ok``. The sum is a ripple of FAx1 cells, and each carry takes 82
to 128 ps at SS with slews of 115 to 200 ps, so the ninth carry arrives at
1,313 ps. A lookahead carry on MAJx2 cells and an increment whose carries are
decoded in parallel from the span end would bring the sum within the cycle,
for about 10 more cells.

The loop path runs through the copied compare, 12 complex gates like the base
compare's, then the OA33 select (52 ps) and the base OR5. It starts at
``u_resort.out_data[0]``, whose QN net now drives 5 loads with a 97 ps slew,
and whose inverter drives 5 with 82 ps. The copy also sits up to 8 um off its
target. Buffering the span end's bits for the new logic (about 18 buffers)
would give the base compare its old loads back, and the select would need a
stronger cell or a place next to the OR5. The read-back misses because the
decode of 0x103 drives ten gates from one NAND2x2, and the base read path
already has little room.

With these fixes the patch comes to roughly 175 cells, over the 150 that the
requirements allow. The largest items to cut are the second compare (26) and
the adder (36). The compare's copy could share its span end terms with the
base compare, and the adder could share the base's sum of the span end and the
selected threshold, if the select by class were taken ahead of the one sum.
That change moves the select into the loop and needs a new look at finding L1.

What was not checked
--------------------

- Equivalence of the ECO netlist to the changed RTL was not run. The check
  above simulates next states over random register values and is no proof.
  The project's equivalence script takes the RTL from the Makefile, so it
  needs an option that points it at the changed copy from ``eco/apply.sh``.
  Note that ``min_width`` and ``min_space_solder`` load on address bits 0 and
  1 alone, which is equal to the changed RTL only while the rule gate's enable
  is taken into the registers' next state.
- Scan shift through the ECO netlist, the clock leaves' slew against the
  limits (finding L2), antennas, DRC and LVS of the GDS, and sign-off were not
  run.
- The base figures are from the copy that the stage read, not from the base
  build's own reports, which were made on an earlier database.
