..
   ==========================================================================
   route5.rst : first routed runs of the sub-channel interleaver
   ==========================================================================

=========================
Runs route5 and route6
=========================

Run route5 took commit 061aaa5 (the RTL of 89c988c, with interleaving by
sub-channel, and the net domain fence) from an empty build folder to
detailed routing. Run route6 took commit f4e8b59, the clock tree fixes that
route5 called for, to detailed routing. Neither went through the sign-off
command. Their figures are the flow's own: the tree report at each stage,
and the final stage's slack on extracted parasitics for route5.

Placement
=========

The new interleaver added 608 flops and 2,887 synthesized cells. The placed
utilization was 52.40% (66,850 cells, 1,330,057 um2), within the floorplan
check's 52% +- 1. Tie sharing left 1,048 of 5,577 tie cells. The fence held
7,025 cells of the net domain.

Clock trees
===========

.. table:: Latest register and spread at the slow corner (ns)

   ======================== ============= ============= ============= =============
   Stage                    core_clk      net_clk       scan_clk      core_clk
                            min / max     min / max     min / max     spread
   ======================== ============= ============= ============= =============
   route5, tree             2.058 / 2.764 0.947 / 1.098 2.220 / 2.926 0.706
   route5, global route     2.135 / 2.797 0.984 / 1.139 2.301 / 2.963 0.662
   route5, extracted        2.079 / 2.760 0.924 / 1.084 2.258 / 2.939 0.681
   route6, tree             2.058 / 2.682 0.947 / 1.098 2.123 / 2.748 0.625
   route6, global route     2.122 / 2.715 0.984 / 1.146 2.188 / 2.782 0.594
   ======================== ============= ============= ============= =============

net_clk stayed within 0.16 ns at every stage, so the net domain fence holds
on the new RTL. Two causes held core_clk and scan_clk over 2.7 ns in
route5:

- The tree builder had built a two-level tree on the scan_clk port net,
  which the flow did not strip, so scan_clk came 0.16 ns after core_clk
  in shift. The port now drives the core_clk mux directly and one port
  buffer for the other two roots, and the port net is stripped: 0.07 ns in
  route6.
- The ungated core_clk registers hang on a register tree that the tree
  builder attaches at leaves of the clock gates' tree, and they came 0.13 ns
  after the gated registers on average (2.532 against 2.405 ns at global
  route). Where the gap exceeds half a buffer level, each attachment moves
  one level up: 12 moves in route6.

The latest register of route5 was TI3's request flop, alone by the macro's
pins and 606 um from its leaf buffer. Moving far registers to a nearer leaf
was tried on the same placement (trials cts6 and cts7) and changed neither
end of the tree, so it was left out.

Timing and hold
===============

route5's final stage, on extracted parasitics, gave setup -0.429 ns (two
core_clk endpoints) at the slow corner and hold -0.044 ns (core_clk, 11
endpoints), -0.058 ns (ref_clk) and -0.112 ns (shift, 19 endpoints) at the
fast corner, against +0.040 ns of fast hold at global route. route6's
global route left setup -0.198 ns on the interleaver's table search
(u_time_interleaver.state to build_id), through a chain of sg13g2_buf_1
fanout buffers. So hold is now repaired with 0.15 ns to spare (0.05 before)
and setup repair runs ten passes (three before), in commit 641986e.

What failed
===========

route5's final stage stopped on one antenna net (net3150, a slew buffer's
input, cumulative ratio 257 against 200): one round of diodes after the
detailed route had left it, and the loop took no second round. The loop now
prints its count at each round. The detailed routes themselves ended with
0 markers. The sign-off command was run on neither layout.
