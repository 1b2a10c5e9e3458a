Top: clock balance across the hierarchy
=======================================

Each column of the spine has its own clock tap, and its registers (the lane FIFOs, the column's share of the record stream) exchange data with the two lanes across from them. Flat timing of the layout built from 2a5ef6f (``top_flat_timing``) found every column's registers ahead of their lanes' registers, column 3 by 17.9 ps at SS against the specification's 10 ps.

Cause
-----

The tree builder's repair step (flow/ebe_top/cts_repair.tcl) matched each column to its lanes after the tree was built, but it took the lanes' registers to clock at the lane's pin plus the slowest path in the lane's timing view less 15 ps. That estimate was about 7 ps early. It matched only at SS, and it added delay only while a column was more than 8 ps early, so column 3, 4.7 ps early by the estimate, was left alone.

Fix
---

The lane's views now come with the mean clock arrival of its 7,736 registers behind its ``clk`` pin at each corner, from the routed lane and its own parasitics (scripts/write_views.tcl, ``ebe_lane_ss_insertion.txt`` and ``ebe_lane_ff_insertion.txt``). For the layout signed off here they are 206.3 ps at SS and 124.5 ps at FF. The repair step matches every column's registers to the lane pin's arrival plus that figure at both corners. It adds buffers while a column is more than 5 ps early at both corners, keeps or drops the last buffer and sizes it, and then sizes the column's driver (BUFx12f, BUFx16f or BUFx24) to leave the smallest gap at either corner. A column later than its lanes delays its lanes' pins instead, as before. At the tree every column lay within 4.9 ps at SS and 1.9 ps at FF (placement parasitics)::

    [INFO FLW-7145] Column 0: 2 delay buffers, registers -0.8 ps (slow) and 1.7 ps (fast) before the lanes' registers.
    [INFO FLW-7145] Column 3: 2 delay buffers, registers -4.9 ps (slow) and -1.9 ps (fast) before the lanes' registers.

Results
-------

Flat timing (``make flat-timing``, 10.4 minutes) on the whole sign-off runs of ``top_signoff_third``. Each figure is the column's own register mean less its two lanes' register mean, midway between early and late arrival, in ps.

.. list-table::
   :header-rows: 1

   * - Column
     - SS before
     - SS after
     - FF before
     - FF after
   * - 0 (lanes 0 and 4)
     - -7.8
     - -5.9
     - -7.3
     - -4.8
   * - 1 (lanes 1 and 5)
     - -6.1
     - -4.4
     - -5.8
     - -4.2
   * - 2 (lanes 2 and 6)
     - -7.3
     - -5.2
     - -6.2
     - -4.1
   * - 3 (lanes 3 and 7)
     - -17.9
     - -4.5
     - -13.7
     - -2.9

Every column now lies within 6 ps of its lanes at both corners. The 4 to 6 ps that remain, all of one sign, are the step from placement parasitics at the tree to the extracted routed wires. The skew over all 61,888 lane registers is 24.8 ps at SS and 19.7 ps at FF, and each lane's SRAM clock pins lead its registers by 30.8 ps at FF (28.9 to 34.2), as planned.

The table is computed in the functional mode. The shift mode clocks the same tree with ``scan_en`` high, which holds every clock gate's test enable at 1, and the timing engine passes no clock edge through such a gate, so the gated registers have no arrival there. The tree's buffers and gates are the same in both modes, so the functional figures stand for both, but the shift mode's arrivals were not measured.

Flat timing passes in both modes::

    func SS setup all     worst +9.6 ps  rec_data[117] -> u_ingress.main_data[114] (stays in top)
    func SS setup crossing worst +10.5 ps span_ready[2] -> u_lane[2]/u_merger.spare_data[15]
    func FF hold all      worst +6.9 ps  g_fifo[1].u_fifo.entry[847] -> entry[908] (stays in top)
    func FF hold crossing worst +17.3 ps span_ready[4] -> u_lane[4]/u_merger.spare_data[14]
    shift SS setup        worst +417.3 ps, shift FF hold worst +6.9 ps
    flat_timing: pass
