..
   ==========================================================================
   release8.rst : the repaired RTL on the frozen outline, stopped in the ECO
   ==========================================================================

=========================
Run release8
=========================

``make gds views`` in a fresh clone of commit 3901fb3, with an empty build
folder, an empty HOME and an environment holding only PATH, HOME,
PDK_ROOT, FLOW_HOME and PYTHON_EXE, at the flow's pinned eight threads.
The clone was moved to 352d6d0 during the ECO stage (tests, cases and
records only; no flow input changed). make stopped in the ECO stage after
237.5 minutes, so no final layout, GDS or views exist, and neither the
sign-off command nor the own checks judged a final layout.

Purpose
=======

Commit 3901fb3 holds the RTL repairs that follow release7: the release unit
follows a source that restarts with other frame counts, the TAG decoder
waits for a slot being read, local time holds a TIME_SET for 17 ref_clk
cycles, and the loads of the reset-less registers read by another domain
can no longer pulse at a reset assertion. The flow and the outline are
release7's, so this run is the layout of the repaired RTL.

Stages
======

.. table:: Stage times (build/flow/reports/runtimes.txt)

   ============ ========= ============
   Stage        Time (s)  Memory (GB)
   ============ ========= ============
   synthesis    63        0.6
   placement    167       1.0
   clock tree   1,075     1.9
   global route 1,912     2.8
   route        4,260     6.4
   ECO repair   2,353     7.3
   ECO route    4,361     6.5 (stopped)
   ============ ========= ============

The stages shared the machine with benches, two CI runs and the tree-stage
trials of run cts5, so their times are longer than release7's.

The tree stage put core_clk's registers at 2.362 to 3.002 ns (mean 2.669
ns, spread 0.640 ns) and scan_clk's at 2.424 to 3.070 ns, 0.41 ns later
than release6's tree on the RTL before the repairs (runs/cts5.rst traces
it to the tree builder's delay buffers). At global route they read 2.506
to 3.191 ns (spread 0.685 ns) for core_clk and up to 3.269 ns for
scan_clk, and setup was -0.251 ns on 9 endpoints after repair (worst
u_time_interleaver.block[5]). Detailed routing gave 32 antenna diodes and
ended with no marker.

ECO stage
=========

The stage's lines, from its repair and route sessions::

   before         slew=0 cap=0 fanout=7 setup_slow=0.408 hold_slow=0.351 setup_fast=3.369 hold_fast=0.009
   Late branches: core_clk up to 3.301 ns, ceiling 3.141; 8 leaves moved to earlier nets, 0 buffers removed
   lifting        nets=8 removed=0
   padding        nets=1128 buffers=1612
   repair         placed=1637 touched=2798 trial_markers=243 held_markers=568 blockers=138
   ECO: 722977 guides held off, 2936 nets to route
   Error: eco.tcl, 948 the antenna repair's global route took the wires off clock trunk clknet_4_7_0_clknet_core_clk_root_regs

On the routed layout setup held by 0.408 ns and fast hold by 0.009 ns
before the ECO (its own extraction with the sign-off factors). The late
branch moves found room for eight leaves only, against a ceiling of 3.141
ns, and the padding then gave 1,128 early leaves 1,612 buffers, because
the whole tree sat late. The route session rerouted 2,936 nets through
all eight iterations (568 held markers left, as in earlier runs) and left
one net over the antenna ratio (net16412). The stage's antenna step gave
it four diodes, and its global route took the wires off a core_clk trunk
net beside them. The stage stops when a net that loses its wires there is
a clock trunk, whose wires it otherwise holds. This is the weakness that the README named after run ant2: that path had
run on one layout only.

Routed layout judged
====================

With no final layout, the sign-off command judged the routed database
before the ECO (``signoff run signoff/vigor_mfe.toml -D stage=8_route
--only slack,electrical,routing,antenna,parasitics,corners,clocks`` with
its own --out), and the own clock check ran on it (``make check-clocks
CLOCK_CHECK_STAGE=8_route``). These judge a layout that the flow would
still change in its ECO stage, so they are not a sign-off::

   PASS  antenna      1 of 1 items passed, 78 s
   PASS  parasitics   3 of 3 items passed, 153 s
   PASS  electrical   19 of 19 items passed, 154 s
   PASS  corners      12 of 12 items passed, 154 s
   PASS  slack        42 of 42 items passed, 155 s
   PASS  clocks       16 of 16 items passed, 321 s
   PASS  routing      6 of 6 items passed, 559 s
   figures: wire_length_um=5.4127e+06 period_ns=11.625 setup_slack_ns=0.40764 hold_slack_ns=0.009223
   SIGNOFF PARTIAL vigor_mfe (not signed off): 7 passed

   FAIL func/core_clk/insertion            3.301 ns, limit 2.700 (10646 registers, mean 2.720)
   FAIL func/core_clk/skew                 0.865 ns, limit 0.600 (2.436 to 3.301)
   PASS func/net_clk/insertion             1.105 ns, limit 2.700 (1503 registers, mean 1.088)
   PASS func/net_clk/skew                  0.174 ns, limit 0.600 (0.931 to 1.105)
   PASS func/ref_clk/insertion             1.389 ns, limit 2.700 (163 registers, mean 1.182)
   PASS func/ref_clk/skew                  0.224 ns, limit 0.600 (1.165 to 1.389)
   FAIL func/schedule/macros               1.007 to 1.154 ns against 1.570 (offset -1.150 from 2.720), worst -0.562, tolerance 0.150
   FAIL shift/scan_clk/insertion           3.379 ns, limit 2.700 (12312 registers, mean 2.804)
   FAIL shift/scan_clk/skew                0.865 ns, limit 0.600 (2.514 to 3.379)
   PASS utilization              55.27 %, limit 70.0 (cells 1620205 um2, macros 3969328 um2)
   PASS hold_buffers             4.34 % of cell area, limit 10.00 (4309 cells, 70364 um2)

Open
====

- The ECO stage's antenna path on a net beside a clock trunk. Either the
  diode must be placed where no trunk loses its wires, or the trunk must
  be rerouted and the tree measured again. Not done in this run.
- The clock tree's late end. At 3.3 ns before the ECO, the 2.7 ns
  insertion cap is missed by about 0.6 ns on this layout, and run cts5's
  step takes about 0.11 ns of it back at the tree stage.
- No final layout, so no sign-off verdict and no own check on a final
  database. Release7's sign-off covers the RTL at 6f53e65 only.
