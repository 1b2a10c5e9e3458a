First full pass of both levels
==============================

Lane (``lane_signoff_66``, commit 29e4eb5)
------------------------------------------

The lane was shrunk to 168.318 x 85.32 um, so that the final layout fills
65.8% of its core. Its whole sign-off run (``--record``) ended::

    SIGNOFF PASS ebe_lane: 28 passed

Setup +25.7 ps, hold +7.7 ps, 64.3 mW, 30,021 synthesized cells.

Top (``top_first_route`` and ``top_signoff_first``, commit c1d96a9)
-------------------------------------------------------------------

The top's clk trunk runs along the spine as a binary tree to one tap a
column. Each column's registers were matched to the lanes' registers within
5 ps at SS. Routed with the project's extraction: setup +31 ps, hold -7.3 ps
at FF, 1 track of global overflow, no router violation, 45,781 cells (7,173
hold buffers). The whole sign-off run ended::

    SIGNOFF FAIL ebe_top (not signed off): 24 passed; failed: structure, crossings, ir, slack, constrained
    fail unread_input: 9 unread inputs not listed: hburst[0], hburst[1], hburst[2], hmastlock, hprot[0] and 4 more
    fail unlisted/func: 123 crossings with no [[crossing]] entry
    fail hold/func/FF: -0.005477 ns, span_ready[0] to u_lane[0]/span_ready; 4 of 22422 endpoints miss
    fail port_hold: rst_n (shift mode)
    fail drop/VDD: 6.0951 % (at most 2.5), 42.7 mV at u_lane[4]
    fail drop/VSS: 5.2779 % (at most 2.5), 36.9 mV at u_lane[5]

DRC, LVS, equivalence, levels, coverage and mutants passed. The ``rst_n``
miss was mended afterwards by a bound in the shift SDC; the others stand in
signoff/pending. Not run: flat timing, the top's scan shift on its routed
netlist, the IR split script.
