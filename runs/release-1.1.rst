..
   ==========================================================================
   release-1.1.rst : the release run from an empty build folder
   ==========================================================================

=========================
Run release-1.1
=========================

One ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty
build folder and an empty HOME: every stage to GDS and the views, the
sign-off command with --record, the views read back, and the own checks.
The clone was at commit dc32c43 when the flow started. It was moved forward
to 30157f3 after the final stage, which changed only signoff/pending and
doc/plan.rst; the sign-off command had started about 40 seconds earlier and
read the older list (see below).

Changes since release 1.0
=========================

1. Each corner is timed with the sign-off capacitance factors (slow x1.12,
   fast x0.88): in the flow's wire estimates, its final timing and the own
   clock check. sg13g2_buf_1 is not used (run route7 for the cause).
2. A register more than 250 um from its clock driver gets an sg13g2_buf_8
   beside it (55 registers on 42 buffers), for the 8 slew misses of
   release 1.0.
3. Input ports are repaired for hold to 0.40 ns at global route (18 delay
   cells on 16 ports, two each on pps and scan_in[5]), for the pps miss of release 1.0.

Flow
====

.. table:: Stages

   ============ ========== ==============================================================
   Stage        Time (s)   Result
   ============ ========== ==============================================================
   synthesis    31         60,792 cells before scan and ties
   placement    74         66,937 cells, 1,363,640 um2, 52.73%; 1,048 of 5,577 ties kept
   clock tree   578        core_clk 2.065 to 2.698 ns, net_clk 0.952 to 1.106 ns; 4,099 hold cells
   global route 666        setup -0.009 ns, fast hold +0.111 ns, overflow 0; 128 hold cells
   detail route 2,205      0 markers; antenna rounds 19, 1, 0 nets
   final        102        setup +0.345 ns, fast hold +0.040 ns (flow's extraction, factors)
   ============ ========== ==============================================================

Slack at the tree stage and global route is the flow's estimate with the
capacitance factors, at the slow corner for setup and the fast one for
hold.

Sign-off command
================

The command's lines, in the order it printed them::

   N/A   frozen       the configuration freezes nothing
   N/A   lock         [the lock folder outside the checkout is absent, so nothing was compared; the command's path left out]
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  placement    3 of 3 items passed, 50 s
   PASS  bench        18 of 18 items passed, 54 s
   PASS  antenna      1 of 1 items passed, 114 s
   PASS  grid         7 of 7 items passed, 199 s
   PASS  crossings    8 of 8 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  parasitics   3 of 3 items passed, 232 s
   PASS  electrical   19 of 19 items passed, 233 s
   FAIL  slack        42 of 44 items passed, 237 s
   PASS  corners      12 of 12 items passed, 241 s
   PASS  coverage     3 of 3 items passed, 311 s
   PASS  macros       11 of 11 items passed, 465 s
   PASS  exceptions   3 of 3 items passed, 493 s
   PASS  constrained  19 of 19 items passed, 493 s
   OPEN  clocks       14 of 16 items passed, 493 s
   PASS  sdc          23 of 23 items passed, 494 s
   PASS  gatesim      24 of 24 items passed, 1013 s
   PASS  routing      6 of 6 items passed, 1110 s
   PASS  power        6 of 6 items passed, 1113 s
   PASS  ir           2 of 2 items passed, 1280 s
   PASS  mutants      2 of 2 items passed, 1467 s
   PASS  lvs          11 of 11 items passed, 1574 s
   PASS  rtl          6 of 6 items passed, 1804 s
   PASS  drc          3 of 3 items passed, 4228 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vigor_mfe (not signed off): 26 passed; failed: slack; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

The misses it printed::

   fail pending/setup/*: nothing fails under the pending row vigor_mfe:slack:setup/*: remove the row
   fail pending/hold/*: nothing fails under the pending row vigor_mfe:slack:hold/*: remove the row
   fail slew/func/typ_1p20V_25C: 168.61 ps (at most 150), slot_seconds[223]$_DFF_PN0_/CLK; 1 of 12294 pins over [open: ...]
   fail slew/shift/typ_1p20V_25C: 168.61 ps (at most 150), slot_seconds[223]$_DFF_PN0_/CLK; 1 of 12294 pins over [open: ...]

slack failed only on its two pending rows: every setup, hold, recovery and
removal item passed. The rows had been written from release 1.0, and the
commit that removed them (30157f3) reached the clone about 40 seconds after
the command had read the list. Worst setup was +0.345 ns at the slow corner
(u_tag_decoder.duplicate, the path that missed by 0.988 ns in release 1.0),
worst hold +0.063 ns in func and +0.040 ns in shift, both at the fast
corner. The pps input to u_local_time.pps_sample, -0.071 ns at the fast
corner in release 1.0, held +0.393 ns there. The flow's
final report (extraction with the same capacitance factors) gave the same
setup figure to the picosecond and the same fast-corner hold.

With the two rows removed and the slew row kept, ``signoff run --only
slack,clocks`` on the same layout (run release-1.1a, its own --out) gave::

   PASS  slack        42 of 42 items passed, 100 s
   OPEN  clocks       14 of 16 items passed, 186 s
   SIGNOFF PARTIAL vigor_mfe (not signed off): 1 passed; open: clocks; not run: ...

The whole run was not repeated with the corrected list.

Coverage was 96.5% of lines and 95.8% of branches, mutants 29 of 30 and 19
of 20 (survivors 15 and 96), static drop 0.083% on VDD and 0.107% on VSS,
power 55.7 mW on the workload at the typical corner (30.1 mW of it in the
clock tree). The DRC ran the kit's main and extra rules on the whole die in
4,228 s and found no marker; density was not checked. The run wrote 17
figures to runs/signoff.csv.

Own checks
==========

The own scripts on the final database, extracted parasitics, slow corner
with the sign-off capacitance factor of 1.12 (release 1.0 measured without
it)::

   FAIL func/core_clk/insertion    2.771 ns, limit 2.700 (10633 registers, mean 2.418)
   FAIL func/core_clk/skew         0.753 ns, limit 0.600 (2.018 to 2.771)
   PASS func/net_clk/insertion     1.099 ns, limit 2.700 (1503 registers, mean 1.082)
   PASS func/net_clk/skew          0.159 ns, limit 0.600 (0.940 to 1.099)
   PASS func/ref_clk/insertion     1.454 ns, limit 2.700 (158 registers, mean 1.278)
   PASS func/ref_clk/skew          0.200 ns, limit 0.600 (1.254 to 1.454)
   FAIL func/schedule/macros       1.005 to 1.152 ns against 1.268 (offset -1.150 from 2.418), worst -0.263, tolerance 0.150
   FAIL shift/scan_clk/insertion   2.868 ns, limit 2.700 (12294 registers, mean 2.505)
   FAIL shift/scan_clk/skew        0.753 ns, limit 0.600 (2.115 to 2.868)
   PASS utilization                55.19 %, limit 70.0 (cells 1612488 um2, macros 3969328 um2)
   PASS hold_buffers               4.28 % of cell area, limit 10.00 (4227 cells, 69025 um2)
   PASS topmetal2                  0 shapes
   SCAN PASS: 8 chains, 3776 shift cycles

The views read back (``make check-views``) passed: 192 pin shapes of the
abstract against the GDS, both SRAM layouts merged, and setup, hold,
recovery and removal of both modes at both corners equal to the sign-off
slack, from the hand-off netlist, SPEF, SDC and models in fresh sessions.
The four-state reset check passed. The whole ``make signoff`` took 140.6
minutes and ended with an error, for the sign-off verdict and the five own
clock misses.

The latest core_clk registers are the fragment store's read bytes, two
buffer levels below their clock gate (2.771 ns); the earliest are ungated
registers at the top level (coded_first and coded_data, from 2.018 ns). The far-register buffers add a
level for the registers they serve. Run route9 took the gates of eight or
fewer registers to one buffer level (0.10 to 0.15 ns earlier for them at
the tree stage), but the ungated tail and the early gated registers kept
the spread at 0.633 ns there, so it was not taken in.

Before and after
================

.. table:: Release 1.0 against release 1.1

   ============================== ================== ==================
   Figure                         release-1.0        release-1.1
   ============================== ================== ==================
   Setup, slow (ns)               -0.988 (core_clk)  +0.345
   Hold, fast (ns)                -0.071 (func, pps) +0.040 (shift)
   Clock slew, typical (ps)       222 (8 pins)       169 (1 pin)
   core_clk latest / spread (ns)  2.683 / 0.646 *    2.771 / 0.753
   scan_clk latest / spread (ns)  2.769 / 0.646 *    2.868 / 0.753
   Macro schedule, worst (ns)     -0.233 *           -0.263
   Placed utilization             52.40%             52.73%
   Routed utilization             54.75%             55.19%
   Hold buffers                   4.21%              4.28%
   Power, workload, typical (mW)  55.5               55.7
   ============================== ================== ==================

Figures marked * were measured without the slow-corner capacitance
factor, which adds about 0.05 ns at the latest register (run route7).

Release 1.2
===========

A second ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder started from commit 7b5f373 while release 1.1 was in its sign-off
run: the same flow with the far-register reach at 200 um, and the clock
slew row removed ahead of it. Its tree stage gave 108 far registers a
buffer (79 buffers). The flow's final report read setup -0.037 ns on one
core_clk endpoint and fast-corner hold +0.006 ns in shift; the own slew
reading of its final layout found no register clock pin over 120 ps at the
typical corner. A setup miss on a layout that differs from the tree stage
on outweighs one slow clock pin, so the reach went back to 250 um (commit
c94cb7f) and main builds release 1.1.

Its sign-off command, which had read the list before the setup row for it
was committed, failed slack on that one endpoint::

   fail setup/func/slow_1p08V_125C: -0.03685 ns (at least 0), u_tag_decoder.scan_slot[0]$_DFFE_PN0P_/Q to u_tag_decoder.duplicate$_DFFE_PN0P_/D; 1 of 25973 endpoints miss

and passed every other check, clocks (16 of 16 items) and drc (4,341 s)
among them::

   SIGNOFF FAIL vigor_mfe (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Its --record wrote runs/signoff.csv in its own clone; the committed file is
release 1.1's. The failing path is
the one that missed in release 1.0: 10.9 ns of logic from scan_slot through
fanout buffers and one-strength gates that drive long wires (an
sg13g2_inv_1 into 210 fF with a 1.07 ns slew, an sg13g2_nor2_1 into
101 fF, an sg13g2_nand3_1 into 70 fF) to the duplicate flag. The same path
read +0.345 ns in release 1.1, so its slack moves by about 0.4 ns between
layouts that differ only from the tree stage on.
