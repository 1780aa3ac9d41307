..
   ==========================================================================
   route9.rst : one buffer level below small clock gates, a trial
   ==========================================================================

=========================
Run route9
=========================

A trial to the tree stage, with two uncommitted changes to the tree stage
on top of the flow of commit 2c784be. Run route8 is the same flow without
the two changes (it was stopped at global route by the port hold repair's
integer overflow, fixed in dc32c43). Its tree stage is the one that
release 1.1 rebuilt. route9 was stopped after the tree stage because the
changes left the latest register where it was. Neither change is
committed.

Cause
=====

The own clock check of release 1.0 had core_clk registers from 2.037 to
2.683 ns at the slow corner, 0.646 ns wide against the 0.6 ns limit.
Registers were sorted into classes by the buffers between them and the
root, above and below their clock gate. The latest class had two buffer
levels below the gate: 88 fragment store read-byte registers, up to
2.683 ns. Below a gate the tree builder always put two or three buffer
levels, even for a gate of eight registers.

Changes
=======

1. A clock gate whose registers fit one buffer's fanout (eight) and lie
   within 100 um of their middle loses its buffers, and one sg13g2_buf_16
   at their middle drives them all (157 gates).
2. The tree stage's trim of late leaves starts at 0.12 ns over the mean,
   in place of 0.18 ns (57 leaves moved, against 27).

Result at the tree stage
========================

Placement parasitics, slow corner, with the sign-off capacitance factor.
Classes name the buffers below the gate (b) and above it (a); g0 is the
ungated register tree.

.. table:: core_clk register classes at the tree stage

   ======================= ============== ============== ==============
   Class                   route8 (ns)    route9 (ns)    Registers
                           mean / max     mean / max     route8/route9
   ======================= ============== ============== ==============
   gated, b2 a12           2.546 / 2.603  2.442 / 2.497  96 / 96 (b1)
   gated, b2 a11           2.438 / 2.520  2.291 / 2.391  1,824 / 776 (b1)
   gated, b3 a6 (earliest) 2.131 / 2.240  2.131 / 2.240  437 / 437
   ungated, b13            2.359 / 2.698  2.355 / 2.698  4,553 / 4,543
   all core_clk registers  2.357 / 2.698  2.343 / 2.698  10,633
   ======================= ============== ============== ==============

A gate with one buffer level brings its registers 0.10 to 0.15 ns earlier,
but the latest registers are ungated: three over 2.55 ns, one far register
behind the buffer that the far-register step gave it (2.698 ns) and the
request registers of TI2 and TI3 on one leaf (2.685 ns). The earliest are
gated registers with three levels below a gate and six above it, against
eight to twelve above for the rest. The spread stayed
at 0.633 ns, so the changes were not taken into the release. It is the
third attempt at the core_clk spread, after moving late leaves to an
earlier driver and moving far registers to nearer leaves; each left the
spread over 0.6 ns.
