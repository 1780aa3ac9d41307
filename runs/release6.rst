..
   ==========================================================================
   release6.rst : one whole make signoff from an empty build folder
   ==========================================================================

=========================
Run release6
=========================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 946411d,
with an empty build folder, an empty HOME and an environment holding only
PATH, HOME, PDK_ROOT, FLOW_HOME and PYTHON_EXE. make ran every stage from
synthesis to the views, the sign-off command and the own checks, in 177.7
minutes of wall time. The clone stayed at 946411d for the whole run.

Purpose
=======

Run eco4 reached its figures on a copy of release-1.4's build folder,
with only the ECO stage and what follows it rerun (runs/eco4.rst). This
run shows that main builds the same result from nothing.

Layout
======

Every DEF, netlist and SDC of the run, from floorplan to final, equals
eco4's byte for byte (release-1.4's for the stages up to detailed
routing). The GDS and the parasitics files differ only in the dates in
their headers: the GDS records compared equal with the library and cell
dates left out, and the SPEF bodies below their headers are equal. The
routed picture, runs/final.png, is the same file. runs/signoff.csv, which
the run rewrote with --record, did not change.

.. table:: Stage times (build/flow/reports/runtimes.txt)

   ============ ========= ============
   Stage        Time (s)  Memory (GB)
   ============ ========= ============
   synthesis    33        0.6
   placement    81        1.0
   clock tree   546       1.9
   global route 804       2.7
   route        1,711     6.3
   ECO repair   964       7.2
   ECO route    1,726     6.3
   final        101       2.6
   ============ ========= ============

The ECO stage's log::

   padding  nets=120 buffers=146
   after    rerouted=345 rewired=344 stray=0 markers=0 held_markers=545 antennas=0 opens=0
            slew=0 cap=0 fanout=0 setup_slow=0.550 hold_slow=0.167 setup_fast=3.318 hold_fast=0.039

Sign-off
========

The sign-off command's lines, in the order it printed them::

   N/A   lock         [the lock folder outside the checkout is absent, so nothing was compared; the command's path left out]
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  placement    3 of 3 items passed, 51 s
   PASS  bench        18 of 18 items passed, 53 s
   PASS  antenna      1 of 1 items passed, 72 s
   PASS  grid         7 of 7 items passed, 189 s
   PASS  crossings    8 of 8 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  parasitics   3 of 3 items passed, 259 s
   PASS  electrical   19 of 19 items passed, 260 s
   PASS  slack        42 of 42 items passed, 264 s
   PASS  corners      12 of 12 items passed, 268 s
   PASS  coverage     3 of 3 items passed, 296 s
   PASS  macros       11 of 11 items passed, 305 s
   PASS  sdc          23 of 23 items passed, 470 s
   PASS  constrained  19 of 19 items passed, 470 s
   PASS  clocks       16 of 16 items passed, 470 s
   PASS  exceptions   3 of 3 items passed, 470 s
   PASS  gatesim      24 of 24 items passed, 1055 s
   PASS  power        6 of 6 items passed, 1079 s
   PASS  routing      6 of 6 items passed, 1086 s
   PASS  ir           2 of 2 items passed, 1259 s
   PASS  mutants      2 of 2 items passed, 1417 s
   PASS  lvs          11 of 11 items passed, 1518 s
   PASS  rtl          6 of 6 items passed, 1792 s
   PASS  drc          3 of 3 items passed, 4144 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vigor_mfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The command's figures are eco4's: setup +0.550 ns (u_encoder.desc_legal),
hold +0.039 ns at the fast corner in both modes (commit_valid), clock
slew 130.6 ps at the typical corner, static IR drop 0.081% on VDD and
0.088% on VSS, 55.5 mW on the workload (clock tree 29.8 mW).

Own checks, after the sign-off command in the same make::

   PASS func/core_clk/insertion    2.699 ns, limit 2.700 (10641 registers, mean 2.284)
   PASS func/core_clk/skew         0.574 ns, limit 0.600 (2.126 to 2.699)
   PASS func/net_clk/insertion     1.124 ns, limit 2.700 (1503 registers, mean 1.084)
   PASS func/net_clk/skew          0.190 ns, limit 0.600 (0.934 to 1.124)
   PASS func/ref_clk/insertion     1.229 ns, limit 2.700 (158 registers, mean 1.213)
   PASS func/ref_clk/skew          0.033 ns, limit 0.600 (1.196 to 1.229)
   PASS func/schedule/macros       1.030 to 1.146 ns against 1.134 (offset -1.150 from 2.284), worst -0.104, tolerance 0.150
   FAIL shift/scan_clk/insertion   2.786 ns, limit 2.700 (12302 registers, mean 2.367)
   PASS shift/scan_clk/skew        0.600 ns, limit 0.600 (2.187 to 2.786)
   PASS utilization                55.25 %, limit 70.0 (cells 1618755 um2, macros 3969328 um2)
   PASS hold_buffers               4.33 % of cell area, limit 10.00 (4295 cells, 70136 um2)
   PASS topmetal2                  0 shapes

check-views (view_check_layout and view_compare: all passed), check-scan
(8 chains, 3,768 shift cycles, from two starts) and xcheck passed. make
signoff ended with an error, from check-clocks alone. The cause of the
scan_clk miss and the trials on it are in runs/cts4.rst and in section 8
of the specification.
