..
   ==========================================================================
   ant1.rst : the ECO stage's diodes on its own antenna nets
   ==========================================================================

=========================
Runs ant1 and ant2
=========================

Run route12 stopped in the ECO stage on one antenna net that the ECO's
route left (runs/route12.rst): the stage had no antenna repair of its own.
Since commit cc48c31 the ECO's route step gives each net that it leaves over
the antenna ratio a diode and hands the nets to a third session, the
antenna step, which routes them and makes the stage's checks (section 6 of
the specification).

Input
=====

route12's layout was rebuilt for this: ``make eco`` in a fresh clone of
commit 497c9c8 (route12's) from an empty build folder, an empty HOME and
only PATH, HOME, PDK_ROOT, FLOW_HOME and PYTHON_EXE set, stopped once the
ECO's repair step had written its database. That step's line equals
route12's::

   before  slew=0 cap=0 fanout=6 setup_slow=0.465 hold_slow=0.196 setup_fast=3.329 hold_fast=-0.033
   repair  placed=29 touched=58 trial_markers=59 held_markers=546 blockers=30

The route step and the antenna step of the new ECO then ran on a copy of
that build folder, as make runs them, by a script outside the repository
(the rebuilt folder's stamps belong to the older commit). The route step is
the same as route12's up to the new antenna branch.

Run ant1 (commit 1aee7fb)
=========================

The route step rerouted route12's 88 nets and found the one antenna net,
net16441. ``repair_antennas -diode_only`` with no ratio margin found it too
and placed one diode (ANTENNA_146, sg13g2_antennanp, 5.4 um2) beside its
gate, with every other cell locked; no other cell moved. The tool warned
that it takes one iteration on detailed routes (GRT-0121), so the stage now
gives it one (commit c67a3db; the second iteration of ant1 had found no
violation). The antenna step routed net16441 with its diode and found no
router marker on it and no antenna net, but stopped::

   after_diodes  rerouted=89 rewired=1 stray=0 markers=0 held_markers=546 antennas=0 opens=0
                 slew=0 cap=0 fanout=1 setup_slow=0.454 hold_slow=0.347 setup_fast=3.330 hold_fast=0.040
   Error: 8_eco: unrouted nets

Nine nets had no wires (ODB-0232): _000950_, _033033_, _033034_, _036591_,
net1782, net1784, net933, net932 and u_release.track_stamp[27]. Each has
a pin on a cell within 10 um of the diode, each had its wires in the route
step's input, and none is a clock net. They lost them in the route step's
antenna branch (global_route -start_incremental, the diode, the locked
legalization, global_route -end_incremental), without a message. The
fanout figure is the diode's: fanout16441 drives eight loads and the diode,
which the sign-off command does not count as fanout.

Fix: the route step lists every net that had wires before the antenna
branch and has none after it, stops if one is a clock trunk, and hands
them to the antenna step with the diode nets (commit d404067).

Run ant2 (commit d404067)
=========================

The same input, the same route step up to the antenna branch. The branch
placed the same diode on net16441, found the nine nets without wires and
handed ten nets to the antenna step, which routed them::

   diodes        antennas=1 diodes=1 nets=1 unwired=9
   after_diodes  rerouted=98 rewired=10 stray=0 markers=0 held_markers=546 antennas=0 opens=0
                 slew=0 cap=0 fanout=1 setup_slow=0.453 hold_slow=0.347 setup_fast=3.330 hold_fast=0.040

The stage ended and wrote 8_eco: 98 nets rerouted in all (route12's 88 and
the ten), only those ten wires changed in the antenna step, no router
marker on a rerouted net, no antenna net, no open in the stage's own
extraction and every net routed. Setup stayed at +0.453 ns at the slow
corner (route12's ECO had read +0.472 ns after its route) and hold at
+0.040 ns at the fast one. The route step took 1,841 s and the antenna step
2,101 s, most of it in eight router iterations that the 546 held markers
keep from ending early.

The final stage then ran on ant2's ECO database (openroad with
flow/scripts/final.tcl), make's GDS rule with that database taken as built
(``make build/flow/9_final.gds -o build/flow/9_final.odb``), and the
sign-off command judged the layout in its own --out::

   signoff run signoff/vigor_mfe.toml --only antenna,routing,parasitics,electrical,slack,lvs
   PASS  antenna      1 of 1 items passed, 81 s
   PASS  parasitics   3 of 3 items passed, 170 s
   PASS  electrical   19 of 19 items passed, 170 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        42 of 42 items passed, 172 s
   PASS  routing      6 of 6 items passed, 899 s
   PASS  lvs          11 of 11 items passed, 1248 s
   figures: wire_length_um=5.4767e+06 period_ns=11.625 setup_slack_ns=0.45349 hold_slack_ns=0.040317
   SIGNOFF PARTIAL vigor_mfe (not signed off): 6 passed

Its setup and hold equal the ECO stage's figures. DRC and the other checks
were not run on this layout. route12's layout misses the own clock checks
(core_clk 2.738 ns on the routed layout) and is no release candidate.

The layout without antenna nets
===============================

An ECO whose route leaves no antenna net takes none of the new branch. Run
repro10 ran ``make gds`` at commit d404067 in a fresh clone on a copy of
release7's build folder: the ECO stage and everything after it ran again
(the stage's stamp changed), its step lines equal release7's, and
8_eco.def, 8_eco.v, 9_final.def, 9_final.v and 9_final.sdc equal
release7's byte for byte, the GDS but for its dates. No antenna database
was written and the list of antenna nets was empty.

