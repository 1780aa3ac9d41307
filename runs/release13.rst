..
   ==========================================================================
   release13.rst : diodes at the SRAMs, strict antenna count
   ==========================================================================

=========================
Run release13
=========================

Release12's GDS broke the technology LEF's cumulative antenna ratio of 200
on three nets into the time interleaver's SRAMs, counted on the GDS with
the metal and gates inside the SRAMs and with a driver or diode counted
only from the metal that joins it:

.. table:: Release12 nets over the ratio (count on release12's GDS)

   ======================================== ======== ====== ========
   SRAM pin                                 Net      Ratio  Layer
   ======================================== ======== ====== ========
   u_time_interleaver.TI0.u_macro/A_ADDR[10] net6518  248    Metal3
   u_time_interleaver.TI1.u_macro/A_ADDR[4]  net6498  228    Metal4
   u_time_interleaver.TI1.u_macro/A_ADDR[5]  net6492  223    Metal4
   ======================================== ======== ====== ========

Sign-off's antenna check reads an SRAM pin only through its LEF values
and passed all three. The kit's antenna deck passes most such nets, since
it counts a driver that only a higher metal joins.

Change
======

Commit d2d89c7 gives every SRAM input a diode of its own on its net, in
one of the first three rows outside the 40 um halo straight out from the
pin, and every gate on a net that an SRAM output drives a diode beside the
gate. The global-route stage adds them before the route and again ahead
of antenna repair, for pins that a repair buffer moved to a new net.
``make check-antennas`` makes the strict count on the GDS with a run-time
copy of the kit's antenna deck, and ``make signoff`` runs it beside the
sign-off command. On a layout made to break the ratio (one gate at 308.3
on Metal1) it fails and names that gate, which ``make ci`` checks.

Run diode1, the first global route at d2d89c7, left 48 targets whose
nearest free diode lay 85 to 112.5 um from the pin (72.5 um beyond the
halo, most at FS1 in the channel) or 49.1 um from the gate, against a
reach of 45 and 30 um. It was stopped in detailed routing. Commit 6d78b78
sets the reach to 90 um beyond the halo and 60 um.

The first ECO at 6d78b78 added 16 diodes after its repair. Its repair had
split bit-mask nets of the time interleaver into fanout buffers, and six
of those ended at fanouts of 9 and 10 against the limit of 8::

   repair  placed=46 diodes=16 touched=54 ...
   after   ... slew=0 cap=0 fanout=6 setup_slow=0.719 hold_slow=0.258 ...

Commit f3b787e adds a diode in the ECO only where a pin has neither a
diode nor its net's driver within reach, since the count takes a driver's
output diffusion like a diode's, and never past the fanout limit. The ECO
stage and everything after it were redone.

Stages
======

``make cts`` at 623b9ae from an empty build folder (every stage up to the
tree is the same at f3b787e), then ``make signoff SIGNOFF_FLAGS=--record``.

.. table:: Stage times (build/flow/reports/runtimes.txt)

   ============ ========= ============
   Stage        Time (s)  Memory (GB)
   ============ ========= ============
   synthesis    32        0.6
   placement    73        1.0
   clock tree   566       2.0
   global route 684       2.8
   route        1,441     6.3
   ECO repair   817       7.3
   ECO route    1,427     6.3
   final        173       3.4
   ============ ========= ============

The global-route stage added 3,164 diodes (2,588 at SRAM inputs, 576 at
gates on SRAM outputs, 17,222 um2) and 416 more ahead of antenna repair
(106 and 310, 2,264 um2), and left no target uncovered. Global route ended
with setup -0.017 ns on the estimate, and detailed routing gave 27 diodes
in one antenna round and ended with no marker. The ECO stage's lines
(build/flow/reports/8_eco_steps.txt)::

   before   slew=0 cap=0 fanout=24 setup_slow=0.706 hold_slow=0.263 setup_fast=3.358 hold_fast=0.085
   repair   placed=30 diodes=0 held_diodes=0 touched=54 trial_markers=34 held_markers=463 blockers=19
   after    rerouted=73 rewired=70 stray=0 markers=0 held_markers=463 antennas=0 opens=0 slew=0 cap=0 fanout=0 setup_slow=0.719 hold_slow=0.258 setup_fast=3.358 hold_fast=0.083

The 24 fanout misses before the ECO are nets that the second round of
diodes took over the limit. The ECO's repair split them.

Result
======

``SIGNOFF PASS vigor_mfe: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. ``make signoff`` ended with an error, because
the strict antenna count failed. Every other own check passed.

.. table:: Sign-off command (runs/signoff.csv, build/signoff/vigor_mfe)

   ============ ===============================================================
   Check        Result
   ============ ===============================================================
   slack        PASS, setup +0.719 ns (func, slow, u_tag_decoder.first to RB0
                write data), hold +0.086 ns (func, fast) and +0.083 ns
                (shift, fast); recovery +3.144 ns, removal +0.372 ns at worst
   clocks       PASS, clock slew 140.0 ps (limit 150, typical); port-register
                skew core_clk 0.147, net_clk 0.146, scan_clk 0.259 ns (slow)
   ir           PASS, VDD 0.112%, VSS 0.099%
   electrical   PASS, 0 slew, capacitance or fanout misses
   antenna      PASS, 0 nets
   lvs          PASS, 11 of 11 items, 0 opens, 0 shorts (1,308 s)
   drc          PASS, 3 of 3 items, main and extra rules (3,506 s)
   coverage     PASS, 96.7% of lines, 96.0% of branches
   mutants      PASS, 96.7% (all) and 95.0% (control); survivors 15 and 96
   power        PASS, 55.0 mW (workload, typical corner)
   goals        PASS, release latency 4, codeword 15,878 lane cycles
   every other  PASS (29 checks in all)
   ============ ===============================================================

Setup rose from release12's +0.081 ns to +0.719 ns on the same RTL, with
another path binding. The layout was rebuilt from synthesis, and the
diodes changed placement and routing from global route on.

.. table:: Own checks on the final layout

   ================================ ====== =========================================
   Check                            State  Figure
   ================================ ====== =========================================
   core_clk insertion               PASS   2.524 ns (limit 2.7), mean 2.226
   core_clk skew                    PASS   0.520 ns (2.004 to 2.524), limit 0.6
   scan_clk insertion               PASS   2.599 ns
   scan_clk skew                    PASS   0.563 ns (2.036 to 2.599)
   net_clk, ref_clk                 PASS   1.118 and 1.377 ns, skew 0.169 and 0.228
   macro schedule                   PASS   1.005 to 1.142 ns against 1.076, -0.071
   utilization                      PASS   55.42%
   hold buffers                     PASS   4.17% of cell area
   TopMetal2                        PASS   0 shapes
   SRAM diodes                      PASS   0 of 3,164 targets uncovered
   strict antenna count             FAIL   one input at 200.4 (Metal4)
   scan shift (final netlist)       PASS   8 chains, 3,770 shift cycles
   four-state reset (xcheck)        PASS
   views read back                  PASS
   ================================ ====== =========================================

The strict count's summary (build/flow/antenna/antenna.txt)::

   # strict antenna count: 2 gates marked, from build/flow/antenna/antenna.lyrdb
   # rule, cumulative ratio at that layer, highest cumulative ratio, cell, gate
   Ant.b_Metal4          200.4 worst    200.4  vigor_mfe polygon: (720.15,1544.37;720.15,1545.49;720.28,1545.49;720.28,1544.37)
   Ant.b_Metal4          200.4 worst    200.4  vigor_mfe polygon: (720.15,1542.85;720.15,1543.59;720.28,1543.59;720.28,1542.85)

The count took 13 minutes on four threads. It marks the two gates of
input B of nand3 _066279_ at (720.2, 1544.0) um, on net _009292_ from nor2 _062631_, at a cumulative ratio of
200.4 on Metal4. It is a logic net, and no SRAM net is marked.
check_antennas reads the same pin at a cumulative ratio of 199.81 on
Metal4 (``check_antennas -net _009292_ -verbose`` on 9_final.odb), 0.19
under the limit. The route stage's antenna rounds after detailed routing
give diodes only to nets over the ratio, with no margin, so this net got
none. The same gate read 200.4 in a GDS of the routed layout before the
ECO (streamed by hand from 8_route.def) and in the first ECO's GDS.

Open
====

The strict antenna count fails on that one input, and signoff/pending
lists it. A diode there needs antenna repair with a margin after detailed
routing, or a step that reads the count's markers, and then another GDS
and sign-off run. ``signoff run
--release`` was not run on this build.
