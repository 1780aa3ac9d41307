..
   ==========================================================================
   plan.rst : Vigor-MFE specification, floorplan and clocking
   ==========================================================================

=================================
Vigor-MFE specification
=================================

1 Design
========

Vigor-MFE is the EDI-to-CIF front end of a DAB/DAB+ SFN exciter chip. It
takes EDI packets from the chip's Ethernet MAC, rebuilds the protected AF
packets that carry ETI frames, holds each frame until its timestamp plus the
configured network delay, and sends the coded CIF of each frame to the OFDM
modulator. Every transmitter of the network does the same with the same
frames, so all of them send the same CIF at the same time.

The block is one flat level, ``vigor_mfe``, in IHP SG13G2 at 86.016 MHz
(core_clk, 11.625 ns), with nine single-port SRAM macros and about 67,000
placed standard cells. The implementation specification (Scope) gave about
32,000 placed cells as an estimate. Section 7 breaks the placed count of the
current RTL down by unit and flow stage. The ports, packet formats,
registers and the outcome of every conflict are given in the interface
document. The ports and buses of each unit are in the units document.

The units are listed in data flow order in the next table.

.. table:: Units

   ======================== ========= =======================================================
   Unit                     Clock     Function
   ======================== ========= =======================================================
   vigor_edi_rx             net_clk   Classifies packets, checks PFT headers, packs bytes
                                      into store words, feeds the data and config FIFOs
   vigor_cdc_fifo           both      Gray-pointer FIFOs u_edi_fifo, u_config_fifo and
                                      u_reply_fifo
   vigor_frag_store         core_clk  Fragment stores FS0 and FS1, fragment map, packet close
   vigor_rs_decoder         core_clk  RS(255,207) erasure decoding in LANES lanes, AF readout
   vigor_tag_decoder        core_clk  AF and TAG parsing, slot writing, admission
   vigor_release_buffer     core_clk  Eight 768-word slots in RB0 to RB2, slot descriptors
   vigor_local_time         ref_clk   Seconds and ticks, pps, snapshot to core_clk
   vigor_release            core_clk  Release in frame count order, muted frames
   vigor_encoder            core_clk  Energy dispersal, convolutional code, puncturing,
                                      sub-channel table
   vigor_time_interleaver   core_clk  Sixteen delay classes in TI0 to TI3
   vigor_cif_tx             core_clk  CIF port register slice
   vigor_config             core_clk  Configuration requests, registers, counters
   vigor_reply_tx           net_clk   Replies on the return stream, whole or not at all
   ======================== ========= =======================================================

2 Normal operation
==================

The MAC sends each EDI packet as bytes on edi_tdata. vigor_edi_rx checks the
PFT header and writes the fragment into u_edi_fifo as a header word, data
words in store byte lanes, and a trailer word. On the core side,
vigor_frag_store writes each fragment at its place in the store of its Pseq
and marks it received at a clean end. When all fragments are in, or a newer
packet begins, or 48.8 ms have passed, the store is closed and handed to the
decoder while the other store fills.

vigor_rs_decoder reads each codeword of the closed packet from the store,
counts its erasures, computes the syndromes in LANES lanes, builds the
erasure locator and evaluator, and writes each corrected byte back. It then
reads the AF packet out in order to vigor_tag_decoder, which checks the AF
header and CRC, parses the TAG items, and writes the ETI frame into a free
slot of the release buffer. The frame is admitted once its CRC and release
time pass.

vigor_release compares the release time of the next frame, its timestamp
plus NET_DELAY, with local time from vigor_local_time, and starts the
encoder on it when the time has passed. The encoder loads the 64-entry
sub-channel table from the frame's stream list, codes the FIC and each
sub-channel, and passes the CIF to the time interleaver, which delays each
bit of a sub-channel by 0 to 15 frames. vigor_cif_tx drives the CIF port.

Time interleaving follows ETSI EN 300 401, clause 12, which interleaves each
sub-channel on its own, so the delayed bits of a sub-channel follow it when
it moves or changes size. A sub-channel is identified by its SubChId, and
its organisation in a frame is the start S and size Z (in CUs of 64 bits)
given by the table that codes the frame. Take the output bit at CIF position
p of frame R, inside sub-channel s with start S_R, and let k = p mod 16 be
its class, d(k) its delay and o = p - 64 S_R its offset. If s is in the table
of frame R - d(k) with start S' and size Z', and o < 64 Z', the bit is bit
64 S' + o of the coded CIF of frame R - d(k). Otherwise it is zero. Bits of
CUs that no sub-channel of frame R covers are zero. Starts are whole CUs, a
multiple of 16 bits, so a sub-channel that keeps its start and size is
interleaved exactly as by CIF position.

The cases that this rule leaves open are settled as in the next table.

.. table:: Interleaver cases

   ================================== ==================================================
   Case                               Rule
   ================================== ==================================================
   Frames before the last core reset  Read as zero. Class k reads zero until d(k) frames
                                      have been coded since the reset.
   Muted frame                        Keeps the organisation of the table in force, with
                                      zero data.
   Stream that is not coded           Is not part of its frame's organisation, so its
                                      SubChId counts as absent in that frame.
   SubChId absent in between          Only frames R and R - d(k) are compared. A SubChId
                                      found in both carries its bits over.
   SubChId taken by another stream    Counts as the same sub-channel, since the SubChId
                                      is the only identity in the ETI.
   Change of protection only          Has no effect. Only start and size are compared.
   Sub-channel that grows             Zero from offset 64 Z' on.
   Sub-channel that shrinks           Bits past the new size are not sent.
   CUs that a sub-channel leaves      Zero from the frame in which no sub-channel
                                      covers them.
   ================================== ==================================================

Configuration requests arrive in-band as "CF" packets through their own FIFO,
so they never wait behind data, and each request gets one reply on the
return stream.

3 Clocks and modes
==================

The four clocks are created on the ports of the same names. Setup
uncertainty is 3% of each period, and hold uncertainty is 50 ps.

.. table:: Clocks

   ========== =========== ================== ============== ============================
   Clock      Period (ns) Setup margin (ns)  Source         Domain
   ========== =========== ================== ============== ============================
   core_clk   11.625      0.349              chip pad       macros and most logic
   net_clk    8.000       0.240              MAC            parser, FIFO write sides,
                                                            reply transmitter
   ref_clk    61.035      1.831              GNSS-locked    local time
   scan_clk   40.000      1.200              tester         every register in shift
   ========== =========== ================== ============== ============================

In the func mode test_mode and scan_en are 0. In the shift mode both are 1,
and scan_clk reaches every register through the clock muxes at the three
roots. Clock gates pass the clock while scan_en is high. Functional paths,
crossings included, are also timed in shift, since the scan flop's data
checks do not depend on its enable.

No clock groups are declared, because a group would remove the bounds on
the crossings. Every crossing is bounded by set_max_delay with
-ignore_clock_latency and released from hold checks, at 8.0 ns between
net_clk and core_clk and at 11.625 ns between ref_clk and core_clk.

4 Resets
========

Each domain has its own asynchronous, active-low reset input, released
through a two-stage synchronizer. Test mode holds every internal reset
released. Where two domains share logic (the FIFO sides and the local time
handshake), each domain sees the other's reset through a synchronizer and
applies it synchronously, on assertion as well as release. A reset of one
domain therefore never changes live logic in another asynchronously. The
registers without reset that another domain reads (FIFO storage, the local
time snapshot and the TIME_SET request) load under an enable that a reset
assertion can stop but never raise.

The minimum reset length is 1 us on every reset input. That is 16 ref_clk
cycles, 86 core_clk cycles and 125 net_clk cycles. A peer domain needs at
most three of its own cycles (under 200 ns on ref_clk) to see a reset
through its synchronizer, so 1 us leaves a margin of five. The effect of
each reset alone is given in the interface document, section 2.

5 Memories
==========

The macro instances are listed in the next table. Read data is registered at
the macro pins by the wrapper, and all logic on it waits a cycle.

.. table:: Memories

   ============ ================================== ================================ =========
   Instance     Macro                              Use                              Words
   ============ ================================== ================================ =========
   FS0, FS1     RM_IHPSG13_1P_1024x64_c2_bm_bist   One packet each, 32 codewords    1,020
   RB0 to RB2   RM_IHPSG13_1P_2048x64_c2_bm_bist   Eight 768-word frame slots       6,144
   TI0 to TI3   RM_IHPSG13_1P_2048x64_c2_bm_bist   Fifteen delay rings, 16 frame    7,910
                                                   organisations, CU owner map
   ============ ================================== ================================ =========

A fragment store holds 8,192 bytes. The largest protected packet is 32 rows
of 255 bytes (8,160 bytes), which carries at most 32 x 207 = 6,624 AF bytes.
A slot of 768 words (6 KiB) holds a 96-byte FIC in 12 words, a header of 2
words, 64 stream descriptors, and 690 words (5,520 bytes) of stream data,
more than the 5,184 bytes of the least protected full CIF (EEP 4-A, rate
3/4). Eight slots hold 192 ms of frames, because a frame that arrives while
the frame being coded still takes the last slot waits for that slot in the
TAG decoder.

Each class of the interleaver has 3,456 bits a frame, 54 words of 64 bits,
and class k from 1 to 15 keeps d(k) + 1 frames in its ring. The extra frame
lets the current frame be written while every word of the frame it reads
from is still intact, which a moved sub-channel needs. Class 0 has no delay
and is not stored. Classes are paired so that each macro holds delays that
add up to 30 frames. The rings then take 34 frames (1,836 words) in TI1 to
TI3 and 33 frames (1,782 words) in TI0, which holds only three classes.

The organisation of each of the last 16 frames is kept as 64 records of 32
bits (valid, start and size, indexed by SubChId), 32 words a frame in the
top 128 words of each macro. The current frame also has an owner map of one
byte a CU (valid and SubChId), 108 words in TI0. The words used are given in
the next table.

.. table:: Interleaver words

   ======= ======= ========== ========= ========= =======
   Macro   Rings   Ring words Owner map Records   Free
   ======= ======= ========== ========= ========= =======
   TI0     3       1,782      108       128       30
   TI1     4       1,836      0         128       84
   TI2     4       1,836      0         128       84
   TI3     4       1,836      0         128       84
   ======= ======= ========== ========= ========= =======

6 Sizes and timing budget
=========================

Each read of a 2048-word macro spends about 9.15 ns of the 11.625 ns period
inside the macro at the slow corner. The path from the macro clock to the
read register is budgeted in the next table, with 5% OCV.

.. table:: Macro read budget

   ============================================================ ========
   Item                                                         ns
   ============================================================ ========
   Period                                                       11.625
   Setup uncertainty                                            -0.349
   Macro clock to output, 9.15 ns with 5% derate                -9.61
   Wire to the read register and its setup                      -0.35
   Clock latency of 2.2 ns with 5% derate on each side          -0.22
   Margin with equal clock latency                              1.10
   Margin with macro clocks 1.1 ns ahead of the registers       2.25
   ============================================================ ========

Two loops are fixed to one cycle. The Horner step of each evaluator lane is
one general GF(256) multiply and one XOR, register to register. The
interleaver's address issue is a 13-bit base plus a pointer, a compare with
the ring's end and a select of zero or the pointer plus one. Both must close
at the slow corner with scan flops, OCV and uncertainty included. No
multicycle path is used. In the interleaver the address select (ring write,
older-frame read, record or owner map) follows the base-plus-pointer adder
and feeds the address register, so the pointer's feedback keeps only the
compare and the select. A read of an older frame adds the slot start, the
block and q to the ring base. The slot start is taken from the head pointer
into a register in the class's first cycle, and the sum is registered as the
address, so neither step lies in the loop. The shift D is 11 bits in two's
complement (-863 to 863), q is its upper 7 bits (-54 to 53) and r its lower
4 bits.

A frame period is 24 ms, 2,064,384 core_clk cycles. With cif_ready high, the
last CIF word of a frame leaves at most 31,000 cycles after its release
(derived below), 1.5% of the period. The slowest frames have 64
sub-channels at EEP 4-A and 4-B about one CU apart, each placed elsewhere in
the 15 frames before. The interleaver works on a frame alongside the
encoder. Its engine issues one macro access a cycle, and a read returns
three cycles after its issue. An exchange takes each class one cycle for its
ring write, one for each run of the block, one more for a run that needs two
ring words, and four more at the first CU of a sub-channel, where the record
must return before the ring reads. A frame adds 64 cycles for the table,
about 200 for the owner map, 1,800 word cycles, and 140 for the last block
and the clear. With 64 sub-channels a class has at most 182 runs in a frame
and as many second reads, which bounds a frame at about 12,700 cycles. The
unit testbench (tests/unit/vigor_ti_subchannel_tb.sh) measured the cycles
from the table to busy low given in the next table, at full rate.

.. table:: Interleaver cycles per frame

   ============================================================ ==========
   Frame                                                        Cycles
   ============================================================ ==========
   3 sub-channels in place                                      4,210
   The same 3 after one moves to CU 100                         4,353
   64 sub-channels of 4 CUs in place                            9,627
   64 sub-channels of 13 CUs, each moved by 5 CUs               9,534
   ============================================================ ==========

The encoder waits before its table pass while the interleaver is busy, so a
new table never meets an engine that is still working, and the release does
not wait for the interleaver. A bench case must space its releases by more
than the encoder's and the interleaver's cycles for its layouts, because a
frame that overruns backs up the release slots. Frames of a few sub-channels
take about 4,300 cycles, and the closest cases release frames 6,720 cycles
apart.

The encoder stalls while the interleaver takes no CIF word, so the coding
time of a frame is the encoder's own time plus those cycles. With 64 streams
the encoder spends 9,413 cycles on word 0 and the descriptors (147 each) and
205 on its first search pass and the FIC. Each sub-channel then takes
8 (L1 + L2) + 13 cycles, but at least the 67 of the search pass for the next
one (67 for EEP 4-A of 4 CUs, 192n + 13 for EEP 4-B of 15n CUs), and each CU
outside the sub-channels takes two cycles of zero words. The interleaver
holds the CIF words for its 64-cycle table, at most 299 cycles of owner map
and the 54 exchanges, with 4 cycles between blocks for the owner words and
the last read. In each class, each of the 64 sub-channels and of the g gaps
between them starts a run, and each of the 53 block boundaries at most one
more. With two ring words for every run inside a sub-channel, the exchanges
take at most 15 x (54 + 4 x 64 + 2 x 117 + g) cycles. The sum is largest,
30,692 cycles, for 64 streams over 799 CUs with 65 gaps, and 30,409 over all
864 CUs. The slowest frame simulated at the top level took 28,658 cycles,
in a case generated for that one run and not among the committed cases. It
has 51 sub-channels of 4 CUs at EEP 4-A and 13 of 45 or 60 CUs at EEP 4-B
over 804 CUs, most of them one CU apart.

Interleaving by sub-channel adds a shift and a limit for each class, a
16-byte owner register, one shared 64-bit assembly register and the read
tags, 608 flops in all. The flow's synthesis stage (make synth, slow corner,
before scan insertion) gives the figures in the next table, run on commit
2942da4 and on the RTL with this interleaver. The last row comes from the
same cells and period applied to the interleaver alone.

.. table:: Synthesized area of the interleaving change

   ============================================ ============ ============
   Item                                         Before       After
   ============================================ ============ ============
   Standard cells of the design                 57,896       60,783
   Standard-cell area of the design (um2)       1,017,978    1,073,405
   Flops of the design                          11,686       12,294
   Standard-cell area of the interleaver (um2)  115,505      173,936
   ============================================ ============ ============

With scan flops the placed cells grow by about 65,000 um2 (estimate), which
would take the frozen core from the 52.04% of run place-04 to about 52.7%,
inside the floorplan check's limit of 53%.

A codeword with 48 erasures needs 48 syndromes of 255 Horner steps. With one
store byte a cycle broadcast to LANES lanes that is 12,240 / LANES cycles,
plus about 2,300 steps to build the locator and 3,500 for the Forney values,
also shared across the lanes. The bound of 24,000 / LANES cycles a codeword
(6,000 at four lanes) leaves room for the store's read latency and the
write-back of 48 bytes. At most 32 codewords a packet, one packet per 24 ms
(2.06 million cycles), the decoder is busy about 10% of the time.

The release latency budget is 5 core_clk cycles: the comparison is
registered in the first, the read address of word 0 in the second, the macro
reads in the third, and its read register holds the word in the fourth.

The flow times each corner as the sign-off command does. Sign-off extracts
the routed layout with the flow's rules and scales capacitance by 1.12 at
the slow corner and by 0.88 at the fast one, with resistance unchanged. In
release 1.0 the flow repaired against nominal capacitance and read
-0.114 ns of setup on the TAG decoder's duplicate check, where sign-off
read -0.988 ns on the same layout: the path ran through chains of
sg13g2_buf_1 fanout buffers whose slews reach 1 ns, so 12% more load cost
about 7% of the path. The flow's wire estimates, its final timing and the
clock checks therefore carry the same factors, and sg13g2_buf_1 is not
used. In release 1.1 the same path met setup by 0.345 ns, and the flow's
final figure equalled the sign-off command's.

That path still held 10.9 ns of logic: scan_slot selected 69 bits of count
and time from eight slots spread over the release buffer, and the selected
bits were compared with the frame's. Its slack moved by about 0.6 ns from
layout to layout (+0.345 ns in release 1.1, -0.037 ns in release 1.2 and
-0.281 ns in run route10). The TAG decoder now compares all eight slots with
the frame in every cycle and registers the eight results, and the scan
selects one registered bit with the slot's state. The frame fields change
only while a byte is taken and a slot's fields only at the decoder's own
commit, so the registered result equals the live one in every cycle of the
scan, which an assertion checks in the testbench.

Input ports are repaired for hold to 0.40 ns at global route, against
0.15 ns for register paths. In release 1.0 the pps input read +0.155 ns of
fast-corner hold at global route and -0.071 ns in sign-off: its two long
wires from the south pins to the local time unit were estimated 0.23 ns
slower than extraction gave. A port under the margin gets delay cells
(sg13g2_dlygate4sd3_1) ahead of its loads while at least 2 ns of its setup
slack remain. In release 1.1 16 ports took 18 such cells, and the
pps input met hold by 0.393 ns at the fast corner.

Hold repaired at global route can still be lost to extraction: in
release-1.3 two register paths with 0.34 ns of clock skew lost about
0.18 ns and missed by up to 0.031 ns. The ECO stage therefore follows
detailed routing. It extracts the routed layout, repairs slew,
capacitance, fanout and hold (0.03 ns margin) with the sign-off
capacitance factors, and reroutes only the nets of new or resized cells
and the held nets that block them, clock leaf nets included. Clock trunk
nets stay as routed unless a moved clock branch changes their pins, and
every other wire stays as routed, which the stage checks shape by shape.
In release-1.4 it added 15 hold cells and 7 fanout buffers and resized one
gate, and rerouted 65 nets. Ahead of its repair the stage also moves late
core_clk branches to earlier trunk nets and pads early core_clk leaf nets
(section 8). In run eco4, before the moves, the padding added 146 buffers
on 120 leaf nets, and with 14 hold cells, 7 fanout buffers and one resized
gate the stage rerouted 345 nets, with no marker or open. In run release7
it moved nine branches and padded none, added one hold cell and 7 fanout
buffers and resized one gate, and rerouted 37 nets (26 touched, 11 in
their way), with no marker, open or antenna.

The final stage moves apart cuts of different nets that stand within
0.22 um of each other, because the kit's LVS extraction grows every Via1
to Via4 cut by 0.11 um and reads such a pair as one contact. A Via1 cut
on a cell's Metal1 pin moves along the pin with a joining Metal2
segment, and any pair left stops the stage.

A net that the ECO's route leaves over the antenna ratio gets a diode in
the route session (repair_antennas with no ratio margin, so that only nets
over the ratio take one, every other cell locked), and a third session
routes the diode nets, since a second detailed route in one session still
holds the wires that the first one read. Nets with pins beside a new diode
lose their wires in that step, without a message, and are routed with
them; a clock trunk among them stops the stage. Runs ant1 and ant2 rebuilt
route12's ECO, which had stopped on one antenna net. Run ant2 gave it one
diode, found nine nets without wires beside it and routed the ten in the
antenna step with no marker, antenna or open, setup +0.453 ns and fast hold +0.040 ns after it
(runs/ant1.rst). On release7's build the stage takes none of this and
gives release7's layout byte for byte (run repro10).

Sign-off's antenna check reads an SRAM pin only through the LEF's
antenna values. The strict antenna count (``make check-antennas``) runs a
copy of the kit's antenna deck, made at run time, that counts a driver or
diode only from the metal that joins it, over the whole GDS with the SRAM
layouts, so it also sees the metal and gates inside the SRAMs. An SRAM's
own wiring takes up to 41% of the technology LEF's cumulative ratio of
200. Any gate at or over the ratio fails the count.

The global-route stage therefore gives every SRAM input a diode of its
own, in one of the first three rows outside the halo straight out from the
pin, and every gate on a net that an SRAM output drives a diode beside the
gate. It adds them before the route and again ahead of antenna repair,
where a repair buffer has moved a pin to a new net. A diode counts as
beside an SRAM pin within the halo plus 90 um of the pin, and beside a
gate within 60 um. The ECO repair step adds a diode only where a pin has
neither a diode nor its net's driver within that reach, since the count
takes a driver's output diffusion like a diode's, and never where the
diode would take the net over the fanout limit of 8. ``make check-clocks``
(check_physical) fails on a pin left uncovered. In run release13 the
global-route stage added 3,164 diodes and then 416 (19,487 um2 in all),
the ECO added none, and the strict count marked no SRAM net and one input
of a logic gate, at 200.4 on Metal4.

Slew and capacitance are repaired at global route with margins of 60% on
the global-route estimate, which carries the sign-off factors. ``make
repair-margins`` measures what the margin must cover on a routed build:
each signal net's load and worst slew on the global-route estimate against
the flow's extraction before the ECO stage. On release7's build (run
margins1), over the nets estimated at 20% of a limit or more, extraction
gave 0.881 times the estimated load at the median and 1.863 times at the
99th percentile (2.421 at most), and 0.930 and 1.977 times the slew (2.508
at most). A net that the repair leaves at its bound stays under the ECO
stage's threshold, 80% of its limit, at the 99th percentile with a margin
of 1 - 0.8 / 1.977, 59.5%, which rounds up to the 60% that the flow sets:
the setting stands and gives no cell area back. At 50% the same ratios
would leave 75 to 114 nets to the ECO stage and 10 to 14 over their limits
before it. The flow's extraction of the final layout and the sign-off
command's parasitics hold equal capacitance on every net at both corners,
so the ratios carry over to the sign-off figures.

7 Floorplan
===========

The outline is a 3:2 rectangle at 52% utilization, counting cells and
macros over the core. The nine macros take 3.97 mm2 (seven of 784.48 x
626.7 um and two of 784.48 x 336.46 um), and the standard cells were
estimated at 0.8 mm2, which gave a first core of about 9.17 mm2 (3,710 x
2,475 um).

The RTL is frozen at commit 3bab3cd, and the outline was fixed from the
placed cell area of that RTL. The placement of run route2 holds 67,776
standard cells of 1,291,399 um2, scan flops and tie cells included. With
the macros' 3,969,328 um2 at 52%, the core needs 10.12 mm2. The frozen
outline is given in the next table. Margins are whole tracks and rows of
about 35 um.

.. table:: Frozen outline

   ===================== ======================
   Item                  Value
   ===================== ======================
   Die                   3,987.36 x 2,657.34 um
   Core                  3,917.28 x 2,581.74 um
   Core origin           35.04, 37.80 um
   Utilization at freeze 52.02%
   ===================== ======================

A later change to the RTL needs a reason from a report, a review finding or
a failing test, and leaves the outline as it is.

The placement of run route5 (commit 061aaa5, LANES = 2) holds 66,850
standard cells of 1,330,057 um2, about twice the 32,000 placed cells that
the implementation specification estimated. The next table breaks the
count down. The unit rows come from a synthesis of the same RTL with the
flow's cells, period and mapping script, but with the hierarchy kept. They
count logic and plain flops. Tie cells and clock gates have rows of their
own. The flat netlist that the flow places holds 5,224 cells fewer, because
constants and unused outputs are optimized across unit boundaries, so the
unit rows are estimates of each unit's share. The other rows are counted in
the databases of run route5. A scan flop takes the place of a plain flop,
so scan adds area only. The clock tree and repair rows come from the routed
database (8_route), because the final stage of run route5 stopped on one
antenna net and left no database. The final stage adds only fill cells to
the routed database. The table is written by ``make size-report``.

.. table:: Standard cells by unit and stage

   ================== ====================================== ======== ===========
   Stage              Item                                      Cells  Area (um2)
   ================== ====================================== ======== ===========
   unit synthesis     u_rs_decoder                             10,243     173,493
   unit synthesis     u_time_interleaver                        8,790     171,811
   unit synthesis     u_encoder                                 6,490     169,576
   unit synthesis     u_frag_store                              8,056     116,789
   unit synthesis     u_tag_decoder                             4,935      67,684
   unit synthesis     u_edi_fifo                                3,946      63,954
   unit synthesis     u_config                                  4,090      62,493
   unit synthesis     u_release                                 4,217      57,627
   unit synthesis     u_edi_rx                                  3,084      48,122
   unit synthesis     u_release_buffer                          1,289      44,823
   unit synthesis     u_local_time                              1,293      23,121
   unit synthesis     u_config_fifo                             1,324      21,849
   unit synthesis     u_reply_fifo                              1,122      18,643
   unit synthesis     u_reply_tx                                  828      13,343
   unit synthesis     u_cif_tx                                    384       6,300
   unit synthesis     top level and small instances                18         425
   flat synthesis     boundary optimization                    -5,224     -36,783
   5_place            scan flops over plain flops                   0     200,756
   5_place            clock gates (sg13g2_slgcp_1)                313       9,654
   5_place            tie cells, shared                         1,048       7,606
   5_place            port, fanout and repair buffers          10,604      88,521
   5_place            resized or removed in repair                  0         250
   5_place total      standard cells                           66,850   1,330,057
   8_route            clock tree cells                          3,116     140,977
   8_route            setup, hold and slew repair cells         2,077      33,447
   8_route            antenna diodes                              221       1,203
   8_route            resized or removed after placement           -8         971
   8_route total      standard cells                           72,256   1,506,654
   ================== ====================================== ======== ===========

Flops take most of the area. The 12,294 scan flops of run route5 cover
847,637 um2, 64% of the placed cell area. Placement adds 10,604 buffers.
Its repair found 1,152 nets over the Liberty fanout limit of eight, and
9,197 of the buffers carry the names it gives to fanout repair. Synthesis
places a tie cell at every constant pin (5,585 in run route5), and sharing
them by tile leaves 1,048.

The macros stand in two rows along the north and south edges with their
pins facing a central channel, and data flows from west to east along it.
RB0, RB1, TI0 and TI1 are in the north row (orientation R0, pins south),
and RB2, TI2 and TI3 in the south row (MX, pins north). FS0 and FS1 face
each other in the channel, 800 um east of the core's west edge, so that
the west end of the channel holds the net domain. Halos are 40 um.

The net domain is every register and clock gate below the net_clk root mux
(u_edi_rx, the write side and storage of the EDI and configuration FIFOs,
the read side of the reply FIFO, u_reply_tx and the net reset synchronizer)
with the logic of their fan-in cones, about 7,000 cells. Its FIFO storage
is read on core_clk, and left free the placer put it beside its readers,
up to 1.7 mm from the net_clk pin (run route4). It is therefore fenced for
global placement in a region of 600 x 700 um beside the west pins (core
coordinates 0 to 600 um by 1,215 to 1,914 um), which also keeps core_clk
registers out of the pocket between the pins and RB0. The fence is removed
before legalization, so that buffers added later may stand anywhere.

EDI, the return stream, net_clk and net_rst_n are on the west edge within
the channel's height. The CIF port is on the east edge within the channel.
core_clk enters the south edge at the middle of the die's width (x =
1,993.68 um). ref_clk, ref_rst_n, core_rst_n, pps and the scan ports share
the open slot of the south row between RB2 and TI2, west of core_clk.
Signals route on Metal1 to Metal5. The power grid uses Metal5 and
TopMetal1. TopMetal2 belongs to the chip and no block shape uses it.

8 Clock trees and skew schedule
===============================

Insertion delay is at most 2.7 ns on every clock at the slow corner, and
flops outside the skew schedule lie within 0.6 ns of each other. The farthest
core_clk sinks are about 3.6 mm of wire from the pin, so the core_clk trunk
runs on Metal5 with a double-width, double-spacing rule and a matching
clock-wire model in the tree builder. The tree is budgeted level by level:
test mux, trunk, one buffer level, gate, and a buffer after the gate. Fanout
is at most 8 at every level.

The only scheduled group is the macro clocks. A macro's data and mask pins
need 1.05 to 1.11 ns of hold at the slow corner, so the nine macro clock
pins branch off the trunk ahead of the buffer levels and are scheduled
1.15 ns before the mean of the core_clk registers. That removes most hold
repair on macro inputs and gives each read about 1 ns more. The skew
schedule lists each group, its offset and the paths that need it. Each
group's achieved latency must lie within 150 ps of its scheduled value at
the slow corner, so the lead may fall to 1.0 ns, and hold repair covers the
rest on the macro inputs. An offset of 1.25 ns, used up to run route2, left
the latest core_clk register only 38 ps under the insertion limit.

Clock pins may see at most 150 ps of slew at the typical corner. In
release 1.0 eight register clock pins of the release buffer's slot fields
missed it, at 355 to 650 um from their leaf buffer. Once the tree is
built, a register more than 250 um from its clock driver gets an
sg13g2_buf_8 beside it, shared with the other far registers of the same
net within 100 um. Release 1.1 left one pin 252 um out at 169 ps, while
every other register clock pin read under 120 ps. A reach of 200 um
(release 1.2 and run route10) met the limit on every pin, and is used since
the duplicate search of the TAG decoder, the only path that those layouts
missed, was registered (section 6). In run eco4 the worst register clock pin read
130.6 ps at the typical corner, u_frag_store.FS0.g_byte[0].u_gate.enable,
on a leaf net that the ECO stage padded (release 1.4: 75.9 ps). Run
release7, whose ECO stage padded no net, read 75.9 ps at
u_config.counter[128].

The tree builder balances core_clk's branches with delay buffers of its
own, on its own estimate of the slowest branch. The slowest were the
release buffer's slot-field gates, each clocking 69 registers spread over
up to 1.4 mm by 0.4 mm, and the builder's estimate overshot them, so that
the whole tree came about 0.6 ns late. The tree stage therefore works in
four steps around the builder:

- A clock gate whose registers spread over more than 800 um (width plus
  height) is copied before the builder runs, and its registers are halved
  along the longer side until each share fits or holds fewer than 16
  registers. Each copy takes the gate's clock, enable and scan enable and
  is placed in the middle of its share.
- Every delay buffer of the builder's balance is taken out.
- Far registers get their buffers, as above.
- Early branches are padded from the timer's latencies with placement
  parasitics. A branch whose registers all lie more than 0.40 ns under the
  latest register gets sg13g2_buf_8 cells beside its driver, counted at
  0.12 ns a cell and rounded down so that its own latest register stays
  0.03 ns under the latest. Where a net's late loads leave no room, its
  early registers get cells of their own. The rounds repeat on fresh
  estimates until no branch is left.

The tree builder hangs core_clk's ungated registers on one leaf of the
clock gates' tree and builds their H-tree over the whole core from there,
so branches differ by up to three buffer levels. In release 1.4 that left
the registers 0.708 ns apart on the routed layout, the latest behind a
0.9 mm arm in the north-west and the earliest eleven levels from the mux
against fourteen. Balancing the branches at the tree stage (runs cts1 to
cts3) narrowed the estimate to 0.469 ns, but the routed layout of the same
flow (run route12) read 0.733 ns: routing moves single branches by up to
0.1 ns, so the tree stage cannot hold the window. The ECO stage therefore
pads early branches on the routed layout, with its extracted parasitics
and the sign-off capacitance factor. A leaf net whose core_clk registers
all lie more than 0.02 ns under the floor (the latest register less
0.55 ns) gets one sg13g2_buf_8 among its loads for each 0.09 ns of the
shortfall, at most two, as long as its own latest register stays 0.03 ns
under the latest. The highest such net is padded first. Trunk nets keep
their wires; only the padded leaf nets and the new ones are routed again.

Ahead of the padding, the ECO stage brings the late end down on the same
parasitics, where the latest core_clk register lies above 2.6 ns (0.1 ns
under the cap, since scan_clk reaches the same registers up to 0.09 ns
later). Taken from the root down, a branch driven by a buffer whose
latest core_clk register lies above the ceiling (the latest register less
0.16 ns) is moved to an earlier trunk net of the same gating: the same
root mux and the same clock gates above it, and no macro branch, so that
the registers keep their gating. The new net must have room under the
fanout limit of 8, pass within 200 um of the branch's buffer, and leave
the branch's registers between 0.40 ns and 0.02 ns under the ceiling,
with new wire taken at 0.3 ns a millimetre; of those, the earliest such
net is taken. A branch below a moved one stays where it is. The moved
buffer's old and new input nets are routed again with the rest of the
ECO's nets. In run release7 nine branches moved, with estimated gains of
0.15 to 0.21 ns: one of the tree builder's delay buffers (delaybuf_29,
960 registers below it) and eight leaf buffers of the ungated registers'
tree. The routed core_clk registers went from 2.003 to 2.710 ns ahead of
the ECO to 1.999 to 2.558 ns after it, and the padding found no leaf under
its floor. In run release12 the latest register read 2.508 ns ahead of the
ECO, and in run release13 2.542 ns, so no branch moved.

8.1 Shift clocking
------------------

In shift, scan_clk reaches every register through the three root muxes:
the core_clk mux beside the south pins, the ref_clk mux beside it, and the
net_clk mux on the west edge. Functional paths between the trees are timed
on scan_clk in shift, so every register's scan_clk latency must lie in one
0.6 ns window that ends at or below 2.7 ns at the slow corner.

The scan_clk port drives the core_clk mux directly and one port buffer
(sg13g2_buf_8). The port buffer feeds one branch buffer (sg13g2_buf_16)
for each of the net_clk and ref_clk muxes. The branch nets drive tree
cells only, so they are trunk nets and take the double-width,
double-spacing rule on Metal4 and Metal5. At the tree stage, delay cells
(sg13g2_dlygate4sd1_1, with sg13g2_buf_2 for the last step) are placed
ahead of the net_clk and ref_clk muxes until each tree's mean scan_clk
latency is within 0.15 ns of the core_clk mean, measured with the
placement estimate of parasitics. The delay stops earlier if a tree's
latest register would pass core_clk's latest register. The window is
therefore set by the core_clk tree, and the other two trees only have to
fall inside it.

The trees of run release7 at the slow corner, with the sign-off
capacitance factor of 1.12, are given in the next table. Everything above
the leaves of the net_clk and ref_clk trees and above core_clk's moved
branches is release6's, so the scan_clk arrivals at the muxes are those
measured on release6's final database with its extracted parasitics. The
register windows are the scan_clk rows of release7's final tree report,
and the tree latency is the register window less the mux arrival.

.. table:: Shift clocking, slow corner, run release7

   ========== ============== ======== ============ ============ ================
   Tree       scan_clk at    Balance  Tree min     Tree max     scan_clk window
              mux (ns)       cells    (ns)         (ns)         (ns)
   ========== ============== ======== ============ ============ ================
   core_clk   0.361          0        1.725        2.283        2.086 to 2.644
   net_clk    1.479          3        0.708        0.897        2.187 to 2.376
   ref_clk    1.401          4        0.948        0.981        2.349 to 2.382
   ========== ============== ======== ============ ============ ================

The net_clk branch holds three balance cells and the ref_clk branch four.
Both trees lie inside the core_clk window, as the balance intends. The
12,302 registers span 2.086 to 2.644 ns: 0.558 ns against the 0.6 ns skew
limit, ending 0.056 ns under the 2.7 ns cap. scan_clk enters the core_clk
mux 0.087 ns after core_clk: the mux (sg13g2_mux2_2, driving two
sg13g2_buf_16 root buffers, 0.033 pF) takes 0.253 ns from core_clk at A0
(0.022 ns, slew 0.044 ns) and 0.286 ns from scan_clk at A1 (0.075 ns,
slew 0.107 ns), since the scan_clk port drives a 94 um wire, the mux pin
and the port buffer. The cap is therefore met by core_clk's late end,
2.558 ns after the ECO stage's moves of late branches (section 8), where
release6 had 2.699 ns and scan_clk 2.786 ns.

Two changes at the tree stage and before it did not serve. The tree
builder without the clock gates' insertion delay (run cts4) put the
ungated registers 0.61 ns ahead of the gated ones and spread core_clk over
1.337 ns. The scan_clk pin beside core_clk, with a lighter port buffer and
macro root (run edge1), cut scan_clk's lag behind core_clk at the tree
stage from 0.062 to 0.011 ns, but the new pin places changed the placement
and the tree builder's balance, and the whole core_clk tree came 0.3 ns
later (2.810 ns at the tree stage against 2.594 ns).

9 Power
=======

Standard-cell rails on Metal1 connect to vertical TopMetal1 straps, and
horizontal Metal5 straps cross each macro's Metal4 supply pins (VDD,
VDDARRAY, VSS). The block's supply pins are the TopMetal1 straps, which the
chip joins from TopMetal2. Static IR drop must stay within 3% on each rail.

10 Verification
===============

The reference model in tests/model is written from the interface document
and generates the test cases in tests/cases, each with its expected CIF
words and counters. The top-level testbench drives the block's ports only,
and its runs are listed in the next table. The workload run keeps every
clock at its real period. Runs with a 24 ms gap in local time speed up
ref_clk.

.. table:: Bench runs

   ========================== ============================================================
   Run                        Content
   ========================== ============================================================
   test=workload              18 protected frames with 48 erasures in every codeword,
                              every CIF checked, the decoder and latency figures printed
   test=reconfig +next=move   A sub-channel changes protection and size across queued
                              frames. Then, after a reset of all domains, case move:
                              sub-channels move, grow, shrink, appear and disappear, a
                              frame of 64 sub-channels, a SubChId that returns, a
                              sub-channel that ends at CU 863, and a frame with no
                              stream that waits on the interleaver's busy, every CIF
                              checked
   test=mute +next=jump       A missing frame is muted and 16 CIFs after it checked, then
                              NET_DELAY is raised by 1 ms with frames queued. Then case
                              jump: the frame count restarts one spacing after a release
                              and again exactly at a muting deadline, every CIF checked
   test=errors                Header CRC, AF CRC, 49 erasures, late and far frames, a
                              duplicated packet, unknown packets, streams not coded
   test=fragments             FEC off with a short last fragment, RSk below 207, a
                              damaged duplicate, the final fragment first, Addr fields,
                              a bare AF packet
   test=config                Every register, bad requests, counter clears, reply order,
                              and a pps edge 0.3 to 2.5 us after TIME_SET in 50 ns steps
   test=stall +next=spread    Local time invalid and then set behind data, and a
                              cif_ready stall longer than a frame. Then case spread:
                              NET_DELAY of eight frame spacings, so that every frame
                              from the ninth on arrives while the encoder reads the
                              slot of the frame eight counts earlier
   test=reset_core            Core reset alone in mid-traffic, at 1 us
   test=reset_net             Net reset alone mid-fragment and mid-reply, at 1 us
   test=reset_ref             Ref reset alone, at 1 us
   test=reset_all             All resets together from a random state
   test=reset_sweep           Net and core resets at every cycle offset of a request and
                              its reply, and a ref reset at every offset after TIME_SET
   ========================== ============================================================

The project's own checks cover what the sign-off command does not measure:
a four-state reset check in Icarus (no control output unknown after reset),
a scan shift simulation through every chain of the netlist, and the
floorplan and scan targets of the placed design.
