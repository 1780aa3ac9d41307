..
   ==========================================================================
   margins1.rst : the global-route repair margins against extraction
   ==========================================================================

=========================
Run margins1
=========================

``make repair-margins FLOW_OUT=build/flow MARGIN_SIGNOFF=build/signoff/vigor_mfe``
at commit f2ced77 on run release7's build folder: the global-route database 7_groute, the routed
database 8_route with the flow's extraction, the final layout's
extraction and the sign-off command's parasitics of release7. The run
changes no database. It took 2 minutes.

Question
========

Slew and capacitance are repaired at global route with margins of 60% on
the global-route estimate, and the ECO stage repairs them again on the
extracted layout with margins of 20%. Since the ECO stage is in the chain,
the global-route margins are set from the measured change from the
estimate to extraction, and the flow's extraction from the sign-off
command's figures.

Method
======

``flow/scripts/margins.tcl`` lists each signal net driven by a cell, with
its load and its worst slew at the slow corner (sign-off capacitance factor
included), once on 7_groute with the global-route estimate that its repair
used and once on 8_route with the flow's extraction, before the ECO stage.
``flow/scripts/margins.py`` reads both lists and the slow-corner Liberty
files of the cells and macros, takes each net's limits from the Liberty
(capacitance at the driver, transition the lowest over the net's pins),
and forms the ratio of extracted to estimated value over the nets
estimated at 20% of a limit or more, the nets that a margin up to 80% can
bind. A net that the repair leaves at its bound, (1 - margin) of its limit,
stays under the ECO stage's threshold (80% of the limit) after extraction
while ratio x (1 - margin) <= 0.8. The margin that the measurement gives is
the one that holds this at the 99th percentile of the ratio, rounded up
to 5%; the script fails if the flow's margin is lower. It then compares
each net's total capacitance in the flow's extraction of 9_final with the
sign-off command's SPEF of the same layout, at both corners.

Result
======

.. table:: Extracted over estimated, release7 (make repair-margins)

   ============ ======= ======== ======== ======== ======== ======== ========
   Figure       Nets    Median   90th     99th     99.9th   Highest  Margin
   ============ ======= ======== ======== ======== ======== ======== ========
   capacitance  2,067   0.881    1.300    1.863    2.226    2.421    57.1% -> 60%
   slew         1,942   0.930    1.433    1.977    2.335    2.508    59.5% -> 60%
   ============ ======= ======== ======== ======== ======== ======== ========

.. table:: Nets at the bound that would pass the limit or the ECO threshold, by margin

   ======== ================ ================= ================ =================
   Margin   Cap over limit   Cap over ECO      Slew over limit  Slew over ECO
   ======== ================ ================= ================ =================
   40%      59               185               91               260
   50%      10               75                14               114
   55%      3                34                7                56
   60%      0                10                1                14
   ======== ================ ================= ================ =================

The ratio does not narrow with the estimate's share of the limit: over the
474 nets estimated at 30 to 40% of their capacitance limit, the nets that a
60% margin binds, the 99th percentile was 1.891. On release7's routed
layout no net was over a limit before the ECO stage and one was over its
threshold, for each of capacitance and slew. The highest ratios are on
nets that the global route estimated at 20 to 30% of their limit
(acc_bmask[0], 2.421 on capacitance; _037308_, 2.508 on slew).

The flow's extraction of 9_final and the sign-off command's parasitics of
release7 hold the same 77,630 nets at both corners, with 0.000% largest
difference of total capacitance: the two SPEF files are equal but for
their dates.

Decision
========

The measurement gives 60% for both, the flow's setting, which therefore
stands and gives no cell area back. At 60% the global-route repair of
release7 inserted 1,421 buffers in 1,016 nets and resized 263 cells, +0.5%
of cell area at that step (log 7_groute.log). At 50% the same ratios would
leave about 75 to 114 nets for the ECO stage to repair and reroute, and
10 to 14 over their limits until it did.

Checks of the script
====================

Each of these bad inputs stopped the script with an error, exit code 1:

- the estimate list with its header's slew margin set to 50: "the flow's
  repair margin lies below the measured one for slew";
- the extracted list cut after 40,000 lines: "the lists share 39999 nets
  of 74047 and 39999: not the same layout, or a list cut short";
- the extracted list cut in the middle of a line: "no Liberty pin
  sg13g2_sdfrbp_1/RES";
- the sign-off SPEF without its C_UNIT line: "no C_UNIT or no net";
- a Liberty file that does not exist: "cannot read /nonexistent.lib".
