Order of the ECO patch
======================

The three 1.1 release runs timed the changed lane at +7.5, +7.7 and +7.5 ps of setup at SS into ``in_ready``, from the same routed base lane. Their patch scripts differed only in the order of the inputs of two OA33 gates.

Cause
-----

The base lane was built again (``make lane-final NUM_CORES=4``, base.v sha256 9ee9576c…) and scripts/eco_patch.py was run on its netlist and DEF under PYTHONHASHSEED 1 to 14 and twice with the seed unset. The script wrote one of two patches, depending on the seed alone:

.. list-table::
   :header-rows: 1

   * - Patch sha256
     - Hash seeds
     - Parts of the gap compare
     - Setup at SS into ``in_ready``
   * - fd92694b39d49063…
     - 1, 2, 3, 7, 8, 9, 12, both unset runs
     - ``_13652_``, ``_13653_``
     - +7.5 ps
   * - aa8069a65e970cd6…
     - 4, 5, 6, 10, 11, 13, 14
     - ``_13653_``, ``_13652_``
     - +7.7 ps

The two patches differ in three places::

    < eco_swap {_34990_} OA33x2_ASAP7_75t_L {A1 {_13652_} A2 {_13653_} ... B1 {eco_solder_compare_25_y} B2 {eco_solder_compare_8_y} ...}
    > eco_swap {_34990_} OA33x2_ASAP7_75t_L {A1 {_13653_} A2 {_13652_} ... B1 {eco_solder_compare_8_y} B2 {eco_solder_compare_25_y} ...}
    < eco_cell {eco_gap_select_0} OA33x2_ASAP7_75t_L {A1 {eco_class_0_y} A2 {_13652_} A3 {_13653_} B1 {_01972_} B2 {eco_solder_compare_25_y} B3 {eco_solder_compare_8_y} ...}
    > eco_cell {eco_gap_select_0} OA33x2_ASAP7_75t_L {A1 {eco_class_0_y} A2 {_13653_} A3 {_13652_} B1 {_01972_} B2 {eco_solder_compare_8_y} B3 {eco_solder_compare_25_y} ...}

The third is the order of the two rewires of ``_49935_`` (pins A and B), which is swept right after. The script found the gap compare's output nets by walking the set of its gates, and Python orders a set of strings by their hash, which changes with the seed. The order of those nets picks which compare part goes to which OA33 pin.

Fix
---

scripts/eco_patch.py now walks every set in sorted order: the gap compare's gates, the copied compare's gates and the MIN_WIDTH load cone. Only the first decides the patch. The others were left sorted so that no walk depends on the hash. The cells and their logic are unchanged. The fixed order is the one that gives +7.5 ps, as in the release of record.

``make eco-patch-repeat`` runs the script under four hash seeds on the base lane of the last ``make lane-eco`` and fails when two patches differ. With the old script it failed on seed 4. With the new one every seed gave fd92694b39d49063….

Results
-------

The ECO was run once for each patch (``make lane-eco``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, seed 4
     - After, any seed
   * - Setup at SS into ``in_ready``
     - +7.7 ps
     - +7.5 ps
   * - Next worst setup at SS (``span_ready`` to ``spare_data[15]``)
     - +9.4 ps
     - +9.7 ps
   * - Hold at SS
     - +26.4 ps
     - +26.4 ps
   * - Cells added, removed, changed in place
     - 150, 5, 19
     - 150, 5, 19
   * - eco_check
     - pass
     - pass

The other order keeps 0.2 ps more in the loop. Picking the OA33 pins by arrival would be a change to the patch and was not made here. The changed revision's sign-off was not run again. Undriven nets (the SRAM outputs) take values from Python's unseeded generator in the script's simulation. Every run of the new script wrote the same patch, so those values did not reach it.
