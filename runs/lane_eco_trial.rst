Lane ECO trial: solder-mask minimum space
=========================================

The late change was built as an ECO on a copy of the routed base lane
(``6_final.odb`` of the base build, 74,443 instances with fill), with the
stage in ``flow/ebe_lane_eco/``. The first trial routed clean but missed setup
at SS by 844 ps. The base database has been rebuilt since, so the trial was run
again on a fresh copy, and it gave the same figures (149 cells added, -844.2
ps). Six rounds of fixes brought the ECO to 150 cells added and none moved,
with setup met at SS (+3.1 ps). That figure was wrong: the new flops' names
lacked the escaped bit brackets of the base database, so the changed lane's
sign-off read the parasitics of 113 of their nets only in part, and the
stage's own timing read those nets without wires. A seventh round, with the
names mended and every new net's wires read, found the sum 42.7 ps short at SS
and closed it with SLVT cells (Round 7, below). The changed lane's sign-off
then found 14 more nets without parasitics: the base cells that the ECO gives
another master lost their escaped names (Round 8). The ECO now adds 150 cells,
moves none, meets setup at SS (+7.5 ps, into ``in_ready``) and hold at SS and
FF in both modes, and routes clean. The figures below are from ``make
lane-eco`` at commit 6161fee, in the release run's clone, unless a row says
otherwise.

Counting
--------

A new instance counts as added, and a base cell counts as moved when its
origin or orientation changes. A base cell that keeps its origin and takes
another master counts as neither, and neither does a removed base cell. The
final ECO adds 150 cells, moves none, removes 5 and changes 19 base cells in
place, so the count with the cells changed in place would be 169.

What was built
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Added
     - Changed in place
     - Removed
   * - ``min_space_solder``, 10 SDFHx4 with OAI22 load gates, 2 load decode gates
     - 22
     -
     -
   * - Inverter of address bit 1 for the new decodes, on its flop
     - 1
     -
     -
   * - Rule gate enable for 0x103, and ``min_width`` on 0x101 alone
     - 6
     -
     -
   * - Read-back of 0x103: one OR5 for "not selected", and the term ORed into
       each bit's D driver (4 OAI21 in place of inverters, 4 OA21/OA22/OR2)
     - 9
     - 4 (NOR2 to OAI22 twice, NAND2 to NAND3, OAI21 to NAND2)
     - 4 INVx1
   * - ``solder_limit``, 19 SDFHx1 with OAI22 load gates on the base's own
       inverted enables
     - 38
     - 1 (INVx2 to INVx3)
     -
   * - Span end plus ``MIN_SPACE_SOLDER``, in SLVT cells
     - 44
     -
     -
   * - Second gap compare, a copy of the base compare
     - 26
     -
     -
   * - Select by class bit 0: class inverter, two OR4 of the class bit with
       the emit terms, one OA33 for ``reopened``
     - 4
     - 1 (OR5 to OA33x2)
     - 1 OR2x2
   * - Span end drivers of bits 0 to 9, one size up
     -
     - 13 (9 inverters, 4 flops to SDFHx2)
     -
   * - Total
     - 150
     - 19
     - 5

The sum has a ripple of MAJx3 cells for the inverted carries of bits 1 to 9
(MAJ of inverted inputs is the inverted carry), and a lookahead over bits 5 to
9 that gives carries 7 and 10 (group carries from a zero carry in, OA21 and
OA31 to join them). Bits 1 to 8 sum in full adders, bit 9 in two XNORs, and
bits 10 to 18 add carry 10 through wide ORs of the inverted span end, bits 15
to 18 behind the OR of bit 14. The span end register (``u_resort.out_data``)
and ``min_space_solder`` launch it, and its slowest path reaches
``solder_limit[17]`` through ten gates, the load gate included.

Legalization moved the new cells 1.47 um on average and at most 6.69 um
(``eco_solder_carry_4``), 42 of them more than 2 um. The new flops went on
``clknet_leaf_90_clk`` (+10, now 29 sinks), ``_94_`` (+5, 24), ``_93_`` (+3,
21) and ``_95_`` (+1, 19), against 55 on the largest leaf, and each is
stitched after its twin.

.. code-block:: text

   eco_check: cells added 150, moved 0, given another master in place 19, removed 5
   eco_check: counted against the budget: 150 (added and moved); 169 with the cells changed in place
   eco_check: logic: 7810 register and clock gate inputs compared over 512 random states
   eco_check: scan ECO: chains of 1934, 1938, 1959, 1934 flops, 7765 scan flops
   eco_check: pass
   eco: legalization moved the new cells 1.47 um on average, at most 6.69 um (eco_solder_carry_4), 42 over 2 um
   eco: 304 nets touched, 150 wires taken out
   eco_check:   SLVT cells added: 44
   eco_timing: func SS setup worst +7.5 ps, total 0.0 ps, 0 endpoints failing
   eco_timing: func SS clock 7765 registers from 202.8 to 224.8 ps, mean 213.8 ps
   eco_timing: func SS slew limit misses 0, load limit misses 0
   eco_timing: loop in_ready   +7.5 ps  u_resort.out_data[1]$_SDFFE_PP0P_/QN -> u_merger.in_ready$_SDFF_PP0_/D
   eco_timing: func FF hold worst +8.5 ps, total 0.0 ps, 0 endpoints failing
   eco_timing: shift FF hold worst +9.2 ps, total 0.0 ps, 0 endpoints failing
   eco_timing: hold into the patch's flops +10.1 ps at u_merger.solder_limit[11]$_SDFFE_PP0P_/SI

The router reported no violations.

Before and after
----------------

Both layouts were timed with ``eco_timing.tcl`` (OpenROAD's extraction and
the lane's constraints, one session for each mode and corner). A loop figure
is the worst path from a merger register or ``u_resort.out_data`` into the
group.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Trial, rerun
     - Round 6, new nets partly without wires
     - Round 6, every new net's wires read
     - Round 7, SLVT sum
     - ECO (Round 8)
   * - Cells added, moved
     -
     - 149, 0
     - 150, 0
     - 150, 0
     - 150, 0
     - 150, 0
   * - func SS setup, worst (ps) and endpoints failing
     - +10.1, 0
     - -844.2, 27
     - +3.1, 0
     - -42.7, 7
     - +10.1, 0
     - +7.5, 0
   * - Worst path into ``solder_limit`` at SS (ps)
     -
     -
     - +3.1
     - -42.7
     - +67.4
     - +63.9
   * - Worst ``cfg_rdata`` setup (ps)
     - +45.8
     - -159.2
     - +18.2
     - +18.2
     - +18.4
     - +18.4
   * - func SS hold, worst (ps)
     - +26.4
     - +25.4
     - +25.5
     - +26.4
     - +26.4
     - +26.4
   * - func FF hold, worst (ps)
     - +8.5
     - +7.0
     - +7.0
     - not run
     - +8.5
     - +8.5
   * - shift SS hold and FF hold, worst (ps)
     - +23.5, +9.0
     - +23.1, +7.0
     - +23.5, +7.0
     - not run
     - +22.2, +8.7
     - +23.1, +9.2
   * - Loop into ``in_ready`` (ps)
     - +78.9
     - -66.1
     - +26.7
     - +23.6
     - +22.4
     - +7.5
   * - Loop into ``reopened`` (ps)
     - +154.7
     - +44.4
     - +71.1
     - +68.0
     - +66.6
     - +55.1
   * - Loop into ``emit_valid`` (ps)
     - +105.4
     - -39.7
     - +56.1
     - +53.0
     - +52.1
     - +33.2
   * - Loop into ``winding`` (ps)
     - +55.6
     - +54.0
     - +57.7
     - +55.6
     - +54.7
     - +51.2
   * - Loop into the span registers (ps)
     - +37.8
     - -1.0
     - +24.5
     - +21.8
     - +18.3
     - +10.7
   * - Merger registers to merger registers (ps)
     - +87.7
     - +17.4
     - +69.3
     - +69.3
     - +69.8
     - +69.8
   * - Register clock latency at SS, min to max (ps)
     - 202.7 to 224.3
     -
     - 202.8 to 224.9
     -
     - 202.8 to 224.8
     - 202.8 to 224.8
   * - Slew and load limit misses, every mode and corner
     - 0
     -
     - 0
     - 0 at func SS
     - 0
     - 0

The column "every new net's wires read" is the first ``make lane-eco`` with
the new flops' names mended, at commit f7e9204, which stopped at the func SS
setup miss, so its other modes and corners were not timed. Round 7 is
``make lane-eco`` at f4f437a. Until Round 8 the span end flops that the ECO
resizes in place (``u_resort.out_data`` bits 1, 6, 7 and 8) were read without
the wires of their output nets, so the loop figures of Rounds 6 and 7 read up
to 19 ps better than the layout is.

How it got there
----------------

Each round was run by hand in ``build/eco_lane/`` with the stage's scripts,
and the worst paths at SS were read before the next.

.. list-table::
   :header-rows: 1

   * - Round
     - Added
     - SS setup (ps)
     - What the paths showed, and the fix that followed
   * - 1
     - 160
     - -140.7
     - The new sum met timing (+5.5 ps). Address bit 1's QN went from one
       load to five (67 to 121 ps), which slowed every read path. The
       inverter of span end bit 1 went from 8 loads to 12 (99 ps, 161 ps
       slew), which cost the loop 60 ps and the base adders 57 ps. The
       read-back gates were legalized away from the inverters they replaced.
       Fix: the new decodes read buffered address nets and an inverter of
       their own for bit 1, a replacement gate starts where the removed one
       stood, and the span end drivers of bits 0 to 9 go one size up where
       the row has room.
   * - 2
     - 160
     - -56.7
     - The read-back term sat on the deeper input of the OAI21 that drives
       ``cfg_rdata[4]``. Span end bit 3's QN carried 10.0 fF against 4.6 in
       the base (``width_ok`` -10.5 ps). Fix: the term goes on the shallower
       input, and the sum reads buffered inverted span end nets for bits 2 and
       up.
   * - 3
     - 160
     - -31.5
     - The lookahead's bit 5 read a buffered net three inverters deep (10
       loads, 86 ps). Fix: the lookahead reads the flops' QN.
   * - 4
     - 160
     - +5.0
     - Timing closed. The sum's high bits kept 73 ps through carry 10.
   * - 5
     - 153
     - -5.3
     - Cut to 153: one OR5 decodes the 0x103 read (-2), the read-back term
       goes on a NAND2's shallower input where a NAND3 has no room (-1), and
       bits 15 to 18 take the OR of bit 14 (-4). Its OR5x1 drove five loads
       in 75 ps. Fix: the ORs become x2.
   * - 6
     - 150
     - +3.0
     - The load gates take the base's inverted hold and load enables (-2,
       both had over 140 ps to spare), and the bit 2 term goes into the OAI21
       that feeds its AO21 (-1). The inverter of address bit 1 lay far from
       its flop (QN 5.2 fF, 94 ps, ``cfg_rdata[6]`` +1.4 ps in the make run).
       Fix: it starts on its flop.
   * - 7
     - 150
     - +10.1
     - With every new net's wires read, the sum from ``min_space_solder[0]``
       to ``solder_limit[17]`` missed by 42.7 ps (7 endpoints). The flop
       launches on the rule gate's clock, 40 ps after the capture flop's,
       and its QN drove 18.6 fF (126 ps, 110 ps slew) into a ripple that
       starts 27 um away. An SDFHx4 in the flop's place gave +2.9 ps in a
       trial timing of the same layout; the sum's 44 gates in SLVT gave
       +10.1 ps worst, with the sum's own worst path at +67.4. Fix: both,
       with SLVT fill for the gaps beside them. The lane flow allows SLVT
       where timing needs it, within the specification's 32% share.

   * - 8
     - 150
     - +7.5
     - The changed lane's sign-off failed its parasitics (14 nets without
       or with partial parasitics at every corner), and its power and drop,
       which could not read ``u_resort.out_data\[1\]``. A base cell given
       another master in place was created again under the patch's name,
       with bare brackets, where the database escapes them. Fix: the new
       instance keeps the old one's name. With those nets' wires read, the
       loop into ``in_ready`` keeps +7.5 ps.

The smallest count that closes timing is therefore 150, the budget itself.
Round 4 shows that 160 cells close with 5 ps to spare and the simpler
high-bit adder.

What failed or went unchecked
-----------------------------

- The loop into ``in_ready`` keeps +7.5 ps at SS, against +78.9 before the
  change, and the span registers +10.7 ps. The 60 ps that the base keeps is
  the room that the change was allowed to take, and the changed loop meets
  timing with no more than that. The merger-to-merger paths keep +69.8 ps.
- ``eco_check.py`` and ``eco_timing.tcl`` read every new net only after
  Round 8. Until then two faults of the names hid 46 ps of setup at SS in
  Round 6 and 15 ps of the loop in Round 7, and only the
  changed lane's sign-off found them. Neither script compares the names that
  the database holds with those that the extraction writes.
- The proof with ``MIN_SPACE_SOLDER`` tied to ``MIN_SPACE`` against the base
  netlist (finding L14) was not run. The ECO netlist is proved equal to the
  changed RTL (``release_1_0``), and ``eco/equal_thresholds.sh`` proves the
  changed merger's RTL equal to the base's with equal thresholds.
- The lane's own ``routed_timing.tcl`` was not run on the ECO. Its sign-off's
  timing was.
- ``eco_check.py`` was seen to fail on a copy of the ECO DEF with the OA33x2
  moved one site (1 base cell moved, 151 over 150), and ``eco_timing.tcl`` on
  the round 5 layout (func SS misses setup).
