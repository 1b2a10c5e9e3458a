Scan enable and the capture cycle in the shift mode
===================================================

Until release 1.0 both levels' shift mode held ``scan_en`` at 1 by case analysis, and the functional mode held it at 0. Neither the enable's own paths to the scan flops and clock gates nor a capture cycle at the shift clock was timed, and the lane's timing views carried no check on the ``scan_en`` pin, so the top could not time the enable into its lanes.

Change
------

* The shift mode of each level gives ``scan_en`` the mode's port budget (0 to 3000 ps, 30% of the 10 ns shift period) with both values live. Shift paths, capture paths at the shift clock and the enable's paths are then timed together. The functional mode keeps ``scan_en`` at 0.
* At the top the enable is budgeted against ``clk`` and against ``hclk``. Each clock's registers are timed against their own clock's budget. The path from the other clock's budget is a crossing, bounded by one shift period with ``set_max_delay -ignore_clock_latency``, because the 666.67 ps bound of the clock crossings would count the 3000 ps budget in. A first version made those pairs false, and sign-off's ``constrained`` check failed it as an unbounded crossing on 133 ``hclk`` and 10,831 ``clk`` endpoints.
* The timing views are written with ``scan_en`` free, so each view now holds a setup and a hold check on that pin (scripts/write_views.tcl). All other arcs of the views are unchanged (compared arc by arc against the release 1.0 views at FF).
* The routed timing step reports the enable's worst path to each kind of endpoint in the shift mode and fails if no path from ``scan_en`` is timed. Run on the release 1.0 shift constraints, it failed as it should::

    routed_timing: FAIL, no setup path from scan_en is timed in the shift mode

Paths
-----

The enable needed no hold repair at either level. The flow already leaves ``scan_en`` free with a minimum input delay of 0 (top) or 17 ps (lane), so the enable's tree was repaired in the flow. Lines from make lane-final and make top-final on the layouts of this change (the top with the strap bands of top_overflow)::

    routed_timing: shift SS scan_en setup to 45 clock gate SE pins, worst +6539.8 ps at u_resort.u_merge.u_compare_gate.u_icg/SE
    routed_timing: shift SS scan_en setup to 7736 flop SE pins, worst +6543.5 ps at u_resort.u_ring.bank_data[3]$_SDFFE_PP0P_/SE
    routed_timing: shift FF scan_en hold to 7736 flop SE pins, worst +21.2 ps at u_resort.u_network.g_layer[4].tag_q[4]$_SDFFE_PP0P_/SE
    routed_timing: shift FF scan_en hold to 45 clock gate SE pins, worst +87.8 ps at u_resort.g_slot[1].u_gate.u_icg/SE

    routed_timing: shift SS scan_en setup to 8 lane scan_en pins, worst +4839.7 ps at u_lane[3]/scan_en
    routed_timing: shift SS scan_en setup to 149 clock gate SE pins, worst +5079.7 ps at g_fifo[3].u_fifo.g_entry[11].u_gate.u_icg/SE
    routed_timing: shift SS scan_en setup to 10807 flop SE pins, worst +5101.6 ps at g_fifo[3].u_fifo.entry[862]$_DFF_P_/SE
    routed_timing: shift FF scan_en hold to 10807 flop SE pins, worst +33.0 ps at u_fabric.top_rdata_held[5]$_DFFE_PP_/SE
    routed_timing: shift FF scan_en hold to 8 lane scan_en pins, worst +146.5 ps at u_lane[4]/scan_en
    routed_timing: shift FF scan_en hold to 149 clock gate SE pins, worst +149.0 ps at u_spine.g_stage[0].u_gate.u_icg/SE

.. list-table::
   :header-rows: 1

   * - Shift mode, routed
     - Lane before
     - Lane after
     - Top before
     - Top after
   * - setup at SS
     - +6708.1 ps
     - +6539.8 ps (``scan_en`` to a clock gate)
     - +519.9 ps
     - +390.6 ps
   * - hold at SS
     - +23.5 ps
     - +25.3 ps
     - +22.5 ps
     - +19.3 ps
   * - hold at FF
     - +9.0 ps
     - +8.0 ps
     - +5.4 ps
     - +7.2 ps

The top's "after" column is also that of the new spine placement, so its change is not the enable's alone.

Sign-off
--------

``signoff run --only`` on the new constraints, each in a scratch folder, passed slack, sdc, constrained and exceptions at both levels (top lines shown)::

    PASS  slack        36 of 36 items passed, 144 s
    PASS  constrained  19 of 19 items passed, 316 s
    PASS  exceptions   3 of 3 items passed, 316 s
    PASS  sdc          21 of 21 items passed, 316 s

The whole sign-off of both levels and both revisions with these constraints is in the 1.1 release record. The lane's scan shift simulation does not depend on them and was not rerun for this change.
