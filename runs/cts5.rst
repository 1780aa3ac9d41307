..
   ==========================================================================
   cts5.rst : delay buffers past the slowest branch, two tree-stage trials
   ==========================================================================

=========================
Run cts5
=========================

Two trials of the tree stage (cts5a and cts5b) on run release8's placement
(its build folder up to 5_place, copied), with the flow of commit 948f084
and one added step in cts.tcl, at four threads. Each was read at the tree
report, ahead of timing repair, and stopped soon after. Figures are the
tree stage's own (placement parasitics, slow corner, sign-off capacitance
factor). The step was not taken into the flow. It is kept as
runs/cts5.patch, which applies to cts.tcl of 948f084.

Cause
=====

Release8's tree stage put core_clk's registers at 2.362 to 3.002 ns (mean
2.669 ns), 0.41 ns later than release6's 1.893 to 2.594 ns (mean 2.237 ns)
on the RTL before the repairs of this release. The flow's balance step
then had nothing to do for core_clk ("core_clk: -0.487 ns to go").

A walk from each register clock pin to the core_clk mux on release8's tree
showed where the delay sits. The tree builder put 94 delay buffers in the
tree (64 in release6). The release buffer's slot-field registers, behind
their own clock gates, three buffer levels and a far-register buffer, set
the pace: the latest of them without a delay buffer above it lies lowest
of all the gated branches. Every other branch is delayed to match, and
overshoots it. 4,757 of the 10,646 registers lie below six of the
builder's delay buffers and 970 below seven, and the latest of them come
0.37 ns after the latest slot-field register without a delay buffer (the
walk's own estimate, without the flow's layer setting, so its absolute
figures are lower than the report's). The latest register of all is in
u_rs_decoder.g_syndrome[34], behind a chain of three delay buffers at the
top of the tree, two more below its first split, and one each above its
leaf buffer and its clock gate.

Step
====

After the tree builder and the flow's own moves of late leaves and of the
ungated registers' attachments, the step takes out a delay buffer where the
latest registers (within half a buffer level of the latest) lie below it
and every register below it stays above core_clk's earliest register
without its delay. It takes the latest subtrees first, none inside another
in one round, and estimates again between rounds. cts5a took only buffers
that drive a single load; cts5b also took buffers of several loads where
the driver stays within the fanout limit of eight.

.. table:: core_clk and scan_clk at the tree report

   ======== ================= ============ ======= ================= =======
   Run      core_clk (ns)     mean (ns)    spread  scan_clk (ns)     spread
   ======== ================= ============ ======= ================= =======
   release8 2.362-3.002       2.669        0.640   2.424-3.070       0.646
   cts5a    2.362-2.904       2.618        0.542   2.424-2.971       0.547
   cts5b    2.362-2.891       2.596        0.529   2.424-2.971       0.547
   ======== ================= ============ ======= ================= =======

cts5b took five buffers in three rounds (latest register 2.898, 2.812 and
2.787 ns on the step's own estimate) and then found no more. The other
delay buffers above the late registers also lie above early ones, so
taking one out would move the earliest register of the tree, as in run
cts4.

Outcome
=======

The step takes 0.11 ns off the late end and the spread at the tree stage.
Release8 reached global route at 3.191 ns and 0.685 ns of spread, so the
step alone leaves the 2.7 ns insertion cap missed by about 0.4 ns, and the
skew near its 0.6 ns limit. A whole run with it (about three hours with
sign-off) would not have ended inside this session beside release8, so it
was not started. The cause of the later slot-field branch itself (gate
input, gate tree and far-register buffers) was not traced.
