Release 1.2
===========

Release 1.2 took one release run: ``make release NUM_CORES=14`` from a clean clone of 900bf32, with the locked limits beside the clone, from 05:37 to 08:35 UTC on 2026-12-24 (2 hours 58 minutes), and ``make handoff NUM_CORES=14`` after it in the same clone, from 08:35 to 08:44. ``make release`` is ``make signoff`` with ``--release`` on every sign-off run; since 1.2 it covers the base revision, the changed revision and the 1.6 GHz grade (``ebe_lane_1600``, ``ebe_top_1600``), in that order. ``make handoff`` wrote the views of all three at both levels and read every delivered constraints file back. Nothing failed and nothing was run again: release 1.2 is declared at 900bf32.

Every layout of the run is the same, byte for byte in its DEF, as the layout of the same level built before the release run from the same commit in another folder (``grade_1600``, ``top_hclk_tree``), and so every figure below equals that build's. The pictures runs/top_route.png, runs/top_route_1600.png and runs/lane_route_1600.png were drawn from those layouts, so they show the release layouts. The 1.5 GHz lane's DEF is also the one of release 1.1.

.. code-block:: text

   == base
   SIGNOFF PASS ebe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ebe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ir_split: pass
   flat_timing: pass
   scan_shift: lane 4 chains of 1,934 flops PASS; top 32 lane chains, clk 72,564 and hclk 131 scan flops PASS
   equivalence: ebe_lane: PASS in 18 s
   equivalence: ebe_top: PASS in 10 s
   reset check: ebe_lane PASS, ebe_top PASS
   signoff: base revision, every step passed
   == changed
   eco_check: cells added 150, moved 0, given another master in place 19, removed 5
   eco_check: pass
   eco-patch-repeat: PASS, 4 hash seeds wrote the same patch
   SIGNOFF PASS ebe_lane: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ebe_top: 30 passed; not applicable: lock, antenna, rebuilt, faults
   ir_split: pass
   flat_timing: pass
   scan_shift: lane chains of 1,934, 1,938, 1,959 (inverting) and 1,934 flops PASS; top 32 lane chains, clk 72,796 and hclk 131 scan flops PASS
   equivalence: ebe_lane: PASS in 34 s
   equivalence: ebe_top: PASS in 21 s
   reset check: ebe_lane PASS, ebe_top PASS
   signoff: changed revision, every step passed
   == grade 1600
   grade_designs: pass
   SIGNOFF PASS ebe_lane_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ebe_top_1600: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ir_split: pass
   flat_timing: pass
   scan_shift: lane 4 chains of 1,934 flops PASS; top 32 lane chains, clk 72,564 and hclk 131 scan flops PASS
   equivalence: ebe_lane: PASS in 14 s
   equivalence: ebe_top: PASS in 7 s
   reset check: ebe_lane PASS, ebe_top PASS
   signoff: 1.6 GHz grade, every step passed
   signoff: both revisions and the 1.6 GHz grade, every step passed
   == make handoff (08:35 to 08:44)
   handoff_netlist: ebe_lane: 33732 instances written, 40711 without a signal pin left out (base)
   handoff_netlist: ebe_lane: 33877 instances written, 40669 without a signal pin left out (changed)
   handoff_netlist: ebe_lane: 33974 instances written, 41281 without a signal pin left out (grade1600)
   readback: base ebe_lane: PASS, 4 sessions
   readback: base ebe_top: PASS, 4 sessions
   readback: changed ebe_lane: PASS, 4 sessions
   readback: changed ebe_top: PASS, 4 sessions
   readback: grade1600 ebe_lane: PASS, 4 sessions
   readback: grade1600 ebe_top: PASS, 4 sessions
   handoff: every read-back passed (base changed grade1600)

Every sign-off report has ``release`` set. Each lane's run took 6 to 7 minutes and each top's 23 to 26, most of it in the top's DRC. Each level's flow also passed its own checks on the way: the floorplan and scan target check, the SLVT count, and the routed layout check (no global-route overflow, no router violation, no unrouted net).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base lane
     - Base top
     - Changed lane
     - Changed top
     - Lane, 1.6 GHz
     - Top, 1.6 GHz
   * - Period of ``clk`` (ps)
     - 666.67
     - 666.67
     - 666.67
     - 666.67
     - 625
     - 625
   * - Setup at SS, worst (ps)
     - +10.1 (``span_ready`` into the merger's spare register)
     - +23.0
     - +7.5 (the merger loop into ``in_ready``)
     - +24.4
     - +10.9
     - +24.2
   * - Hold, worst (ps)
     - +8.0 (shift at FF)
     - +3.3 at FF
     - +8.5
     - +2.8 at FF
     - +4.9
     - +3.7 at FF
   * - Power (mW)
     - 64.35
     - 526.25
     - 64.48
     - 527.20
     - 68.56
     - 561.25
   * - Static drop, worst rail
     - 0.191%
     - 0.995%
     - 0.191%
     - 0.996%
     - 0.203%
     - 1.055%
   * - Drop split, VDD and VSS (lane + top)
     -
     - 1.183% and 1.153%
     -
     - 1.184% and 1.153%
     -
     - 1.255% and 1.213%
   * - Placed cells
     - 33,725
     - 47,032 (316,832 with eight lanes)
     - 33,870 (150 changed)
     - 47,032 (317,992 with eight lanes)
     - 33,967
     - 50,143 (321,879 with eight lanes)
   * - SLVT cells
     - 0
     - 0
     - 44 (0.13%)
     - 0
     - 1,761 (5.2%)
     - 3,027 (6.0%)
   * - Flat timing, setup at SS and hold at FF (ps)
     -
     - +23.6 (inside lane 2's re-sort) and +5.5 (``span_ready[6]`` into lane 6)
     -
     - +7.5 (lane 5's merger loop) and +5.9 (``span_ready[6]`` into lane 6)
     -
     - +16.6 (inside lane 6's merge) and +4.0 (``span_ready[2]`` into lane 2)
   * - Flat timing in the shift mode, setup at SS and hold at FF (ps)
     -
     - +456.3 and +5.5, 222,844 endpoints
     -
     - +456.3 and +5.9, 223,540 endpoints
     -
     - +405.7 and +4.0, 222,845 endpoints
   * - Columns against their lanes, SS and FF (ps)
     -
     - 0.0 to +4.0 and -1.1 to +3.4
     -
     - -0.1 to +3.8 and -1.2 to +3.3
     -
     - -1.8 to +3.6 and -3.1 to +1.8
   * - ``hclk`` registers' spread, SS (ps)
     -
     - 5.4
     -
     - 5.4
     -
     - 17.1
   * - Die area (um2), utilization
     - 14,361, 66.0%
     - 144,768
     - 14,361, 66.2%
     - 144,768
     - 14,361, 66.0%
     - 144,768

The benches in the sign-off runs gave the same rates at both grades: the lane 924 crossings per 1000 cycles, the top 908 in its slowest lane. The lane's merger loop keeps +87.7 ps register to register at 1.5 GHz and +97.5 ps in the grade (the flow's routed timing report of each level); the changed lane's loop is the +7.5 ps path above. The routed layout check read no global-route overflow, no router violation and no unrouted net at any level.

The ``hclk`` registers of the 1.5 GHz tops now clock within 5.4 ps of each other at SS (release 1.1: 84 ps in two groups), and the ``hclk`` port budgets now count from a register within 1 ps of their mean arrival (Hand-off, below; ``top_hclk_tree``). The price is the 1.5 GHz top's hold at FF, +3.3 ps where release 1.1 read +7.5 ps, on ``span_ready[6]`` into lane 6 (listed below).

Hand-off
--------

``make handoff`` wrote the 14 views of each level of the base revision, the changed revision and the grade into build/handoff, each with its manifest, and read every delivered constraints file back in a plain timer session with the delivered netlist, Liberty and parasitics, one session for each mode and corner.

.. list-table:: Read-back of the delivered constraints (ps), worst setup and hold of each mode and corner
   :header-rows: 1

   * - Level
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - base lane
     - +10.25 / +26.44
     - +129.02 / +8.49
     - +6539.93 / +25.34
     - +6726.51 / +8.31
   * - base top
     - +22.88 / +23.18
     - +161.55 / +3.34
     - +456.33 / +23.18
     - +557.31 / +3.34
   * - changed lane
     - +7.50 / +26.39
     - +128.67 / +8.49
     - +6540.22 / +24.63
     - +6726.21 / +8.16
   * - changed top
     - +24.34 / +23.18
     - +161.55 / +2.80
     - +456.33 / +23.18
     - +557.31 / +2.80
   * - lane, 1.6 GHz
     - +11.50 / +21.37
     - +103.56 / +4.77
     - +6457.19 / +21.37
     - +6672.21 / +9.28
   * - top, 1.6 GHz
     - +24.74 / +16.38
     - +135.20 / +4.41
     - +405.72 / +16.38
     - +510.69 / +4.41

The 1.5 GHz levels read within 0.2 ps of their sign-off runs, and the grade's within 0.8 ps (lane setup +11.50 against +10.9, top hold +4.41 against +3.7 at FF). Each budget counts from the register that the delivered SDC names in its header, which lies within 1 ps of its clock's registers' mean arrival at SS and FF: for the base top's ``hclk`` ``u_bridge.u_status_sync.meta`` at 121.7 ps against a mean of 122.0 ps at SS (release 1.1: ``u_ahb.hrdata[6]``, 27.7 ps after the mean), and for the grade's top ``u_ahb.u_sticky_sync.q[7]`` at 103.3 against 103.7 ps.

What failed or went unchecked
-----------------------------

- Nothing failed in this run, and no step was run twice.
- The 1.5 GHz top's hold at FF is +3.3 ps (changed top +2.8 ps), against +7.5 ps in release 1.1, on ``span_ready[6]`` into lane 6, whose pin clocks 6.6 ps later since the ``hclk`` mend. The changed top's worst hold path was not read apart from flat timing, which finds it on the same pin (+5.9 ps flat). Both pass with less margin than before.
- The top's global route has little room at both grades: the lane FIFOs of columns 1 and 2 take the spine's tightest M2, and the grade's top needed four attempts to end with no overflow (``grade_1600``).
- The base merger loop's winding and width paths from the re-sort's output register keep +55.6 and +37.8 ps at SS, under the 60 ps reserve (``lane_eco_trial``). The grade's loop is reported, not held to the reserve.
- Every figure that rests on the SRAMs' typical-only views is an estimate, and a capture at the functional clock is not timed.
- CI (``.ci/run`` with an empty HOME) was not run beside this release run. It ran after it, on a clean clone of 900bf32 from 08:51 to 09:14 UTC: 21 passed, 0 failed, about 23 minutes.
