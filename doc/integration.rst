Integration notes
=================

Fellah-EBE comes to you as one hardened block, ``ebe_top``, which contains ``LANES`` placed copies of the hardened lane ``ebe_lane``. You connect it to the record source, the AHB-Lite fabric, each head's fill unit and the scan controller, and feed it from a bump grid. The Interface page gives every port and register, and the Specification gives the plan behind the figures below.

What you receive
----------------

Every view is built by the Makefile from a checkout of the repository. ``make signoff`` builds both revisions of both levels and signs each of them off with a whole sign-off run, and ``make handoff`` then copies the views into ``build/handoff/REVISION/LEVEL``, with ``REVISION`` ``base``, ``changed`` or ``grade1600`` (The 1.6 GHz grade, below). Each folder holds a manifest of the views' checksums and sources and the report of the sign-off run that passed them. ``make handoff`` refuses a level whose whole sign-off run did not end SIGNOFF PASS, or whose view is missing or empty. The delivered netlist is written from the level's database without the cells that have no signal pin (fill, decap and tap cells), so that it reads with the Liberty views alone; the changed lane's own netlist from the ECO stage keeps them. ``make handoff`` then reads each level's constraints back in a plain timer session with the delivered netlist, Liberty and parasitics (Lane port budgets, below). The release run of record (``release_1_1``) names the run behind each folder.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - routed database
     - ``LEVEL.odb`` and ``LEVEL.def``
     - The changed top's database is the base top's, which the late change leaves as it is.
   * - layout
     - ``LEVEL.gds``
     - The top's GDS contains the lanes. The changed top's GDS is the base top's layout streamed again with the changed lane.
   * - abstract
     - ``LEVEL.lef``
     - pins, obstructions, and the supply pins: the lane's M6 straps, the top's M8 and M9 straps
   * - timing
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - one file for each corner, each written in a session of its own from the routed database and its parasitics
   * - netlist
     - ``LEVEL.v``
     - the final netlist with scan
   * - parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - from the sign-off run's extraction. The ASAP7 kit has one set of extraction rules, so the three files carry the same wires.
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints that the level was closed to, in plain SDC commands, with each port budget's reference pin (Lane port budgets, below)
   * - sign-off report
     - ``signoff_report.json``
     - the whole sign-off run that passed the level

The two revisions differ only inside the lanes. The top's pins, clock tree and own placement are the same in both. In the changed revision the lane has the register ``MIN_SPACE_SOLDER`` at word 0x103 (The changed revision, below).

Placing and powering a lane
---------------------------

The top places the lanes itself, so you need this only to check the top or to build another one. The lane's outline is 168.318 x 85.32 um. In its own orientation (R0) its spine-facing pins lie on the south edge and its span pins at the north-east corner, and its seven SRAMs stand in one row along the north edge. The top places lanes 0 to ⌈L/2⌉-1 in R0 north of the spine and the others mirrored (MX) south of it, so that each lane's span pins face the die edge, with 8 um channels between lanes.

The lane uses the metal layers up to M6 and nothing above. Its supply pins are its M6 straps, which its LEF cuts into 16 pieces each (Power, below). The top joins them through M7 straps that cross the lane and adds its M8 and M9 straps over the whole die. A lane is fed only through those M6 pins: it has no ring and no pin on another layer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - You provide
   * - ``clk``
     - 1.5 GHz in functional mode, 100 MHz in scan shift
   * - ``hclk``
     - 800 MHz in functional mode, 100 MHz in scan shift, with no phase or frequency relation to ``clk``
   * - ``rst_n``
     - active low, asserted and released at any time, at least 3 ``clk`` cycles wide, with ``clk`` running
   * - ``hresetn``
     - active low, released synchronously to ``hclk`` as AHB-Lite requires, at least 1 ``hclk`` cycle wide

The block's timing takes 20 ps of setup uncertainty and 8 ps of hold uncertainty on each clock, and your clock's jitter must fit within them. The block's insertion delay from each clock pin is given by its Liberty views and set by the runs recorded in runs/.

You can reset either domain alone, at any time, also in mid-traffic. A core reset clears the lanes' registers and the lines in flight, and ``rec_ready`` stays low until the last lane is out of reset. An AHB reset clears the slave and the top's ``hclk`` registers and leaves every core register as it was, and a transfer may start in the first cycle after ``hresetn`` rises. The Interface page (Resets) gives the full effect of each, and what you must write again after a core reset.

Port timing
-----------

Port delays count from the mean clock arrival at the block's registers, which the hand-off constraints write out as one register's clock pin (below). Each input is taken as driven by ``BUFx4_ASAP7_75t_L``, and each output as loaded with 5 fF. Minimum delays are 0, so inputs may change from the mean clock arrival on, and outputs hold until then.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside
     - Side
     - Port registers
   * - ``rec_valid``, ``rec_data``, ``line_start``
     - ``clk``
     - 300 ps input delay
     - west
     - record ingress and deadline trackers at the spine's west end
   * - ``rec_ready``
     - ``clk``
     - 265 ps output delay
     - west
     - record ingress
   * - ``span_valid``, ``span_data``
     - ``clk``
     - 265 ps output delay
     - north for the north row of lanes, south for the south row, over each lane
     - the lane's span output register, inside the lane
   * - ``span_ready``
     - ``clk``
     - 300 ps input delay
     - as above
     - the lane's span skid buffer, inside the lane
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - 560 ps input delay
     - west
     - AHB slave
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - ``hclk``
     - 560 ps output delay
     - west
     - AHB slave
   * - ``scan_in``, ``scan_out``
     - shift
     - 3 ns each way (30% of 10 ns)
     - west
     - first and last flop of each chain

The north row holds lanes 0 to ⌈L/2⌉-1 and the south row the rest, so each head's fill unit sits on the die edge above or below its own lane.

The hand-off's ``ebe_top_func.sdc`` and ``ebe_top_shift.sdc`` give each budget as ``-clock CLOCK -reference_pin`` on one register's clock pin, which the sign-off command's SDC helper picks and against which the top was signed off. In the 1.1 release run (``release_1_1``, ``make handoff``), the ``clk`` budgets count from ``g_fifo[5].u_fifo.entry[107]``, 515.0 ps at SS and 329.5 ps at FF, within 0.04 ps of the mean arrival at the top's ``clk`` registers. The ``hclk`` budgets of release 1.1 count from ``u_ahb.hrdata[6]``, 27.7 ps (SS) and 15.4 ps (FF) after the mean arrival at the ``hclk`` registers, because those registers' arrivals fell in two groups 80 ps apart. The top's ``hclk`` tree has since been balanced (``top_hclk_tree``). On the 1.5 GHz top built from this revision the 131 ``hclk`` registers arrive within 5.4 ps of each other at SS and 4.7 ps at FF, and the register that the SDC helper picks, ``u_bridge.u_status_sync.meta``, lies 0.3 ps before the mean at SS and 1.0 ps after it at FF. Timed against the mean itself in both modes (``make top-hclk-ports``), the AHB-Lite ports keep input hold of +38.1 ps at SS and +14.4 ps at FF, input setup of +347.8 ps, output setup of +495.5 ps and output hold of +38.1 ps, where release 1.1 kept +2.5 ps of input hold at FF. In the 1.2 release run (``release_1_2``, ``make handoff``) the hand-off constraints of both 1.5 GHz revisions name ``g_fifo[6].u_fifo.entry[795]`` for ``clk`` (518.2 ps at SS against a mean of 518.1 ps) and ``u_bridge.u_status_sync.meta`` for ``hclk`` (121.7 ps against 122.0 ps at SS, 69.9 against 68.9 ps at FF), and those of the 1.6 GHz top ``g_fifo[3].u_fifo.entry[350]`` and ``u_ahb.u_sticky_sync.q[7]`` (103.3 ps against 103.7 ps at SS). Each file names its reference registers and their arrivals in its header.

Lane port budgets
~~~~~~~~~~~~~~~~~

The lane was closed to these budgets at its pins, which the top's sign-off and flat timing then meet. Delays count from the mean ``clk`` arrival at the lane's registers, written out as a reference pin in the hand-off constraints (below). A top that places the lane otherwise must meet them.

.. list-table::
   :header-rows: 1

   * - Lane pins
     - Budget, minimum to maximum (ps)
     - Why
   * - ``rec_valid``, ``rec_data``, ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``rst_n``, ``scan_in``
     - input 17 to 323
     - half of a flop-to-flop path to a spine flop, with 10 ps of hold margin below the spine flop's clock-to-output at FF
   * - ``rec_ready``, ``cfg_ack``, ``cfg_rdata``, ``line_done``, ``scan_out``
     - output -12 to 323
     - the other half, with 10 ps of hold margin over the spine flop's hold
   * - ``span_ready``
     - input -20 to 380
     - the top's span budget, 40 ps of wire to the die edge, and the top's clock derates each way
   * - ``span_valid``, ``span_data``
     - output -12 to 305
     - the top's span budget and 40 ps of wire to the die edge
   * - every pin in ``shift``
     - 0 to 30% of the 10 ns shift period, each way
     - scan shift

Each input is taken as driven by ``BUFx4_ASAP7_75t_L`` and each output as loaded with 5 fF.

The hand-off's ``ebe_lane_func.sdc`` and ``ebe_lane_shift.sdc`` hold only standard SDC commands, so you can read them in any timer. Each budget is given as ``-clock clk -reference_pin`` on the clock pin of one register, the one whose arrival lies nearest the registers' mean arrival at SS and at FF alike, and the files set ``clk`` as a propagated clock. In the base lane the mean arrival is 213.6 ps at SS and 128.3 ps at FF, and the reference register ``u_resort.u_ring.g_group[1].word_q[130]`` lies within 0.05 ps of it at both corners. These figures come from ``make handoff`` in the 1.1 release run (``release_1_1``; the base lane's layout is that of release 1.0) with the sign-off parasitics, and count the ``BUFx4_ASAP7_75t_L`` driver on ``clk``. In the changed lane the mean is 213.8 ps at SS and 128.4 ps at FF, and its reference register ``u_config.bias_table[1501]`` lies within 0.01 ps of it. The views' insertion files (``ebe_lane_ss_insertion.txt``, ``ebe_lane_ff_insertion.txt``) give 206.3 ps and 124.5 ps instead, because the views are written with no driver on the pin, as the top's own tree drives it.

If you time the lane with ``-clock clk`` alone, the budgets count from the ``clk`` pin instead, one insertion delay before the registers. Every input then arrives that much earlier and every output is required that much earlier, so the inputs gain setup and lose hold, and the outputs the reverse. On the same layout in functional mode, the worst port paths move as follows (ps):

.. list-table::
   :header-rows: 1

   * - Paths
     - Check
     - With the reference pin
     - With ``-clock clk`` alone
   * - from the inputs
     - setup at SS
     - +10.2
     - +242.0
   * - from the inputs
     - hold at FF
     - +10.2
     - -108.0 (``span_ready``)
   * - to the outputs
     - setup at SS
     - +94.5
     - -137.2 (``scan_out[3]``)
   * - to the outputs
     - hold at FF
     - +34.5
     - +152.8

Keep the reference pin. If your timer has no use for it, add the mean arrival of the corner to each input delay and subtract it from each output delay.

Sending records
---------------

The record stream is shared by every lane and kept in order. Every beat that the block takes is delivered, so ``rec_valid`` and ``rec_ready`` are the only flow control you need, but a beat that waits for one lane's FIFO holds the beats behind it for every lane (Interface page, Records). As the sender you must keep these rules:

* Send the new edges of a line, the edge records ahead of its line-end record, in x order.
* Close every line with a line-end record that gives its line number and the bank of the tiles it uses.
* Make a band 64 lines high, so that its tiles cover 64 by 64 pixels.
* Send the tiles of a band before the line-end records of the lines that use them, spread over the second half of the band before it. The bank they write was last used two bands earlier, so no tile write waits for the band hold.
* Change the tiles of a bank only after the last line-end record of the band that used it. A tile sent earlier would bias that band's remaining lines. A tile sent in time waits in the lane until the band's last line has been biased, and holds that lane's records off meanwhile.
* Interleave the records of the heads, and spread the records of each line over about as many cycles as its lane spends on a line. A lane takes at most one record a cycle, and no edge in a cycle in which its stepper reads the new-edge bin. A line sent as one burst therefore fills its lane's FIFO, and the stream stops for every head until that lane has caught up.
* Fill a beat that carries one record with an empty record.
* Strobe ``line_start[i]`` for one cycle each time head ``i`` starts a line. The line must be complete by then, with the latency that the Specification (Deadline latency) gives for the lane's column, or the miss is counted and can raise ``irq``.
* Write the bias table and the rule registers between frames, because lines in flight may use either value.

A line holds at most 256 edges and the new-edge bin at most 256 pending edges of the open line. Edges beyond these, and records for a lane at or above ``LANES``, are dropped and counted, so the stream never stops for them.

Stream budget
~~~~~~~~~~~~~

The stream carries two records a cycle, and the ``L`` lanes share them. A lane that keeps up 900 crossings per 1000 cycles spends n / 0.9 cycles on a line of n crossings. In that time the stream carries 2n / 0.9 records, of which each lane's share is 2n / (0.9 L). With eight lanes that is n / 3.6, so a line of 160 crossings may bring about 44 records, counting its new edges, its line-end record and its share of the tiles. The 256 tiles of a 64-line band add four records a line. The budget holds on average over a few lines, because the lane's FIFO and its new-edge bin absorb a line that brings more.

Register access
---------------

The AHB-Lite slave takes 32-bit word transfers. ``haddr[15:12]`` selects a window: 0 for the top's registers, 1 to ``LANES`` for the lanes' windows, and 15 for a write to every lane at once. Other windows end with ERROR. Accesses to core-domain registers cross the bridge, and they end with ERROR while the core domain is in reset. The Interface page (AHB-Lite slave) gives the map, every register, the access times and the order rules.

Power
-----

The block has one supply, on the nets ``VDD`` and ``VSS``. The top's grid ends in M8 and M9 straps over the whole die, and you feed it from bumps, one grid for each rail at a 50 um pitch, landing on the M9 straps.

The 3% static drop allowed on each rail is shared between the levels. The top is analysed to 2.5%, with each bump taken as source points on the M9 straps under a 16 um pad, and each lane to 0.5% from its own M6 supply pins. If your bumps are sparser or land elsewhere, the top's figure no longer holds and you must analyse the drop again. For the analysis each 256x64 SRAM takes 4 mW and each 256x32 SRAM 2.5 mW, and each lane its own sign-off run's power. The analysis feeds a lane's current in at the centre of each of its supply pin shapes, so the lane's LEF gives each M6 strap as 16 pieces that together cover the strap. Keep them so if you analyse the drop yourself with the same tool. The top's figure depends on that cut as follows:

.. list-table::
   :header-rows: 1

   * - Lane supply pins in the LEF
     - Top's worst drop, VDD and VSS
     - Worst point
   * - Whole M6 straps
     - 6.1% (layout of 2a5ef6f)
     - the straps' midpoints
   * - 16 pieces (the hand-off views)
     - 1.03% and 1.07%
     - the top's clock buffers in the spine
   * - 32 pieces
     - 1.01% and 0.97%
     - the top's clock buffers in the spine

From 16 pieces on, the worst point lies in the top's own cells, so the figure no longer depends on the cut (run records ``top_drop_pieces`` and ``top_signoff_third``). The power and drop figures are set by the sign-off runs recorded in runs/.

Scan
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
   * - ``scan_in[4i+3:4i]``, ``scan_out[4i+3:4i]``
     - the four chains of lane ``i``
     - ``clk``
   * - ``scan_in[4L+3:4L]``, ``scan_out[4L+3:4L]``
     - the top's four ``clk`` chains
     - ``clk``
   * - ``scan_in[4L+4]``, ``scan_out[4L+4]``
     - the top's ``hclk`` chain
     - ``hclk``

Hold ``scan_en`` high to shift and run both clocks at 100 MHz. Every clock gate is open while ``scan_en`` is high. The chain lengths are set by the runs recorded in runs/. An ASAP7 scan flop has only an inverted output, so a chain may invert its data from input to output, and its polarity is recorded with its length.

The changed revision
--------------------

The changed revision adds ``MIN_SPACE_SOLDER`` at word 0x103 of every lane window: bits 9:0, read and write, reset to 0 by a core reset, in 1/16 pixel. Broadcast writes reach it as they reach every lane register. When a crossing opens a span and a closed span is held, the merger compares the gap with ``MIN_SPACE_SOLDER`` if the crossing's class bit 0 is set, and with ``MIN_SPACE`` otherwise (Specification, Late change). In the base revision word 0x103 reads as 0 and ignores writes.

Software that wants the base behaviour writes ``MIN_SPACE_SOLDER`` with the same value as ``MIN_SPACE``. With both equal, the changed revision gives the base revision's spans in every cycle (run record ``eco_tests``). Write both rule registers between frames, as every rule register: lines in flight may use either value.

The change is an ECO on the routed base lane: 150 cells added and none moved, with the clock tree, pins, pin order and outline of the base lane kept. The second gap sum is built of SLVT cells. The top is the same in both revisions; only its lane views, its GDS and its timing views change.

The 1.6 GHz grade
-----------------

The 1.6 GHz grade is the base revision built again for a ``clk`` of 625 ps, for a head that writes 25.6 Gpixel/s. Its levels are ``ebe_lane_1600`` and ``ebe_top_1600``. Outline, floorplan, pins and pin order, SRAM placement, power grid, clock structure, registers and behaviour are those of the base revision, so you place it exactly as the 1.5 GHz block, and the same bench passes at both periods. ``make handoff`` writes its views into ``build/handoff/grade1600/LEVEL``, with constraints written from the grade's settings.

What differs for you:

* ``clk`` in the ``func`` mode has a period of 625 ps. The top's port budgets are the same in picoseconds (300 ps in, 265 ps out, 560 ps on AHB-Lite), so the room inside each port is smaller (Specification, Speed grade 1.6 GHz).
* The lane's spine-facing budgets are 302.5 ps each way, against 323 ps at 1.5 GHz. The span ports keep 380 ps in and 305 ps out.
* Both levels contain SLVT cells (5.2% of the lane's cells and 6.0% of the top's own cells in this revision's build), so you read the kit's SLVT Liberty files beside the LVT ones.
* Each level draws more power, and the drop analysis takes the SRAMs at 4.267 and 2.667 mW, their 1.5 GHz figures scaled with the clock.

The grade carries no late change. The run record ``grade_1600`` gives its figures.

Known limits
------------

* The SRAMs are the kit's fakeram views. Their timing is typical only and carries a 10% derate, so every figure that rests on them is an estimate: the slack of every path into or out of an SRAM, the SRAMs' share of the power (4 mW for each 256x64 and 2.5 mW for each 256x32), and the drop figures, which rest on that power. They are empty cells in the GDS. A product needs real memories in their place and its timing checked again.
* The block is constrained in two modes. The ``func`` mode holds ``scan_en`` at 0. The ``shift`` mode gives ``scan_en`` the mode's port budget with both values live, so that shift, the capture cycle at the shift clock and the enable's own paths to every scan flop, clock gate and lane are timed (``scan_enable``). A capture at the functional clock (at-speed test) is not timed.
* A head that holds ``span_ready`` low long enough fills its lane's FIFO, and the shared stream then stops for every head until it resumes.
* Edges beyond the line and bin limits are dropped and counted, not recovered.
* Only static drop is analysed. Dynamic drop and current density are not.
* The ``span_ready`` inputs enable about 100 span registers behind each lane pin, so their window is the narrowest of the block's ports. On the layout of release 1.0 the block met their budget with at least +11.8 ps of setup and +10.9 ps of hold to spare in its own sign-off, and +10.5 ps and +17.3 ps read flat with the lanes (``release_1_0``). On the present layout flat timing reads +22.2 ps of setup at those pins (``release_1_1``).
* In the changed revision the span merger's loop keeps +7.5 ps of setup at SS in the ECO stage's timing and in the changed lane's sign-off of the 1.1 release run (+7.7 ps in an earlier release run on the same inputs) (+78.9 ps in the base revision), so the changed lane has no room left for a further change in that loop.
* ``LANES`` is fixed by synthesis. A different count needs a new top.
* In the changed revision, software that writes only ``MIN_SPACE`` gets a different result for the solder-mask class than the base revision gives. Write ``MIN_SPACE_SOLDER`` to the same value to keep the base behaviour.
* Each revision's sign-off at each level is recorded in runs/ (``release_1_0``, and ``release_1_1`` for both revisions on the present layout).
