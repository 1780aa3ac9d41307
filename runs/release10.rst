..
   ==========================================================================
   release10.rst : the repaired RTL with the new tree stage, whole sign-off
   ==========================================================================

=========================
Run release10
=========================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 59a9f67,
with an empty HOME and an environment holding only PATH, HOME, PDK_ROOT,
FLOW_HOME and PYTHON_EXE, at the flow's pinned eight threads. The build
folder held run release8's stages from synthesis to placement, copied;
release8 made them from an empty folder at commit 3901fb3, and their
content stamps equal 59a9f67's (make printed "stamp: 6_cts changed" first
and reran nothing before it). The clone stayed at 59a9f67.

Once the ECO stage ran, the top make was stopped and its sub-make (``make
gds views``) left to finish. A script then starts, from the start of the
views, the sign-off command (``make signoff-run SIGNOFF_FLAGS=--record``)
and the own checks ``check-clocks``, ``check-scan
SCAN_NETLIST=build/flow/9_final.v`` and ``xcheck`` beside it, and
``check-views`` once both have ended. These are the targets that ``make
signoff`` runs one after another.

The run stopped in the ECO stage's antenna step (``8_eco: 50 router markers
on rerouted nets``), so no final layout, GDS or views exist, and the
script that was to start the sign-off command and the own checks at the
views stopped without starting them.

Purpose
=======

The layout of the RTL repairs (commits 110cea6 to 3901fb3) on the frozen
outline, with the tree stage of run cts6 (gate copies, the tree builder's
delay buffers taken out, padding from the timer) and the ECO stage's
reroute of unwired clock trunks (commit cf5a0fa).

Stages
======

.. table:: Stage times (build/flow/reports/runtimes.txt)

   ============ ========= ============
   Stage        Time (s)  Memory (GB)
   ============ ========= ============
   clock tree   1,375     2.0
   global route 1,421     2.7
   route        4,440     6.6
   ECO repair   2,224     7.2
   ECO route    3,990     6.4
   ECO antenna  4,054     6.5 (stopped)
   ============ ========= ============

Until the ECO stage the run shared the machine with run eco5 and, during
the tree stage, with trial cts6.

.. table:: core_clk and scan_clk registers by stage (slow corner, sign-off factor)

   ===================== ================= ======= ================= =======
   Stage                 core_clk (ns)     spread  scan_clk (ns)     spread
   ===================== ================= ======= ================= =======
   tree stage, final     1.977-2.370       0.394   2.023-2.432       0.409
   global route          2.093-2.570       0.478   2.137-2.643       0.507
   route (own check)     2.001-2.508       0.507   2.062-2.583       0.521
   ===================== ================= ======= ================= =======

The tree stage copied 24 clock gates into 40 more (the eight slot-field
gates of the release buffer and 16 gates of the time interleaver), took out
the tree builder's 45 delay buffers, gave 77 far registers 34 buffers and
padded early branches with 32 buffers in three rounds. Its setup slack
after repair was +0.003 ns, hold +0.404 ns slow and +0.148 ns fast. Global
route ended with no overflow and setup +0.043 ns. Detailed routing gave 23
diodes and ended with no marker. The own clock check on the routed
database (``make check-clocks CLOCK_CHECK_STAGE=8_route``) passed every
figure, the macro schedule at 0.078 ns late::

   PASS func/core_clk/insertion            2.508 ns, limit 2.700 (10646 registers, mean 2.226)
   PASS func/core_clk/skew                 0.507 ns, limit 0.600 (2.001 to 2.508)
   PASS func/net_clk/insertion             1.127 ns, limit 2.700 (1503 registers, mean 1.109)
   PASS func/net_clk/skew                  0.173 ns, limit 0.600 (0.954 to 1.127)
   PASS func/ref_clk/insertion             1.386 ns, limit 2.700 (163 registers, mean 1.174)
   PASS func/ref_clk/skew                  0.227 ns, limit 0.600 (1.159 to 1.386)
   PASS func/schedule/macros               1.005 to 1.154 ns against 1.076 (offset -1.150 from 2.226), worst +0.078, tolerance 0.150
   PASS shift/scan_clk/insertion           2.583 ns, limit 2.700 (12312 registers, mean 2.289)
   PASS shift/scan_clk/skew                0.521 ns, limit 0.600 (2.062 to 2.583)
   PASS utilization              55.21 %, limit 70.0 (cells 1614633 um2, macros 3969328 um2)
   PASS hold_buffers             4.21 % of cell area, limit 10.00 (4163 cells, 67980 um2)
   PASS topmetal2                0 shapes 


ECO stage
=========

The stage's lines (build/flow/reports/8_eco_steps.txt)::

   before         slew=0 cap=0 fanout=8 setup_slow=0.076 hold_slow=0.308 setup_fast=3.360 hold_fast=0.080
   lifting        nets=13 removed=4
   padding        nets=0 buffers=0
   repair         placed=27 touched=70 trial_markers=40 held_markers=465 blockers=28
   diodes         antennas=2 diodes=3 nets=2 unwired=14 trunks=0

The stage moved 13 late branches to earlier nets and took out 4 buffers
(latest register 2.508 ns, ceiling 2.348 ns), padded nothing, and placed
27 cells (16 hold delay cells and 11 buffers). Its route session rerouted
98 nets through eight iterations (465 held markers, as before the stage)
and left two nets over the antenna ratio (net16276 and net5146). The
antenna step gave them three diodes, and its global route took the wires
off 14 other nets, one clock leaf net among them and no trunk. Its route
of those 16 nets went through eight iterations (636 markers after the
first, 515 from the fifth on) and ended with 50 markers on nets that the
stage had routed, so the stage stopped::

   after_diodes   rerouted=114 rewired=16 stray=0 markers=50 held_markers=465 antennas=0 opens=0 slew=0 cap=0 fanout=1 setup_slow=0.095 hold_slow=0.287 setup_fast=3.359 hold_fast=0.049
   Error: eco.tcl, 952 8_eco: 50 router markers on rerouted nets

Every one of the 50 is a Metal5 (41) or Metal4 (9) spacing marker on
core_clk trunk and padding nets that the route session had routed without
a marker (clknet_latencypad_4 in 12, clknet_3_2_0_clknet_core_clk_root in
10, clknet_3_6_0_clknet_core_clk_root in 6); none names a net of the
antenna step. Run eco5 met the same kind on clock nets (seven of its nine
markers). The cause was not traced; the trunk rule's wide spacing, as
the antenna step's new session reads it, is the first suspect. Antennas,
opens, slew and capacitance were clean, and setup +0.095 ns and fast hold
+0.049 ns on the stage's extraction.

Open
====

- The ECO stage's antenna step: it must not report the route session's
  clean trunk wires, or must release and reroute the nets in its markers.
  Until then the stage stops whenever its route leaves a net over the
  antenna ratio (eco5, release10).
- No final layout, so the sign-off command and the own checks have not
  judged the repaired RTL.

