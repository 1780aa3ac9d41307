..
   ==========================================================================
   cts3.rst : core_clk branch balance at the tree stage, three trials
   ==========================================================================

=========================
Runs cts1 to cts3
=========================

Three trials of the tree stage on the placement of release-1.4 (its
5_place database, copied with its dates), each with a change to the tree
stage on top of commit 83767cb, at eight threads (cts2 at six). cts1 and
cts2 stopped after the tree report, ahead of timing repair; cts3 ran the
whole stage. Figures are the tree stage's own: placement parasitics, slow
corner, sign-off capacitance factor.

Cause
=====

Release-1.4's own clock check had core_clk registers from 1.991 to
2.699 ns on the routed layout, 0.708 ns against the 0.6 ns limit, and
scan_clk, which reaches them through the core_clk mux about 0.09 ns later,
up to 2.786 ns against the 2.7 ns cap. Its tree stage had them from 1.893
to 2.594 ns. The registers were traced back to the root, buffer by buffer,
on release-1.4's tree-stage database:

- The latest, u_config's counters at about (770, 1890) um, sit on the
  ungated registers' tree. The tree builder hangs that tree on one leaf of
  the clock gates' tree, at about (2220, 1640) um, and builds an H-tree over
  the whole core from there. The north-west arm runs 0.9 mm back to the west
  (0.26 ns for one level against 0.17 ns for the others): 14 buffer levels
  from the mux, 2.594 ns.
- The earliest, a fragment store byte-enable register and the encoder's
  table fields, are eleven levels from the mux, 1.893 to 2.0 ns: one of them
  is a register-tree leaf that the trim of late leaves had moved onto the
  gates' tree, the others gated registers whose gate stands six levels
  from the root.

The window is set by a few branches at each end: at the routed layout, 244
registers lay under 2.10 ns and 209 over 2.60 ns, of 10,641.

Trials
======

.. table:: core_clk registers at the tree stage

   ======= ======================================================= ============= ========
   Run     Change                                                  Range (ns)    Spread
   ======= ======================================================= ============= ========
   rel-1.4 none                                                    1.893-2.594   0.702
   cts1    the tree builder's -balance_levels                      1.893-2.594   0.702
   cts2    early branches padded (4 buffers)                       2.085-2.594   0.509
   cts3    far registers first, 3 late branches moved, 1 padded    1.967-2.436   0.469
   ======= ======================================================= ============= ========

cts1: the tree came out the same, move for move (29 nets split, 95 buffers
centred, 26 leaves re-hung, 17 late leaves moved), so -balance_levels does
nothing for trees whose clock gates the builder takes as macro sinks.

cts2: a branch whose registers all lie more than 0.03 ns under the floor
(the latest register less 0.5 ns), and whose latest stays 0.1 ns under the
ceiling (the latest less 0.03 ns), gets one buffer among its loads, the
highest such branch first, in rounds with new estimates. Four buffers took
the earliest register from 1.839 to 2.015 ns before the macro branch and
the scan branches loaded the mux (which adds about 0.07 ns to every
register), with the latest where it was.

cts3: the far-register buffers go in first, so that the balance sees them.
A branch with registers over a ceiling 0.12 ns under the latest, whose
earliest register stays above the floor once moved, is hung from a buffer
of the same clock gate's tree (never across a gate) that is earlier by the
excess, within the 400 um arm limit and with room under the fanout limit of
eight. Three moves took the latest from 2.524 to 2.391 ns, and one padding
buffer the earliest from 1.822 to 1.922 ns. The macro branch then lags
until its mean lies 0.10 ns above the schedule's target (the drift of
release-1.4 from the tree stage to the routed layout); in cts3 that step
inserted one buffer at a gap of 0.031 ns and overshot to 0.178 ns over the
target, so the committed step inserts only past half a cell (0.05 ns).

After repair, cts3 had setup +0.022 ns on core_clk (release-1.4's tree
stage: -0.033 ns) and 4,109 hold cells (4,076).

Taken into the flow, and out again
==================================

cts3's steps, with the macro branch's lag window at 0.05 ns, went into the
tree stage in commit 497c9c8, and run route12 built the whole layout with
them from an empty build folder (runs/route12.rst). Its tree stage read
1.993 to 2.462 ns and its global route 2.113 to 2.660 ns, but the routed
layout read 2.005 to 2.738 ns (0.733 ns) with the own clock check:
routing moved other branches by up to 0.1 ns, and the latest registers
were then on a branch that the step had not touched. That is worse than
release-1.4 on both insertion and skew, so commit cdebce6 took the steps
out again. A balance on the placement estimate cannot hold the window
through routing at this size.
