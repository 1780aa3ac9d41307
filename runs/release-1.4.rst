..
   ==========================================================================
   release-1.4.rst : the release run with the ECO stage in the chain
   ==========================================================================

=========================
Run release-1.4
=========================

One ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty
build folder and an empty HOME: every stage to GDS and the views, the ECO
stage included, the sign-off command with --record, the views read back,
and the own checks. The clone was at commit 141ea69 when the flow started.
It was moved forward to 3a603a8 during detailed routing, before the ECO
stage began (the ECO's release of clock leaf nets, runs/eco3.rst), and to
f6a178b before the sign-off command started (a check script, pending rows,
run records and documents). The stages up to detailed routing read the
same files in all three commits, so main from 3a603a8 on builds this
layout.

Flow
====

The layout up to detailed routing is the one of run release-1.3: the
global-route DEF of both runs is the same file, byte for byte, at the same
thread counts. The ECO's layout and the final DEF are byte for byte those
of run eco3.

.. table:: Stages

   ============ ========== ==============================================================
   Stage        Time (s)   Result
   ============ ========== ==============================================================
   synthesis    33         60,540 cells before scan and ties
   placement    108        66,676 cells, 1,365,895 um2, 52.75%
   clock tree   596        setup -0.033 ns after repair; 4,076 hold cells
   global route 979        setup -0.105 ns, overflow 0; 187 hold cells, 18 port delay cells
   detail route 1,788      0 markers; antenna rounds 17, 0 nets
   ECO repair   993        23 cells (15 hold, 7 fanout, 1 resized) on 47 nets; 18 blockers
   ECO route    1,845      65 nets rerouted, 0 markers on them, 0 stray, 0 antennas, 0 opens
   final        124        setup +0.550 ns, fast hold +0.039 ns (flow's extraction, factors)
   ============ ========== ==============================================================

The ECO's step log::

   before  slew=0 cap=0 fanout=7 setup_slow=0.549 hold_slow=0.241 setup_fast=3.318 hold_fast=-0.031
   repair  placed=23 touched=47 trial_markers=40 held_markers=545 blockers=18
   after   rerouted=65 rewired=64 stray=0 markers=0 held_markers=545 antennas=0 opens=0
           slew=0 cap=0 fanout=0 setup_slow=0.550 hold_slow=0.316 setup_fast=3.318 hold_fast=0.039

Sign-off command
================

The command's lines, in the order it printed them::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         [the lock folder outside the checkout is absent, so nothing was compared; the command's path left out]
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  bench        18 of 18 items passed, 73 s
   PASS  antenna      1 of 1 items passed, 231 s
   PASS  placement    3 of 3 items passed, 245 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  crossings    8 of 8 items passed, 256 s
   PASS  grid         7 of 7 items passed, 287 s
   PASS  coverage     3 of 3 items passed, 289 s
   PASS  parasitics   3 of 3 items passed, 357 s
   PASS  electrical   19 of 19 items passed, 362 s
   PASS  slack        42 of 42 items passed, 368 s
   PASS  corners      12 of 12 items passed, 369 s
   PASS  macros       11 of 11 items passed, 585 s
   PASS  constrained  19 of 19 items passed, 594 s
   PASS  clocks       16 of 16 items passed, 594 s
   PASS  exceptions   3 of 3 items passed, 594 s
   PASS  sdc          23 of 23 items passed, 595 s
   PASS  gatesim      24 of 24 items passed, 1079 s
   PASS  routing      6 of 6 items passed, 1331 s
   PASS  power        6 of 6 items passed, 1331 s
   PASS  ir           2 of 2 items passed, 1508 s
   PASS  mutants      2 of 2 items passed, 1614 s
   PASS  lvs          11 of 11 items passed, 1748 s
   PASS  rtl          6 of 6 items passed, 2059 s
   PASS  drc          3 of 3 items passed, 4475 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vigor_mfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every setup, hold, recovery and removal item passed (setup +0.550 ns on
u_encoder.desc_legal at the slow corner, hold +0.039 ns on commit_valid at
the fast corner in func and in shift). Clock slew read 75.9 ps at worst
against 150 ps. Port-register skew at the slow corner was 0.214 ns on
core_clk, 0.019 ns on net_clk and 0.001 ns on ref_clk against 0.5 ns, and
0.411 ns on scan_clk against 1.2 ns. IR drop was 0.081% on VDD and 0.088%
on VSS, power 55.2 mW on the workload at the typical corner. Coverage
reached 96.5% of lines and 95.8% of branches, and the mutant bars were met
at 96.7% and 95.0% with survivors 15 and 96, as in release 1.1. The
figures of report.json equal those of the same command run on run eco3's
final layout, which is the same file.

Own checks
==========

The own checks ran after the command on the same layout::

   PASS func/core_clk/insertion   2.699 ns, limit 2.700 (10641 registers, mean 2.270)
   FAIL func/core_clk/skew        0.708 ns, limit 0.600 (1.991 to 2.699)
   PASS func/net_clk/insertion    1.124 ns, limit 2.700 (1503 registers, mean 1.084)
   PASS func/net_clk/skew         0.190 ns, limit 0.600 (0.934 to 1.124)
   PASS func/ref_clk/insertion    1.229 ns, limit 2.700 (158 registers, mean 1.213)
   PASS func/ref_clk/skew         0.033 ns, limit 0.600 (1.196 to 1.229)
   PASS func/schedule/macros      1.030 to 1.146 ns against 1.120 (offset -1.150 from 2.270), worst -0.090
   FAIL shift/scan_clk/insertion  2.786 ns, limit 2.700 (12302 registers, mean 2.355)
   FAIL shift/scan_clk/skew       0.708 ns, limit 0.600 (2.078 to 2.786)
   PASS utilization               55.22 %, limit 70.0
   PASS hold_buffers              4.34 % of cell area, limit 10.00 (4296 cells, 70152 um2)
   PASS topmetal2                 0 shapes
   view_check_layout: all passed
   view_compare: all passed
   SCAN SHIFT PASS in 38 s (8 chains, 3768 shift cycles, two starts)
   BENCH PASS (xcheck)

make signoff therefore ended with an error, from check-clocks alone. The
whole run took 192.4 minutes: 108 for the flow to GDS, 47 of them in the
ECO's two sessions at four threads, about 74 for the sign-off command and
about 10 for the views and the own checks. The clock misses are those of the tree
stage (section 8 of the specification) and are listed in the pending rows
with three recorded attempts. The block is not signed off until they pass.
