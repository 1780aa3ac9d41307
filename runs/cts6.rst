..
   ==========================================================================
   cts6.rst : clock gate copies and padding in place of delay buffers
   ==========================================================================

=========================
Run cts6
=========================

Four runs of the tree stage started from run release8's placement (its
build folder up to 5_place, copied). Trials cts6a and cts6b carried
uncommitted steps in cts.tcl on the flow of commit cf5a0fa and ran in
build folders of their own, at two or three threads. Run cts6 is make cts
at commit ca1d877 of a side branch, which holds cts6b's steps and whose
cts.tcl is that of commit 59a9f67 on main, in the checkout's build folder
at four threads. The unchanged stage of cf5a0fa ran once more to the end
(row release8 below) for its figures after repair, and gave release8's
tree report number for number. Every run went to the end of the stage.
Figures are the tree stage's own (placement parasitics, slow corner,
sign-off capacitance factor).

Cause
=====

A walk from every core_clk register clock pin to the mux, on release8's
tree straight after the tree builder, showed where the delay comes from.
The builder put 94 delay buffers (sg13g2_buf_16) into the tree, eight of
them in one chain above the 4,590 ungated registers, at 0.105 ns each.
With all 94 taken out, its tree ran from 1.586 to 2.715 ns, and the release
buffer's slot-field registers held the late end (slot 5 up to 2.715 ns,
slot 6 up to 2.675 ns). Every other branch had been delayed to them.

The slot-field branch is slow because of where its registers lie. Each of
the eight slot-field gates clocks 69 registers (count, seconds and ticks),
which the placer spreads over x from 45 to 1,415 um and y from 958 to
1,381 um. The width plus height of each gate's registers is 1,475 to
1,758 um. Of the other gates only 16 in the time interleaver exceed 550 um
(840 to 1,103 um). The flow puts each gate in the middle of its
registers. On slot 5 the gate tree's last level reached the gate over a
750 um arm (0.23 ns), the gate took 0.32 ns, and its three buffer levels
and their wires took 0.75 ns more to registers near (1,300, 1,360) um.

The builder balanced on its own estimate of this branch. The flow's later
moves of far leaves, of late leaves and of the ungated registers'
attachments then changed single branches, so that at release8's tree report
the slot fields were the earliest registers (from 2.362 ns, slot 7), and
the latest was an ungated register behind the eight-buffer chain
(u_config_fifo.read_binary[2], 3.002 ns). Taking out single delay buffers,
as in run cts5, cannot close that gap, since the chain lies above early and
late registers alike.

Steps
=====

The stage now has four steps that it did not have before, in this order:

1. A clock gate whose registers spread over more than 800 um (width plus
   height) is copied, and its registers are halved along the longer side
   until each share fits. A share of fewer than 16 registers is not halved
   again. Each copy takes the gate's enable, scan enable and clock, is
   named after the gate with _part and a number, and stands in the middle
   of its share. The limit is twice the arm limit of
   400 um.
2. Every delaybuf_*_core_clk cell goes straight after the tree builder,
   and its loads join its input net.
3. The far-register buffers go in before the padding, ahead of the macro
   branch, instead of after the balance.
4. Early branches are padded from the timer's latencies. A core_clk branch
   whose registers all lie more than 0.40 ns under the latest register gets
   sg13g2_buf_8 buffers beside its driver, as many as keep its own latest
   register 0.03 ns under the latest, counted at 0.12 ns a buffer and
   rounded down. The highest such net is padded first. Where a net's late
   loads leave no room, its early registers get buffers of their own among
   them. The rounds repeat on fresh estimates until none is left.

Trial cts6a had steps 2 and 3 and first forms of steps 1 and 4. It halved
shares down to single registers (24 gates, 54 copies, some of one
register) and padded whole nets only.

Results
=======

The tree reports, ahead of timing repair, give these latencies:

.. table:: Register latencies at the tree report

   ======== ================= ========= ======= ================= =======
   Run      core_clk (ns)     mean (ns) spread  scan_clk (ns)     spread
   ======== ================= ========= ======= ================= =======
   release8 2.362-3.002       2.669     0.640   2.424-3.070       0.646
   cts6a    1.863-2.394       2.154     0.531   1.925-2.455       0.531
   cts6b    1.977-2.370       2.178     0.394   2.024-2.432       0.408
   cts6     1.977-2.370       2.178     0.394   2.024-2.432       0.408
   ======== ================= ========= ======= ================= =======

In cts6b the builder put in 45 delay buffers, which step 2 took out, and
24 gates gave 40 copies (eight slot-field gates and 16 gates of the time
interleaver). Far-register buffers went to 77 registers on 34 buffers. The
padding took three rounds and 32 buffers, and core_clk ran from 1.614 to
2.276 ns before it and from 1.906 to 2.300 ns after it. The latest
register thus rose by 0.024 ns. Whether a padded branch passed its
ceiling or the legalization moved a tree buffer was not traced. The late-leaf step then
moved one leaf and took it back, and no ungated attachment moved (gated
registers 2.125 ns, ungated 2.085 ns on average).

The latest register at cts6's report, u_time_interleaver.TI3.req (2.370
ns), is ungated. Its leaf buffer stands 705 um from its driver, and that
level takes 0.40 ns. The same driver also feeds registers at 1.988 ns, so
its net could not be padded. In cts6a the earliest register (1.863 ns) was
one of these, u_time_interleaver.TI2.g_byte[0].u_gate.enable, and cts6b
reaches it through a pad higher up.

The macro branch is unchanged (1.141 to 1.181 ns), and so are its group
balance lines (groups 1 to 3 took two, one and one buffers). The core_clk
balance line read "core_clk: 0.003 ns to go" against -0.487 ns, so the
macros lead the register mean by 0.997 ns, 3 ps under the schedule's
offset less its tolerance and inside the flow's lead margin of 0.03 ns.
release8's lead was 1.488 ns, past the offset plus its tolerance. The
scan_clk branches of net_clk and ref_clk took 2 and 4 delay cells, against
5 and 7.

The stage's repair then gave these figures:

.. table:: Slack after the stage's repair

   ======== ============== ========== ========== =============== ==========
   Run      Setup core_clk Hold slow  Hold fast  Hold buffers    Setup
            (ns, failing)  (ns)       (ns)       (area, um2)     net_clk
                                                                 (ns)
   ======== ============== ========== ========== =============== ==========
   release8 -0.022 (1)     +0.375     +0.150     4,184 (68,323)  +0.317
   cts6a    -0.021 (3)     +0.416     +0.149     4,152 (67,801)  +0.298
   cts6b    +0.003 (0)     +0.404     +0.148     4,036 (65,906)  +0.298
   ======== ============== ========== ========== =============== ==========

The stage's cells change as follows between release8 and cts6b:

.. table:: Cells of the tree stage by kind

   ============================= ========= =========
   Kind                          release8  cts6b
   ============================= ========= =========
   Clock gates (sg13g2_slgcp_1)  313       353
   Builder delay buffers         94        0
   Padding buffers               0         32
   Far-register buffers          65        34
   Builder tree buffers          2,979     3,005
   Fanout split buffers          56        14
   Balance delay cells           16        10
   Hold buffers                  4,184     4,036
   All cells                     74,875    74,697
   ============================= ========= =========

Run cts6 gave cts6b's tree reports, slack reports and list of hold cells
byte for byte. On its database the enable inputs of the 40 copies keep at
least 2.23 ns of setup slack after repair (the time interleaver's
write-data gate the least), and the tightest enable of any clock gate is
+0.28 ns, on gates that were not copied.

Outcome
=======

The late end of core_clk at the tree report is 0.632 ns earlier than
release8's, at 2.370 ns, and the spread is 0.394 ns. Setup after repair is
met, with 148 fewer hold buffers. Routing added 0.30 ns to release8's late
end, and the same would put cts6 at about 2.67 ns against the 2.7 ns cap,
with little room. A balance on the placement estimate has not held through
routing before. Run route12's tree stage read 1.993 to 2.462 ns and its
routed layout 2.005 to 2.738 ns. The ECO stage's moves of late branches and
its padding then act on the routed layout. No routed layout of cts6 exists
yet.

Open
====

- The gate copies change the netlist by 40 clock gates, whose enable and
  scan enable nets now reach every copy. The sign-off command's equiv and
  structure checks passed on cts6b's netlist (``-D stage=6_cts --only
  equiv`` and ``--only structure``, each with its own --out); no other
  check has judged a layout with them here.
- Step 4's tree walks repeat two procedures of the ECO stage. They belong
  in clock_tree.tcl, but a change there restamps the placement stage, so
  they stay in cts.tcl until the next whole run.
- The macro lead sits 3 ps under its window at the tree stage and relies
  on routing adding to it, as the flow's lead margin assumes.
- Fast hold ends at +0.148 ns against +0.150 ns, just under the repair's
  margin of 0.15 ns.
- The late end now hangs on the 705 um arm above, which the step for far
  leaves did not move. Other branches follow within 0.02 ns (the encoder
  table's entry 26 up to 2.354 ns), so moving that leaf alone would gain
  little.
- The tree builder's options -balance_levels and -sink_clustering_levels
  were not tried, since the builder's own latency balance is now taken out
  whole. -no_insertion_delay was tried in run cts4.
