The span_ready window
=====================

``span_ready`` enters the top at a port beside each lane's span pins and goes through one input buffer to the lane's pin, where it enables about 100 registers of the span skid. The top's own sign-off of the layout built from 2a5ef6f left +2.75 ps of setup at SS and +0.37 ps of hold at FF on these pins, and only after a hold ECO had put a buffer on four of them. Flat timing read -3.9 ps of setup there (``top_flat_timing``).

Cause
-----

The paths were read at both corners in the top's sign-off reports and in the lane alone. Lane 0's setup path at SS, in the top::

    0.5472 ^ g_fifo[6].u_fifo.entry[125]$_DFF_P_/CLK   (the budget's reference, late)
    0.3000   0.8472 ^ input external delay
    0.8716 ^ input259/Y (BUFx5) ; 0.8904 ^ eco_hold_122074/Y (BUFx4f)
    0.9762 ^ u_lane[0]/clk (early) ; -0.0608 library setup time
    0.0049   slack (MET)

The top's budget counts from its registers' mean arrival, 547 ps late at SS, and the lane's pin is clocked 310 ps after the ``clk`` port (early). That path shares no clock with the lane's, so the 5% derates on both take about 30 ps at SS, and about 25 ps of hold at FF on the 250 ps there. The lane's own budget (340 ps and 0) left these out. In the lane alone the pin had +32.8 ps of setup at SS and +22.8 ps of hold at FF, and at the top those two margins shrank by the derates and by the 6 to 8 ps by which the top's registers stood ahead of the lanes' (``top_column_clock``).

Fix
---

The lane's ``span_ready`` budget now includes the top's clock: 380 ps max (the top's 300, 40 for its wire, 40 for its clock) and -20 ps min (the top's 0 less 25 ps of derate, of which the input buffer gives back 10, and a few ps of register offset), in constraints/ebe_lane_func.sdc and the Specification's Lane budgets. The lane's flow repairs that pin's hold at -18 ps with its 10 ps margin, so that the routed wires, which took about 6 ps of hold there, still leave it positive. With the column clock matched to the lanes at both corners, the top then needs no hold ECO. The ECO stage stays as the scripted stage for the last hold misses on the routed database, and found none.

The RTL was not changed, so no output moved by a cycle.

Results
-------

Lane figures are from the routed lane with OpenROAD's extraction, at the budgets named. Top figures are the routed check of each build (scripts/routed_timing.tcl) and its sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (29e4eb5, 2a5ef6f)
     - After
   * - Lane, ``span_ready`` setup at SS
     - +32.8 ps at 340
     - +8.2 ps at 380 (+48.2 at 340)
   * - Lane, ``span_ready`` hold at FF
     - +22.8 ps at 0
     - +6.7 ps at -20 (+26.7 at 0)
   * - Top sign-off, worst setup at SS
     - +2.75 ps (``span_ready``)
     - +11.8 ps (``span_ready`` of lanes 2 and 6; the pins read +11.8 to +22.2)
   * - Top sign-off, worst hold at FF
     - +0.37 ps (``span_ready``)
     - +6.9 ps (a lane FIFO's shift path; the ``span_ready`` pins read +10.9 to +15.4)
   * - Flat timing, setup at SS
     - -3.9 ps
     - FLAT_SETUP
   * - Hold ECO buffers
     - 4
     - 0
