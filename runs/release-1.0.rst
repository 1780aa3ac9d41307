..
   ==========================================================================
   release-1.0.rst : the release run from an empty build folder
   ==========================================================================

=========================
Run release-1.0
=========================

One ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty
build folder and an empty HOME: every stage to GDS and the views, the
sign-off command with --record, the views read back, and the own checks.
The clone was at commit 641986e when the flow started and was fast-forwarded
to 309b4d1 before the sign-off command read its pending rows; the commits in
between changed only the final stage's antenna report (ad99c17, before that
stage ran), documents and signoff/pending. The ECO stage is not in the chain
(see signoff/pending, eco_stage).

Flow
====

.. table:: Stages

   ============ ========== =============================================================
   Stage        Time (s)   Result
   ============ ========== =============================================================
   synthesis    39         60,783 cells before scan and ties
   placement    146        66,850 cells, 1,330,057 um2, 52.40%; 1,048 of 5,577 ties kept
   clock tree   687        core_clk 2.057 to 2.682 ns, net_clk 0.947 to 1.098 ns
   global route 869        setup +0.003 ns, fast hold +0.069 ns, overflow 0
   detail route 2,195      0 markers; antenna rounds 40, 6, 0 nets
   final        95         setup -0.114 ns, fast hold -0.077 ns (flow's extraction)
   ============ ========== =============================================================

Sign-off command
================

The command's lines, in the order it printed them (some checks print
twice, once as they end and once in the summary)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         [the lock folder outside the checkout is absent, so nothing was compared; the command's path left out]
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  placement    3 of 3 items passed, 53 s
   PASS  bench        18 of 18 items passed, 60 s
   FAIL  antenna      1 of 2 items passed, 138 s
   PASS  crossings    8 of 8 items passed, 217 s
   PASS  grid         7 of 7 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  parasitics   3 of 3 items passed, 294 s
   PASS  electrical   19 of 19 items passed, 294 s
   OPEN  slack        39 of 42 items passed, 310 s
   PASS  corners      12 of 12 items passed, 310 s
   PASS  macros       11 of 11 items passed, 337 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  constrained  19 of 19 items passed, 621 s
   OPEN  clocks       14 of 16 items passed, 621 s
   PASS  sdc          23 of 23 items passed, 622 s
   PASS  exceptions   3 of 3 items passed, 622 s
   PASS  gatesim      24 of 24 items passed, 857 s
   PASS  power        6 of 6 items passed, 1122 s
   PASS  routing      6 of 6 items passed, 1213 s
   PASS  ir           2 of 2 items passed, 1302 s
   PASS  mutants      2 of 2 items passed, 1420 s
   PASS  lvs          11 of 11 items passed, 1584 s
   PASS  rtl          6 of 6 items passed, 1792 s
   PASS  drc          3 of 3 items passed, 4207 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vigor_mfe (not signed off): 25 passed; failed: antenna; open: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

The misses it printed, cut to their first part::

   fail pending/nets: nothing fails under the pending row vigor_mfe:antenna:nets
   fail setup/func/slow_1p08V_125C: -0.98841 ns (at least 0), u_tag_decoder.scan_slot[0]$_DFFE_PN0P_/Q to u_tag_decode
   fail hold/func/typ_1p20V_25C: -0.009211 ns (at least 0), pps to u_local_time.pps_sample$_DFF_PN1_/D; 1 of 25916 end
   fail hold/func/fast_1p32V_m40C: -0.071239 ns (at least 0), pps to u_local_time.pps_sample$_DFF_PN1_/D; 1 of 25916 e
   fail slew/func/typ_1p20V_25C: 222.11 ps (at most 150), slot_count[82]$_DFF_PN0_/CLK; 8 of 12294 pins over [open: ru
   fail slew/shift/typ_1p20V_25C: 222.11 ps (at most 150), slot_count[82]$_DFF_PN0_/CLK; 8 of 12294 pins over [open: r

Coverage was 96.5% of lines and 95.8% of branches, mutants 29 of 30 and 19
of 20 (survivors 15 and 96), static drop 0.083% on VDD and 0.082% on VSS,
power 55.5 mW on the workload at the typical corner (30.0 mW of it in the
clock tree). The DRC ran the kit's main and extra rules on the whole die in
4,207 s and found no marker; density was not checked. The run wrote 17
figures to runs/signoff.csv.

With the antenna row removed from the pending list, ``signoff run --only
antenna`` on the same layout (run release-1.0a) gave
``PASS  antenna      1 of 1 items passed, 59 s``, verdict SIGNOFF PARTIAL.

Own checks
==========

The own scripts on the final database, extracted parasitics, slow corner::

   PASS func/core_clk/insertion    2.683 ns, limit 2.700 (10633 registers, mean 2.358)
   FAIL func/core_clk/skew         0.646 ns, limit 0.600 (2.037 to 2.683)
   PASS func/net_clk/insertion     1.095 ns, limit 2.700 (1503 registers, mean 1.079)
   PASS func/net_clk/skew          0.155 ns, limit 0.600 (0.940 to 1.095)
   PASS func/ref_clk/insertion     1.264 ns, limit 2.700 (158 registers, mean 1.221)
   PASS func/ref_clk/skew          0.065 ns, limit 0.600 (1.199 to 1.264)
   FAIL func/schedule/macros       0.975 to 1.128 ns against 1.208, worst -0.233, tolerance 0.150
   FAIL shift/scan_clk/insertion   2.769 ns, limit 2.700 (12294 registers, mean 2.436)
   FAIL shift/scan_clk/skew        0.646 ns, limit 0.600 (2.123 to 2.769)
   PASS utilization                54.75 %, limit 70.0
   PASS hold_buffers               4.21 % of cell area, limit 10.00 (4043 cells, 66021 um2)
   PASS topmetal2                  0 shapes
   SCAN PASS: 8 chains, 3776 shift cycles

The views read back (``make check-views``) passed: all pin shapes of the
abstract against the GDS, both SRAM layouts merged, and setup, hold,
recovery and removal of both modes at both corners equal to the sign-off
slack, from the hand-off netlist, SPEF, SDC and models in fresh sessions.
The four-state reset check passed. The whole ``make signoff`` took 145.5
minutes and ended with exit status 2, for the sign-off verdict and the four
own clock misses.

Before and after
================

.. table:: Run route4 (full3) against release-1.0

   ============================== ================== ==================
   Figure                         route4             release-1.0
   ============================== ================== ==================
   Setup, slow (ns)               -0.250 (net_clk)   -0.988 (core_clk)
   Hold, fast (ns)                -0.067 (shift)     -0.071 (func, pps)
   Removal, shift (ns)            -0.020             met
   net_clk port-register skew     0.511 (limit 0.5)  met
   net_clk latest / spread (ns)   2.017 / 0.720      1.095 / 0.155
   core_clk latest / spread (ns)  2.629 / 0.517      2.683 / 0.646
   scan_clk latest / spread (ns)  2.821 / 0.720      2.769 / 0.646
   Macro schedule, worst (ns)     -0.075             -0.233
   Clock slew, typical (ps)       met                222 (8 pins)
   Placed utilization             52.04%             52.40%
   Hold buffers                   0.07%              4.21%
   ============================== ================== ==================

The net_clk items are closed at their cause, the fenced net domain. The new
misses lie on core_clk: a setup path that the flow under-reads by 12% of
capacitance at the slow corner (run route7 for the fix), the two-deep
core_clk register tree, and a macro branch whose extracted latency came
0.085 ns under the tree stage's estimate.
