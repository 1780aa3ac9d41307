..
   ==========================================================================
   route12.rst : the whole layout with the tree stage's branch balance
   ==========================================================================

=========================
Run route12
=========================

One ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
497c9c8 with an empty build folder and an empty HOME, at the recorded
thread counts. That commit put the branch balance of run cts3 into the tree
stage (runs/cts3.rst). The run stopped in the ECO stage, 105 minutes in,
and the sign-off command did not run.

Flow
====

.. table:: Stages

   ============ ========== ==============================================================
   Stage        Time (s)   Result
   ============ ========== ==============================================================
   placement    90         the placement of release-1.4 (same inputs)
   clock tree   789        setup +0.022 ns after repair; 4,111 hold cells
   global route 923        setup -0.047 ns, overflow 0; 168 hold cells
   detail route 1,759      0 markers; antenna rounds: 20 nets, then 0
   ECO repair   968        29 cells on 58 nets; 30 blockers
   ECO route    1,726      88 nets rerouted, 0 markers, 0 stray, 0 opens, 1 antenna net
   ============ ========== ==============================================================

The ECO stage stops on any antenna net left after its route, and net16441
(a hold-repair net into a two-input NAND) was one. The ECO has no antenna
repair of its own; release-1.4's ECO route had left none. Its step log::

   before  slew=0 cap=0 fanout=6 setup_slow=0.465 hold_slow=0.196 setup_fast=3.329 hold_fast=-0.033
   repair  placed=29 touched=58 trial_markers=59 held_markers=546 blockers=30
   after   rerouted=88 rewired=87 stray=0 markers=0 held_markers=546 antennas=1 opens=0
           slew=0 cap=0 fanout=0 setup_slow=0.472 hold_slow=0.347 setup_fast=3.330 hold_fast=0.040

Clock trees
===========

core_clk registers at the slow corner with the sign-off capacitance factor,
by stage. The routed row is the own clock check (``check_clocks.tcl`` with
CHECK_STAGE=8_route, extracted parasitics) on a copy of the routed
database.

.. table:: core_clk registers, run route12

   ============= ============= ========== =============================
   Stage         Range (ns)    Spread     Parasitics
   ============= ============= ========== =============================
   clock tree    1.993-2.462   0.469      placement estimate
   global route  2.113-2.660   0.547      global-route estimate
   routed        2.005-2.738   0.733      extracted
   ============= ============= ========== =============================

On the routed layout scan_clk read 2.096 to 2.829 ns in shift and the
macro group passed its schedule (worst 0.101 ns early). The latest routed
registers (u_tag_decoder.first, commit_seconds and the release buffer's
write data of RB0) hang on a register-tree branch that the tree stage had
moved under a leaf of the clock gates' tree at (1212, 1894) um; the stage
below it, a six-load trunk net whose loads lie 500 um apart, read 0.296 ns
at global route and 0.375 ns routed. Routing moved single branches by up to
0.1 ns either way, so the window that the tree stage set on the estimate
did not hold: 139 registers lay under 2.10 ns and 193 over 2.60 ns,
against 244 and 209 in release-1.4.

Outcome
=======

Worse than release-1.4 on core_clk insertion (2.738 against 2.699 ns) and
skew (0.733 against 0.708 ns), so commit cdebce6 returned the tree stage
to release-1.4's. The balance must act where the delays are final: on the
routed layout, in the ECO stage (run eco4).
