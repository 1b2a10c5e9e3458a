Specification
=============

Fellah-EBE is the edge bias engine of a laser direct imager's data path. Before a head's fill unit draws a scan line, every polygon edge that crosses the line is moved along it by a bias that depends on the local pattern density and line width, and the line's spans are rebuilt so that overlapping shapes merge by winding number. The block serves up to eight heads at 1.5 GHz in ASAP7. It is built as one lane partition, hardened once and placed for each head, and a top that holds the shared logic on a spine between two rows of lanes.

Records enter at the west end of the top on a 128-bit valid/ready stream that carries two 64-bit records a beat. Each record names its lane and is an edge, a density tile or a line end. The top's record ingress splits the beats, and the spine carries the records east to a 16-entry FIFO beside each lane. In the lane, the ingress writes new edges into the new-edge bin and tiles into a tile bank. The edge stepper merges the bin into the active-edge table, issues one crossing a cycle and steps every edge to the next line. The bias unit moves each crossing by its scaled bias, the re-sort restores x order, and the span merger counts winding, closes small gaps, drops narrow spans and sends 48-bit spans to the head's fill unit. An AHB-Lite slave at the west end holds the top's registers and forwards accesses to the lanes' bias tables and rule registers. A deadline tracker for each head compares the head's line-start strobes with the lines that its lane has completed.

You will find the ports, formats, registers and the effect of each reset on the Interface page, and the order in which each lane unit treats its data on the Lane pipeline page.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - lane
     - ``ebe_lane``
     - ``u_lane[0]`` to ``u_lane[L-1]`` in ``ebe_top``
     - 35,000
     - 7
   * - top
     - ``ebe_top``
     - itself
     - 25,000 of its own
     - none

``L`` is the parameter ``LANES`` of ``ebe_top``, from 5 to 8, and lane ``i`` serves head ``i``. The top instantiates the lane with no parameter override and takes it as a hardened block. Each level has its own sign-off configuration, named after its module.

The top's own units are these:

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - core reset
     - ``core_reset``
     - synchronizes and stretches ``rst_n``, and reports the core domain's reset status to the AHB side
   * - record ingress
     - ``record_ingress``
     - registers the stream at the west edge, splits each beat into two records, drops records for absent lanes, holds a credit counter for each lane FIFO
   * - spine
     - ``record_spine``
     - carries two records a cycle east, one register stage for each column
   * - lane FIFO
     - ``lane_fifo``
     - 16 entries of 64 bits beside each lane's input pins, two writes and one read a cycle, credits returned west over a piped path
   * - AHB slave
     - ``ahb_slave``
     - AHB-Lite slave in ``hclk``, the top's ``hclk`` registers and the lane windows
   * - bridge
     - ``config_bridge``
     - four-phase request and acknowledge between ``hclk`` and ``clk``, with the request word held stable while the request is up
   * - configuration fabric
     - ``config_fabric``
     - carries lane accesses east and read data back west, one stage for each column
   * - deadline tracker
     - ``deadline_tracker``
     - counts each head's strobes against its lane's completed lines, and drives the miss counters and ``irq``

A lane FIFO of 16 entries covers the credit round trip from the ingress to the farthest column and back, about ten cycles, at one record a cycle, with room left for a beat that brings two records for one lane.

Lane pipeline
-------------

A lane takes one crossing per cycle. The RTL is built to the cycle budget below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Budget
     - Memories
   * - ingress
     - ``lane_ingress``
     - 2 cycles
     - writes NEB, TB0, TB1
   * - edge stepper
     - ``edge_stepper``
     - 5 cycles from SRAM read to stepped crossing
     - NEB, AET0, AET1
   * - bias unit
     - ``bias_unit``
     - 7 cycles from stepped to biased crossing
     - TB0, TB1
   * - crossing skid
     - ``crossing_skid``
     - 12 entries
     -
   * - re-sort
     - ``resort``
     - 6 network stages, then 3 for the 8 + 8 merge and the order check
     - SB0, SB1
   * - span merger
     - ``span_merger``
     - 1 cycle for the loop, 1 for the output register
     -
   * - configuration
     - ``lane_config``
     - answers in ``CFG_LATENCY`` cycles (Lane pipeline page)
     -

The skid buffer is sized to the stepper's credit loop. A credit that the stepper spends when it issues a crossing comes back after the 7 bias stages, the skid's write, the re-sort's read and the credit's return register, about ten cycles later. With 12 credits the loop carries one crossing a cycle with two to spare, and because the bias unit never stalls, no crossing in flight can find the skid full.

The goal is 900 crossings per 1000 cycles under the sustained workload, which the lane and top testbenches send in their workload test. Its lines hold 64 to 256 crossings, at least 160 on average, spread over the whole scan line, two lines in every 64 need a repeat pass, and ``span_ready`` stays high. The top's testbench sends 128 such lines to every lane at once, in bands of 64, with the tiles and records sent as the Integration notes (Sending records) ask. The lane's testbench sends 64 of them to one lane, with both tile banks written ahead.

A line of ``n`` crossings passes the stepper in at most ``n + 8`` cycles, and every pass through the sorting network beyond the first holds the stepper for about the line's length. Lines of 160 crossings therefore give at most 1000 × 160 / 168 = 952 crossings per thousand cycles, and 925 with two repeat passes in every 64 lines; repeat passes on more than about 6% of them bring the figure below the goal of 900. Lines of 64 crossings give at most 889 even without repeat passes, so the goal is set for the sustained workload's mix of line lengths, and not for every line length within its range. A line of 256 crossings takes at most 264 cycles in the lane, against the 1,024 cycles in which the fill unit writes a line of 16,384 pixels.

The sort ring holds 512 crossings, two full lines. The stepper sends each line's crossing count ahead of its crossings, and a new line enters the network when the ring has an entry free for each of them. A line that does not fit may also enter once every line ahead of it has passed its check, and each of its crossings then waits for a free entry. The network never waits on a write, and a repeat pass writes its line in place, so the ring cannot deadlock.

Deadline latency
~~~~~~~~~~~~~~~~

The columns are numbered ``c`` = 0 to ``C-1`` from the west, where ``C`` = ⌈L/2⌉. Lane ``i`` stands in column ``c = i`` for ``i < C`` (north row) and ``c = i - C`` otherwise (south row).

A completion passes the lane's own ``line_done`` register, the spine's register in the lane's column and one register in each of the ``c`` columns to the west of it. The tracker therefore sees it ``DONE_LATENCY = 2 + c`` cycles after the line-end span is taken at the span port. It sees a ``line_start`` strobe one cycle after the port samples it. A line whose line-end span is taken in cycle ``t`` thus counts for a strobe sampled in cycle ``s`` when ``t + 2 + c <= s + 1``.

.. list-table::
   :header-rows: 1

   * - Column
     - Lanes (L = 8)
     - ``DONE_LATENCY``
   * - 0
     - 0, 4
     - 2
   * - 1
     - 1, 5
     - 3
   * - 2
     - 2, 6
     - 4
   * - 3
     - 3, 7
     - 5

Memories
--------

Each lane holds seven single-port SRAMs, 56 in all at eight lanes. Each is instantiated through a wrapper (``sram_256x64``, ``sram_256x32``).

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Use
   * - NEB
     - ``fakeram_256x64``
     - 16.72 × 42.0
     - new-edge bin, a ring of 256 entries
   * - AET0, AET1
     - ``fakeram_256x64``
     - 16.72 × 42.0
     - active-edge table, ping-pong by line
   * - TB0, TB1
     - ``fakeram7_256x32``
     - 8.36 × 42.0
     - tile banks, selected by the records' bank bit
   * - SB0, SB1
     - ``fakeram7_256x32``
     - 8.36 × 42.0
     - sort ring of 512 entries, interleaved by address bit 0

The seven macros take 3 × 16.72 × 42.0 + 4 × 8.36 × 42.0 = 2,106.7 + 1,404.5 = 3,511 um2 a lane. Every signal pin is on the macro's west edge on M4. Each 256x64 has 74 inputs besides its clock (8 address, 64 data, chip enable and write enable) and each 256x32 has 42, so a lane has 3 × 74 + 4 × 42 = 390 SRAM inputs. The macros' views are typical only, so their timing carries a 10% derate and every figure that rests on them is an estimate. For power analysis a 256x64 takes 4 mW and a 256x32 2.5 mW.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 666.67 ps (1.5 GHz)
     - 10 ns (100 MHz)
     - lanes and the spine
   * - ``hclk``
     - 1250 ps (800 MHz)
     - 10 ns (100 MHz)
     - AHB-Lite slave and the bridge's AHB side

The two clocks are asynchronous. Setup uncertainty is 20 ps and hold uncertainty 8 ps in both modes. In ``func`` the constraints hold ``scan_en`` at 0 by case analysis. In ``shift`` they give it the mode's port budget with both values live, so that the capture cycle at the shift clock and the enable's own paths are timed as well as the shift. No scan port carries data in ``func``, so the ``func`` constraints keep the scan ports' hold checks and leave their setup to ``shift``, where the ports have their own budgets. The ``hclk`` chain's ports stay bounded in ``func`` as crossings.

Every path between the domains either enters a two-flop synchronizer (``sync_2ff``) or is the bridge's request word or read data, which is held stable while its request or acknowledge is up. Each such path is bounded by a maximum delay of 666 ps with clock latency ignored, and has no hold check, because the synchronizer and not the clock relation decides when the value is taken. The path from ``rst_n`` to each of its synchronizers is bounded the same way.

Resets
------

Each domain has its own reset and can be reset alone. The Interface page (Resets) gives the least width and the effect of each.

``rst_n`` resets the core domain. It is asynchronous, active low, and enters only two-flop synchronizers (the core reset's own and one beside each lane's span port), so ``clk`` must run while it is low and a pulse of three cycles is always seen. The ``core_reset`` unit holds the synchronized reset for 16 cycles after the synchronizer releases it. Every stage of the spine's forward and return pipes is then in reset together, so a short reset cannot leave the ingress with an extra credit or let a ``line_done`` pulse slip through. The stretched reset is piped east with one register in each column, and each lane registers its ``rst_n`` once more, so the lanes of column ``c`` leave reset ``c`` cycles after those of column 0. The last column's release comes back west in the same way, one register per column, so that no single wire crosses the spine in one cycle. The core domain counts as in reset until that release reaches the west end, and the record ingress holds ``rec_ready`` low until then. With ``C`` columns, ``rec_ready`` can rise 2C + 17 cycles after the synchronizer's output rises, which is 25 cycles at seven or eight lanes and 23 at five or six.

The piped reset reaches the ingress's skid one cycle after the synchronizer's output falls, and a lane's span registers up to C + 3 cycles after it, too late for a pulse of three cycles. The ports are therefore closed at once. ``rec_ready`` is gated by the synchronizer's output, and each ``span_valid`` by the output of a synchronizer beside its port and by a register that keeps the port closed until the piped reset has reached the lane's column and been released there. A beat or span taken after ``rst_n`` rises then never belongs to a record or line that the reset discards.

``hresetn`` resets the AHB domain. AHB-Lite releases it synchronously to ``hclk``, so it is used directly as the domain's synchronous reset and timed like the other AHB inputs. A slave that passed it through a synchronizer would drop a transfer issued in the first cycle after reset. Its assertion may come between ``hclk`` edges, so no term of ``hresetn`` reaches the bridge's request, its word or their load enables, which therefore load together on an ``hclk`` edge.

Every register except the synchronizers' has a synchronous reset, because no ASAP7 scan flop has an asynchronous one, and every clock gate's enable includes the reset.

The bridge keeps each side's reset from disturbing the other:

* The core side acts only on a rising request that it sees after its own reset has ended.
* An access outstanding when the core domain enters reset ends with ERROR, unless the core side has already answered it. Its acknowledge is then already crossing to the AHB side, and the access can end with OKAY within the bound that the Interface page (Resets) gives. For the ERROR rule of the Interface page, the core domain is in reset from the synchronizer's output until the last column's release has come back to the west end.
* The AHB side's request state is cleared by the core domain's reset status, not by ``hresetn``. After an AHB reset alone, the bridge completes the outstanding handshake and discards its response before it raises a new request, so a new access never takes the old one's acknowledge.
* The acknowledge synchronizer on the AHB side has no reset, and a new request rises only after the acknowledge reads low.

Timing budgets
--------------

A core cycle is 666.7 ps. On a flop-to-flop path at SS, 20 ps go to setup uncertainty and up to 25 ps to the capture flop's setup, which leaves 621.7 ps. The launching scan flop takes 60 to 70 ps from clock to output, and the 5% late derate applies to that and to the logic, so (70 + logic) × 1.05 <= 621.7 and the logic has 522 ps. The derates on the clock branches where launch and capture part take a few picoseconds of that, so the RTL is planned to about 520 ps of logic a cycle. The same steps give about 1,075 ps in ``hclk``.

Cells are LVT. SLVT is used only where repair needs it and stays under the limit of 32% of cells, which a project script counts at every placement.

The span merger's loop (winding update, gap compare against the held span's end, emit decision) must close in one cycle. In the base revision it keeps at least 60 ps of setup slack at SS, so its logic stays within 520 - 60 = 460 ps. The slack is checked after placement and again on the routed and extracted database, because it is the room held for the late change.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers. Every port is driven by ``BUFx4_ASAP7_75t_L`` and every output is loaded with 5 fF. The room inside is what is left after the outside delay, the uncertainty, the setup or clock-to-output, the 5% derate and up to 30 ps by which a port register's clock may stand off the mean arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Room inside
     - Port registers
   * - ``rec_valid``, ``rec_data``, ``line_start``
     - ``clk``
     - 300 ps in
     - about 275 ps
     - record ingress and deadline trackers at the west end
   * - ``span_ready``
     - ``clk``
     - 300 ps in
     - about 275 ps
     - the lane's span skid buffer, under the port
   * - ``rec_ready``
     - ``clk``
     - 265 ps out
     - about 260 ps
     - record ingress
   * - ``span_valid``, ``span_data``
     - ``clk``
     - 265 ps out
     - about 260 ps
     - the lane's span output register and skid buffer, under the port
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - 560 ps in
     - about 585 ps
     - AHB slave at the west end
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - ``hclk``
     - 560 ps out
     - about 540 ps
     - AHB slave
   * - ``scan_in``, ``scan_out``
     - shift
     - 30% of 10 ns each way
     - about 6.6 ns
     - first and last flop of each chain

For an input the room is (666.7 - 300 - 20 - 25) / 1.05 - 30 = 276 ps, and for an output (666.7 - 265 - 20) / 1.05 - 70 - 30 = 263 ps. The top adds no register on the span paths. Its span ports are wired to the lane's span pins across the 4 um margin at the die's edge, so the lane's own registers are the port registers.

Lane budgets
~~~~~~~~~~~~

The lane's own port budgets come from the top's flop-to-flop paths across the boundary. Each such path runs from a register in the spine to a register inside the lane, or back, across a few microns of wire. The 646.7 ps left after uncertainty is split in half, so that each side has 323 ps. The spine's side needs a clock-to-output, a buffer and a short wire, about 100 ps at SS, and the rest covers the difference between the spine's clock and the lane's. The span ports take the top's port budgets with 40 ps more for the top's wire from the lane's pins to the die edge.

The spine flops' latency is matched to the lane's insertion delay at FF, where hold is tightest, and the two trees scale differently at SS. Every path across the boundary therefore keeps 10 ps of hold margin in the lane's budget. The top's ``span_ready`` budget counts from the mean arrival of the top's own registers, and that path shares nothing of the clock with the lane's pin. The derates on the 300 ps at SS and the 250 ps at FF from the ``clk`` port to the lane's pin then take about 30 ps of setup and 25 ps of hold, of which the top's input buffer gives back about 10 ps. The lane's ``span_ready`` budget takes these figures and a few picoseconds by which the top's registers may stand off the lane's, so that the top is left with room on both sides of the pin.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Max
     - Min
   * - ``rst_n``, ``rec_valid``, ``rec_data``, ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``scan_in`` (inputs)
     - 323 ps
     - 17 ps, the spine flop's least clock-to-output at FF (27 ps) less 10 ps
   * - ``rec_ready``, ``cfg_ack``, ``cfg_rdata``, ``line_done``, ``scan_out`` (outputs)
     - 323 ps
     - -12 ps, the spine flop's hold at FF (2 ps) and 10 ps more
   * - ``span_ready`` (input)
     - 380 ps, the top's 300 ps, 40 ps for the top's wire and 40 ps for the top's clock
     - -20 ps, the top's own minimum less 20 ps for the top's clock
   * - ``span_valid``, ``span_data`` (outputs)
     - 305 ps, the top's 265 ps and 40 ps
     - -12 ps
   * - scan ports in ``shift``
     - 30% of 10 ns
     - 0

Speed grade 1.6 GHz
~~~~~~~~~~~~~~~~~~~

A head that writes 25.6 Gpixel/s runs ``clk`` at 1.6 GHz, a period of 625 ps, with the same 16 pixels a cycle. This grade is a second implementation of the same RTL in the same outlines, floorplan, pins, SRAM placement, power grid and clock structure. Its levels are ``ebe_lane_1600`` and ``ebe_top_1600``. Every limit but the ``func`` period of ``clk`` and the SRAM power for the drop analysis (4.267 and 2.667 mW, the 1.5 GHz figures scaled with the clock) is the one given above, the port budgets in picoseconds, ``hclk``, the shift clock and the SLVT ceiling of 32% of each level's cells included. The grade gains its time from threshold voltage, sizing, placement and clock skew, and carries no late change.

The budgets follow from the same steps as at 1.5 GHz. A flop-to-flop path has 625 - 20 - 25 = 580 ps, so (70 + logic) × 1.05 <= 580 leaves 482 ps of logic, 40 ps less than the RTL was planned to. The paths that need more take SLVT cells, which repair chooses by slack. The top's port budgets stay 300 ps in and 265 ps out, so the room inside a ``clk`` input falls to (625 - 300 - 20 - 25) / 1.05 - 30 = 237 ps, and inside an output to (625 - 265 - 20) / 1.05 - 70 - 30 = 224 ps.

The lane's spine-facing budgets split the 605 ps left after uncertainty in half, 302.5 ps on each side. The span ports keep the top's budgets plus the top's wire and clock (380 ps in, 305 ps out), so ``span_ready`` leaves 625 - 380 - 20 = 225 ps inside the lane, against 267 ps at 1.5 GHz. The minimum delays do not depend on the period and stay as in the table above.

.. list-table::
   :header-rows: 1

   * - Lane ports at 1.6 GHz
     - Max
     - Min
   * - spine-facing inputs and ``scan_in``
     - 302.5 ps
     - 17 ps
   * - spine-facing outputs and ``scan_out``
     - 302.5 ps
     - -12 ps
   * - ``span_ready``
     - 380 ps
     - -20 ps
   * - ``span_valid``, ``span_data``
     - 305 ps
     - -12 ps

The settings that differ by grade are kept in one file for each level and grade (``constraints/grades``): the period, the lane's spine budget and the threshold voltages that repair may use. The flow's make files and the constraints read the same file, so you build a grade with ``make GRADE=1600`` and the 1.5 GHz levels are built exactly as before.

Floorplan
---------

Lane
~~~~

The lane's outline follows from its cells and SRAMs at 66% utilization and an aspect of about 2:1. The 35,000 cells at about 0.12 um2 each take 4,200 um2, and 30% growth for scan, taps, the clock tree and repair brings that to 5,460 um2. With 3,511 um2 of SRAM, 8,971 um2 at 66% needs a core of 13,590 um2, which at 2:1 is about 165 × 82.5 um. The logic then fills 54% of the 10,100 um2 that the SRAMs leave. The lane's cell count, and with it the final outline, are set by the first synthesis and recorded in the run records.

In its own orientation the lane's spine edge is south and its outer edge north. The seven SRAMs stand in one row along the north edge, in pipeline order from west to east (NEB, AET0, AET1, TB0, TB1, SB0, SB1), all in R0. Every fakeram has its signal pins on its west edge, so each SRAM faces a channel of its own on its west side, 10 um wide beside a 256x64 and 8 um beside a 256x32, and no channel serves two pin edges. The row then takes 3 × (16.72 + 10) + 4 × (8.36 + 8) = 145.6 um, about 146 um of the 165. The 42 um macros leave about 40 um of height for the logic below them.

The ingress sits in the south-west, near the input pins. The stepper and the bias unit take the middle, below their SRAMs. The sorting network, whose wide swaps crowd pin access, takes the south-east, where the placement density is held lowest. The span merger takes the east end beside SB1, under the span pins, with placement room left around it for the late change.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - south (spine), west of centre
     - ``clk``, ``rst_n``, records, configuration, ``line_done``, scan
     - 155
   * - north (outer), east end
     - ``span_valid``, ``span_ready``, ``span_data``
     - 50

Top
~~~

The lanes stand in two rows on either side of an east-west spine. Lanes 0 to ``C-1`` form the north row in orientation R0, and lanes ``C`` to ``L-1`` the south row, mirrored (MX), so that every lane's spine edge faces the spine and its span pins face the die's outer edge. Channels between lanes are 8 um, within the 10 um limit, and the die keeps a 4 um margin all round. With four columns the die is 4 × 165 + 3 × 8 + 2 × 4 = 692 um wide and 2 × 82.5 + 25 + 2 × 4 = 198 um high, with a spine 25 um high. That is 3.5:1 and 0.137 mm2. With five or six lanes the die has three columns and is 519 um wide, and with an odd count the last south position stays empty.

The core reset, the record ingress, the AHB slave, the bridge and the deadline trackers sit at the spine's west end, beside the west-edge ports. Each column's lane FIFOs and its stages of the spine, the configuration fabric and the return pipes sit across from that column's lane pins. Each spine stage is one column pitch, 173 um, from the next, which a buffered wire crosses well within a cycle. The top's own logic, about 25,000 × 0.12 × 1.3 = 3,900 um2, fills less than a quarter of the spine's 17,300 um2 and leaves the rest to the wiring between the stages and the lanes' pin groups.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins (L = 8)
   * - west, at the spine's end
     - clocks, resets, records, ``line_start``, AHB-Lite, ``irq``, scan
     - 316
   * - north, over each north-row lane
     - that lane's ``span_valid``, ``span_ready``, ``span_data``
     - 50 a lane
   * - south, over each south-row lane
     - the same for the south row
     - 50 a lane

Power grid and IR drop
----------------------

The supplies are ``VDD`` and ``VSS``. The lane's grid has M1 and M2 rails along the rows and M5 and M6 straps, which also cross the SRAMs' M4 supply pins. Its supply pins are its M6 straps, so the lane uses nothing above M6. The top's grid joins the lanes' M6 pins through M7 and adds M8 and M9 straps over the whole die. The top is fed at bumps, one grid for each rail at a 50 um pitch, and the analysis takes each bump as source points on the M9 straps under its 16 um pad.

The 3% static drop allowed on each rail is shared as 0.5% inside the lane and 2.5% in the top. The drops add, because the lane's analysis starts from its M6 pins at whatever voltage the top delivers there. The top's share has to be the larger, since its current comes from the whole die and crosses thin M9 to the nearest bump:

* The SRAMs draw 8 × (3 × 4 + 4 × 2.5) = 176 mW, 1.28 W/mm2 over the 0.137 mm2 die. With the review's estimate of about 145 mW for the logic of 305,000 cells, the block draws about 320 mW, or 2.34 W/mm2.
* The sign-off command's notes on ASAP7 (Closing) give, at 1.6 W/mm2 with bumps 50 um apart, 2.7% of drop with one source point a bump and 1.3% with points under a 16 um pad, and 0.2% for a hardened block's own grid.
* Scaled to 2.34 W/mm2, the top's drop is 3.9% with point sources, which no split within 3% allows, and 1.9% with pad footprints. A first split of 2.0% for the top left 0.1%. The 2.5% share leaves 0.6%.
* A lane draws about 22 mW in its SRAMs and 17 mW in its logic on 0.0136 mm2, about 2.9 W/mm2, which scales the block figure to 0.36%, inside the lane's 0.5%.

These figures are estimates. The power comes from the activity of the sustained workload, and the drop figures come from the first full-pass sign-off runs, which are recorded in the run records.

Clock tree
----------

In the lane the tree is built for the registers, and the SRAMs' clock pins are kept off the tree builder's macro tree and hung on a branch of the register tree that arrives about 30 ps ahead of the register leaves at FF. The fakeram needs 50 ps of hold on every input at every corner. With zero skew, an LVT scan flop at FF driving an SRAM input gives about 42 ps of clock-to-output after the early derate, against about 61 ps required once the hold uncertainty and the derates are added. Each of the lane's 390 SRAM inputs would then need about two hold buffers, some 800 a lane, all in the SRAM channels where pin access is tightest. With the SRAM branch 30 ps early the requirement falls to about 31 ps and no buffer is needed. The input paths to the SRAMs give up that time and the read paths gain it. Both are register-to-macro paths with little logic, so the input paths can spare it, also at SS, where the offset grows with the branch's delay. The lane's insertion delay is set by its clock tree run and is given by its Liberty views.

The branch is one buffer that taps the register tree and drives a net along the top of the SRAM row, and each SRAM's clock pin has a buffer of its own beside it on that net. A single tap loads the register tree once, where a tap for each SRAM put up to 120 um of stub on its upper levels. The tap's level and the buffers' sizes are chosen after the tree is built, by timing at FF. The tree builder's skew is bounded at 30 ps, which keeps every register on a port path within 30 ps of the mean arrival.

In the top, ``clk`` runs from the west edge along the spine as a trunk with one tap for each column, balanced to equal delay. Each tap feeds the ``clk`` pins of the column's two lanes and the column's spine flops. The spine flops' latency is matched, at FF, to the lanes' insertion delay as the routed lane's Liberty gives it. ``hclk`` has a small tree at the west end for the AHB slave, the bridge's AHB side and the ``hclk`` registers.

Scan and clock gating
---------------------

Every flop is scanned, and no chain ends on a synchronizer's first stage. Each lane has four chains, which the top connects one to one to its scan ports. The top's own flops form four ``clk`` chains and one ``hclk`` chain, so the top has ``4L + 5`` scan inputs and outputs (bit assignment on the Interface page). Chains are stitched by placement after the first global placement, and ``scan_en`` is buffered as a tree.

Clock gates are instantiated through the ``clock_gate`` wrapper around ``ICGx1_ASAP7_75t_L``, with ``scan_en`` on the gate's test enable, so every gated register shifts in ``shift``. They gate the bias table, the configuration registers and the pipeline stage groups. The chain lengths are set by the layout runs and recorded in the run records.

Lane count
----------

``LANES`` is set once, after the first synthesis, to the value from 5 to 8 that brings the synthesized total of the top and its lanes nearest 305,000 cells. With the planned 25,000 top cells and 35,000 a lane, 8 lanes give exactly 305,000. Seven lanes come nearer once a lane exceeds 37,333 cells, because at that size 25,000 + 7 × 37,333 and 25,000 + 8 × 37,333 lie equally far from 305,000, about 18,670 cells below and above it. The top's own count grows a little with each column, so the rule is applied to the synthesized totals and not to this estimate. The floorplan, the address map, the clock trunk and the scan ports are written for any value from 5 to 8. The cell counts and the chosen value are set by the first synthesis and recorded in the run records.

Late change
-----------

The changed revision adds a second gap threshold for the solder-mask class. It is made as an ECO on the routed lane database of the base revision. Nothing changes in the top, the pins or the clock tree.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Reset
     - Contents
   * - 0x103
     - ``MIN_SPACE_SOLDER``
     - RW
     - 0
     - Gap threshold in bits 9:0, in 1/16 pixel, for crossings of the solder-mask class

When a crossing opens a span and a closed span is held, the merger compares the gap with ``MIN_SPACE_SOLDER`` if the crossing's class bit 0 is set, and with ``MIN_SPACE`` otherwise. Everything else follows the Interface page. The top already forwards word 0x103 in every lane window, broadcast writes included. Both thresholds reset to 0. If your software writes only ``MIN_SPACE``, the solder-mask class gets a different result than in the base revision, so write ``MIN_SPACE_SOLDER`` with the same value to keep the base behaviour.

The class of the opening crossing is known only when that crossing arrives, after the held span's limit has been summed. The changed merger therefore keeps a second sum, of the span's end and ``MIN_SPACE_SOLDER``, in 19 more flops loaded with the first, compares the crossing's ``x`` with both sums, and selects the result by class bit 0 (bit 19 of the merger's crossing word). The select adds one gate to the loop, and the second sum adds loads on the span end's flops. In the ECO these take 71 ps of the 78.9 ps that the base revision's loop into ``in_ready`` has at SS, more than the 60 ps kept for them, and the changed loop meets timing with +7.5 ps. The second sum is built of SLVT cells, since its ripple from ``MIN_SPACE_SOLDER`` missed setup by 43 ps in LVT. The configuration block gets ten flops for ``MIN_SPACE_SOLDER``, a full address decode for each rule register's load and a read-back path. The new flops join existing clock leaves and an existing scan chain. At most 150 cells may be added or moved in a lane, and the ECO adds 150 and moves none. The changed RTL is kept as a patch applied to a copy of the base RTL, the ECO is proved equivalent to it, and the changed revision has its own sign-off configuration with the same limits and with the frozen parts of the base layout listed.
