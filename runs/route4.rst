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

The sign-off lines of run full3, without the pending rows' text::

   PASS  lock, design, size, structure, bench, placement, crossings, antenna,
         equiv, parasitics, electrical, corners, grid, constrained,
         exceptions, sdc, gatesim, power, coverage, routing, macros, ir,
         lvs, drc, mutants, rtl, goals
   OPEN  slack        38 of 42 items passed, 513 s
         fail setup/func/slow_1p08V_125C: -0.24995 ns, u_edi_rx.read_slot[0]$_DFFE_PN1P_/Q_N
              to u_edi_rx.queue_word[66]$_DFFE_PN0P_/D; 23 of 24483 endpoints miss, by 3.493 ns in all
         fail hold/func/fast_1p32V_m40C: -0.026292 ns, edi_tdata[2] to u_edi_rx.byte_data[2]; 3 endpoints
         fail removal/shift/fast_1p32V_m40C: -0.019889 ns, net_rst_n to u_net_reset_sync.stage1/RESET_B; 2 endpoints
         fail hold/shift/fast_1p32V_m40C: -0.06729 ns, edi_tdata[2] to u_edi_rx.byte_data[2]; 13 endpoints
   FAIL  clocks       15 of 16 items passed, 857 s
         fail port_skew/func/slow_1p08V_125C/net_clk: 0.51114 ns (at most 0.5),
              u_reply_tx.send_index[0]$_DFFE_PN0P_/CLK at 1.99, mean 1.479; 4 of 27 port registers over
   figures: power_mw=54.16 setup_slack_ns=-0.24995 hold_slack_ns=-0.06729 cell_area_um2=1.4559e+06
   SIGNOFF FAIL vigor_mfe (not signed off): 27 passed; failed: clocks; open: slack

The port-skew miss had no pending row when the run started. The row was
added afterwards, and a run of the clocks check alone (--only clocks) then
read it as open. Coverage was 96.2% of lines and 95.4% of branches, mutants
96.7% and 95.0% with survivors 15 and 110 as before, static drop 0.16% on
VDD and 0.09% on VSS, and LVS compared 384,351 instances with no open or
short. DRC ran the kit's main rules; its extra rules and the density rules
were not run.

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
