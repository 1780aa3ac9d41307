..
   ==========================================================================
   place-05.rst : net domain fence and clock root cells
   ==========================================================================

=========================
Runs place-05 to place-07
=========================

Three trials on the RTL of commit 3bab3cd and the frozen outline, run to the
clock tree and global route, that decided the floorplan and root changes of
commit 061aaa5. Their build folders were fp1, fp2 and fp3.

Cause
=====

Every open item of run route4 lay on the net_clk tree. Its 1,503 registers,
traced by unit on route4's tree stage (slow corner, placement parasitics),
were spread over 1.7 mm:

.. table:: net_clk registers of route4 by unit

   ================================ ====== ============== ============== ==============
   Unit                             Regs   x (um)         y (um)         Latency (ns)
   ================================ ====== ============== ============== ==============
   u_edi_rx                         471    109 to 1,129   696 to 1,353   1.361 to 1.586
   u_edi_fifo storage               592    792 to 1,398   646 to 998     1.267 to 1.423
   u_config_fifo storage            176    1,342 to 1,763 624 to 726     1.260 to 1.418
   u_reply_tx                       143    37 to 498      1,225 to 1,338 1.551 to 1.770
   FIFO pointers and synchronizers  71     198 to 1,400   677 to 1,342   1.365 to 1.764
   Top-level port registers         50     37 to 1,254    680 to 1,361   1.365 to 1.764
   ================================ ====== ============== ============== ==============

The FIFO storage is written on net_clk but read on core_clk, and the placer
put it beside its readers, up to 1.7 mm east of the west-edge pins. The
registers' centroid lay at (933, 852) um, and the tree builder put the first
branch point at (1,137, 711) um, 1,688 um of Manhattan distance from the
root at (35, 1,297) um. The registers by the pins (u_reply_tx, the port
registers) came back on arms of over 1 mm and were the late end of the
tree, which grew by 0.25 ns more in routing.

Fixes and trials
================

place-05 (fp1)
   The fragment stores moved 650 um east (store_west_gap 800 um), and every
   register and clock gate below the net_clk root mux, with the logic of
   their fan-in cones, was fenced in a region beside the west pins for
   global placement only (7,032 cells, core coordinates 0 to 600 um by 958
   to 1,558 um). Shared tie cells joined in the same commit. A first try
   fenced the registers alone and kept their logic out of the fence:
   net_clk setup at placement fell to -3.32 ns, so the cones went in.

place-06 (fp2)
   The same fence moved north to 1,215 to 1,914 um, so that it fills the
   pocket between the pins and RB0. In place-05, core_clk registers of
   u_config and the FIFO read sides had filled that pocket, 3.4 mm of tree
   from the south core_clk pin, and held core_clk's latest register at
   2.741 ns.

place-07 (fp3)
   The clock ports drive their root muxes with no port buffer, and the
   muxes are sg13g2_mux2_2. The scan_clk port buffer stayed in this trial
   and was taken out afterwards.

.. table:: Tree stage and global route, slow corner

   ============ =============== =============== =============== =========== ==========
   Trial        core_clk (ns)   net_clk (ns)    scan_clk (ns)   Setup (ns)  Overflow
                min / max       min / max       min / max       core/net
   ============ =============== =============== =============== =========== ==========
   route4 tree  2.181 / 2.561   1.260 / 1.770   2.093 / 2.604   n/a         n/a
   place-05     2.126 / 2.741   1.077 / 1.233   2.164 / 2.779   +0.07/+0.22 n/a
   place-05 GR  2.186 / 2.821   1.103 / 1.257   2.222 / 2.857   +0.03/+0.01 0
   place-06     2.179 / 2.642   1.111 / 1.272   2.217 / 2.680   +0.00/+0.77 n/a
   place-07     1.964 / 2.427   0.957 / 1.118   2.120 / 2.583   +0.00/+0.77 n/a
   place-07 GR  2.009 / 2.558   0.986 / 1.153   2.166 / 2.715   +0.06/+0.28 0
   ============ =============== =============== =============== =========== ==========

The fence took net_clk's spread from 0.511 ns to 0.161 ns at the tree
stage and to 0.167 ns at global route, and net_clk's latest register from
1.770 to 1.153 ns. Tie sharing within 40 um tiles took the tie cells from
5,833 to 1,138 (place-06: 4,537 to 940 tied high, 1,296 to 198 tied low).

What stayed open
================

core_clk's register tree grew by 0.13 ns from the tree stage to global
route in place-07, and scan_clk, which enters the core_clk tree through the
port buffer, reached 2.715 ns. The latest core_clk registers all hang on
one level-4 buffer whose level-7 loads stand 524 to 821 um away. Taking out
the scan_clk port buffer is the next step; it was not tried at global
route before run route5. Detailed routing and the sign-off command were not
run on these trials.
