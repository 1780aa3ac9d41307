..
   ==========================================================================
   eco5.rst : release8's ECO stage again, with clock trunks rerouted
   ==========================================================================

=========================
Run eco5
=========================

``make gds views`` at commit cf5a0fa on a copy of run release8's build
folder (release8 ran from an empty folder at 3901fb3; no flow input ahead
of the ECO stage changed since), so make reran the ECO stage and would
have run everything after it. The stage's processes were lowered in
priority beside run release10 for most of their time. The stage stopped
in its antenna step, so no final layout, GDS or views exist.

Purpose
=======

Release8 stopped when the antenna step's global route took the wires off a
core_clk trunk beside a new diode. Commit cf5a0fa routes such a trunk
again with the diode nets, under its own rule, instead of stopping.

Result
======

The stage's lines (build/flow/reports/8_eco_steps.txt)::

   before         slew=0 cap=0 fanout=7 setup_slow=0.408 hold_slow=0.351 setup_fast=3.369 hold_fast=0.009
   lifting        nets=8 removed=0
   padding        nets=1128 buffers=1612
   repair         placed=1637 touched=2798 trial_markers=243 held_markers=568 blockers=138
   diodes         antennas=1 diodes=4 nets=1 unwired=44 trunks=4
   after_diodes   rerouted=2981 rewired=45 stray=0 markers=9 held_markers=568 antennas=0 opens=0 slew=0 cap=0 fanout=1 setup_slow=0.536 hold_slow=0.191 setup_fast=3.369 hold_fast=0.040
   Error: eco.tcl, 952 8_eco: 9 router markers on rerouted nets

The repair and route sessions gave release8's figures again (2,936 nets
routed, one net over the antenna ratio, net16412). The antenna step gave
net16412 four diodes, and its global route took the wires off 44 other
nets, four of them clock trunks (clknet_4_7_0_clknet_core_clk_root_regs,
clknet_7_63__leaf_clknet_core_clk_root_regs, delaynet_30_core_clk and
delaynet_31_core_clk). Its route of those 45 nets through eight
iterations left nine markers on nets that the stage had routed:

- two Metal2 shorts between net16412 and the held clock leaf net
  clknet_7_52__leaf_clknet_core_clk_root_regs at (785.66, 1502.20) um;
- seven Metal4 and Metal5 spacing markers on three clock leaf nets routed
  in the ECO's route session (clknet_7_35, 7_40 and 7_49 of the ungated
  registers' tree), beside the rerouted trunks.

Stage times: ECO repair 2,236 s, ECO route 4,433 s, antenna step 3,679 s.

Outcome
=======

Rerouting the unwired trunks does not close the antenna path. The step
routes its nets among held wires and has no round that releases the held
nets named in its markers, as the route session has. The tree of this
layout (release8's) is the late one that run cts6 traced, and release10
replaces it, so the path was not worked on further here.
