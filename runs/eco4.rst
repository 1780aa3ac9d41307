..
   ==========================================================================
   eco4.rst : early core_clk leaf nets padded on the routed layout
   ==========================================================================

=========================
Run eco4
=========================

``make signoff SIGNOFF_FLAGS=--record`` with an empty HOME in a worktree
of commit cdebce6 whose ECO stage is that of commit be40dae, on a copy of
release-1.4's build folder with its dates and stamps. Every stage up to
detailed routing read the same files as in release-1.4 (the stamps of
synthesis to detailed routing did not change), so make ran the extraction
of the routed layout, the ECO stage, the final stage, the views, the
sign-off command and the own checks. Main from be40dae builds this layout
from an empty build folder, since the flow repeats byte for byte at its
pinned thread counts (runs/release-1.4.rst); that whole run was not made
in this session.

Cause
=====

Release-1.4's core_clk registers lay from 1.991 to 2.699 ns on the routed
layout, 0.708 ns against the 0.6 ns limit, and scan_clk over the same
registers as well. Balancing branches at the tree stage held on the
estimate but not through routing (runs cts3 and route12: 0.469 ns at the
tree stage, 0.733 ns routed), because routing moves single branches by up
to 0.1 ns. The padding therefore acts in the ECO stage, on the routed
layout's extraction with the sign-off capacitance factor, where it sees
the final delays.

Change
======

Before its repair, the ECO stage reads core_clk's register latencies at
the slow corner. A leaf net (one without the trunk rule, whose wires the
ECO may redo) whose registers all lie more than 0.02 ns under the floor,
the latest register less 0.55 ns, gets one sg13g2_buf_8 among its loads
for each 0.09 ns of the shortfall, at most two, as long as its own latest
register stays 0.03 ns under the latest. The highest such net is padded
first. Hold repair follows on the padded layout, and the padded leaf nets
and the new nets join the ECO's touched nets. Trunk nets keep their wires.

Result
======

.. table:: ECO stage, release-1.4 against eco4

   ======================== ======================= =======================
   Item                     release-1.4             eco4
   ======================== ======================= =======================
   clock padding            none                    146 buffers on 120 nets
   other ECO cells          15 hold, 7 fanout,      14 hold, 7 fanout,
                            1 resized               1 resized
   touched / blockers       47 / 18                 311 / 34
   nets rerouted            65                      345
   markers, stray, opens    0, 0, 0                 0, 0, 0
   antenna nets             0                       0
   ECO repair / route (s)   993 / 1,845             981 / 1,730
   setup, slow (ns)         +0.550                  +0.550
   hold, fast (ns)          +0.039                  +0.039
   ======================== ======================= =======================

The step log::

   before   slew=0 cap=0 fanout=7 setup_slow=0.549 hold_slow=0.241 setup_fast=3.318 hold_fast=-0.031
   padding  nets=120 buffers=146
   repair   placed=168 touched=311 trial_markers=66 held_markers=545 blockers=34
   after    rerouted=345 rewired=344 stray=0 markers=0 held_markers=545 antennas=0 opens=0
            slew=0 cap=0 fanout=0 setup_slow=0.550 hold_slow=0.167 setup_fast=3.318 hold_fast=0.039

The ECO stage saw core_clk from 2.003 to 2.710 ns on its extraction of the
routed layout (the own check reads 1.991 to 2.699 ns on release-1.4's final
layout), and set the floor at 2.160 ns.

.. table:: Final tree report (flow's extraction, sign-off factor, slow corner)

   ==================== ============= ============= =================
   Group                release-1.4   eco4          Limit
   ==================== ============= ============= =================
   core_clk registers   1.991-2.699   2.126-2.699   0.6 ns, 2.7 ns
   scan_clk registers   2.078-2.786   2.187-2.786   0.6 ns, 2.7 ns
   macro group          1.030-1.146   1.030-1.146   within 0.15 ns
   ==================== ============= ============= =================

core_clk's spread fell from 0.708 to 0.574 ns with its latest register
where it was. In shift the earliest registers are now net_clk's (2.187 ns,
set by the balance of the net_clk branch in the tree stage), so scan_clk
spans 2.187 to 2.786 ns: 0.599 ns, within the limit by under a
picosecond. scan_clk's latest register is unchanged at 2.786 ns, 0.086 ns
over the cap: the padding only adds delay, and the late end is set by the
core_clk tree and the scan_clk input of the core_clk mux.

The padded leaf nets now drive one buffer each, so the tree report counts
them as trunk nets (1,197 against 1,051), though they keep the default
rule that they were routed with.

Sign-off
========

The sign-off command's lines, in the order it printed them::

   N/A   lock         [the lock folder outside the checkout is absent, so nothing was compared; the command's path left out]
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 35 s
   PASS  bench        18 of 18 items passed, 68 s
   PASS  antenna      1 of 1 items passed, 177 s
   PASS  placement    3 of 3 items passed, 194 s
   PASS  grid         7 of 7 items passed, 197 s
   PASS  crossings    8 of 8 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  coverage     3 of 3 items passed, 251 s
   PASS  parasitics   3 of 3 items passed, 258 s
   PASS  electrical   19 of 19 items passed, 259 s
   PASS  slack        42 of 42 items passed, 261 s
   PASS  corners      12 of 12 items passed, 261 s
   PASS  macros       11 of 11 items passed, 320 s
   PASS  constrained  19 of 19 items passed, 505 s
   PASS  clocks       16 of 16 items passed, 505 s
   PASS  exceptions   3 of 3 items passed, 506 s
   PASS  sdc          23 of 23 items passed, 506 s
   PASS  gatesim      24 of 24 items passed, 999 s
   PASS  power        6 of 6 items passed, 1209 s
   PASS  routing      6 of 6 items passed, 1284 s
   PASS  ir           2 of 2 items passed, 1387 s
   PASS  mutants      2 of 2 items passed, 1519 s
   PASS  lvs          11 of 11 items passed, 1659 s
   PASS  rtl          6 of 6 items passed, 1940 s
   PASS  drc          3 of 3 items passed, 4295 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vigor_mfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. table:: Sign-off figures, release-1.4 against eco4

   ============================== ====================== ======================
   Figure                         release-1.4            eco4
   ============================== ====================== ======================
   setup, slow (ns)               +0.550 (desc_legal)    +0.550 (desc_legal)
   hold, fast (ns)                +0.039 (commit_valid)  +0.039 (commit_valid)
   clock slew, typical (ps)       75.9                   130.6
   port skew core/net (ns)        0.214 / 0.019          0.201 / 0.019
   port skew scan_clk (ns)        0.411                  0.400
   IR drop VDD / VSS              0.081% / 0.088%        0.081% / 0.088%
   power, workload (mW)           55.2 (clock 29.5)      55.5 (clock 29.8)
   cell area (um2)                1,615,330              1,618,755
   ============================== ====================== ======================

The worst clock slew is now on u_frag_store.FS0.g_byte[0].u_gate.enable,
a register on a padded leaf, 19 ps under the 150 ps limit.

Own checks, after the sign-off command in the same make::

   PASS func/core_clk/insertion    2.699 ns, limit 2.700 (10641 registers, mean 2.284)
   PASS func/core_clk/skew         0.574 ns, limit 0.600 (2.126 to 2.699)
   PASS func/net_clk/insertion     1.124 ns;  skew 0.190 ns (0.934 to 1.124)
   PASS func/ref_clk/insertion     1.229 ns;  skew 0.033 ns (1.196 to 1.229)
   PASS func/schedule/macros       1.030 to 1.146 ns against 1.134, worst -0.104, tolerance 0.150
   FAIL shift/scan_clk/insertion   2.786 ns, limit 2.700 (12302 registers, mean 2.367)
   PASS shift/scan_clk/skew        0.600 ns, limit 0.600 (2.187 to 2.786)
   PASS utilization                55.25 %, limit 70.0
   PASS hold_buffers               4.33 % of cell area, limit 10.00 (4295 cells)
   PASS topmetal2                  0 shapes

check-views, check-scan (8 chains, 3,768 shift cycles, from two starts)
and xcheck passed. make signoff therefore ended with an error, from
check-clocks alone, after 127.8 minutes.
