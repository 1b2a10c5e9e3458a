Late change: solder-mask minimum space
======================================

The changed revision gives crossings of the solder-mask class (class bit 0) their own gap threshold, ``MIN_SPACE_SOLDER`` at lane word 0x103 (Specification, Late change). It is built as an ECO on the routed, signed-off base lane. The top, the lane's pins, its outline and its clock tree stay as they are.

Logic change
------------

The base merger adds ``MIN_SPACE`` to the span's end when the span closes, and keeps the sum in ``space_limit`` (19 bits). When the next crossing opens a span while the closed span is held, the loop compares the crossing's x with ``space_limit``, and the result (``gap_closed``) decides whether the held span is reopened, emitted or dropped, and sets ``in_ready``.

The threshold now depends on the class of the crossing that opens, which is not known when the span closes. The changed merger therefore keeps a second sum, ``solder_limit`` (19 bits), of the span's end and ``MIN_SPACE_SOLDER``, loaded in the same cycle as ``space_limit``. The loop selects one of the two sums by ``in_data[19]`` (class bit 0 of the word being taken) ahead of the existing compare:

.. code-block:: systemverilog

   assign gap_limit = crossing_class[0] ? solder_limit : space_limit;
   assign gap_closed = held & ({1'b0, x} < gap_limit);

The select's inputs all come from flops (``in_data`` is the re-sort's output register), so the loop gains one 2:1 mux level (about 15 ps at SS) against the 60 ps kept.

Configuration change
--------------------

``lane_config`` gets the 10-bit register ``min_space_solder``:

* Write decode: the rule registers' clock gate is enabled for 0x100, 0x101 and 0x103. Today the rule registers are selected by ``cfg_addr[0]`` alone, which would make a write to 0x103 load ``MIN_WIDTH``. The decode becomes a full compare of each address.
* Reset: 0, in the same synchronous reset as the other rule registers.
* Read-back: ``ADDRESS_MIN_SPACE_SOLDER`` joins the read multiplexer.
* The register is routed to the merger as a new 10-bit port ``min_space_solder``.

Register writes in flight follow the Interface page's rule for ``MIN_SPACE``: a line whose line-end record reaches the lane after the write completes uses the new value.

Cell budget
-----------

.. list-table::
   :header-rows: 1

   * - Part
     - Cells (estimate)
   * - ``min_space_solder``, 10 scan flops with the existing rule clock gate
     - 10
   * - Write decode change
     - 4
   * - Read-back path, 10 bits into the read multiplexer
     - 12
   * - ``solder_limit``, 19 flops, each with its load enable
     - 38
   * - 19-bit adder (10-bit add and carry increment)
     - 35
   * - 19-bit limit select
     - 19
   * - Total
     - 118

At most 150 cells may be added or moved in a lane. Cells of the base layout are locked while the new cells are legalized, so that none of them moves.

Physical ECO
------------

1. Synthesize the changed RTL, and take the fan-in cones of the changed registers (``min_space_solder``, ``solder_limit``, and the registers behind ``gap_closed``) from that netlist. Register names match between the two netlists, gate names do not.
2. On the base revision's routed database: remove the fill cells, add the new cells near ``u_merger.space_limit`` and the rule registers, connect them, sweep base gates that lost every load, and legalize only the new cells.
3. Clock the new flops from existing leaf nets of the lane's tree (the rule gate's output for ``min_space_solder``, the leaf of ``space_limit`` for ``solder_limit``).
4. Stitch the new flops into the lane scan chain that holds ``u_merger.space_limit``, in place order, between two existing flops.
5. Repair setup and hold on the touched nets only, with new buffers counted against the budget.
6. Route incrementally (global, then detailed), fill, write the GDS.
7. Prove the routed ECO netlist equal to the changed RTL. Sign off the changed lane with the locked limits and a frozen table on the base database, then the top on the ECO lane's views.

Tests
-----

The changed RTL, model, bench and cases are a patch in eco/, applied to a copy of the base sources. Each test runs with the cycle-exact check against the changed model: gaps just under, at and just over each threshold for each class, both classes in one line, writes of ``MIN_SPACE_SOLDER`` by the lane window and by broadcast with read-back, the reset value, an access in the first cycle after a core reset and after an AHB-only reset, the sustained workload with two different thresholds (at least 900 crossings per 1000 cycles), and equal thresholds with spans equal to the base revision's. Mutants of the changed RTL are drawn as for the base.
