..
   ==========================================================================
   route1.rst : first routed layout and the first whole sign-off run
   ==========================================================================

=========================
Run route1
=========================

The first run from synthesis to GDS: clock tree, global and detailed
routing, antenna repair, fill and stream-out, at LANES 2. The whole sign-off
command then ran on its database and GDS (run full1). Its netlist was
synthesized from the RTL before commit 3bab3cd, whose changes were only
rewrites of equal function, and the sign-off check rtl proves it equal to
the RTL of 3bab3cd.

Flow figures
============

The flow's own report of the clock tree, from the routed database::

   clock      group        pins    min_ns   mean_ns    max_ns spread_ns
   core_clk   registers   10025     2.092     2.311     2.592     0.499
   core_clk   macros          9     0.785     0.786     0.787     0.003  lead 1.305
   net_clk    registers    1503     1.104     1.283     1.463     0.359
   ref_clk    registers     158     0.963     0.986     1.046     0.082

Detailed routing ended with no violation after its optimization passes, and
the antenna check found none. Global routing had no overflow.

Sign-off run full1
==================

The command's verdict was SIGNOFF FAIL with 24 checks passed. Its lines for
the failed checks::

   FAIL  parasitics   0 of 3 items passed
         16 of 72820 loaded nets have no or partial parasitics: scan_in[0] ...
   FAIL  electrical   11 of 19 items passed
         slew/func/slow_1p08V_125C: 62 pins over; worst 3.156 ns (at most 2.507)
         capacitance/func/slow_1p08V_125C: 49 pins over; worst
         u_release_buffer.g_macro[2].u_sram.g_byte[5].read_byte[0]/Q 415.4 fF (at most 300)
   FAIL  slack        40 of 42 items passed
         removal/shift/typ_1p20V_25C: -0.008297 ns, core_rst_n to u_core_reset_sync.stage1/RESET_B
         removal/shift/fast_1p32V_m40C: -0.030364 ns, net_rst_n to u_net_reset_sync.stage1/RESET_B
   ERROR power, ir: the parasitics do not fit the layout
         (net port_diode_edi_tdata\[1\] not found)

Every other check passed: lock, design, size, structure, placement, bench,
equiv, rtl, crossings, antenna, grid, corners, coverage, constrained,
clocks, sdc, exceptions, macros, gatesim (24 of 24), routing, lvs, drc,
mutants and goals. DRC ran the kit's main rules; the extra rules and the
density rules were not run. Setup and hold pass in func at every corner.

The power, ir and parasitics errors come from the flow's port antenna
diodes, whose names carry brackets (port_diode_edi_tdata[1]). With those 16
instances renamed in a copy of the database (route1b), run full1c passed all
three checks at 54.2 mW. The flow's name for clock split buffers equalled
their nets' names, which Yosys refused to read; the 82 nets were renamed in
the database before run full1. Both renames belong in the flow's scripts.

.. table:: Sign-off figures of run full1

   ================================= ==========
   Figure                            Value
   ================================= ==========
   Setup slack, func, slow (ns)      +0.042
   Hold slack, func, fast (ns)       +0.010
   Hold slack, shift, fast (ns)      -0.030
   Clock latency (ns)                2.410
   Clock skew (ns)                   0.475
   Clock slew (ps, typical)          88
   Port skew (ns)                    0.165
   Placed cells                      71,726
   Cell area (mm2)                   1.439
   Utilization (%)                   56.4
   Die (um)                          3,884.6 x 2,589.3
   Lines, branches covered (%)       96.2, 95.4
   Mutants caught (%)                96.7, control 95.0
   Power (mW, run full1c)            54.2
   ================================= ==========

Own checks
==========

The project's clock and layout scripts (make check-clocks) on the routed
database, with the flow's extracted parasitics at the slow corner::

   FAIL func/core_clk/insertion   2.721 ns, limit 2.700 (10025 registers, mean 2.427)
   PASS func/core_clk/skew        0.468 ns, limit 0.600
   PASS func/net_clk/insertion    1.607 ns, limit 2.700
   PASS func/ref_clk/insertion    1.163 ns, limit 2.700
   FAIL func/schedule/macros      1.022 to 1.233 ns against 1.177, worst -0.154, tolerance 0.150
   FAIL shift/scan_clk/insertion  2.765 ns, limit 2.700
   PASS shift/scan_clk/skew       0.468 ns, limit 0.600
   PASS utilization               56.40 %
   PASS hold_buffers              0.10 % of cell area, limit 10.00

The TopMetal2 check stopped on an error in its own script and gave no
verdict. The insertion delay misses by 21 ps on core_clk and 65 ps on
scan_clk, and the macro group lies 4 ps outside its 150 ps window. The clock
tree has not been rebuilt since; these stand open.
