..
   ==========================================================================
   release-1.3.rst : registered duplicate search, 200 um reach
   ==========================================================================

=========================
Run release-1.3
=========================

One ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
30eed63 with an empty build folder and an empty HOME. The flow ran to GDS
and the views. The sign-off command was stopped during its DRC step, once
every other check had reported, because the flow's final report already
showed two fast-corner hold misses. Its layout is the input of the ECO in
run eco3 (runs/eco3.rst), and release-1.4 rebuilt the same layout with the
ECO stage in the chain.

Changes since release 1.1
=========================

1. The TAG decoder registers the comparison of all eight slots with the
   frame one cycle ahead of the duplicate scan (commits a279231 and
   30eed63, review findings 32 to 36). The scan_slot to duplicate path of
   10.9 ns is gone.
2. The tree stage gives a register more than 200 um from its clock driver
   a buffer of its own (250 um before), as in release 1.2 and run route10.

Flow
====

.. table:: Stages

   ============ ========== ==============================================================
   Stage        Time (s)   Result
   ============ ========== ==============================================================
   synthesis    35         60,540 cells before scan and ties
   placement    93         66,676 cells, 1,365,895 um2, 52.75%
   clock tree   607        setup -0.033 ns after repair; 4,076 hold cells
   global route 1,091      setup -0.105 ns, overflow 0; 187 hold cells, 18 port delay cells
   detail route 2,172      0 markers; antenna rounds 17, 0 nets
   final        116        setup +0.549 ns, fast hold -0.031 ns (flow's extraction, factors)
   ============ ========== ==============================================================

The global-route figure after repair is held by the time interleaver's
request path (u_time_interleaver.TI2.req), which the router's estimate
reads about 0.7 ns slower than extraction. At the final stage the worst
setup path has +0.549 ns.

Sign-off command
================

The command's lines up to the stop, in the order it printed them::

   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  bench        18 of 18 items passed, 161 s
   PASS  placement    3 of 3 items passed, 228 s
   PASS  grid         7 of 7 items passed, 229 s
   PASS  antenna      1 of 1 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  crossings    8 of 8 items passed, 261 s
   PASS  macros       11 of 11 items passed, 269 s
   PASS  parasitics   3 of 3 items passed, 350 s
   PASS  electrical   19 of 19 items passed, 352 s
   FAIL  slack        40 of 42 items passed, 357 s
         fail hold/func/fast_1p32V_m40C: -0.030926 ns (at least 0),
         u_tag_decoder.local_valid$_DFFE_PN0P_/Q_N to event_frame_invalid_time$_DFF_PN0_/D;
         2 of 25932 endpoints miss, by 0.03561 ns in all
         fail hold/shift/fast_1p32V_m40C: -0.030926 ns (at least 0), the same path;
         3 of 25990 endpoints miss, by 0.03917 ns in all
   PASS  corners      12 of 12 items passed, 358 s
   PASS  coverage     3 of 3 items passed, 367 s
   PASS  clocks       16 of 16 items passed, 732 s
   PASS  constrained  19 of 19 items passed, 732 s
   PASS  exceptions   3 of 3 items passed, 733 s
   PASS  sdc          23 of 23 items passed, 733 s
   PASS  gatesim      24 of 24 items passed, 984 s
   PASS  routing      6 of 6 items passed, 1081 s
   PASS  power        6 of 6 items passed, 1248 s
   PASS  ir           2 of 2 items passed, 1448 s
   PASS  mutants      2 of 2 items passed, 1702 s
   PASS  lvs          11 of 11 items passed, 1796 s

DRC and goals were not reached, and the command wrote no verdict. Clocks
passed, so the 200 um reach met the slew limit on every register clock
pin. Setup passed in every mode and corner.

Hold misses
===========

The two func endpoints are short register paths in the TAG decoder and
the release buffer's slot state, whose capture clock comes 0.34 ns after
the launch clock at the fast corner::

   u_tag_decoder.local_valid to event_frame_invalid_time   -0.031 ns
   abandon_slot[1] to slot_state[5]                        -0.005 ns

Global route had repaired hold to 0.15 ns on its estimate, and both paths
lost about 0.18 ns to extraction, against 0.16 ns at most in run route5.
The ECO stage exists to repair such misses on the extracted layout, and run
eco3 took it on.

Trial route11 beside it
=======================

The same RTL, at commit a279231, with a 0.1 ns setup margin in repair and
six threads (ROUTE_THREADS and FLOW_THREADS), ran beside release-1.3 as a
fallback. Its final report read setup -0.366 ns on eight endpoints, all on
u_tag_decoder.first to the release buffer's write data
(u_release_buffer.g_macro[0].u_sram.wdata[48] and others), where two
one-strength NOR gates drove 64 to 92 fF at slews of 1.18 and 1.26 ns,
and fast hold -0.009 ns on scan_clk. The same path met setup in
release-1.3. The two layouts show again that long paths through weak gates
move by several tenths of a nanosecond from one layout to the next, so the
release keeps release-1.3's layout and repairs its last misses by ECO.
