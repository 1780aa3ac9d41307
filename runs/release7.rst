..
   ==========================================================================
   release7.rst : the ECO stage's moves of late clock branches, whole run
   ==========================================================================

=========================
Run release7
=========================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit c6e49a9,
with an empty build folder, an empty HOME and an environment holding only
PATH, HOME, PDK_ROOT, FLOW_HOME and PYTHON_EXE. make ran every stage from
synthesis to the views, the sign-off command and the own checks, in
204.2 minutes of wall time. The clone stayed at c6e49a9 for the
whole run.

Cause
=====

Run release6 missed one own figure: scan_clk insertion 2.786 ns against
2.7 ns. scan_clk reaches the core_clk registers through the core_clk mux
0.087 ns after core_clk does, so the cap needs core_clk's late end under
about 2.61 ns; release6 had it at 2.699 ns. The late end lies on branches
that the tree builder delayed to balance its gated and ungated trees and
that routing then lengthened. Changes at the tree stage move the whole
tree (runs cts4 and edge1), and the ECO stage's padding only adds delay.
The routed layout is where the delays are final, so the late branches are
moved there.

Change
======

Commit c6e49a9 adds the moves to the ECO stage, ahead of its padding
(section 8 of the specification). With the ECO's extracted parasitics and
the sign-off capacitance factor, the stage takes the clock nets from the
root down. A branch driven by a buffer whose latest core_clk register lies
above the ceiling, the latest register less 0.16 ns, moves to an earlier
trunk net of the same gating (the same root mux and clock gates above it,
no macro branch) that has room under the fanout limit and passes within
200 um of the branch's buffer. New wire is taken at 0.3 ns a millimetre,
and the branch's registers must end between 0.40 and 0.02 ns under the
ceiling; of the nets that qualify, the earliest is taken. Everything ahead
of the ECO stage is unchanged, so release7 built release6's layout up to
detailed routing byte for byte (every DEF and netlist).

.. table:: Stage times (build/flow/reports/runtimes.txt)

   ============ ========= ============
   Stage        Time (s)  Memory (GB)
   ============ ========= ============
   synthesis    30        0.6
   placement    72        1.0
   clock tree   531       1.9
   global route 846       2.7
   route        1,807     6.2
   ECO repair   1,197     7.2
   ECO route    2,114     6.2
   final        136       2.6
   ============ ========= ============

The run shared the machine with run lift1 (its ECO stage, final stage,
sign-off and release runs) for most of its time, so several stages took
longer than in release6.

The ECO stage's log::

   before    slew=0 cap=0 fanout=7 setup_slow=0.549 hold_slow=0.241 setup_fast=3.318 hold_fast=-0.031
   lifting   nets=9 removed=0
   padding   nets=0 buffers=0
   repair    placed=9 touched=26 trial_markers=15 held_markers=538 blockers=11
   after     rerouted=37 rewired=37 stray=0 markers=0 held_markers=538 antennas=0 opens=0
             slew=0 cap=0 fanout=0 setup_slow=0.550 hold_slow=0.299 setup_fast=3.318 hold_fast=0.058

The stage's own line reads "Late branches: core_clk up to 2.710 ns,
ceiling 2.550; 9 leaves moved to earlier nets, 0 buffers removed"; it
counts every moved branch as a leaf, though the first below is a delay
buffer above 960 registers.

.. table:: Branches moved (ECO stage, estimated gain)

   ========================================= ============================================ ========= ===========
   Buffer                                    New input net                                Gain (ns) Latest (ns)
   ========================================= ============================================ ========= ===========
   delaybuf_29_core_clk                      clknet_4_4__leaf_clknet_core_clk_root        0.192     2.697
   clkbuf_leaf_249_clknet_core_clk_root_regs clknet_7_110__leaf_clknet_core_clk_root_regs 0.162     2.682
   clkbuf_leaf_248_clknet_core_clk_root_regs clknet_7_110__leaf_clknet_core_clk_root_regs 0.151     2.680
   clkbuf_leaf_247_clknet_core_clk_root_regs clknet_7_110__leaf_clknet_core_clk_root_regs 0.155     2.681
   clkbuf_leaf_254_clknet_core_clk_root_regs clknet_7_107__leaf_clknet_core_clk_root_regs 0.191     2.710
   clkbuf_leaf_253_clknet_core_clk_root_regs clknet_7_107__leaf_clknet_core_clk_root_regs 0.186     2.709
   clkbuf_leaf_252_clknet_core_clk_root_regs clknet_7_111__leaf_clknet_core_clk_root_regs 0.208     2.709
   clkbuf_leaf_251_clknet_core_clk_root_regs clknet_7_111__leaf_clknet_core_clk_root_regs 0.180     2.707
   clkbuf_leaf_250_clknet_core_clk_root_regs clknet_7_111__leaf_clknet_core_clk_root_regs 0.180     2.702
   ========================================= ============================================ ========= ===========

The list was printed by a copy of the procedure with one print added, run
in a scratch session on release6's routed database, which is release7's;
the stage itself logs only the counts. The padding then found every leaf above its floor
(1.985 ns), so it added no buffer, and the hold repair added one delay
cell.

Result
======

.. table:: Own check-clocks on the final layout (slow corner, sign-off factor)

   ==================== ======================= =======================
   Figure               release6                release7
   ==================== ======================= =======================
   core_clk registers   2.126 to 2.699 ns       1.999 to 2.558 ns
   core_clk mean        2.284 ns                2.262 ns
   scan_clk registers   2.187 to 2.786 ns       2.086 to 2.644 ns
   macro schedule       0.104 ns early          0.082 ns early
   hold buffers         4.33% (4,295 cells)     4.33% (4,282 cells)
   utilization          55.25%                  55.22%
   ==================== ======================= =======================

Own checks, after the sign-off command in the same make::

   PASS func/core_clk/insertion         2.558 ns, limit 2.700 (10641 registers, mean 2.262)
   PASS func/core_clk/skew              0.558 ns, limit 0.600 (1.999 to 2.558)
   PASS func/net_clk/insertion          1.124 ns, limit 2.700 (1503 registers, mean 1.084)
   PASS func/net_clk/skew               0.190 ns, limit 0.600 (0.934 to 1.124)
   PASS func/ref_clk/insertion          1.229 ns, limit 2.700 (158 registers, mean 1.213)
   PASS func/ref_clk/skew               0.033 ns, limit 0.600 (1.196 to 1.229)
   PASS func/schedule/macros            1.030 to 1.145 ns against 1.112 (offset -1.150 from 2.262), worst -0.082, tolerance 0.150
   PASS shift/scan_clk/insertion        2.644 ns, limit 2.700 (12302 registers, mean 2.348)
   PASS shift/scan_clk/skew             0.558 ns, limit 0.600 (2.086 to 2.644)
   PASS utilization                     55.22 %, limit 70.0 (cells 1615099 um2, macros 3969328 um2)
   PASS hold_buffers                    4.33 % of cell area, limit 10.00 (4282 cells, 69923 um2)
   PASS topmetal2                       0 shapes

check-views (view_check_layout and view_compare: all passed), check-scan
(8 chains, 3,768 shift cycles, from two starts) and xcheck passed, and
make signoff ended without an error.

Sign-off
========

The sign-off command's lines, in the order it printed them::

   N/A   lock         [the lock folder outside the checkout is absent, so nothing was compared; the command's path left out]
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  bench        18 of 18 items passed, 87 s
   PASS  antenna      1 of 1 items passed, 248 s
   PASS  placement    3 of 3 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  grid         7 of 7 items passed, 293 s
   PASS  crossings    8 of 8 items passed, 302 s
   PASS  coverage     3 of 3 items passed, 342 s
   PASS  parasitics   3 of 3 items passed, 376 s
   PASS  electrical   19 of 19 items passed, 378 s
   PASS  slack        42 of 42 items passed, 404 s
   PASS  corners      12 of 12 items passed, 411 s
   PASS  macros       11 of 11 items passed, 417 s
   PASS  constrained  19 of 19 items passed, 811 s
   PASS  clocks       16 of 16 items passed, 811 s
   PASS  exceptions   3 of 3 items passed, 811 s
   PASS  sdc          23 of 23 items passed, 811 s
   PASS  gatesim      24 of 24 items passed, 1042 s
   PASS  power        6 of 6 items passed, 1365 s
   PASS  routing      6 of 6 items passed, 1435 s
   PASS  ir           2 of 2 items passed, 1637 s
   PASS  mutants      2 of 2 items passed, 1805 s
   PASS  lvs          11 of 11 items passed, 2039 s
   PASS  rtl          6 of 6 items passed, 2479 s
   PASS  drc          3 of 3 items passed, 4864 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vigor_mfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The command's figures: setup +0.550 ns (u_encoder.desc_legal), hold
+0.083 ns in func and +0.058 ns in shift at the fast corner, clock slew
75.9 ps at the typical corner (u_config.counter[128]; release6: 130.6 ps
behind the ECO's padding), core_clk port-register skew 0.222 ns, static IR
drop 0.079% on VDD and 0.088% on VSS, 55.2 mW on the workload (clock tree
29.5 mW).

Run lift1
=========

Before release7 reached its ECO stage, run lift1 ran ``make final`` and
then ``make signoff`` at the same commit on a copy of release6's build
folder, so that only the ECO stage and what follows it were rebuilt. It
gave the same figures: every DEF, netlist and SDC from the ECO stage on is
equal to release7's, and the GDS and parasitics files differ only in the
dates in their headers. Its sign-off run gave SIGNOFF PASS (29 passed,
record compared rather than written), and ``signoff run --release`` on
its build folder, with its own --out, gave SIGNOFF PASS with the release
bars met (29 passed, in 35 minutes). The command leaves the kit's extra
DRC rules out of a release run of over 10,000 cells, as its note says;
they passed in release7's and lift1's plain runs.
