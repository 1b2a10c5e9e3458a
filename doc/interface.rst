Interface
=========

Fellah-EBE is seen from outside through one record stream, one AHB-Lite slave, a line-start strobe and a span stream for each head, and the scan ports. This page gives every port and register of the top (``ebe_top``) and of the lane partition (``ebe_lane``), the record and span formats, and the outcome wherever two requests meet on one address or resource. You can verify the block from this page and the reference model alone.

``L`` stands for the parameter ``LANES`` (5 to 8). Lane ``i`` drives head ``i``. A cycle is a ``clk`` cycle unless it is called an ``hclk`` cycle.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.5 GHz
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 800 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``rec_valid``
     - in
     - 1
     - ``clk``
     - A beat of two records is offered. Once ``rec_valid`` is high, it must stay high, with ``rec_data`` unchanged, until the beat is taken.
   * - ``rec_ready``
     - out
     - 1
     - ``clk``
     - The beat is taken in a cycle where ``rec_valid`` and ``rec_ready`` are both high
   * - ``rec_data``
     - in
     - 128
     - ``clk``
     - Record 0 in bits 63:0, record 1 in bits 127:64
   * - ``line_start``
     - in
     - L
     - ``clk``
     - One-cycle strobe of head ``i``: the fill unit starts its next line
   * - ``span_valid``
     - out
     - L
     - ``clk``
     - Lane ``i`` offers a span. Once ``span_valid[i]`` is high, it stays high, with the span unchanged, until the span is taken or a core reset discards it.
   * - ``span_ready``
     - in
     - L
     - ``clk``
     - Head ``i`` takes the span
   * - ``span_data``
     - out
     - 48L
     - ``clk``
     - Span of lane ``i`` in bits 48i+47:48i
   * - ``hsel`` ... ``hwdata``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs (``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready``, ``hwdata[31:0]``)
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - Level interrupt, driven from an ``hclk`` register
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4L+5
     -
     - Bits 4i+3:4i are lane ``i``'s four chains, 4L+3:4L the top's ``clk`` chains and 4L+4 its ``hclk`` chain

Records
-------

A record is 64 bits. Bits 63:61 hold the lane and bits 60:59 the kind. Fields not listed below must be zero and are ignored.

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Fields
   * - edge
     - 0
     - ``x`` 58:41, ``slope`` 40:25, ``end_line`` 24:11, ``slope_factor`` 10:4, ``winding`` 3, ``class`` 2:1
   * - tile
     - 1
     - ``bank`` 58, ``tile`` 57:50, ``word`` 31:0
   * - line end
     - 2
     - ``bank`` 58, ``line`` 13:0
   * - empty
     - 3
     - none; the lane field is ignored

Edge fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Format
     - Meaning
   * - ``x``
     - unsigned 14.4
     - Crossing on the edge's first line, in pixels
   * - ``slope``
     - signed 6.10
     - Change of ``x`` from one line to the next
   * - ``end_line``
     - 14 bits
     - Last line on which the edge gives a crossing
   * - ``slope_factor``
     - unsigned 1.6
     - Scale applied to the bias, as computed by the sender for the edge's angle and saturated at 127
   * - ``winding``
     - 1 bit
     - 0 for an edge that enters a shape in the scan direction (+1), 1 for one that leaves it (-1)
   * - ``class``
     - 2 bits
     - Layer class, bit 0 is the solder-mask class; carried to the span

A beat carries record 0 first and record 1 second. Either may be empty. The lane field of a record selects lane 0 to 7. A record for a lane at or above ``LANES`` is dropped and counted in ``ABSENT_DROPS``, so it never stalls the stream. Records for one lane keep the order of the stream.

The stream is shared by every lane and kept in order. A beat waits in the record ingress while the lane FIFO of one of its records has no free entry, and the beats behind it wait too, up to two of them already taken at the port. When those are taken, ``rec_ready`` goes low. A head that holds ``span_ready`` low therefore stalls the whole stream once its lane's input register, its lane FIFO and the beats in the ingress are full, and a record already taken for another lane can wait behind it. Every beat that is taken is delivered, so the sender needs no other flow control.

Lines and edges
~~~~~~~~~~~~~~~

The records of a lane form lines. The edge records before a line-end record are the new edges of that line. They must arrive in x order. A line-end record closes the line. Its ``line`` field numbers the line, and its ``bank`` field names the tile bank used to bias all crossings of that line.

An edge gives one crossing on its first line at ``x``, and on every later line at ``x`` plus the accumulated slope, up to and including the line numbered ``end_line``. The comparison is for equality on 14 bits, so an edge whose ``end_line`` is behind its first line stays active until the line number wraps around to it. The lane keeps ``x`` with 10 fractional bits between lines, and the crossing is that value cut to 14.4. Both the stored value and the crossing saturate at 0 and at the line's end (all ones).

A line holds at most 256 edges. The edges of a line are taken in the merge order given in the specification, and those beyond the 256th are dropped. Each dropped edge sets ``STATUS.aet_overflow`` and counts in ``AET_DROPS``. It leaves no crossing on this line or later ones.

The new-edge bin holds 256 edges. A new edge is dropped only when all 256 entries hold edges of the line that is still open. It then sets ``STATUS.bin_overflow`` and counts in ``BIN_DROPS``. When the bin holds edges of closed lines, the edge waits in the lane's input register until the stepper frees an entry, and records for the lane are held off behind it.

Tiles and bias
~~~~~~~~~~~~~~

A tile record writes ``word`` into entry ``tile`` of tile bank ``bank``. A tile covers 64 pixels of the scan line, so entry ``t`` covers pixels 64t to 64t+63. The word holds four sub-tiles of 16 pixels. Sub-tile ``k`` lies in bits 8k+7:8k, with the density class in its upper four bits and the width class in its lower four. Width classes 12 to 15 are taken as 11.

A tile write to bank ``b`` waits in the lane's input register while any line whose line-end record named bank ``b`` has been taken by the lane and still has crossings ahead of the bias unit's output. Records for the lane are held off behind it. A sender that changes a band therefore writes the new band's tiles after the last line-end record of the band that used the same bank, and every line is biased with the tiles that stood before its own line-end record in the stream.

For each crossing, the bias unit takes the sub-tile that covers the crossing's unbiased x (pixel bits 13:6 select the tile and 5:4 the sub-tile), reads the signed 8-bit bias ``b`` at row ``density`` and column ``width`` of the bias table, and scales it: ``s = floor(b * slope_factor / 64)``, in 1/16 pixel. A positive ``s`` grows the shape. The biased crossing is ``x - s`` for an entering edge and ``x + s`` for a leaving edge, saturated at 0 and all ones.

A crossing that lies inside another shape is never moved inward. The lane keeps a winding count over the crossings of a line in the order that the stepper issues them, starting at 0. An entering crossing with a count of 1 or more before it, and a leaving crossing with a count of 1 or more after it, take ``s = max(s, 0)``. A narrow trace laid over a pad then keeps its crossings where they are, and cannot cut a gap in the pad.

Spans
~~~~~

The crossings of a line are sorted by the key {x, winding, class}, so that at one x an entering crossing comes before a leaving one. The span merger then walks them with a winding count that starts at 0:

* A crossing that raises the count from 0 or below to above 0 opens a span. If a closed span is held and the gap from its end to this x is less than ``MIN_SPACE``, the held span is reopened. Otherwise the held span is sent if its width (end minus start) is at least ``MIN_WIDTH``, and dropped if not, and a new span starts at this x with this crossing's class.
* A crossing that lowers the count from above 0 to 0 or below closes the open span at its x, which is then held.
* After the last crossing, a held span is sent or dropped by the same width rule. A span still open is closed at all ones first. Then the line-end span is sent.

A span is 48 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Span
     - Line-end span
   * - 47
     - 0
     - 1
   * - 46:45
     - class of the crossing that started the span, which a reopened span keeps
     - 0
   * - 44:27
     - start x (14.4)
     - line number in 40:27, zero above
   * - 26:9
     - end x (14.4)
     - 0
   * - 8:0
     - 0
     - 0

Every line ends with exactly one line-end span, even a line with no crossings. A head receives its lines in the order of their line-end records.

Line starts and deadlines
~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``line_start`` strobe asks head ``i`` for its next line. Every cycle with ``line_start`` high is one strobe, so strobes may come in consecutive cycles. The deadline tracker counts the strobes and the lines that lane ``i`` has completed, a line being completed when its line-end span has been taken at the span port. At each strobe, the line that the strobe starts must already be complete. If it is not, ``MISS_COUNT[i]`` counts one and ``MISS_STICKY`` bit ``i`` is set. A line completed after its strobe still counts toward later strobes. For this the tracker keeps the lines completed less the strobes seen, in a count that saturates at 32,767 and at -32,768. A head more than 32,767 lines ahead of its strobes loses the excess, and while the count stands at -32,768 every strobe is a miss. A completion reaches the tracker ``DONE_LATENCY`` cycles after its span is taken. A strobe and a completion that the tracker sees in the same cycle count the completion first and leave the count unchanged, also at 32,767. ``DONE_LATENCY`` is given for each column in the specification. A strobe sampled while the core domain is in reset may or may not be counted.

``irq`` is high while any bit of ``MISS_STICKY``, as synchronized into ``hclk``, is set together with its bit of ``IRQ_ENABLE``.

AHB-Lite slave
--------------

The slave takes 32-bit transfers (``hsize`` = 2) at word addresses. A transfer of another size, or an unaligned one, ends with ERROR and has no effect. A write to an RO register ends with OKAY and has no effect. ``hburst``, ``hprot`` and ``hmastlock`` are ignored, so a burst is taken as a sequence of single transfers. IDLE and BUSY transfers get a zero-wait OKAY. The slave inserts wait states with ``hreadyout`` low. It drives ``hreadyout`` high in every cycle that follows an ``hclk`` edge with ``hresetn`` low, as AHB-Lite requires, so a transfer that starts in the first cycle after the reset is taken at once. An ERROR response takes two cycles, as AHB-Lite requires.

``haddr[15:12]`` selects a window and ``haddr[11:2]`` a word in it:

.. list-table::
   :header-rows: 1

   * - Window
     - Target
     - Read
     - Write
   * - 0
     - Top registers
     - yes
     - yes
   * - 1 to L
     - Lane ``window - 1``
     - yes
     - yes
   * - L+1 to 14
     - none
     - ERROR
     - ERROR
   * - 15
     - Every lane
     - ERROR
     - yes, to every lane at once

The slave itself answers the top's ``hclk`` registers and every word of window 0 that holds no register (``MISS_COUNT[i]`` for ``i`` of L or more included). These accesses complete in the data phase with one wait state and OKAY, also while the core domain is in reset. Every other access crosses into the core domain through the bridge and completes when the core side answers. A broadcast write completes when every lane has acknowledged it. At 1.5 GHz and 800 MHz a core access takes 7 to 13 ``hclk`` cycles from its address phase to its completion: 7 for the top's ``clk`` registers, up to 13 for the lanes of the east column, and 11 to 13 for a broadcast write. The bridge takes one access at a time, so accesses are executed in the order that the master issues them, and a broadcast never meets another lane access.

An access to a core-domain register ends with ERROR, and has no effect, while the core domain is in reset and for two ``hclk`` cycles after the slave sees the reset end.

Top registers
~~~~~~~~~~~~~

Addresses are word offsets in window 0.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Domain
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - ``hclk``
     - RO
     - 0x45424531
     - Block identifier
   * - 0x001
     - ``LANES``
     - ``hclk``
     - RO
     - LANES
     - Lane count in bits 3:0
   * - 0x002
     - ``IRQ_ENABLE``
     - ``hclk``
     - RW
     - 0
     - Bit ``i`` lets a deadline miss of lane ``i`` raise ``irq``. Bits L to 7 read as 0 and ignore writes.
   * - 0x003
     - ``IRQ_STATUS``
     - ``hclk``
     - RO
     - 0
     - Bits 7:0 ``MISS_STICKY`` as synchronized into ``hclk``; bit 16 is 1 while the core domain is in reset
   * - 0x010
     - ``MISS_STICKY``
     - ``clk``
     - RW1C
     - 0
     - Bit ``i``: lane ``i`` has missed a line deadline
   * - 0x020 + i
     - ``MISS_COUNT[i]``
     - ``clk``
     - RO, write clears
     - 0
     - Deadline misses of lane ``i``, 16 bits, saturating
   * - 0x030
     - ``ABSENT_DROPS``
     - ``clk``
     - RO, write clears
     - 0
     - Records dropped for an absent lane, 16 bits, saturating

Other words of window 0 read as 0 and ignore writes. Bits not listed read as 0.

Lane registers
~~~~~~~~~~~~~~

Addresses are word offsets in a lane window (``cfg_addr`` at the lane).

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Reset
     - Contents
   * - 16d + w
     - ``BIAS[d][w]``
     - RW
     - 0
     - Signed bias in bits 7:0, in 1/16 pixel, for density class ``d`` (0 to 15) and width class ``w`` (0 to 11)
   * - 0x100
     - ``MIN_SPACE``
     - RW
     - 0
     - Gap threshold in bits 9:0, in 1/16 pixel
   * - 0x101
     - ``MIN_WIDTH``
     - RW
     - 0
     - Width threshold in bits 9:0, in 1/16 pixel
   * - 0x103
     - reserved
     -
     -
     - Reads 0 in this revision; kept for a second gap threshold
   * - 0x110
     - ``STATUS``
     - RW1C
     - 0
     - Bit 0 ``aet_overflow``, bit 1 ``bin_overflow``
   * - 0x111
     - ``AET_DROPS``
     - RO, write clears
     - 0
     - Edges dropped at the 256-edge line limit, 16 bits, saturating
   * - 0x112
     - ``BIN_DROPS``
     - RO, write clears
     - 0
     - New edges dropped at a full bin, 16 bits, saturating
   * - 0x113
     - ``EXTRA_PASSES``
     - RO, write clears
     - 0
     - Passes through the sorting network beyond the first, 16 bits, saturating
   * - 0x114
     - ``LINES``
     - RO
     - 0
     - Lines completed at the span port, 16 bits, wrapping
   * - 0x115
     - ``CROSSINGS``
     - RO
     - 0
     - Crossings that reached the span merger, 32 bits, wrapping

Words 16d + 12 to 16d + 15 and all other words read as 0 and ignore writes. Bits not listed read as 0.

A write to ``BIAS``, ``MIN_SPACE`` or ``MIN_WIDTH`` takes effect by the time its access completes. Every line whose line-end record reaches the lane after that uses the new value. A line whose line-end record reached the lane earlier may use the old value for some of its crossings and the new one for others. The order is free there, so write these registers between frames, or accept either value for lines in flight.

A write that clears a counter in the same cycle as an event that counts leaves the counter at 0. A write-one-to-clear in the same cycle as an event that sets the bit leaves the bit set.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Least width
     - Effect
   * - ``rst_n``
     - 3 ``clk`` cycles
     - Clears the core domain, every lane included: records, lines and spans in flight are lost, and the counters and status read 0. The bias table and rule registers return to 0. ``rec_ready`` and every ``span_valid`` are low from the second ``clk`` edge after the first at which the block samples ``rst_n`` low (edge 2, counting that edge as 0). The pin's wire to the block's synchronizers is at most one ``clk`` period long, so a pulse of 3 cycles closes them no later than the first edge that samples ``rst_n`` high at the pin. They stay low until the last lane has left reset, at least 16 cycles after the synchronized reset ends. The AHB domain is not touched, except that a core-domain access outstanding at the reset ends with ERROR, or with OKAY if the core side has already answered it. It can end with OKAY only within 4 ``clk`` periods plus 3 ``hclk`` periods after ``rst_n`` falls. The tile banks are not cleared, and a tile record in flight may or may not be written, so write the tiles again after a core reset. A shorter pulse is not allowed, and it can leave a span port closed until the next core reset.
   * - ``hresetn``
     - 1 ``hclk`` cycle
     - Clears the AHB slave and the top's ``hclk`` registers. ``hresetn`` may be asserted between ``hclk`` edges. The core-domain access in progress may still be started at the edge that samples ``hresetn`` low, but no other access is started or repeated. A transfer may start in the first cycle after ``hresetn`` rises. Core registers keep their values. A core-domain access outstanding at the reset is completed inside the bridge and its response is discarded, so the next access waits for it.

A write outstanding at a reset of either domain may or may not land. A read outstanding at a reset returns nothing to the master.

Lane ports
----------

Every lane port is registered inside the lane.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Lane reset, active low, synchronous to ``clk``
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - in, out, in
     - 1, 1, 64
     - Records of this lane; ``rec_ready`` does not depend on ``rec_valid`` in the same cycle
   * - ``cfg_req``
     - in
     - 1
     - One-cycle request, with ``cfg_write``, ``cfg_addr[9:0]`` and ``cfg_wdata[31:0]`` valid in that cycle
   * - ``cfg_ack``
     - out
     - 1
     - One-cycle answer to each request, with ``cfg_rdata[31:0]`` valid in that cycle (0 for a write)
   * - ``line_done``
     - out
     - 1
     - One-cycle pulse in the cycle after a line-end span is taken
   * - ``span_valid``, ``span_ready``, ``span_data``
     - out, in, out
     - 1, 1, 48
     - Spans of this lane
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - 1, 4, 4
     - Scan

A lane answers each ``cfg_req`` with one ``cfg_ack`` exactly ``CFG_LATENCY`` cycles later (given in the specification). A new request may follow in the cycle after the acknowledge. The lane ignores requests while it is in reset. The lane's registers are those of the lane window above.
