..
   ==========================================================================
   mut2.rst : first mutant run and the tests it called for
   ==========================================================================

=========================
Run mut2
=========================

The sign-off command's mutant check (``signoff run --only mutants``) on
commit 3bab3cd passed both bars, with seven survivors::

   PASS  mutants      2 of 2 items passed, 976 s

An earlier attempt (run mut1) had stopped before drawing any mutant: the
workload run failed on the design as Yosys reads it. A write at a variable
byte position in the TAG decoder became a shift with a negative offset in
the Verilog that Yosys writes, which Verilator reads as offset zero, so every
slot word kept only its first byte. The writes were changed to constant byte
lanes.

Each survivor was given a test, checked by applying the same one-bit change
to a copy of the RTL and running the bench on it.

.. table:: Survivors

   ============================================= ==================================== ===============
   Mutant                                        Test added                           Now caught
   ============================================= ==================================== ===============
   encoder desc_scid bit 5 stuck at 0            SubChIds 39 and 63 in test=fragments yes
   TAG decoder horizon sum, seconds bit 13       TIME_SET with bit 13 set, release    no
   carry stuck at 0                              times carrying into the next second
   RB2 write enable inverted                     all eight slots filled in            yes
                                                 test=reconfig, a ninth frame finds
                                                 no slot
   parser config room, valid term stuck          config FIFO filled behind a blocked  yes
                                                 reply path
   release, earlier-ticks compare stuck at 0     two buffered frames out of order     yes
                                                 before the first release
   encoder out_first update stuck at 1           stall on the last words of a frame   yes
   TAG decoder scan_slot clear stuck at 0        none possible                        no
   ============================================= ==================================== ===============

The horizon carry needs local ticks past 13,238,272 (0.81 s after a pps),
which is about 49 s of simulation at the bench's speed, beyond the bench's
time budget. It stays a survivor.

The scan_slot mutant changes no output. The slot index only moves in the
duplicate-scan phase, which it leaves by wrapping from 7 to 0, so it is
already zero wherever the mutated line would clear it. An induction proof in
Yosys (sat -tempinduct) showed that the index is zero outside that phase in
both the original and the mutated TAG decoder. The sign-off command's own
proof had not decided it in its time.
