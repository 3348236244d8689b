Sign-off of the top, run top-11
===============================

Excerpt of the whole sign-off run of ``cpr_top`` on the routed top of run top-11 (flow at commit ``751108b``), with the lanes of run lane-14. The status line of each check, the failing items (cut at 200 characters) and the verdict.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  crossings    16 of 16 items passed, 167 s
   PASS  parasitics   3 of 3 items passed, 169 s
   OPEN  electrical   16 of 31 items passed, 170 s
   PASS  corners      20 of 20 items passed, 172 s
   FAIL  slack        120 of 121 items passed, 172 s
   PASS  grid         7 of 7 items passed, 176 s
   PASS  bench        16 of 16 items passed, 213 s
   PASS  rtl          6 of 6 items passed, 220 s
   PASS  macros       11 of 11 items passed, 253 s
   PASS  gatesim      22 of 22 items passed, 291 s
   PASS  power        4 of 4 items passed, 337 s
   PASS  coverage     3 of 3 items passed, 339 s
   OPEN  clocks       37 of 49 items passed, 804 s
   PASS  routing      6 of 6 items passed, 805 s
   PASS  constrained  40 of 40 items passed, 805 s
   PASS  exceptions   3 of 3 items passed, 806 s
   PASS  sdc          54 of 54 items passed, 816 s
   PASS  ir           2 of 2 items passed, 996 s
   PASS  mutants      2 of 2 items passed, 1013 s
   OPEN  lvs          6 of 7 items passed, 1268 s
   FAIL  drc          3 of 4 items passed, 2328 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cpr_top (not signed off): 24 passed; failed: drc, slack; open: lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Failing items:

::

   fail slew/func/SS: 4 pins over; worst clock_top_tap_east0/A 0.6625 ns (at most 0.32), clock_balance_east20_0/A 0.6605 ns (at most 0.32) [open: port_buffers: lane_valid[3] met a gate with no buffer in 
   fail slew/func/TT: 4 pins over; worst clock_top_tap_east0/A 0.6514 ns (at most 0.32), clock_balance_east20_0/A 0.6488 ns (at most 0.32) [open: port_buffers: lane_valid[3] met a gate with no buffer in 
   (and 13 more slew items: every mode at SS, TT and FF)
   fail pending/*: nothing fails under the pending row cpr_top:slack: remove the row
   fail port_skew/func/SS/core_clk: 0.048541 ns (at most 0.03545), u_fec_output.fec_data[267]$_DFF_P_/CLK at 0.5397, mean 0.4912; 7 of 1252 port registers over [open: port register skew 64 ps at SS again
   fail port_skew/func/TT/core_clk: 0.079029 ns (at most 0.03545), u_fec_output.fec_data[267]$_DFF_P_/CLK at 0.456, mean 0.377; 723 of 1252 port registers over [open: port register skew 64 ps at SS again
   (and 10 more port_skew items: func, capture, mbist and tap at SS, TT and FF)
   fail shorts: 1 shorts: _05209_ to _05212_ [open: one short between lane 3's out_data[95] and out_data[131] in the GDS trace of run top-10, which the router's checker does not show; not traced in this 
   fail pending/*: nothing fails under the pending row cpr_top:drc: remove the row

Reading
-------

Every check that run top-10 failed outright now passes: ``ir``, ``crossings``, ``slack`` (setup +1.7 ps, hold +2.8 ps, figures in ``runs/signoff.csv``) and ``drc``. ``slack`` and ``drc`` still report FAIL only because their pending rows found nothing to hold, and the rows were then removed.

Three checks stay open:

* ``electrical``: four clock pins over the 0.32 ns slew limit at every corner, worst ``clock_top_tap_east0/A`` at 0.66 ns. The three east taps hang from one branch net of about 400 um.
* ``clocks``: port register skew 48.5 ps at SS (7 of 1,252 over 35.45 ps), 79 ps at TT and 97 ps at FF, where the east strip's clock rides the same long wire, whose delay does not scale with the corner.
* ``lvs``: one short between ``u_lane1`` ``out_data[120]`` and ``out_data[123]``. The top's M6 wire of ``out_data[123]`` at y 227.856 um runs over the lane's own M6 wire of ``out_data[120]``, 0.18 um inside the lane's east edge, in the strip that the lane's abstract leaves open for its side pins. The router could not see that wire.

Runs top-13 to top-15 take up the three.
