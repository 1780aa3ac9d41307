..
   ==========================================================================
   mut4.rst : function checks after interleaving by sub-channel
   ==========================================================================

=========================
Run mut4
=========================

Run mut4 repeats the function checks of the sign-off command on the RTL of
commit 89c988c, which interleaves each sub-channel on its own (review
finding 20). The RTL was not changed. The checks were run on commit 061aaa5,
whose RTL, bench and cases equal those of 89c988c, with three threads::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        18 of 18 items passed, 176 s
         note: the runs took 128 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 186 s
   PASS  mutants      2 of 2 items passed, 1200 s

The draw over all modules caught 29 of 30 mutants (20 failed a run, 9 hung),
and the draw in control logic 19 of 20 (14 failed, 5 hung). Three mutants
were replaced as equivalent. Both bars were met. Two survived:

- 15, the TAG decoder horizon sum carry at seconds bit 13 stuck at 0, already
  answered by run mut3 with a run outside the bench budget
- 96, in the encoder, the load of ``muted`` in ST_IDLE enabled in every idle
  cycle instead of only with start_valid

Survivor 96
===========

The mutant is redundant. ``muted`` is read only as source_zero and
source_fib of the codeword engine, which samples them only at a codeword
start, in ST_FIC_START or ST_SUB_START. The encoder leaves ST_IDLE only with
start_valid, where both versions load start_muted, and ``muted`` is written
in no other state. No bench run can tell the two apart, so no test was
added.

This is proved in Yosys by temporal induction from a zero start, by
``make proof-encoder-muted`` (tests/proofs/encoder_muted_idle.sh, in CI),
on a copy of the encoder made at run time. A shadow register loads start_muted
in every ST_IDLE cycle as the mutant does, and the assertion below must
hold. The table, profile and codeword instances were cut to free outputs,
which can only add behaviour::

   always_comb assert (!rst_n || state == ST_IDLE || muted_shadow == muted);

.. table:: Proof runs for survivor 96

   ======================================== ==================================== =========
   Input                                    Result                               Time
   ======================================== ==================================== =========
   Shadow loaded in ST_IDLE (the mutant)    proven, induction length 1           under 1 s
   Shadow loaded in every cycle             induction fails, target fails        under 1 s
   ======================================== ==================================== =========

The committed script was also seen to fail on a bad input: with the idle
load of ``muted`` replaced by a constant 0 in a copy of the RTL, the base
case fails. The survivor still stands in the sign-off command's terms,
whose mutant check passes its bars with it.

Move case
=========

The coverage list showed that no run held the encoder in ST_FIC_START on
table_hold (vigor_encoder.sv line 237, else branch). The table_hold handshake
(review finding 26) was therefore never exercised at the top level. The move
case (``+test=reconfig +next=move``) now has 17 more frames after its
first 32:

- frame 32 with 64 sub-channels of 4 CUs, SubChId 6 back after 17 frames
  away and SubChId 63 ending at CU 863
- frame 33 with no stream, which falls due while frame 32 is still being
  coded, so the encoder reaches its table pass while the interleaver is busy
- frames 34 to 48 in a third layout that takes the bits of both, with
  SubChId 63 ending at CU 863 again

The bench was built with the kit's cell models on copies of the RTL. The
hold cycles were counted by a probe in a copy of the bench. The mutant ties
table_hold low at the encoder, and its interleaver has the assertions
removed, as in the mutant check. The last row is a draft of the case in
which frame 33 has the third layout, run with the assertions kept::

   RTL, extended case        BENCH PASS, 124 cycles held on table_hold
   mutant, extended case     59472 of 88200 CIF words out by tick 1294336
                             FRAMES_STALE reads 14, expected 0
                             BENCH FAIL 4 errors, walltime 351 s
   mutant, without frame 33  BENCH PASS

With the assertions kept, the mutant fails at once on table_while_idle. The
other cases are byte-identical after regeneration, and the model's
self-test passes (34 of 34).

Unit bench
==========

The interleaver's unit bench (tests/unit/vigor_time_interleaver_tb.sh) had
no table pass and waited forever for CIF words. It now sends one pass of 64
entries ahead of each frame once busy is low, with four sub-channels that
tile the CIF, so the expected words are unchanged. A run with no word on
the CIF port for 20,000 cycles ends in BENCH FAIL::

   RTL                             BENCH PASS, 37 frames, 38 table passes
                                   FIGURE interleaver_two_frames_cycles 8132
   history_valid with > for >=     frame 1 word 72: got 00000000, expected 00000080
   bench copy with no table pass   no CIF word for 20000 cycles, BENCH FAIL time-out

Bench time
==========

``signoff run --only design,bench,coverage`` with the new case passed, and
the coverage list lost encoder lines 191 and 237. The run times are given
in the next table. They were taken with three runs in parallel on a shared
machine. The bench was already over its 40 s budget before this change,
and the longer move case adds about 6 s.

.. table:: Bench run times (s)

   ============================ ========== ==========
   Run                          Before     After
   ============================ ========== ==========
   test=workload                25.4       25.2
   test=reconfig +next=move     25.5       31.6
   test=mute                    13.0       12.9
   test=errors                  29.7       29.9
   test=fragments               17.5       17.7
   test=config                  0.5        0.5
   test=stall                   5.2        5.2
   test=reset_core              1.8        1.8
   test=reset_net               1.8        1.8
   test=reset_ref               4.5        4.5
   test=reset_all +seed=7       1.8        1.8
   test=reset_sweep             1.6        1.6
   All runs                     128        135
   ============================ ========== ==========

Open items
==========

Review finding 30 also asks for a muted frame after the change and a core
reset with history in the move case. A muted frame needs 24 ms of local time
with no frame, about 60 s of simulation at the move case's real ref_clk
period, and was not added. A core reset inside a case needs the bench to
restart the model's history, and was not added either. The gate-level
runs were not run.

The mutant check was run again with the extended case (``signoff run
--only mutants``, 1,134 s). It drew the same mutants and gave the same
verdicts, with survivors 15 and 96.
