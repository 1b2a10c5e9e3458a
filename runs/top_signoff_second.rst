Second whole sign-off run of the top
====================================

Layout built from the files of commit 2a5ef6f, top rebuilt on the lane's
views of this session. The lane's whole run on its unchanged layout ended
SIGNOFF PASS again (28 checks, setup +25.7 ps, hold +7.7 ps, 64.3 mW). The
top's run with ``--record``::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1777 s
    SIGNOFF PASS ebe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

What changed since ``top_signoff_first``:

.. list-table::
   :header-rows: 1

   * - Class
     - First run
     - Cause
     - Fix
     - Second run
   * - structure
     - 9 unread AHB-Lite inputs
     - burst type, lock, protection and ``htrans[0]`` are not needed by a single-transfer slave
     - listed under ``[[allow]]`` with the reason
     - pass
   * - crossings
     - 123 unlisted
     - bridge handshake, words, status and sticky flags, core reset, scan inputs in func
     - ``[[crossing]]`` entries: synchroniser, qualified, reset (func only), other
     - pass, scan inputs listed as not verified
   * - constrained
     - ``rst_n`` hold cut without a bound in shift
     - the bound of one core period did not fit the 3 ns shift input delay
     - ``set_max_delay`` of one shift period
     - pass
   * - slack
     - hold -5.5 ps at FF, 4 ``span_ready`` pins
     - narrow window at the lane pin (record ``top_hold_eco``)
     - ECO on the routed database
     - setup +2.75 ps, hold +0.37 ps
   * - ir
     - 6.1% VDD, 5.3% VSS at lanes 4 and 5
     - each lane's 64 mW fed in at the centres of its 16 whole-width pin straps
     - pin straps cut into 16 pieces in the lane's abstract
     - 1.11% VDD, 1.04% VSS, worst in the spine

Other figures of the run: 525.7 mW at TT on the workload, clk port skew
8.7 ps at SS (limit 33.3), clock slew 23.1 ps at TT (limit 60), 45,785
cells, 338,270 um of wire. The IR split (scripts/ir_split.py) gives
0.287% + 1.109% = 1.40% on VDD and 0.325% + 1.038% = 1.36% on VSS, against
3%.

Outside the sign-off command, on the same layout:

* Scan shift of the top's routed netlist with the lane's: 37 chains PASS
  (32 lane chains of 1,934, 4 ``clk`` chains and 1 ``hclk`` chain), compile
  369 s and run 31 s. The same script on the lane's netlist edited by
  tests/cases/scan_faults.sed failed as it should::

      chain 1: scan_in[1] to scan_out[1], clk, -, no shift up to 7735, output held, FAIL
      rst_n: 1 scan flops, chains 0, FAIL

* The equivalence checker proved the top's routed netlist equal to its RTL
  in 8 s.
* A clean clone of 5e03b81 ran .ci/run with an empty HOME: 11 passed,
  0 failed.

``make signoff`` on a clean clone of f61a92b (67 minutes, 10 cores) rebuilt
both levels from the committed files and ran every step::

    SIGNOFF PASS ebe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ebe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    ir_split: pass
    flat_timing: FAIL, func SS setup: worst slack -3.9 ps; clk at SS: column 3's registers -17.9 ps from its lanes' mean, beyond 10 ps
    scan_shift: PASS (lane and top)
    signoff: failed; make --no-print-directory flat-timing

The equivalence checker proved both routed netlists equal to their RTL
(lane 11 s, top 6 s).

The record check passed at both levels, so the rebuilt figures lie within
the tolerance of runs/signoff.csv, and flat timing gave the same figures as
``top_flat_timing``.
