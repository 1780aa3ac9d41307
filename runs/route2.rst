..
   ==========================================================================
   route2.rst : second routed layout, from the committed flow
   ==========================================================================

=========================
Run route2
=========================

The whole flow again from synthesis, on the RTL of commit 3bab3cd and the
flow of commit 99447fb. It names the port antenna diodes without brackets
and gives clock split buffers nets of their own names, the two faults that
broke parasitics, power and ir in run full1. Only the checks that had failed
were run again (run full2), with the clock checks of the project.

The flow's clock tree report::

   clock      group        pins    min_ns   mean_ns    max_ns spread_ns
   core_clk   registers   10025     2.233     2.403     2.662     0.428
   core_clk   macros          9     1.156     1.224     1.290     0.134  lead 0.944
   net_clk    registers    1503     1.266     1.446     1.634     0.368
   ref_clk    registers     158     1.080     1.102     1.160     0.079

The sign-off lines of run full2, without the pending rows' text::

   PASS  structure    6 of 6 items passed
   FAIL  parasitics   3 of 4 items passed   (only its stale pending row)
   OPEN  electrical   11 of 19 items passed
   OPEN  slack        39 of 42 items passed
   FAIL  power        6 of 7 items passed   (only its stale pending row)
   FAIL  ir           2 of 3 items passed   (only its stale pending row)
   figures: power_mw=54.192 setup_slack_ns=0.18385 hold_slack_ns=-0.036632

Parasitics, power and ir now pass, and their pending rows were removed.
Electrical still fails at 43 slew and 42 capacitance pins, and removal in
shift at -0.037 ns.

.. table:: Before and after

   ============================== ============ ============
   Figure                         route1       route2
   ============================== ============ ============
   Setup slack (ns)               +0.042       +0.184
   Hold and removal slack (ns)    -0.030       -0.037
   Slew misses, slow corner       62           43
   Capacitance misses, slow       49           42
   core_clk insertion (ns)        2.721        2.662
   scan_clk insertion (ns)        2.765        2.714
   Macro group off schedule (ps)  154          136
   Power (mW)                     54.2         54.2
   ============================== ============ ============

The project's own checks on route2 (make check-clocks, extracted parasitics,
slow corner)::

   PASS func/core_clk/insertion   2.662 ns, limit 2.700
   PASS func/core_clk/skew        0.428 ns, limit 0.600
   PASS func/schedule/macros      1.156 to 1.290 ns against 1.153, worst +0.136, tolerance 0.150
   FAIL shift/scan_clk/insertion  2.714 ns, limit 2.700
   PASS utilization               56.40 %
   PASS hold_buffers              0.10 % of cell area, limit 10.00

With its script mended, the TopMetal2 check finds no shape on route2
(PASS topmetal2, 0 shapes), and it fails when pointed at Metal5 instead,
where the grid's straps lie. The other checks of the command were not run again on route2; their last verdicts are
those of run full1 on route1.
