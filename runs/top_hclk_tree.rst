Top: the hclk tree
==================

The top's ``hclk`` registers (131 of them, the AHB-Lite slave, the bridge's AHB side and the ``hclk`` scan chain) all stand at the west end, within x = 11 to 42 um. In release 1.1 their clock arrivals fell in two groups about 80 ps apart, so the register that the port budgets count from, ``u_ahb.hrdata[6]``, arrived 27.7 ps after their mean at SS and 15.4 ps at FF, and timed against the mean the AHB-Lite inputs kept only +2.6 ps of hold at FF.

Cause
-----

``make top-hclk-tree`` (scripts/hclk_tree.tcl) lists every ``hclk`` register's arrival with the clock cells between the port and it. On the routed 1.5 GHz top of 44a85f7 the groups are these:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Clock cells from the ``hclk`` port
     - SS (ps)
     - FF (ps)
   * - ungated: the slave's state, ``irq``, held words, synchronizers, ``u_bridge.request``
     - 52
     - leaf BUFx12f
     - 45.0 to 45.6
     - 25.0 to 26.3
   * - ``u_ahb.hrdata[31:0]``
     - 32
     - leaf BUFx12f, ``u_ahb.u_rdata_gate`` ICGx1, BUFx10, BUFx6f
     - 121.7 to 122.9
     - 68.3 to 69.1
   * - ``u_bridge.request_*``
     - 47
     - leaf BUFx12f, ``u_bridge.u_request_gate`` ICGx1, BUFx10, BUFx12f
     - 128.5 to 129.1
     - 72.0 to 72.5

The tree step (flow/ebe_top/cts_build.tcl) handed the tree builder the ``hclk`` net and the two gated nets behind it (``clk_gated_148`` and ``clk_gated_149``) as roots of their own. The builder balances each root's leaves but not one root against another, so the ungated registers clock at the first buffer level and the gated ones behind a clock gate and two more buffers. The ``clk`` columns meet the same problem with a driver of their own for the ungated registers and delay buffers after the build; ``hclk`` had none.

Fix
---

The 52 ungated ``hclk`` registers now hang on a driver of their own (``hclk_flops_driver``, a BUFx12f placed among them, on the net ``hclk_flops_net``), which joins the tree builder's roots. After the build, flow/ebe_top/cts_repair.tcl delays that driver with the same procedure that closes the columns' gap, until the ungated registers clock with the gated ones. It added two buffers, which left the groups 2.0 ps apart at SS and 1.6 ps at FF at the tree step. The ``clk`` columns' figures at the tree step are unchanged. The mend is in the shared top flow, so it holds at both grades.

Results
-------

``make top-hclk-ports`` (scripts/hclk_ports.tcl) times the AHB-Lite ports of the routed top in each mode with every ``hclk`` budget counted from the registers' mean arrival at each corner, so that the figures do not rest on the reference register. It fails on a missing file, a constraints file without ``hclk`` or no registers (seen once each). Before and after, on the 1.5 GHz top built from 44a85f7 and from e7c64e4 in this checkout's build folder:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Reference register
     - ``u_ahb.hrdata[6]``
     - ``u_bridge.u_status_sync.meta``
   * - Reference after the mean, SS / FF
     - +27.7 / +15.4 ps
     - -0.3 / +1.0 ps
   * - ``hclk`` registers' spread, SS / FF
     - 84.1 / 47.5 ps
     - 5.4 / 4.7 ps
   * - Input setup against the mean, SS (func / shift)
     - +312.6 / +6363.6 ps
     - +347.8 / +6438.7 ps
   * - Input hold against the mean, SS
     - +18.1 ps
     - +38.1 ps
   * - Input hold against the mean, FF (both modes)
     - +2.5 ps (``hwdata[0]``)
     - +14.4 ps (``hwdata[18]``)
   * - Output setup against the mean, SS (func / shift)
     - +462.3 / +6762.4 ps
     - +495.5 / +6792.5 ps
   * - Output hold against the mean, SS / FF
     - +99.2 / +47.3 ps
     - +82.0 / +38.1 ps

The shift mode gives the same hold figures as the functional mode, because the AHB-Lite ports keep their budgets in both. The 1.6 GHz top gives the figures in the grade's record.

The whole top's routed timing (the flow's own report):

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - func setup at SS
     - +19.8 ps
     - +23.0 ps
   * - hold at SS
     - +17.2 ps
     - +23.2 ps
   * - hold at FF
     - +7.5 ps
     - +3.3 ps
   * - shift setup at SS
     - +370.9 ps
     - +456.3 ps

Global routing ends with no overflow and detailed routing with no violation. The hold at FF fell on a ``clk`` path, ``span_ready[6]`` into ``u_lane[6]``, whose lane pin now clocks 6.6 ps later. The ``clk`` trunk's cells and wires are within about 1 um of where they were, so the change comes from the routes around them. About 5 ps of spread remains between the two gated groups (``hrdata`` at 119.1 ps and the bridge's request words at 123.9 ps at SS).

A whole sign-off run of the mended 1.5 GHz top (``signoff run signoff/ebe_top.toml``, without the release bars, on the 1.5 GHz lane's whole sign-off run of this revision, which also passed) and the scripts that read it::

    SIGNOFF PASS ebe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ebe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures (top): power_mw=526.25 setup_slack_ns=0.022983 hold_slack_ns=0.003321
    flat_timing: func SS setup all worst +23.6 ps, func FF hold all worst +5.5 ps, pass
    columns against their lanes: 0.0 to +4.0 ps at SS, -1.1 to +3.4 ps at FF
    ir_split: VDD 0.188% + 0.995% = 1.183%, VSS 0.191% + 0.962% = 1.153%, pass

The changed revision on the mended top (``make eco-signoff``, without the release bars): the lane ECO wrote the same patch as before under four hash seeds and timed the changed lane at +7.5 ps, and both levels passed::

    SIGNOFF PASS ebe_lane: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS ebe_top: 30 passed; not applicable: lock, antenna, rebuilt, faults
    figures (changed top): power_mw=527.2 setup_slack_ns=0.024443 hold_slack_ns=0.002787
    ir_split: VDD 1.184%, VSS 1.153%, pass
    flat_timing: func SS setup all worst +7.5 ps (the changed lane's merger loop), func FF hold all worst +5.9 ps, pass
    scan_shift: changed lane and top PASS; equivalence: ebe_lane PASS in 39 s, ebe_top PASS in 26 s; reset check PASS
    signoff: changed revision, every step passed

The changed top's hold at FF (+2.8 ps) is the least of all levels in these runs; its path was not read.

