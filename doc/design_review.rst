..
   ==========================================================================
   design_review.rst : review findings of the plan and their cover
   ==========================================================================

=========================
Vigor-MFE design review
=========================

The plan was reviewed against the requirements by reviewers who had no part
in it. Each finding below gives the failing case, its severity, the fix now
in the plan or the reason for none, and the test or run that covers it. Runs
are named by their bench plusarg (``test=NAME``). Findings 17 to 22 come
from a second review of the plan. Findings 23 to 31 come from a review of
the sub-channel interleaving plan, and findings 32 to 36 from a review of
the TAG decoder's registered duplicate search (specification, section 6).

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - Clock groups between the asynchronous clocks act as full false paths,
       so the Gray pointers, FIFO words and time snapshot are left untimed.
     - Serious
     - No clock groups. Each crossing gets set_max_delay
       -ignore_clock_latency and set_false_path -hold.
     - Sign-off checks constrained and exceptions in func.
   * - 2
     - A sub-channel table written by configuration switches at decode time,
       so queued frames are coded with a later table and a resized
       sub-channel overwrites its neighbour.
     - Serious
     - The slot holds each stream's SCID, SAD, TPL and length, and the
       encoder loads the table from the released frame at its start.
     - test=reconfig, every CIF against the model.
   * - 3
     - A reset of one domain cuts packets between domains: bytes accepted
       into a FIFO side in reset are lost, and a reply is cut in half.
     - Serious
     - edi_tready is low while either FIFO side is in reset, writers drop
       the rest of a packet, readers wait for a packet start, and
       vigor_reply_tx sends a reply only when it holds all of it.
     - The reset runs, each reset alone mid-fragment and mid-reply with a
       port access in the first cycle after it.
   * - 4
     - Configuration shares the data FIFO, so with invalid time or a far
       frame the slots fill, edi_tready falls and no configuration packet
       gets through to repair the cause.
     - Serious
     - Configuration has its own FIFO, data that finds no room is dropped
       and counted, admission needs valid time and a release time within
       192 ms, and NET_DELAY is limited.
     - test=stall, with local time invalid and then set while fragments
       keep arriving.
   * - 5
     - Yosys clockgate ties the gate's test enable low, so registers behind
       gates see no scan_clk edge in shift.
     - Serious
     - Every gate is instantiated through vigor_clock_gate with SCE on
       scan_en.
     - Scan shift simulation through every chain on the final netlist.
   * - 6
     - A lost or late frame leaves the interleaver one frame behind, so 16
       CIFs differ from every other transmitter.
     - Serious
     - vigor_release codes a muted frame when the next frame is not
       buffered 24 ms after the last release.
     - test=mute, the 16 CIFs after the missing frame.
   * - 7
     - The default clock tree misses the 2.7 ns insertion cap from a
       south-edge pin to sinks 3.6 mm away.
     - Serious
     - Metal5 trunk with a double-width rule, a matching clock-wire model,
       a level-by-level budget and the macro branch off the trunk.
     - Insertion-delay and skew-schedule scripts on the routed layout.
   * - 8
     - A drive-1 clock gate on a 64-bit read register gives about 1.1 ns of
       clock slew at the slow corner.
     - Serious
     - At most six pins a gate on a short net, or a buffer after the gate.
       Read registers have one gate a byte beside the DOUT pins.
     - Sign-off checks clocks and electrical.
   * - 9
     - Shift mode times functional crossings as scan_clk hold paths between
       trees of different latency.
     - Minor
     - The three trees are built to about the same latency, with scan_clk
       balanced to their muxes.
     - Sign-off slack in shift.
   * - 10
     - Each mode leaves the other mode's ports unconstrained.
     - Minor
     - In func the scan ports have a false path with its reason, and in
       shift every port is timed against scan_clk at 10 ns.
     - Sign-off check constrained in both modes.
   * - 11
     - A damaged duplicate fragment, flagged by edi_tuser at its end,
       overwrites a good copy.
     - Minor
     - A fragment is written only while its map bit is clear, and the bit
       is set at a clean end.
     - test=fragments, duplicate flagged by edi_tuser.
   * - 12
     - The last fragment of an unprotected packet lands at Findex times its
       own Plen.
     - Minor
     - The stride is the Plen of a non-final fragment.
     - test=fragments, FEC off with a short last fragment.
   * - 13
     - A pass over the sent bytes alone gives wrong syndromes when RSk is
       below 207.
     - Minor
     - Every pass runs all 255 positions with zeros at RSk to 206.
     - test=fragments, RSk below 207 with erasures.
   * - 14
     - The outline figures mixed die and core.
     - Minor
     - Core about 3,710 x 2,475 um, die about 3,780 x 2,520 um, set at RTL
       freeze.
     - Floorplan check in CI.
   * - 15
     - The macro hold figure was the address pin's, not the data pins'.
     - Minor
     - The macro clocks are scheduled at least 1.1 ns early.
     - Sign-off hold at both corners and the hold-buffer area script.
   * - 16
     - The CIF budget of 4.6 ns is 39.6% of core_clk.
     - Minor
     - The SDC uses 4.65 ns, which meets both.
     - Sign-off check sdc.
   * - 17
     - A network delay raised during traffic makes the buffered next frame
       miss its 24 ms deadline, so it is muted and every later frame too,
       or coded as well and the interleaver advances twice.
     - Serious
     - A muted frame is coded only when the next frame is not buffered. A
       buffered next frame is waited for past the deadline.
     - test=mute, delay raised by 1 ms with frames queued.
   * - 18
     - The CIF port does not show which CIF starts a transmission frame, so
       two sites group their CIFs differently after a reset.
     - Serious
     - cif_phase[1:0] carries the frame count modulo 4 on every word of an
       output frame, muted frames included.
     - Every run checks cif_phase against the model.
   * - 19
     - A reset of one domain clears registers of another domain
       asynchronously, near its clock edge.
     - Serious
     - The other domain's reset is brought in through a synchronizer and
       applied synchronously. The minimum reset length covers the delay.
     - The reset runs, resets at every cycle offset of a transfer between
       clocks.
   * - 20
     - Interleaving by CIF position, not by sub-channel, damages 15 frames
       of a sub-channel that moves to another address.
     - Serious
     - Each sub-channel is interleaved on its own. Bit o of a SubChId in
       frame R is bit o of the same SubChId in frame R - d(k), at that
       frame's start, and zero where it was absent or shorter. Rings keep
       d(k) + 1 frames, and the last 16 organisations and a CU owner map are
       kept in spare macro words.
     - test=reconfig +next=move, case move, in which sub-channels move,
       grow, shrink, appear and disappear, every CIF against the model.
   * - 21
     - A packet delivered twice takes a second slot, and both copies fall
       due together.
     - Serious
     - A frame with the count and timestamp of a buffered frame is dropped
       and counted.
     - test=errors, a duplicated packet.
   * - 22
     - A final fragment that arrives first cannot be placed, since the
       stride is not yet known.
     - Serious
     - The final fragment is placed to end at the store's last byte.
     - test=fragments, final fragment sent first.
   * - 23
     - The interface document still delays CIF bit i by d(i mod 16) frames,
       so a bench written from it expects the old CIFs after a move.
     - Serious
     - The sub-channel rule and its open cases are given once, in the
       interface document's coding section.
     - test=move and test=workload, every CIF against the model.
   * - 24
     - The added assembly, shift and owner registers come to about
       96,700 um2 of scan flops (estimate), and the frozen outline leaves
       about 97,000 um2 below 53% utilization.
     - Serious
     - Delayed words are assembled in the class register after its ring
       write, or in one shared register. The interleaver's synthesized area
       is given in the plan before the RTL review.
     - Trial synthesis of the interleaver and the CI floorplan check.
   * - 25
     - The cycle table omits the worst case. With every sub-channel moved by
       a shift that is not a multiple of 16 CUs, a class has up to 117 runs
       of two ring words, about 12,000 to 14,000 exchange cycles
       (estimate), while mute and errors release frames 6,720 cycles apart.
     - Minor
     - The engine's schedule and a bound on busy per frame are given, with
       the worst case as a row. Each bench case keeps its release spacing
       above that bound.
     - Interleaver unit bench with the worst table, and a bench figure of
       the longest busy.
   * - 26
     - A release time that passes while the interleaver clears its owner map
       waits with no read pending, so RELEASE_LATENCY exceeds 5.
     - Minor
     - The release waits for the encoder alone. The encoder now holds its
       table pass and the FIC while the interleaver is busy (table_hold), so
       the release is not delayed.
     - A bench run with a release time in the interleaver's last step, and
       the release latency figure in every run.
   * - 27
     - The frame count that selects the record tables is not named. The
       stream's count wraps at 5,000, which is not a multiple of 16.
     - Minor
     - Record tables and ring slots follow the interleaver's own count of
       coded frames, muted frames included, cleared by core reset.
     - test=workload, count wrap from 4,999 to 0.
   * - 28
     - No order is given between the table pass and the frame's words, nor
       that muted frames and the empty table after reset have a pass.
     - Minor
     - Every frame has exactly one 64-entry pass in SubChId order, ended
       before its first CIF word, checked by an assertion.
     - Assertion in the unit and top benches, test=mute.
   * - 29
     - The slot start of an older-frame read and the select of four address
       sources are not placed, so either can enter the one-cycle
       base-plus-pointer loop.
     - Minor
     - The slot start has its own register, the source select follows the
       loop's register stage, and the widths of the shift and q are given.
     - Sign-off setup on the loop path, and an assertion that each ring
       access falls in the slot of its frame.
   * - 30
     - test=move has no muted frame after the change, no core reset with
       history, no reused SubChId, no shift at CU 863 and no frame of 64
       sub-channels.
     - Minor
     - The move case gains a muted frame and a frame of 64 sub-channels, and
       the core reset run checks the 16 CIFs after the reset.
     - test=move and test=reset_core, as extended.
   * - 31
     - Overlapping records or S + Z above 864 would give CUs to the later
       SubChId in the owner map without any sign.
     - Minor
     - The table contract (no overlap, Z above zero, S + Z at most 864) is
       stated and asserted at table_*.
     - Assertion in the top bench over every run.
   * - 32
     - The scan_slot induction proof fails on the new RTL. Yosys stops on the
       edge-triggered slot-match assertion, and that assertion cannot be
       proved on the decoder alone, whose slot fields are free inputs.
     - Serious
     - The proof removes that one assertion before lowering its own
       invariant.
     - make proofs in CI, both variants proven at induction length 1.
   * - 33
     - The registered match must equal the live comparison in every Sums
       cycle: after reset, for packets that stop before Sums, with stalls on
       wr_ready in Word0 and Word1, with slots claimed, released or freed
       during the scan, and for back-to-back packets.
     - None
     - None needed. The frame fields are final from the first Flush cycle,
       and a slot's fields load only at a commit, one cycle after Decide.
       The slot state is still read live, so the duplicate flag, every
       event and the phase timing are unchanged.
     - Assertion field_match_current in every bench run. It fails
       test=errors on a copy that loads the register only in Idle.
   * - 34
     - The assertion read rst_n as a synchronous condition, which Verilator
       flags with -Wall.
     - Minor
     - The assertion sits in the else branch of the register's reset.
     - Lint of the unit, and the same failing copy as finding 33.
   * - 35
     - The release buffer's part of the contract is not written down, so a
       later change that loads slot fields outside a commit would break the
       search unseen.
     - Minor
     - The units document states that a slot's fields load only at a commit
       to that slot, and that the search relies on it.
     - The assertion of finding 33.
   * - 36
     - The reset value of the match register is never read, since the
       register loads in every cycle and is read only in Sums. A lost-reset
       mutant there changes no output.
     - Minor
     - Accepted. The register keeps its reset like every other flop of the
       unit.
     - The sign-off command's mutant check, which sets aside a mutant that
       its proof shows to change no output.
