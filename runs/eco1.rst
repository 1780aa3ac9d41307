..
   ==========================================================================
   eco1.rst : ECO stage that reroutes only the nets it touches
   ==========================================================================

=========================
Run eco1
=========================

The ECO stage (extract.tcl, then eco.tcl) on a copy of the routed layout
of run route4 (8_route.odb and 8_route.sdc), flow of commit 2942da4 with
the new eco.tcl, at 4 threads. The two sessions of the 8_eco rule were run
directly, with the build folder as FLOW_OUT. For comparison the previous
eco.tcl ran on the same copy, also at 4 threads (called the old stage
below), and one diagnostic session read the unchanged layout into the
detailed router.

Cause
=====

The repair itself is sound. In the old stage it added 11 fanout buffers
and 37 hold buffers (48 cells, none of them sg13g2_buf_1) and took the
wires off 44 nets. The routed layout holds 8,672 sg13g2_buf_1 cells, all
from earlier stages, which do not bar that master. The incremental global route changed the guides of
those nets only: no clock net lost guides or its double-width rule, and
the repair touched no clock net.

The opens come from the detailed router. A router session that reads the
routed layout from disk reports spacing markers that the routing session
itself never showed. The diagnostic session, with the unchanged layout and
a single net to route, found them before any ECO change::

   [INFO DRT-0199]   Number of violations = 498.
   Viol/Layer      Metal4 Metal5
   Metal Spacing      155    343

Of the 498 markers, 494 name one net only, and 497 lie on clock nets of
the clock_2w2s rule (237 nets). The one signal net among them is net10001.
The commonest sizes are 0.40 x 0.22 um on Metal5 and 0.28 x 0.40 um on Metal4,
a gap inside one wide wire. The route4 layout with these wires passed the
sign-off DRC (the kit's main rules) in run full3.

The old stage gives every net its guides, so the router treats these clock
nets as its own work and rips them up around each marker. The markers went
from 681 to 0 in five iterations, but the new pieces did not join the old
ones. clknet_core_clk_root, for example, lost its Metal5 run from x =
1963.2 to 1994.4 um at y = 361.2 um and gained a stub at x = 1963.68 um.
After the first detailed route and one antenna route, 313 nets had other
shapes than in 8_route.odb, and 269 of them were outside the 44 nets that
the repair touched (three of those carry the new diodes). Extraction of
that state found 200 nets open, 199 clock nets and net10001. In run route3
the router reported no marker and design_is_routed passed, so neither
check catches this fault. The stage's new check, which follows each net's
resistors in the SPEF from pin to pin, read 198 open nets in the
8_eco_check.spef of run route3, the count that the sign-off parasitics
check gave, and none in the 9_final.spef of run route4.

Fix
===

eco.tcl now runs in two sessions after the extraction, and routes only
the nets that it names:

* The repair session snapshots every net's pins with the masters and
  places of their cells, repairs between global_route -start_incremental
  and -end_incremental, and destroys the wires of each net whose pins
  differ. Unchanged cells are LOCKED around detailed_placement, and the
  stage stops if one of them moved or if an ECO cell uses sg13g2_buf_1.
* Every other net loses its guides for the detailed route and gets them
  back afterwards. The router then leaves those wires in place.
* The repair session saves the layout before detailed routing, and a
  trial route of two iterations names the held signal nets that block the
  new wiring. The route session reads the saved layout, destroys the wires
  of those nets as well and routes them with the touched nets in nine
  iterations. Clock nets are never released.
* The route session stops on a held net whose wire changed, on a router
  marker that names a rerouted net or an ECO cell, on an antenna, on
  design_is_routed and on an open or missing net in its own extraction.
  Markers between held wires only are counted apart.

A first version released the blocking nets in a second detailed_route of
the same session. Its marker report was the first one's, 543 markers at
the same places, plus a second copy of the 498 held markers, so that
router still worked on the wires that it had read first. The release
therefore needs a new session.

Results
=======

The repair added 11 fanout buffers and 37 hold buffers (48 cells, the
same as in the old stage) and touched 92 nets. The trial route left 45
markers on them, which named 20 held signal nets. The route session
rerouted those 112 nets. Its step log::

   before  slew=0 cap=0 fanout=7 setup_slow=0.177 hold_slow=0.051 setup_fast=3.103 hold_fast=-0.057
   repair  placed=48 touched=92 trial_markers=45 held_markers=498 blockers=20
   after   rerouted=112 rewired=1013 stray=902 markers=3 held_markers=498 antennas=2 opens=0
           slew=0 cap=0 fanout=0 setup_slow=0.177 hold_slow=0.045 setup_fast=2.909 hold_fast=0.029

The following table compares the routed layout of run route4, the old
stage after its first round, and the new stage. Timing is read by the
stage on its own extraction at both corners.

.. table:: Before and after

   ================================= ========= ========== ==========
   Figure                            route4    old stage  new stage
   ================================= ========= ========== ==========
   Nets rerouted by the ECO          \-        92         112
   Held nets with other shapes       \-        269        0
   Open nets in extraction           0         200        0
   Router markers on rerouted nets   \-        0          3
   Markers between held wires        498       0          498
   Antenna nets                      0         0          2
   Slew and capacitance violators    0         not read   0
   Fanout violators                  7         not read   0
   Worst setup, slow (ns)            0.177     not read   0.177
   Worst hold, slow (ns)             0.051     not read   0.045
   Worst setup, fast (ns)            3.103     not read   2.909
   Worst hold, fast (ns)             -0.057    not read   0.029
   ================================= ========= ========== ==========

The 498 markers of route4 are those of the diagnostic session. The old
stage removed them by rerouting the clock nets, which opened 199 of them.

The stage's own wire check reports 902 held nets as changed, and the DEF
of the result shows why. The router writes the held clock wires back
without their TAPER marks (785 Metal2 segments and 12,296 vias in
8_route.def, none in 8_eco.def). The clock_2w2s rule keeps the default
widths from Metal1 to Metal3, so no shape changes. A comparison of every
net's DEF wiring with the TAPER marks left out found 1,114 nets with other
text, 1,051 of them only in the marks, and the 63 others all among the
rerouted nets.

What failed or was not checked
==============================

The stage still stops, for three reasons, so the final database is still
built from 8_route and the chain to 9_final is unchanged.

* The wire check compares each wire's whole opcode stream and fails on
  the 902 clock nets above, whose DEF wiring differs in the TAPER marks
  only. The check must compare shapes instead. That change was not made
  or run.
* u_edi_rx.queue_word[109] shorts the held clock net
  clknet_leaf_166_clknet_net_clk_root on Metal2 at (572.06, 818.06) um,
  three markers after nine iterations. The clock net was not released,
  as intended. The signal net needs another way in, for example a
  different place for the cell that it reaches.
* Two new nets (net11113 and net11129) break the antenna rule. The route
  session has no diode step yet. A diode step there would need a second
  detailed_route in the session, which was unreliable above.

The 8_route.spef of the build folder came from the extraction session run
earlier on the same 8_route.odb and extract.tcl. The extraction was not
run again ahead of the recorded two sessions. The sign-off command was not
run on the result, and neither were the flow's final stage or the GDS. The
498 held markers were not checked against the kit's DRC deck on their own.
They were only matched with the route4 layout, which passed the sign-off
DRC in run full3. Runtime at 4 threads was 758 s for the repair session
and 1,361 s for the route session. A second repair round was not tried.
