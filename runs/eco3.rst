..
   ==========================================================================
   eco3.rst : ECO stage on release-1.3's routed layout
   ==========================================================================

=========================
Run eco3
=========================

The ECO stage on a copy of release-1.3's 8_route.odb and 8_route.sdc,
flow of commit 3a603a8, at the stage's pinned 4 threads. Extraction, the
repair session and the route session were run directly with the variables
of the 8_eco rule. The layout missed fast-corner hold on two endpoints
(-0.031 ns) and met everything else.

Changes to the stage
====================

Since run eco1 the stage reads its extraction through the corner copies of
the flow (capacitance x1.12 slow, x0.88 fast), so its figures are the
sign-off command's. It compares held nets by their sorted shapes instead
of the wire opcodes, which differed in TAPER marks only on 902 clock nets
in run eco1. A layout with nothing to repair passes through without a
route. The final stage reads 8_eco, so the ECO is now part of the chain.

First route session
===================

The repair added 15 hold cells (sg13g2_dlygate4sd3_1), 7 fanout buffers
(sg13g2_buf_2) and resized one gate (sg13g2_nand2_2), 23 cells on 47
nets. The trial route named 17 held signal nets as blockers. The route
session rerouted 64 nets with no stray wire, no antenna and no open net,
and met every figure, but stopped on two short markers on Metal2::

   violation type: Short
     srcs: net:af_first net:clknet_3_0__leaf_u_encoder.u_table.g_entry\[20\].u_gate.gclk
     bbox = (1893.5000, 1218.6950) - (1893.7000, 1218.9850) on Layer Metal2

The trial route had named the same clock net with af_first, but the stage
released no clock net, as in run eco1, where a held net_clk leaf was
shorted the same way. The leaf net of a clock gate carries no non-default
rule (five pins here), so it can be rerouted like a signal net.

Fix
===

A clock net without the trunk rule is now released when the trial route
names it with a rerouted net or an ECO cell. Trunk nets stay held. The
blocker list of the first repair session was rewritten by that rule (18
nets, the clock leaf added, clknet_clksplit_24_0 left held for its rule)
and the route session run again on the saved repair database.

Results
=======

Step log of the second route session::

   before  slew=0 cap=0 fanout=7 setup_slow=0.549 hold_slow=0.241 setup_fast=3.318 hold_fast=-0.031
   repair  placed=23 touched=47 trial_markers=40 held_markers=545 blockers=17
   after   rerouted=65 rewired=64 stray=0 markers=0 held_markers=545 antennas=0 opens=0
           slew=0 cap=0 fanout=0 setup_slow=0.550 hold_slow=0.316 setup_fast=3.318 hold_fast=0.039

.. table:: Before and after

   ================================= ============= ============= =============
   Figure                            release-1.3   first route   second route
   ================================= ============= ============= =============
   Nets rerouted by the ECO          \-            64            65
   Held nets with other shapes       \-            0             0
   Open nets in extraction           0             0             0
   Router markers on rerouted nets   \-            2             0
   Markers between held wires        \-            545           545
   Antenna nets                      0             0             0
   Slew and capacitance violators    0             0             0
   Fanout violators (flow's count)   7             0             0
   Worst setup, slow (ns)            0.549         0.550         0.550
   Worst hold, slow (ns)             0.241         0.316         0.316
   Worst hold, fast (ns)             -0.031        0.039         0.039
   ================================= ============= ============= =============

The repair session took 1,122 s and each route session about 1,850 s.
release-1.4 ran the same stage from an empty build folder with the new
rule and named 18 blockers in its own repair session.

What failed or was not checked
==============================

The 545 markers between held wires are the router's reading of the routed
layout from disk (run eco1). They name no rerouted net or ECO cell, and
the sign-off DRC of release-1.4 judges the layout. No sg13g2_buf_1 was
added. The second route session did not repeat the repair session, so its
blocker list came from the rule applied to the first trial's markers.
