..
   ==========================================================================
   mut3.rst : tests for mutant survivors 15 and 110
   ==========================================================================

=========================
Run mut3
=========================

Run mut3 answers the two survivors that run mut2 and run full3 left: the
TAG decoder horizon sum carry at seconds bit 13 stuck at 0 (survivor 15)
and the scan_slot clear in Word1 stuck at 0 (survivor 110). The RTL was not
changed. The mutant check of the sign-off command was not run again, so both
rows still stand as survivors in its terms.

Survivor 15
===========

The horizon sum carries into the seconds only when the local ticks taken at
Word1 are at least 13,238,272, and the mutant shows only when the local
seconds have bit 13 set. A new bench run (``+test=horizon``, in
tb/vigor_mfe_horizon.svh) sets the time to 0x12345 s, runs ref_clk at 2 ps
until tick 13,240,000 and then sends two bare AF packets at the real
ref_clk period. The first is released 0.1 s ahead and must be admitted. The
second is released 0.25 s ahead and must be counted in FRAME_FAR.

The same one-bit change was applied to a copy of the RTL, as a second carry
module used only by u_horizon_sum, and both were run with the bench's kit
cell models::

   RTL      TIME_TICKS 13240031, BENCH PASS, walltime 223.314 s
   mutant   SLOT_STATE ... reads 0 (00000000), expected 2
            FRAME_FAR after a frame within the horizon reads 1 (00000001), expected 0
            BENCH FAIL 3 errors, walltime 219.161 s

The run kills the mutant but does not fit the bench's time budget. A
million ref_clk cycles with the other clocks nearly idle took 16.7 s, about
8 us for each simulation step, and 13.24 million cycles are needed. A
shorter ref_clk period does not help, since the cost is per step. A harness
around vigor_tag_decoder alone would not see the mutant either, because the
mutant run builds the mutated design as one flattened dut and takes the
other modules from the RTL as written. The run is therefore not in the
bench's plusargs.

Survivor 110
============

The proof of run mut2 is now a script (``make proof-scan-slot``, in
tests/proofs/scan_slot_idle.sh). It adds the invariant below to a copy of
the TAG decoder, removes the Word1 clear in a second copy, and proves both
by temporal induction in Yosys from a zero start. With the invariant
holding, the index is already zero in Word1, so the clear is redundant and
the mutant has the same state sequence as the design::

   always_comb assert (!rst_n || phase == Sums || scan_slot == 3'd0);

The target fails unless both proofs end in a proven induction step with the
assertion imported. It was seen to fail on two bad inputs, given through
PROOF_RTL. The proof runs are listed below.

.. table:: Proof runs

   ================================ ============================================ =========
   Input                            Result                                       Time
   ================================ ============================================ =========
   RTL as written                   proven, induction length 1                   under 1 s
   RTL without the Word1 clear      proven, induction length 1                   under 1 s
   scan_slot reset to 1             model found for base case, target fails      2 s
   Sums left at scan_slot 6         maximum of 20 steps reached, target fails    49 s
   ================================ ============================================ =========

Bench check
===========

``signoff run --only bench`` on the working tree failed in workload,
reconfig, stall and the new move run, on CIF words of case files that were
being regenerated at the same time. The other runs passed. Workload,
reconfig and stall were then run with the bench binary of this change on
the committed case files (``+cases``), and all three passed (40.5 s,
21.9 s and 8.3 s). The gate-level runs and the mutant check were not run.

The survivors are summarized in the following table.

.. table:: Survivors after run mut3

   ============================================= ==================================== ==================
   Mutant                                        Test added                           Now caught
   ============================================= ==================================== ==================
   TAG decoder horizon sum, seconds bit 13       test=horizon, 223 s, not in the      no
   carry stuck at 0                              plusargs
   TAG decoder scan_slot clear stuck at 0        make proof-scan-slot                 no, proved
                                                                                      redundant
   ============================================= ==================================== ==================
