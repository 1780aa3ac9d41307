..
   ==========================================================================
   runs.rst : table of flow runs
   ==========================================================================

=========================
Vigor-MFE runs
=========================

Each row is one run of the flow from a clean build folder. Slack is at the
slow corner with 5% OCV and the clock uncertainties, with placement
parasitics until routing. Hold is the worst hold slack of any clock.
Overflow is the global router's, DRC the detailed router's marker count.
Area is the standard-cell area of the stage's database.

.. table:: Runs

   ========= ========= ========== ============== =============== ========= ========= ====== ============
   Run       Commit    Stage      WNS core/net   TNS core/net    Hold      Overflow  DRC    Cell area
                                  (ns)           (ns)            (ns)                         (mm2)
   ========= ========= ========== ============== =============== ========= ========= ====== ============
   place-01  a2bb337   placement  -12.24/-11.32  -7560/-4672     -0.386    n/a       n/a    1.29
   place-02  88f0dac   placement  -4.91/+0.28    -1893/0         -0.414    n/a       n/a    1.31
   place-03  fd692db   placement  +0.19/-0.20    0/-1.5          -0.396    n/a       n/a    1.29
   route1    3bab3cd   GDS        +0.042 (all)   0               -0.030    0         0      1.44
   route2    99447fb   GDS        +0.184 (all)   0               -0.037    0         0      1.44
   place-04  551e0b2   clock tree +0.130/+0.095  0               +0.050    n/a       n/a    1.29
   route3    551e0b2   GDS, ECO   -0.306 (all)   -6.812          -0.094    0         0      1.45
   route4    b182995   GDS        -0.250 (all)   -3.493          -0.067    0         0      1.46
   place-05  3bab3cd+  global rt. +0.03/+0.01    0               +0.051    0         n/a    1.43
   place-06  3bab3cd+  clock tree +0.00/+0.77    0               +0.050    n/a       n/a    1.40
   place-07  3bab3cd+  global rt. +0.06/+0.28    0               +0.050    0         n/a    1.42
   route5    061aaa5   route      -0.429/+0.965  -0.456/0        -0.112    0         0      1.51
   route6    f4e8b59   global rt. -0.198/+0.111  -0.217/0        +0.028    0         n/a    1.50
   release   309b4d1   GDS        -0.988/+0.996  -3.572/0        -0.071    0         0      1.57
   route7    309b4d1+  global rt. -0.038/+1.168  -0.038/0        +0.110    0         n/a    1.61
   route8    2c784be   clock tree -0.502/+1.409  -2.052/0        +0.148    n/a       n/a    n/a
   route9    2c784be+  clock tree -0.523/+1.409  -2.139/0        +0.148    n/a       n/a    n/a
   rel-1.1   dc32c43   GDS        +0.345/+1.917  0/0             +0.040    0         0      1.61
   rel-1.2   7b5f373   GDS        -0.037/+1.879  -0.037/0        +0.006    0         0      1.61
   route10   f717dc6+  GDS        -0.281/+1.874  -0.281/0        +0.002    0         0      n/a
   route11   a279231+  GDS        -0.366/+1.404  -1.320/0        -0.009    0         0      1.61
   rel-1.3   30eed63   GDS        +0.549/+1.642  0/0             -0.031    0         0      1.62
   eco3      3a603a8   ECO, final +0.550/+1.642  0/0             +0.039    n/a       0      1.62
   rel-1.4   3a603a8   GDS, ECO   +0.550/+1.642  0/0             +0.039    0         0      1.62
   cts1      83767cb+  clock tree n/a            n/a             n/a       n/a       n/a    n/a
   cts2      83767cb+  clock tree n/a            n/a             n/a       n/a       n/a    n/a
   cts3      83767cb+  clock tree +0.022/+0.568  0/0             +0.379    n/a       n/a    n/a
   route12   497c9c8   route, ECO +0.472/+0.953  0/0             +0.040    0         0      n/a
   eco4      be40dae   ECO, GDS   +0.550/+1.642  0/0             +0.039    n/a       0      1.62
   cts4      946411d+  clock tree n/a            n/a             n/a       n/a       n/a    n/a
   release6  946411d   GDS, ECO   +0.550/+1.642  0/0             +0.039    0         0      1.62
   edge1     c1b4f4b+  clock tree n/a            n/a             n/a       n/a       n/a    n/a
   lift1     c6e49a9   ECO, GDS   +0.550/+1.642  0/0             +0.058    n/a       0      1.62
   release7  c6e49a9   GDS, ECO   +0.550/+1.642  0/0             +0.058    0         0      1.62
   cts5      948f084+  clock tree n/a            n/a             n/a       n/a       n/a    n/a
   release8  3901fb3   route, ECO +0.408/+1.545  0/0             +0.009    0         0      1.62
   cts6      59a9f67   clock tree +0.003/+0.298  0/0             +0.148    n/a       n/a    n/a
   release10 59a9f67   route, ECO +0.076/+1.673  0/0             +0.080    0         0      1.61
   release11 cc0d0c8   GDS, ECO   +0.095 (all)   0               +0.049    0         0      1.61
   release12 e6a240d   GDS, ECO   +0.081 (all)   0               +0.081    0         0      1.61
   diode1    d2d89c7   global rt. -0.017/+0.576  -0.017/0        +0.389    0         n/a    n/a
   release13 f3b787e   GDS, ECO   +0.719 (all)   0               +0.083    0         0      1.64
   ========= ========= ========== ============== =============== ========= ========= ====== ============

Records of the runs that decided something are in this folder, one file a
run. From route1 on, slack is the sign-off command's, with extracted
parasitics, and hold includes removal in the shift mode. place-04 was
stopped after the clock tree and gives the tree stage's estimate. route3
carries uncommitted ECO changes on top of 551e0b2 and its slack is that of
an open layout (see its record). place-05 to place-07 were trials on the
placement of commit 3bab3cd's RTL with the flow changes that commit 061aaa5
took in (build folders fp1 to fp3). route5's slack is the flow's own on
extracted parasitics; its final stage stopped on one antenna net. route6 was
judged at global route, with the flow's estimate. release is run
release-1.0, with the sign-off command's slack (setup on core_clk, net_clk
from the flow's final report). route7 is a trial with uncommitted changes on
top of 309b4d1 that times the slow corner with the sign-off capacitance.

route8 to release-1.2 time each corner with the sign-off capacitance
factors (slow x1.12, fast x0.88), so their tree-stage figures read lower
than the earlier rows'. route8 was stopped at global route, where the port
hold repair overflowed an integer on an unconstrained port (fixed in
dc32c43); its tree stage is the one that release-1.1 rebuilt. route9 is a
trial at the tree stage with one buffer level below small clock gates
(runs/route9.rst). rel-1.1 and rel-1.2 are the runs release-1.1 and
release-1.2 (runs/release-1.1.rst): setup is the sign-off command's on
core_clk (net_clk from the flow's final report) and hold is the worst of
any clock, the sign-off command's for release-1.1 and the flow's for
release-1.2. route10 is a trial with a 200 um far-register reach and a
0.1 ns setup margin (runs/route10.rst); its setup is the sign-off
command's, its hold the flow's. From route11 on the TAG decoder's duplicate
search is registered and the reach is 200 um. route11 is a trial with a
0.1 ns setup margin at six threads, and rel-1.3 is run release-1.3
(runs/release-1.3.rst); both give the flow's final figures, which equal
the sign-off command's. eco3 is the ECO stage on rel-1.3's routed layout
(runs/eco3.rst), with the flow's final figures after it; its DRC column
counts the router's markers on rerouted nets. rel-1.4 is run release-1.4
(runs/release-1.4.rst), the first with the ECO stage in the chain; its
setup and hold are the sign-off command's (SIGNOFF PASS).

cts1 to cts3 are trials of the tree stage on release-1.4's placement
(runs/cts3.rst): cts1 and cts2 stopped at the tree report, ahead of
repair, and cts3 gives the tree stage's slack after repair, on the
placement estimate.
route12 is the whole flow with cts3's branch balance in the tree stage
(runs/route12.rst); it stopped in the ECO stage on one antenna net, and
gives the ECO's own figures after its route (net_clk from global route).
eco4 is make signoff on release-1.4's build folder with the ECO stage's
clock padding (runs/eco4.rst); its setup and hold are the flow's final
figures, and its DRC column counts the router's markers on rerouted nets.
cts4 is a trial of the tree stage on release-1.4's placement without the
clock gates' insertion delay, stopped at the tree report
(runs/cts4.rst). release6 is one whole make signoff from an empty build
folder at 946411d (runs/release6.rst); it built eco4's layout byte for
byte, and its setup and hold are the sign-off command's (SIGNOFF PASS). edge1 is a
trial of the scan_clk pin beside core_clk, stopped in global routing after
the tree report (runs/edge1.rst); its changes were not taken in. lift1 is
make final and make signoff at c6e49a9 on a copy of release6's build
folder, which rebuilt only the ECO stage and what follows it, with the ECO
stage's moves of late clock branches. release7 is one whole make signoff
from an empty build folder at c6e49a9 (runs/release7.rst); it built
lift1's layout byte for byte. margins1 is make repair-margins at f2ced77 on
release7's build folder, which measures the global-route estimate against
extraction and changes no database (runs/margins1.rst); it has no row.
ant1 and ant2 are the ECO stage's route and antenna steps at 1aee7fb and
d404067 on route12's layout, rebuilt to its ECO repair at 497c9c8
(runs/ant1.rst); ant1 stopped on nine nets without wires, ant2 ended clean.
They have no row, since no final stage followed. repro10 is make gds at
d404067 on a copy of release7's build folder, which reran the ECO stage and
what follows it and gave release7's layout byte for byte; it has no row.
cts5 is two trials of the tree stage on release8's placement with a step
that takes out some of the tree builder's delay buffers, stopped after the
tree report (runs/cts5.rst); the step was not taken in. release8 is make
gds views from an empty build folder at 3901fb3, the repaired RTL
(runs/release8.rst); it stopped in the ECO stage's antenna step on a clock
trunk, and its figures are the ECO's own on the routed layout before the
ECO, with the cell area of that layout.
cts6 is make cts at ca1d877 (the tree stage of 59a9f67) on a copy of
release8's placement, after two trials (runs/cts6.rst). Its tree stage copies clock gates whose registers
spread widely, takes out the tree builder's delay buffers and pads early
branches from the timer's latencies. Its figures are the tree stage's
after repair, with hold at the fast corner.
eco5 is make gds views at cf5a0fa on a copy of release8's build folder,
which reran the ECO stage with unwired clock trunks routed again; it
stopped in the antenna step on nine router markers (runs/eco5.rst), so it
has no row.
release10 is make signoff at 59a9f67 on a copy of release8's build folder
up to placement, whose stamps equal that commit's (runs/release10.rst); it
stopped in the ECO stage's antenna step on 50 spacing markers.
Its figures are the ECO stage's own on the routed layout before the ECO,
with the cell area of that layout, as for release8.
release11 is release10's build folder with its ECO stage finished at
cc0d0c8 (the antenna step run by hand from release10's checkpoint) and
the whole sign-off after it (runs/release11.rst): SIGNOFF FAIL on one LVS
short, and the own clock check misses 0.6 ns of skew (0.655 ns). Run
repro11, make of the ECO stage from release10's routed layout at the same
commit, gave the same final layout byte for byte, so it has no row of its
own. Its slack is the sign-off command's.
release12 is make gds views and the targets of make signoff on a copy of
release10's build folder at e6a240d, which reran the ECO stage without
moves of late branches and the final stage with cuts at the minimum
spacing moved apart (runs/release12.rst): SIGNOFF PASS with 28 checks,
and every own check passes. Its slack is the sign-off command's.
diode1 is the first global route with diodes at the SRAM pins, at
d2d89c7, from the tree stage that release13 went on with; it left 48 pins
or gates without a diode in reach and was stopped in detailed routing.
release13 is make signoff from an empty build folder at f3b787e, with
its global route redone at 6d78b78 and its ECO stage redone at f3b787e
(runs/release13.rst): SIGNOFF PASS with 29 checks, every own clock,
layout, scan and view check passes, and the strict antenna count fails on
one logic input at 200.4. Its slack is the sign-off command's.
