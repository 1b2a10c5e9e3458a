Hold ECO at the span_ready pins
===============================

Commits 3f7d181 and 06db118, top rebuilt from routing on the lane views of
this session.

The ``span_ready`` ports drive the lanes' pins directly. Inside the lane the
pin reaches the span merger's port register after about 10 ps, but its enable
fans out to 100 registers, so the lane's view asks for 78.6 ps of hold at FF
and 62.6 ps of setup at SS behind its clock pin. With the port budgets
counted from the top's mean register arrival, the path from the port needs
some 18 ps at FF and may take about 45 ps at SS. Hold repair after the tree
works with a 10 ps margin and gave these endpoints up, so the first whole
run missed hold at FF on four lanes::

    fail hold/func/FF: -0.005477 ns, span_ready[0] to u_lane[0]/span_ready; 4 of 22422 endpoints miss

The fix is a scripted ECO on the routed database, ahead of the fill
(flow/ebe_top/route_eco.tcl). For each pin below 1.5 ps of hold at FF it
tries a hold buffer in place of the port buffer, a BUFx4f and a BUFx2 at the
pin, keeps the one with the larger of the two margins, and routes only the
touched nets again.

The first versions judged the steps on the router's own extraction and then
on OpenROAD's without via resistance. Both read these paths 5 to 7 ps away
from sign-off's, in opposite directions on different lanes, and each
sign-off run found a new miss. The ECO now has OpenROAD extract a DEF of the
layout with the platform's cut resistances, as sign-off does, and reads the
constraints again so that the port delays count from the routed mean
arrival. Its figures then equal sign-off's within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Layout
     - Own setup at SS (ps)
     - Own hold at FF (ps)
     - Sign-off setup (ps)
     - Sign-off hold (ps)
   * - before the ECO (``top_first_route``)
     - +31
     - -7.3
     - +13.3
     - -5.5
   * - ECO on the router's extraction
     - +5.4
     - +2.8
     - -0.5
     - +4.6
   * - ECO on OpenROAD's extraction, no via resistance
     - +4.5
     - +2.8
     - -1.2
     - +4.7
   * - ECO on OpenROAD's extraction with cut resistances (06db118)
     - +2.8
     - +0.4
     - +2.75
     - +0.37

Four BUFx4f were added, at lanes 0, 1, 4 and 5. Lanes 3 and 7 stay at
+0.3 ps of hold, since no step leaves them 1.5 ps of setup. The window is
narrow by the lane's design, and the margins left are small: the span
merger's ready fan-out inside the lane is what would widen it.
