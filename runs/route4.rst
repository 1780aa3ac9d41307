..
   ==========================================================================
   route4.rst : routed layout on the frozen outline, whole sign-off run
   ==========================================================================

=========================
Run route4
=========================

The whole flow from synthesis to GDS and views on the RTL of commit 3bab3cd
and the flow of commit b182995, on the frozen outline. The whole sign-off
command then ran on it with --record (run full3).

Flow figures
============

Global routing ended without overflow (14.7% of the Metal2 to Metal5
resources used), and the detailed router left no marker. Antenna repair
took one more detailed route for four nets. The standard cells take
1,455,916 um2 after routing, 53.6% of the core with the macros.

The flow's tree report at the tree stage and on the final database::

   clock      group        pins    min_ns   mean_ns    max_ns spread_ns
   core_clk   registers   10025     2.181     2.382     2.561     0.380   (tree stage)
   net_clk    registers    1503     1.260     1.416     1.770     0.511
   scan_clk   registers   11686     2.093     2.398     2.604     0.512

   core_clk   registers   10025     2.112     2.380     2.629     0.517   (final, extracted)
   core_clk   macros          9     1.155     1.224     1.303     0.148
   net_clk    registers    1503     1.297     1.507     2.017     0.720
   ref_clk    registers     158     1.174     1.196     1.285     0.111
   scan_clk   registers   11686     2.101     2.412     2.821     0.720

core_clk and the macro schedule hold. The net_clk tree grew by 0.25 ns at
its late end between the tree stage and the routed layout. The tree builder
put its first branch point 1.7 mm from the root on the west edge, in the
middle of net_clk's registers, and the registers by the west edge come back
on arms of over 1 mm (seen in the tree of run place-04). Which registers
draw the middle so far east was not traced. The placement estimate of those
arms was short.

The project's own checks on the final database::

   PASS func/core_clk/insertion            2.629 ns, limit 2.700 (10025 registers, mean 2.380)
   PASS func/core_clk/skew                 0.517 ns, limit 0.600 (2.112 to 2.629)
   PASS func/net_clk/insertion             2.017 ns, limit 2.700 (1503 registers, mean 1.507)
   FAIL func/net_clk/skew                  0.720 ns, limit 0.600 (1.297 to 2.017)
   PASS func/ref_clk/insertion             1.285 ns, limit 2.700 (158 registers, mean 1.196)
   PASS func/ref_clk/skew                  0.111 ns, limit 0.600 (1.174 to 1.285)
   PASS func/schedule/macros               1.155 to 1.303 ns against 1.230 (offset -1.150 from 2.380), worst -0.075, tolerance 0.150
   FAIL shift/scan_clk/insertion           2.821 ns, limit 2.700 (11686 registers, mean 2.412)
   FAIL shift/scan_clk/skew                0.720 ns, limit 0.600 (2.101 to 2.821)
   PASS utilization              53.64 %, limit 70.0 (cells 1455916 um2, macros 3969328 um2)
   PASS hold_buffers             0.07 % of cell area, limit 10.00 (59 cells, 963 um2)
   PASS topmetal2                0 shapes

   SCAN SHIFT PASS: 8 chains, 3574 shift cycles (make check-scan on 9_final.v, 30 s)

Sign-off
========

SIGNOFF_LINES

.. table:: Before and after

   ============================== ============ ============
   Figure                         route2       route4
   ============================== ============ ============
   Die (um)                       3,884.6 x    3,987.36 x
                                  2,589.3      2,657.34
   Setup slack (ns)               +0.184       -0.250
   Hold and removal slack (ns)    -0.037       -0.067
   Slew misses, slow corner       43           0
   Capacitance misses, slow       42           0
   core_clk insertion (ns)        2.662        2.629
   scan_clk insertion (ns)        2.714        2.821
   net_clk skew (ns)              0.368        0.720
   Macro group off schedule (ps)  136          75
   ============================== ============ ============

Electrical passes for the first time, from the 60% repair margins at global
route. The removal paths at the reset inputs now reach the flow's hold
repair and passed in route3, but the routed net_clk tree moved them again
(-0.020 ns). Every timing miss of the run lies on net_clk or at its ports,
and the next work is that tree, for example a placement region that keeps
net_clk's registers by the west edge.
