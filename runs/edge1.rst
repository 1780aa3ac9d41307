..
   ==========================================================================
   edge1.rst : scan_clk pin beside core_clk, one trial to the tree stage
   ==========================================================================

=========================
Run edge1
=========================

``make signoff`` in a fresh clone of commit c1b4f4b with three changes to
the flow, from an empty build folder, an empty HOME and only PATH, HOME,
PDK_ROOT, FLOW_HOME and PYTHON_EXE set. The run was stopped in global
routing, once the tree stage's report was read. The changes were not taken
into main.

- The scan_clk pin enters the south edge 4.8 um east of core_clk (at
  1997.28 um against 1898.88 um), held there by its own pin constraint,
  rather than in the slot between RB2 and TI2 with the other test pins.
- The scan_clk port buffer, which feeds the branches to the net_clk and
  ref_clk muxes, is an sg13g2_buf_4 rather than an sg13g2_buf_8.
- The macro branch's root buffer on the core_clk mux is an sg13g2_buf_8
  rather than an sg13g2_buf_16.

Cause
=====

On run release6's routed layout scan_clk reaches the core_clk mux 0.053 ns
after core_clk and passes it 0.033 ns slower, since the scan_clk port
drives a 94 um wire, the port buffer and the mux pin, 0.029 pF against
core_clk's 0.009 pF (runs/cts4.rst). The changes give the scan_clk port a
net as short and light as core_clk's and take a quarter off the mux's
load.

Result
======

.. table:: The tree stage's report (placement parasitics, slow corner)

   ======================== ================= =================
   Figure                   release6          edge1
   ======================== ================= =================
   core_clk registers (ns)  1.893-2.594       2.157-2.810
   core_clk mean (ns)       2.237             2.538
   scan_clk registers (ns)  1.954-2.656       2.168-2.821
   scan_clk over core_clk   0.062             0.011
   delay buffers (builder)  64                74
   gated / ungated mean     2.167 / 2.165     2.491 / 2.624
   ======================== ================= =================

The pin did what it was for: scan_clk's latest register came 0.011 ns
after core_clk's, against 0.062 ns at the same stage of release6. But
the whole core_clk tree came 0.3 ns later, and that outweighs it.

The new pin places moved every south pin of the slot, so the placement
and the tree differ from release6's throughout. The tree builder balances
the gated and ungated trees to its slowest gated branch. In both runs that
branch runs through the release buffer's slot-field clock gates (69
registers each, with three buffer levels and a far-register buffer behind
the gate). In release6 the latest such register without a delay buffer
above it lay at 2.266 ns; in edge1 at 2.630 ns: the gates' tree began at
0.841 ns against 0.737, behind a wire buffer that the builder's net repair
put on the root net, the gate's input came at 1.436 ns against 1.278,
and the gate's own tree took 1.19 ns against 0.99. The builder then hung
the ungated registers' tree on the root behind seven delay buffers
(0.78 ns) to match. A change ahead of the tree stage thus moves the late
end by tenths of a nanosecond either way, more than the 0.09 ns that the
cap needs, so the miss was next taken on the routed layout, where the
delays are final (runs/release7.rst).
