Late change: solder-mask minimum space
======================================

The changed revision gives crossings of the solder-mask class (class bit 0) their own gap threshold, ``MIN_SPACE_SOLDER`` at lane word 0x103 (Specification, Late change). It is built as an ECO on the routed, signed-off base lane. The top, the lane's pins, its outline and its clock tree stay as they are.

Logic change
------------

The base merger adds ``MIN_SPACE`` to the span's end when the span closes, and keeps the sum in ``space_limit`` (19 bits). When the next crossing opens a span while the closed span is held, the loop compares the crossing's x with ``space_limit``, and the result (``gap_closed``) decides whether the held span is reopened, emitted or dropped, and sets ``in_ready``.

The threshold now depends on the class of the crossing that opens, which is not known when the span closes. The changed merger therefore keeps a second sum, ``solder_limit`` (19 bits), of the span's end and ``MIN_SPACE_SOLDER``, loaded and reset with ``space_limit``. The crossing's ``x`` is compared with both sums, and class bit 0 of the word being taken (``in_data[19]``, the ``class`` field in bits 20:19 of the merger's crossing word on the Lane pipeline page) selects the result:

.. code-block:: systemverilog

   assign gap_closed = held & (crossing_class[0] ? below_solder : below_space);

The class bit then drives one gate in the loop and has most of the cycle to arrive. A select of the limit ahead of the compare would have put the bit, with 19 select loads, in series with the compare (review finding L1).

Configuration change
--------------------

``lane_config`` gets the 10-bit register ``min_space_solder``:

* Write decode: the rule registers' clock gate is enabled for 0x100, 0x101 and 0x103. Today the rule registers are selected by ``cfg_addr[0]`` alone, which would make a write to 0x103 load ``MIN_WIDTH``. The decode becomes a full compare of each address.
* Reset: 0, in the same synchronous reset as the other rule registers.
* Read-back: ``ADDRESS_MIN_SPACE_SOLDER`` joins the read multiplexer.
* The register is routed to the merger as a new 10-bit port ``min_space_solder``.

A write while lines are in flight follows the Interface page's rule for ``MIN_SPACE``. The threshold is sampled when each span closes, so a line in flight may use the old value for some of its crossings and the new one for others (review finding L5).

Cell budget
-----------

At most 150 cells may be added or moved in a lane. The first estimate of 118 cells left out the load enables, the second compare, buffers and hold cells (review finding L12). The trial ECO on a copy of the routed lane (run record ``lane_eco_trial``) added 149 cells and moved none, item by item:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells added
   * - ``min_space_solder`` flops, load gates and decode
     - 22
   * - Rule gate enable
     - 2
   * - ``MIN_WIDTH`` load decode
     - 4
   * - Read-back of 0x103
     - 17
   * - ``solder_limit`` flops, load gates and enable inverters
     - 40
   * - Adder
     - 36
   * - Second compare
     - 26
   * - Select and class-bit inverter
     - 2

That trial missed setup at SS, on the sum's ripple carry and on the loop. Eight rounds brought the ECO to 150 cells added and none moved, with the second sum in SLVT cells and setup met at SS (+7.5 ps into ``in_ready``), as its run record ``lane_eco_trial`` gives item by item.

Physical ECO
------------

1. Trace the base netlist by register name and by function, and build the patch at the nets: the new registers, their decode and read path, the second sum and compare, and the gate that forms ``gap_closed``. Whole fan-in cones from a new synthesis would replace most of the merger (review finding L13).
2. On the base revision's routed database: remove the fill cells, add the new cells near ``u_merger.space_limit`` and the rule registers, connect them, sweep base gates that lost every load, and legalize only the new cells.
3. Clock the new flops from existing leaf nets of the lane's tree (the rule gate's output for ``min_space_solder``, the leaf of ``space_limit`` for ``solder_limit``).
4. Stitch the new flops into the lane scan chain that holds ``u_merger.space_limit``, in place order, between two existing flops.
5. Repair setup and hold on the touched nets only, with new buffers counted against the budget.
6. Route incrementally (global, then detailed), fill, write the GDS.
7. Prove the routed ECO netlist equal to the changed RTL. Sign off the changed lane with the locked limits and a frozen table on the base database, then the top on the ECO lane's views.

Tests
-----

The changed RTL, model, bench and cases are a patch in eco/, applied to a copy of the base sources. Each test runs with the cycle-exact check against the changed model: gaps just under, at and just over each threshold for each class, both classes in one line, writes of ``MIN_SPACE_SOLDER`` by the lane window and by broadcast with read-back, the reset value, an access in the first cycle after a core reset and after an AHB-only reset, the sustained workload with two different thresholds (at least 900 crossings per 1000 cycles), and equal thresholds with spans equal to the base revision's. Mutants of the changed RTL are drawn as for the base.
