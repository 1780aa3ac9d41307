..
   ==========================================================================
   release12.rst : ECO stage again without branch moves, cuts apart
   ==========================================================================

=========================
Run release12
=========================

Run release10's build folder (``make signoff`` at commit 59a9f67, stopped
in the ECO stage's antenna step), copied into a fresh worktree, with
``make -o build/flow/stamps/6_cts gds views`` and then the targets of
``make signoff``: the sign-off command as ``make signoff-run
SIGNOFF_FLAGS=--record`` beside ``check-clocks``, ``check-scan
SCAN_NETLIST=build/flow/9_final.v`` and ``xcheck``, and ``check-views``
after them. The ``-o`` is there because commit 3f26e1d changed only
comment text in flow/scripts/cts.tcl after 59a9f67. Make reran the ECO
stage from release10's routed layout, since flow/scripts/eco.tcl changed,
and the final stage.

The worktree stood at commit 89d7159 (late branches move only where the
latest core_clk register lies above 2.6 ns) when make started, and was
moved to e6a240d, which changes only flow/scripts/final.tcl, while the ECO
stage ran. The final stage's stamp therefore holds e6a240d's script, and
e6a240d's ECO stage is 89d7159's. Run repro12, ``make -o
build/flow/stamps/6_cts final`` at e6a240d on another copy of release10's
folder, gave the same 8_eco.def, 9_final.def and 9_final.v byte for byte,
and a 9_final.spef that differs only in its date line.

Result
======

``SIGNOFF PASS vigor_mfe: 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record``. Every own check passes too.

.. table:: Sign-off command (runs/signoff.csv, build/signoff/vigor_mfe)

   ============ ===============================================================
   Check        Result
   ============ ===============================================================
   slack        PASS, setup +0.081 ns (func, slow), hold +0.081 ns (fast);
                recovery +3.231 ns, removal +0.375 ns at worst (shift, fast)
   clocks       PASS, clock slew 136.4 ps (limit 150, typical); port-register
                skew core_clk 0.133, net_clk 0.147, scan_clk 0.226 ns (slow)
   ir           PASS, VDD 0.113%, VSS 0.100%
   electrical   PASS, 0 slew, capacitance or fanout misses
   antenna      PASS, 0 nets
   lvs          PASS, 11 of 11 items, 0 opens, 0 shorts (2,928 s)
   drc          PASS, 3 of 3 items, main and extra rules (7,896 s)
   coverage     PASS, 96.7% of lines, 96.0% of branches
   mutants      PASS, 96.7% (all) and 95.0% (control); survivors 15 and 96
   power        PASS, 54.96 mW (workload, typical corner)
   goals        PASS, release latency 4, codeword 15,878 lane cycles
   every other  PASS (28 checks in all)
   ============ ===============================================================

.. table:: Own checks on the final layout

   ================================ ====== =========================================
   Check                            State  Figure
   ================================ ====== =========================================
   core_clk insertion               PASS   2.491 ns (limit 2.7), mean 2.218
   core_clk skew                    PASS   0.494 ns (1.997 to 2.491), limit 0.6
   scan_clk insertion               PASS   2.566 ns
   scan_clk skew                    PASS   0.522 ns (2.043 to 2.566)
   net_clk, ref_clk                 PASS   1.122 and 1.378 ns, skew 0.171 and 0.227
   macro schedule                   PASS   1.004 to 1.141 ns against 1.068, +0.073
   utilization                      PASS   55.21%
   hold buffers                     PASS   4.21% of cell area
   TopMetal2                        PASS   0 shapes
   scan shift (final netlist)       PASS   8 chains, 3,770 shift cycles
   four-state reset (xcheck)        PASS
   views read back                  PASS
   ================================ ====== =========================================

ECO stage
=========

The stage's lines (build/flow/reports/8_eco_steps.txt)::

   before         slew=0 cap=0 fanout=8 setup_slow=0.076 hold_slow=0.308 setup_fast=3.360 hold_fast=0.080
   lifting        nets=0 removed=0
   padding        nets=0 buffers=0
   repair         placed=11 touched=19 trial_markers=78 held_markers=492 blockers=39
   after          rerouted=58 rewired=57 stray=0 markers=0 held_markers=492 antennas=0 opens=0 slew=0 cap=0 fanout=0 setup_slow=0.081 hold_slow=0.299 setup_fast=3.359 hold_fast=0.081

The latest core_clk register read 2.508 ns, under the bound of 2.6 ns, so
no branch moved. The route step left no antenna net, so the antenna step
did not run. The repair and route steps took 2,111 and 3,655 s.

Cuts at the minimum spacing
===========================

Release11's LVS short lay between the Via1 cuts of _001717_ and
_008615_ on pins B and C of the nor3 cell _061925_, 0.22 um apart at
(290.435, 1608.620) and (290.845, 1608.620) um. The kit's extraction rules
for LVS grow every Via1 to Via4 cut by 0.11 um before they shrink it back,
so the two cuts read as one contact. A connectivity trace of release11's
GDS, flattened in KLayout over the cells and wires near the two nets,
found them apart. The extracted netlist of that LVS run joined pins B and
C of _061925_ and of _061929_, which both nets reach.

The final stage now scans every signal net's cuts (59 s). On release11's
ECO checkpoint the scan found that one pair and no other. With the cut of
_001717_ moved 0.02 um west along its pin, to 290.415 um, a second scan
found none, and the sign-off command's lvs check on that layout (final
stage at e6a240d on a copy of release11's checkpoint, ``signoff run ...
--only lvs`` in a folder of its own) passed 11 of 11 items in 2,241 s.
In release12 the final stage moved the same cut
(build/flow/reports/9_final_cuts.txt) and left no pair.

Open
====

Nothing in the sign-off command or the own checks. ``signoff run
--release`` was not run on this build, since its time did not fit the
session. The pending rows for the UEP profiles and mutant survivor 15
stay open.
