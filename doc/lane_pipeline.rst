Lane pipeline
=============

A lane takes one crossing per cycle through four units: the edge stepper, the bias unit, the re-sort and the span merger. The ingress feeds them and the configuration block holds their tables. This page fixes the order in which each unit treats its data, because the spans, the status counters and the reference model depend on it. The formats are those of the interface page.

Ingress
-------

The lane's input register is a two-entry skid buffer, so ``rec_ready`` is a register. The ingress takes one record a cycle from it unless the record has to wait for one of the reasons below, so a run of ``n`` tile records for a bank that no line holds is taken in ``n`` cycles. The ingress sorts each record by kind:

* An edge is written into the new-edge bin (NEB), a ring of 256 entries in one single-port 256x64 SRAM. The entry holds the AET format below, with ``x`` widened to 10 fractional bits by six zero bits. The stepper's reads of the bin take priority, so a write waits in the input register while the stepper reads.
* A tile is written into TB0 or TB1 at address ``tile``, once no line that uses that bank is between the ingress and the bias unit's output.
* A line end is pushed into the line queue (eight entries) with its line number, its bank and the number of new edges that the bin holds for it. A line end waits while the queue is full.

An edge is dropped, and counted, only when the bin is full and all of its 256 entries belong to the open line. With any closed line in the bin, the stepper will free entries, so the edge waits.

Edge stepper
------------

The active-edge table (AET) has two banks, AET0 and AET1, each one single-port 256x64 SRAM. A line reads one bank and writes the other, and the banks change roles at every line. An entry is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:40
     - ``x``, unsigned 14.10
   * - 39:24
     - ``slope``, signed 6.10
   * - 23:10
     - ``end_line``
   * - 9:3
     - ``slope_factor``
   * - 2
     - ``winding``
   * - 1:0
     - ``class``

For each line in the line queue, the stepper merges the bank's entries (in the order they were written) with the line's new edges from the bin (in arrival order). At each step it takes the entry with the smaller ``x``, and the AET entry when the two are equal. The first 256 entries taken are the line's edges, and the rest are dropped and counted.

For each edge taken, in merge order, the stepper:

1. issues a crossing at ``x`` cut to 14.4, with the edge's winding, slope factor and class;
2. unless ``end_line`` equals the line number, computes ``x + slope``, saturated at 0 and at all ones of 24 bits, and passes the stepped entry to the write stage.

The write stage holds one entry. When a stepped entry arrives it compares the two: if the arriving entry has the smaller stepped ``x``, the arriving entry is written and the held one stays; otherwise the held entry is written and the arriving one is held. At the end of the line the held entry is written. The next bank is therefore one bubble pass closer to x order, which keeps the re-sort's repeat passes rare.

After the last edge the stepper issues a line-end marker with the line number and bank. In the cycle in which it takes a line from the queue, before any of the line's crossings, it issues a start word that holds the number of crossings the line will give, which is the bank's entry count plus the line's new edges, at most 256. The re-sort needs that number before the line's first crossing. The stepper spends one skid credit for each crossing, marker and start word, and waits when it has none, so a line starts only when a credit is at hand. Between the last crossing of one line and the first of the next it loses at most 8 cycles.

Bias unit
---------

The bias unit takes the stepper's crossings in issue order and never stalls. It keeps the winding count of the line (reset at each line-end marker) to mark crossings that lie inside another shape. It reads the tile word from the bank of the line, selects the sub-tile, reads the bias table and scales the bias as the interface page says. A crossing leaves it 7 cycles after it enters. A line-end marker leaves it in order with the crossings, and its passing frees the line's hold on its tile bank. A start word passes in the same way and frees nothing. The words that leave the bias unit are:

.. list-table::
   :header-rows: 1

   * - Word
     - Bit 31
     - Bit 30
     - Contents
   * - crossing
     - 0
     - 0
     - ``class`` in bits 20:19, ``winding`` in bit 18, biased ``x`` in bits 17:0
   * - line-end marker
     - 1
     - 0
     - line number in bits 13:0
   * - start word
     - 1
     - 1
     - crossing count in bits 8:0

All other bits are 0.

Crossing skid
-------------

The skid buffer holds 12 words. It returns a credit to the stepper whenever the re-sort takes an entry. With 12 credits, the credit loop of about ten cycles still carries one crossing per cycle.

Re-sort
-------

The re-sort puts each line's crossings in order of the key {x, winding, class} (18 + 1 + 2 bits). A pass treats the line in blocks of 8 crossings, counted from the line's first crossing (the last block may be short). It sorts each block in a Batcher odd-even merge network of 6 stages, merges the sorted block with the 8 crossings held from earlier blocks, writes the lower part to the sort ring and holds the upper 8. At the end of the line it writes the held crossings. In the model:

.. code-block:: text

   held = []
   for block in blocks_of_8(line):
       merged = sorted(held + block)
       write(merged[:-8])
       held = merged[-8:]
   write(held)

A pass moves a crossing back by at most 8 places. While a pass writes the line, an order check compares each crossing with the one before it. A line whose check fails is passed again, reading from the ring and writing the result in place, until a pass leaves it in order. Every pass after the first counts one in ``EXTRA_PASSES``.

The sort buffers SB0 and SB1 form one ring of 512 entries, interleaved by address bit 0. Entries are freed as the merger reads them. The re-sort takes a start word from the skid as soon as it arrives, even during a repeat pass, and keeps only its count. The line then enters the network when the ring has a free entry for each of its crossings, or when every line ahead of it in the ring has passed its check. In the second case each of its crossings also waits for a free entry, and the merger frees those entries without the network's help. The network therefore never waits on a write, and a repeat pass writes its line in place, so the ring cannot deadlock. Start words never reach the merger. A failed line is passed again as soon as the network is free, whether or not a line follows it. Lines follow one another through the network without a gap. A small table of line descriptors gives the merger the lines in their original order, and the merger reads a line only once its check has passed.

Span merger
-----------

The merger takes one crossing per cycle. Its loop (winding update, gap compare against the held span's end, emit decision) closes in one cycle, and the span leaves through an output register and a two-entry skid buffer at the span port. A line-end marker sends the held span, if any, and then the line-end span, so a line costs one cycle more than its crossings.

Configuration
-------------

The configuration block holds the bias table in 192 registers of 8 bits, read by the bias unit every cycle, the rule registers and the status counters. It answers each request ``CFG_LATENCY`` = 3 cycles after ``cfg_req`` is seen at the lane port.

Cycle rules
-----------

The sections above fix the order of the data. The rules below fix the cycle of every transfer at the lane's ports, and the lane bench checks them against the cycle model in every run. Any change to the RTL must keep them, or change this table and the model together.

.. list-table::
   :header-rows: 1
   :widths: 6 18 76

   * - Rule
     - Unit
     - Rule
   * - G1
     - ingress
     - ``rec_ready`` is registered as "fewer than two records held after this edge". An edge leaves the input register for a one-entry bin write register, and waits only while that register holds a write that a stepper read keeps back. A line end waits for that register as well as for room in the line queue.
   * - G2
     - stepper reads
     - Each side of the merge reads ahead into four entries, and a read issued in one cycle can be used three edges later. The bin is read ahead for every closed line from the cycle after its line end is taken.
   * - G3
     - stepper merge
     - The compare of the two heads is registered one cycle ahead, so both sides need an entry in hand a cycle before a pop. A side whose partner is done pops only from its queue, not from its capture register.
   * - G4
     - line boundary
     - A line starts when its line end is queued, a skid credit is in hand and the previous line's marker has passed the issue, step and write stages (three edges). Its start word issues in that cycle, and the bank's reads start with it.
   * - G5
     - crossing skid
     - The head register is one of the 12 entries, and a credit returns one edge after the re-sort takes an entry.
   * - G6
     - collector
     - A block launches when 8 crossings are held or at the line's end, and two blocks of one pass never launch in neighbouring cycles. A line's end that follows a block launches a cycle later as a trailer. A launch that writes a group takes one of three group-store credits.
   * - G7
     - merge stages
     - Two register stages follow the network, and the pass result is registered once more.
   * - G8
     - ring access
     - Write and read slots alternate every cycle, each moving a pair of crossings. The writer empties a stored group from its top. A read slot goes to a repeat pass first. A reader waits while a stored group holds a write to its pair. Reads return three edges later into a repeat buffer of 3 pairs or a merger buffer of 4 pairs.
   * - G9
     - line table
     - The start condition is registered. A line also needs one of 8 line slots. Entries freed by the merger count one edge late. The oldest failed line is passed again, chosen a cycle after its result.
   * - G10
     - reset
     - The lane registers ``rst_n`` once, and every unit clears at the next edge. The configuration port register is cleared by ``rst_n`` itself, so a request in the first cycle after the reset is answered.
   * - G11
     - merger input
     - The merger's ready is a register that says the output register or the spare entry will be free. The line-end span loads in the first ready cycle after the marker.
   * - G12
     - re-sort output
     - One word a cycle leaves the merger buffer through one output register.
