..
   ==========================================================================
   release11.rst : release10's ECO stage finished, whole sign-off
   ==========================================================================

=========================
Run release11
=========================

Run release10's build folder (``make signoff`` at commit 59a9f67, which
stopped in the ECO stage's antenna step), copied into a fresh worktree at
commit cc0d0c8, whose antenna step counts only the markers on the nets it
routes and on ECO cells. The antenna step was run by hand, with the
command line and environment of flow/flow.mk, from release10's checkpoint
of the route step (8_eco_antenna.odb). Then ``make gds views`` and the
targets of ``make signoff`` ran in that worktree, the sign-off command as
``make signoff-run SIGNOFF_FLAGS=--record`` beside ``check-clocks``,
``check-scan SCAN_NETLIST=build/flow/9_final.v`` and ``xcheck``, and
``check-views`` after them. Every make call had ``-o
build/flow/stamps/6_cts``, since commit 3f26e1d changed only comment text
in flow/scripts/cts.tcl after 59a9f67, and the calls after the hand-run
step had ``-o build/flow/stamps/8_eco`` too.

Run repro11 is ``make -o build/flow/stamps/6_cts gds views`` at cc0d0c8 on
another copy of release10's build folder: make reran the whole ECO stage
from the routed layout. Its 8_eco.def, 9_final.def and 9_final.v are equal
byte for byte to release11's, so release11's layout is the one that make
gives at cc0d0c8 from release10's routed layout.

Result
======

``SIGNOFF FAIL vigor_mfe (not signed off): 27 passed; failed: lvs``. The
own clock check fails the 0.6 ns skew limit in both modes. Every other own
check passes.

.. table:: Sign-off command (runs/signoff.csv, build/signoff/vigor_mfe)

   ============ ===============================================================
   Check        Result
   ============ ===============================================================
   lvs          FAIL, 10 of 11 items: one short, _001717_ (_061909_/B at
                287.76, 1608.39) with _008615_ (_061924_/Y at 284.88, 1615.95)
   drc          PASS, 3 of 3 items, main and extra rules (7,837 s)
   slack        PASS, setup +0.095 ns, hold +0.049 ns
   every other  PASS (27 checks in all); not applicable: lock, frozen, rebuilt,
                levels, faults, record
   ============ ===============================================================

The DEF entries of _001717_ and _008615_ are equal in 8_route.def and
9_final.def, and neither net is in any of the ECO stage's lists, so the
short lies in wires that the route stage drew and that the ECO stage did
not touch. The router reported no marker on them. The cause was not
traced.

.. table:: Own checks on the final layout

   ================================ ====== =========================================
   Check                            State  Figure
   ================================ ====== =========================================
   core_clk insertion               PASS   2.581 ns (limit 2.7), mean 2.191
   core_clk skew                    FAIL   0.655 ns (1.925 to 2.581), limit 0.6
   scan_clk insertion               PASS   2.655 ns
   scan_clk skew                    FAIL   0.655 ns (2.000 to 2.655)
   net_clk, ref_clk                 PASS   1.125 and 1.378 ns, skew 0.174 and 0.227
   macro schedule                   PASS   1.004 to 1.142 ns against 1.041, +0.101
   utilization                      PASS   55.22%
   hold buffers                     PASS   4.23% of cell area
   TopMetal2                        PASS   0 shapes
   scan shift (final netlist)       PASS   8 chains, 3,770 shift cycles
   four-state reset (xcheck)        PASS
   views read back                  PASS
   ================================ ====== =========================================

Ahead of the ECO stage the same layout read core_clk 2.001 to 2.508 ns
(runs/release10.rst). The ECO stage's moves of late branches, made for the
late end of release6's tree, took 13 leaves off their nets (ceiling 2.348
ns) and rerouted the trunk nets that took them. After the stage the late
end is 0.073 ns later and the early end 0.076 ns earlier, so the moves
made the skew worse on a tree that met the limit. Which registers moved,
and why, was not read.

ECO stage
=========

The stage's lines (build/flow/reports/8_eco_steps.txt); the first five are
release10's::

   before         slew=0 cap=0 fanout=8 setup_slow=0.076 hold_slow=0.308 setup_fast=3.360 hold_fast=0.080
   lifting        nets=13 removed=4
   padding        nets=0 buffers=0
   repair         placed=27 touched=70 trial_markers=40 held_markers=465 blockers=28
   diodes         antennas=2 diodes=3 nets=2 unwired=14 trunks=0
   after_diodes   rerouted=130 rewired=16 stray=0 markers=0 held_markers=515 antennas=0 opens=0 slew=0 cap=0 fanout=1 setup_slow=0.095 hold_slow=0.287 setup_fast=3.359 hold_fast=0.049

In release11 the list of rerouted nets held release10's 16 antenna-step
nets twice, since release10's antenna step had written it before it
stopped, so rerouted reads 130. Run repro11 gives 114 with every other
figure equal. The 50 markers that stopped release10 are now among the
held ones (515 = 465 + 50). The hand-run antenna step took 3,608 s;
repro11's repair, route and antenna steps took 2,060, 3,637 and 3,634 s.

Open
====

- The LVS short between _001717_ and _008615_.
- core_clk and scan_clk skew, 0.655 ns against 0.6 ns, after the ECO
  stage's moves of late branches.
