..
   ==========================================================================
   cts4.rst : the tree builder without clock-gate insertion delay, one trial
   ==========================================================================

=========================
Run cts4
=========================

One trial of the tree stage on release-1.4's placement (its 5_place
database, copied with its dates), with commit 946411d's flow and one change:
``-no_insertion_delay`` added to the tree builder's command in cts.tcl, at
the flow's pinned thread count. The run was stopped after the tree report,
ahead of timing repair. Figures are the tree stage's own: placement
parasitics, slow corner, sign-off capacitance factor. The change was not
committed.

Cause
=====

The routed layout of runs eco4 and release6 has scan_clk's latest register
at 2.786 ns against the 2.7 ns cap. The parts of that figure were read on
the final layout with the own check's extraction at the slow corner:

.. table:: The core_clk mux in func and in shift (run eco4's final layout)

   =================== ============ ============ ============ ============
   Mode                input (ns)   input slew   output (ns)  output slew
   =================== ============ ============ ============ ============
   func, core_clk A0   0.022        0.044        0.274        0.138
   shift, scan_clk A1  0.075        0.107        0.361        0.138
   =================== ============ ============ ============ ============

The mux (sg13g2_mux2_2) drives two sg13g2_buf_16 root buffers, 0.033 pF,
and takes 0.253 ns from A0 and 0.286 ns from A1. Of the 0.087 ns between
the two modes, 0.053 ns is the scan_clk port's edge, which the port's
driving cell (sg13g2_buf_2 in both SDC files) gives a 94 um wire, the mux
pin and the port buffer, and 0.033 ns is the slower edge through the mux.
A scan_clk edge as fast as core_clk's at the mux would still leave scan_clk
at core_clk's latest register, 2.699 ns, so the cap needs core_clk's late
end lower by about 0.09 ns.

That end is 241 registers over 2.60 ns on 29 leaf buffers (sg13g2_buf_16,
up to eight registers each), the latest near (690-780, 1870-1940) um and
(920-1240, 1330-1380) um. They lie 12 or 13 buffer levels from the mux,
behind delay buffers that the tree builder inserts to balance the gated and
the ungated registers' trees (delaybuf_59 and delaybuf_7 for the first
area, delaybuf_41, 29 and 30 for the second). The registers under each of
these delay buffers span 2.13 to 2.70 ns, so taking one out moves the early
end as far as the late end.

Trial
=====

Without the clock gates' insertion delay the builder puts in no such delay
buffers. The trial asks whether that leaves a flatter tree.

.. table:: core_clk registers at the tree stage

   ========= ===================================== ============= ========
   Run       Gated / ungated mean (ns)              Range (ns)    Spread
   ========= ===================================== ============= ========
   rel-1.4   2.167 / 2.165                          1.893-2.594   0.702
   cts4      2.233 / 1.624                          1.571-2.908   1.337
   ========= ===================================== ============= ========

It does not: the ungated registers came 0.61 ns ahead of the gated ones
on average, and the latest register 0.31 ns later. The delay buffers are
what keeps the two trees together. scan_clk read 1.633 to 2.970 ns at the
same stage.
