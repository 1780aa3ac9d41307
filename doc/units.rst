..
   ==========================================================================
   units.rst : Vigor-MFE unit boundaries and internal buses
   ==========================================================================

=========================
Vigor-MFE units
=========================

This document fixes the ports of each unit of ``vigor_mfe`` and the formats
of the buses between them. Port and register behaviour at the block's edge is
in the interface document. All internal buses use valid/ready handshakes
unless stated, with a transfer in a cycle where both are high. Every unit has
``clk`` and an active-low ``rst_n`` of its domain, asserted asynchronously and
released synchronously by ``vigor_reset_sync``. Event outputs are one-cycle
pulses that ``vigor_config`` counts. Widths are in brackets.

1 Wrappers
==========

The wrappers hold every cell that is not inferred.

.. table:: Wrappers

   ==================== ======================================================================
   Module               Ports
   ==================== ======================================================================
   vigor_clock_gate     clk, enable, scan_en, gclk. Holds one sg13g2_slgcp_1 (GATE = enable,
                        SCE = scan_en).
   vigor_clock_mux      clk_func, clk_scan, test_mode, clk_out. test_mode high selects
                        clk_scan. Holds one sg13g2_mux2_1 so that the tree starts at a
                        known cell.
   vigor_sync           clk, rst_n, d, q. Two flops, parameter WIDTH (default 1), reset value
                        parameter RESET_VALUE (default 0).
   vigor_reset_sync     clk, rst_n_in (raw), test_mode, rst_n_out. Asserts asynchronously,
                        releases after two clk edges, and is held released in test mode.
   vigor_sram_1024x64   clk, rst_n, scan_en, req, we, addr [9:0], wdata [63:0], bmask [7:0] (byte
                        write enables), rdata [63:0], rvalid. One macro
                        RM_IHPSG13_1P_1024x64_c2_bm_bist and a 64-bit read register behind
                        eight vigor_clock_gate cells, one a byte. A read issued with req high
                        and we low in cycle t gives rdata and rvalid high in cycle t + 2.
                        rdata holds until the next read. A_DLY is 1, BIST pins are inactive.
   vigor_sram_2048x64   The same with addr [10:0] and RM_IHPSG13_1P_2048x64_c2_bm_bist.
   ==================== ======================================================================

2 Net domain
============

2.1 vigor_edi_rx
----------------

Ports: clk (net_clk), rst_n, edi_tdata [7:0], edi_tvalid, edi_tlast,
edi_tuser, edi_tready, data_wr_valid, data_wr_word [73:0], data_wr_ready,
data_in_reset, cfg_wr_valid, cfg_wr_word [10:0], cfg_wr_ready,
cfg_in_reset, event_gray [19:0].

edi_tready is the inverse of (data_in_reset or cfg_in_reset), both outputs of
the FIFOs' write sides. The unit checks the PFT header, then writes the
fragment into u_edi_fifo as one header word, data words and one trailer
word. It may hold up to 16 bytes to build the header word. A FIFO word is
written only when data_wr_ready is high. When a word finds no room, the rest
of the packet is dropped (RX_NO_ROOM) and no trailer is written.

.. table:: Data FIFO word, data_wr_word [73:0]

   ========= ================================================================
   Bits      Content
   ========= ================================================================
   73:72     Type: 1 header, 0 data, 2 trailer
   71:64     Byte enables of a data word, lane b in bit 64 + b
   63:0      Header fields, data bytes or trailer fields
   ========= ================================================================

.. table:: Header word fields

   ========= ================================================================
   Bits      Field
   ========= ================================================================
   15:0      Pseq
   23:16     Findex (below 128)
   31:24     Fcount (1 to 128)
   45:32     Plen (0 for a bare AF packet)
   46        FEC
   47        Bare AF packet
   55:48     RSk (0 without FEC)
   63:56     RSz (0 without FEC)
   ========= ================================================================

Data bytes are packed into byte lanes by their store address modulo 8, as
placed by the interface document's fragment placement table. The lane of the
first byte is 0 when Fcount is 1, (Findex x Plen) mod 8 for a non-final
fragment and (8,192 - Plen) mod 8 for the final one. A data word carries the
bytes of one store word.

.. table:: Trailer word fields

   ========= ================================================================
   Bits      Field
   ========= ================================================================
   0         Good: edi_tlast with edi_tuser low, and for a PFT fragment the
             payload length equals Plen
   29:16     Payload bytes written (the whole packet for a bare AF packet)
   ========= ================================================================

.. table:: Config FIFO word, cfg_wr_word [10:0]

   ========= ================================================================
   Bits      Content
   ========= ================================================================
   10        First byte of a packet
   9         Last byte of a packet
   8         Bad: edi_tuser high on the last byte
   7:0       Byte
   ========= ================================================================

event_gray holds five 4-bit Gray counters that advance once per event:
[3:0] RX_PACKETS, [7:4] RX_UNKNOWN, [11:8] RX_HEADER_ERROR, [15:12]
RX_NO_ROOM, [19:16] RX_FRAME_ERROR. vigor_config synchronizes them.

RX_PACKETS counts a packet when its second byte gives the class "PF", "AF"
or "CF". Every other packet, one of a single byte included, counts in
RX_UNKNOWN. A counted packet then has at most one of the outcomes in the next
table.

.. table:: Packet outcomes

   ================ ==============================================================
   Counter          Packet
   ================ ==============================================================
   RX_HEADER_ERROR  PFT header complete with a bad HCRC or field, or cut short by
                    edi_tlast with edi_tuser low
   RX_FRAME_ERROR   Trailer written with Good low, a "CF" packet whose last byte
                    is written with Bad set, or a PFT header cut short by
                    edi_tlast with edi_tuser high
   RX_NO_ROOM       A word of the packet found no room, so its trailer (or its
                    last configuration byte) is missing
   ================ ==============================================================

Payload bytes past Plen, or past 8,192 bytes of a bare AF packet, are not
written, and the trailer then has Good low. Two data words can be due in one
cycle (a header and a data word of a two-byte bare AF packet), so a two-word
queue sits ahead of u_edi_fifo. A word finds no room when that queue is full,
and data_wr_valid stays high until data_wr_ready. Configuration bytes leave
one byte late through a one-word register, so a "CF" packet is cut when
cfg_wr_ready is low for a byte while that register is full. While
data_in_reset or cfg_in_reset is high, the queue and the register are
emptied, and the rest of an interrupted packet is skipped without a count.

2.2 vigor_cdc_fifo
------------------

Parameters WIDTH and DEPTH_LOG2. Ports: wr_clk, wr_rst_n, wr_valid,
wr_data [WIDTH-1:0], wr_ready, wr_in_reset, rd_clk, rd_rst_n, rd_valid,
rd_data [WIDTH-1:0], rd_ready, rd_in_reset.

Gray pointers cross through vigor_sync. Each side is held in reset while its
own reset is low or the other side's reset, seen through a vigor_sync, is
low. The second case is applied synchronously. wr_in_reset and rd_in_reset
are high while the side is held so. The write side's pointers clear
synchronously under wr_in_reset, which also gates the storage write, so a
write reset never changes a word that the reader may still take. wr_ready is
low while the FIFO is full or the write side is in reset. Instances: u_edi_fifo (74 bits, 8 words),
u_config_fifo (11 bits, 16 words), u_reply_fifo (9 bits, 16 words, core to
net).

2.3 vigor_reply_tx
------------------

Ports: clk (net_clk), rst_n, fifo_valid, fifo_word [8:0] (bit 8 last, 7:0
byte), fifo_ready, fifo_in_reset, ret_tdata [7:0], ret_tvalid, ret_tlast,
ret_tready. It reads a whole reply (up to 16 bytes) into its own buffer,
then sends it. fifo_in_reset is rd_in_reset of u_reply_fifo. While it is
high the part of a reply already read is dropped, because its tail will never
come. A longer reply is dropped whole.

3 Core domain
=============

3.1 vigor_frag_store
--------------------

Ports: clk, rst_n, scan_en, fifo_valid, fifo_word [73:0], fifo_ready,
pkt_valid, pkt_ready, pkt_store, pkt_fec, pkt_rsk [7:0], pkt_rsz [7:0],
pkt_fcount [7:0], pkt_stride [13:0], pkt_last_len [13:0], pkt_length
[13:0], pkt_map [127:0], acc_req, acc_we, acc_addr [9:0], acc_wdata [63:0],
acc_bmask [7:0], acc_rdata [63:0], acc_rvalid, pkt_done, event_dropped,
event_timeout, event_incomplete.

Holds FS0 and FS1 (vigor_sram_1024x64). fifo_ready is high except in reset.
A closed packet is offered on pkt_*: pkt_stride is s, pkt_last_len is the
final fragment's Plen, pkt_length is the stream length L, and pkt_map has
bit i set for each fragment received cleanly. After the transfer, acc_*
reaches the store pkt_store until pkt_done, when that store is free again.

A FIFO word is registered together with a header's Findex x Plen, the
header is compared with both store records in the next cycle, and routing,
trailers and the store address are handled in the third, so a data word
reaches the macro pins three cycles after its transfer. A
header is dropped (event_dropped) when its fragment does not fit in 8,192
bytes, when its Fcount, FEC or RSk differs from the open store's, or when a
non-final Plen differs from the stride. A bare AF header counts as newer than
any filling store, and its store closes at its trailer. Pseq routing drops a
fragment whose Pseq matches any closed store that is not yet free.

The close check runs once per closed store and takes 11 to 44 cycles. A store
without a clean fragment is incomplete. With FEC and a missing final fragment,
L is taken as the smallest c x (RSk + 48) above (Fcount - 1) x s, and
pkt_last_len, L - (Fcount - 1) x s, must lie in 1 to s. pkt_stride is 0 when
Fcount is 1.
Packets are offered, from the cycle after their check, in the order in which
their stores closed. A store that
is freed (pkt_done or a drop) can be opened from the next cycle. The time-out
fires 4,194,304 cycles after the opening header leaves the pipeline.

3.2 vigor_rs_decoder
--------------------

Parameter LANES (default 4, 2 to 8). Ports: clk, rst_n, scan_en, the pkt_*
inputs and pkt_ready, the acc_* outputs with acc_rdata and acc_rvalid,
pkt_done, af_valid, af_ready, af_byte [7:0], af_first, af_last, busy,
event_codeword, event_uncorrectable.

It corrects every codeword of a protected packet in the store, writing each
corrected byte back, then reads the AF packet out in order on af_*. A packet
without FEC is read out as it lies. busy is high from the pkt_* transfer to
the end of the last correction, which DECODE_CYCLES counts. event_codeword
pulses once per corrected codeword.

The syndrome, locator and erasure registers load through vigor_clock_gate
cells, one for the syndromes of a pass and one for each byte of the others,
with scan_en on their SCE pins. af_* and every acc_* output are driven
directly by flops. acc_wdata carries the written byte in all eight byte
positions.

3.3 vigor_tag_decoder
---------------------

Ports: clk, rst_n, af_valid, af_ready, af_byte [7:0], af_first, af_last,
time_valid, time_seconds [31:0], time_ticks [23:0], net_delay [21:0],
slot_state [15:0], slot_count [103:0] (13 bits a slot), slot_seconds
[255:0], slot_ticks [191:0], claim_valid, claim_slot [2:0], wr_valid,
wr_ready, wr_slot [2:0], wr_word [9:0], wr_data [63:0], commit_valid,
commit_slot [2:0], commit_count [12:0], commit_seconds [31:0],
commit_ticks [23:0], abandon_valid, abandon_slot [2:0], event_af_error,
event_eti_error, event_late, event_far, event_no_slot, event_duplicate,
event_invalid_time.

At af_first it claims the lowest free slot (claim_valid for one cycle). It
writes the slot as in section 4 and ends with commit or abandon once its last
write has been taken. A packet that finds every slot taken, one of them
being read, holds af_ready low at its first byte until that slot is freed.
A packet that finds no slot free or being read is still checked without
writing, so that an AF or TAG error is counted ahead of FRAME_NO_SLOT. The admission rules use the local time snapshot taken after
the last byte. An item's value is its length in bits rounded up to whole
bytes, an "est" item numbered outside 1 to 64 is skipped as unknown, and a
"deti" item too short for the fields that its flags announce is an ETI
error. The duplicate search reads one slot a cycle in the Sums phase.
Each slot's count, seconds and ticks are compared with the frame's a cycle
ahead, for all eight slots at once, and the slot's state is read in the
cycle of its scan. AF bytes pass an input register. af_ready is low while that register
is full and a slot word waits for wr_ready, so a long run of reads holds the
AF stream.

3.4 vigor_release_buffer
------------------------

Ports: clk, rst_n, scan_en, the claim, write, commit and abandon ports of
section 3.3 as inputs (wr_ready as output), rd_req, rd_slot [2:0], rd_word
[9:0], rd_data [63:0], rd_rvalid, read_start_valid, read_start_slot [2:0],
free_valid, free_slot [2:0], slot_state [15:0], slot_count [103:0],
slot_seconds [255:0], slot_ticks [191:0].

Holds RB0 to RB2 (vigor_sram_2048x64). Slot s, word w lies at linear word
s x 768 + w, in macro (s x 768 + w) div 2048. A read takes its macro in the
cycle it is requested, and a write to the same macro waits (wr_ready low).
read_start marks a full slot as reading, free returns a slot to free.
rd_data comes from the macro read two cycles before and holds until the next
read. The commit fields of each slot are loaded through the slot's own
vigor_clock_gate, and only at a commit to that slot. The TAG decoder's
duplicate search relies on that.

3.5 vigor_local_time
--------------------

Ports: ref_clk, ref_rst_n, core_clk, core_rst_n, pps, set_valid,
set_seconds [31:0], time_valid, time_seconds [31:0], time_ticks [23:0],
set_pending.

The ref side counts ticks from 0 to 16,383,999 and seconds. A pps rising edge
sampled on ref_clk starts the next second at tick 0. The second after it is
the TIME_SET value when one is pending, which also makes time valid. A set
is taken from the handshake and held for 17 ref_clk cycles (1.04 us) before
a pps edge may apply it, and a set taken later replaces it. Without pps the
ticks wrap by themselves. The core side holds a snapshot renewed by a request
and acknowledge handshake at least once a microsecond. The handshake
registers clear synchronously under core_hold and ref_hold, so a reset
assertion never pulses the loads of the request data or the snapshot.

3.6 vigor_release
-----------------

Ports: clk, rst_n, enable, time_valid, time_seconds [31:0], time_ticks
[23:0], net_delay [21:0], slot_state [15:0], slot_count [103:0],
slot_seconds [255:0], slot_ticks [191:0], read_start_valid,
read_start_slot [2:0], free_valid, free_slot [2:0], enc_rd_req,
enc_rd_word [9:0], rb_rd_req, rb_rd_slot [2:0], rb_rd_word [9:0],
rb_rd_rvalid, start_valid, start_muted, start_count [12:0], enc_busy,
enc_done, next_count [12:0], next_valid, latency [7:0], event_released,
event_muted, event_stale.

It applies the release rules of the interface document. On a release it
issues the read of word 0 itself and passes start_* to the encoder, whose
later reads it forwards to the buffer for the released slot. enc_done frees
the slot. The read of word 0 is on rb_rd_* in the cycle of start_valid, so
the encoder issues its first read one cycle later at the earliest. A release
or a muted frame starts only while enable is high and the encoder is idle.

The candidate is the full slot of the next count while there is one, and
otherwise the earliest full slot, found by the scan below. The candidate's
release time (timestamp plus net_delay) is registered one cycle ahead of the
comparison, and the muting deadline likewise. A candidate without the next
count is compared with the deadline in a further registered step. It may be
released only when its release time is not later than the deadline, and a
muted frame is started only once that step has settled for the current
candidate. latency
counts the cycles from the first cycle in which the candidate's time
comparison passes to rb_rd_rvalid for word 0, both included, so a release
with the encoder idle reads 4. Stale slots are found by a scan of one slot a
cycle, against local time less net_delay. The scan also copies the
candidate's timestamp, so a new candidate is ready within ten cycles. A stale
drop is decided a cycle after its slot is scanned and is withdrawn when a
release or a muted frame starts in that cycle.

3.7 vigor_encoder
-----------------

Ports: clk, rst_n, scan_en, start_valid, start_muted, start_count [12:0],
busy, done, rd_req, rd_word [9:0], rd_data [63:0], rd_rvalid, out_valid,
out_ready, out_data [31:0], out_first, out_last, out_fic, out_phase [1:0],
table_hold, table_valid, table_id [5:0], table_used, table_sad [9:0],
table_size [9:0], event_stream_error.

Holds vigor_subchannel_table, vigor_enc_profile and the codeword engine
vigor_enc_codeword (with vigor_enc_coder and vigor_enc_puncture_rom).
start_valid is taken only while busy is low. For a released frame the first
rd_rvalid in or after the start cycle carries word 0, read by vigor_release.
The encoder then issues its own reads, at most one outstanding, and takes
each word at its rd_rvalid, so any read latency works. A muted frame reads
nothing. The encoder emits one output frame of 1,800 words (72 FIC, then
1,728 CIF words before interleaving) and pulses done when the last word
enters out_*. busy is high from the start cycle to done. out_phase is
start_count modulo 4.

At the start of a released frame every table entry is cleared, and the
stream descriptors (the stream count of word 0, at most 64) are checked in
arrival order. A stream that passes is written into entry SCID. A stream is
not coded, and event_stream_error pulses once for it, when any of the
following holds:

- TPL bit 5 is clear, or the option is neither A nor B
- the length is zero or not a multiple of 24 bytes (A) or 96 bytes (B), or n
  is above 255
- SAD plus the size passes 864 CUs
- its CUs overlap those of an earlier accepted stream of the frame
- its SCID is that of an earlier accepted stream of the frame

A muted frame keeps the table of the frame before it. After reset the table
is empty. Each entry holds the fields in the next table. The profile (L1,
PI1, L2, PI2 and the size) follows from option, level and n by the EEP table
of the interface document and is expanded by vigor_enc_profile when a
sub-channel starts. L3 and L4 are zero under EEP and are not stored.

.. table:: Sub-channel table entry

   ========= ====== ==========================================================
   Field     Bits   Content
   ========= ====== ==========================================================
   valid     1      Entry in force
   sad       10     First CU
   option_b  1      0 for option A, 1 for option B
   level     2      Protection level less one
   n         8      Length divided by 24 bytes (A) or 96 bytes (B)
   first     10     Slot word of the first stream byte
   ========= ====== ==========================================================

The 64 entries form a ring of flops read at its head, with one clock gate an
entry. Every pass turns the ring by exactly 64 steps, so that entry e is at
the head in step e, and a write replaces the entry as it leaves the head.
Each descriptor takes one pass to check for overlap and one more to write.
The sub-channels are coded in SAD order. A search pass for the next one runs
while the current one is coded, and the words before it are sent as zeros.
The first search pass of a frame, which starts with the FIC, also gives the
table in force to the interleaver. In each of its 64 cycles table_valid is
high, and table_used, table_sad and table_size (in CUs) describe entry
table_id, from 0 to 63 in order. Every frame has exactly one such pass before
its first CIF word, muted frames and the empty table after reset included.
While table_hold is high the encoder waits after its descriptors, before the
pass and the FIC. The encoder has already rejected overlapping streams, so
used entries never overlap, and each has a size above zero and ends at CU
864 or below.

The codeword engine codes four data bits a cycle. Energy dispersal, the
convolutional code and puncturing give up to 16 kept bits a cycle, which are
packed into 32-bit words. The unit testbench measured the cycles from start
to done in the next table. The last row, the slowest set of 64 streams for
the encoder alone (62 of 4 CUs and one of 16 CUs at 4-A, one of 600 CUs at
4-B), was measured in the same way and is not among the testbench's frames.

.. table:: Encoder cycles per frame

   ============================================================ ==========
   Frame                                                        Cycles
   ============================================================ ==========
   Muted, empty table                                           1,936
   Released, 15 streams of which 8 rejected                     4,170
   Released, 2 streams of 855 and 8 CUs (4-B, 4-A), full rate   11,570
   Released, 64 streams of 4 CUs, 40% output stalls             15,940
   Muted, 64 entries in force                                   5,707
   Released, 64 streams over 864 CUs (62 of 4 CUs), full rate   21,668
   ============================================================ ==========

3.8 vigor_time_interleaver
--------------------------

Ports: clk, rst_n, scan_en, table_valid, table_id [5:0], table_used,
table_sad [9:0], table_size [9:0], busy, in_* and out_* streams with the
fields of section 3.7. Holds TI0 to TI3 (vigor_sram_2048x64).

FIC words pass unchanged. CIF words are handled in blocks of 32 words (1,024
bits, 16 CUs), block b holding CUs 16b to 16b + 15. Class 0 has no delay and
passes straight, which relies on the encoder sending zeros outside the
sub-channels. Each class k from 1 to 15 has a 64-bit register that gives
the two bits of its class to each output word and takes the two bits of the
input word, so that after a block it holds the class's ring word of that
block. CU j of a block lies in bits 63 - 4j to 60 - 4j of a ring word.

A frame passes through the steps in the next table. busy
is high from the first table entry until the owner map is clear again, and
after reset until the first clear ends. It drives the encoder's table_hold,
so a new table never arrives while the engine works. CIF words wait while
no table has come.

.. table:: Interleaver frame steps

   ============ ================================================================
   Step         Work
   ============ ================================================================
   Table        Each entry from the encoder is written, in the cycle after
                table_valid, as the record of SubChId table_id for the frame.
   Owner map    The frame's 32 record words are read back, and each CU of a
                valid record gets the owner byte 0x80 + SubChId, written with
                byte masks.
   Exchange 0   The delayed words of block 0 are assembled for every class.
   Blocks       32 CIF words pass. The exchange then writes each class register
                at its ring pointer and assembles the delayed words of the next
                block. No CIF word is taken during an exchange, but FIC words
                still pass.
   End          After block 53 every class register is written, and the 108
                owner words are cleared.
   ============ ================================================================

A record holds the fields in the next table. SubChId e lies in bits 31:0
(e even) or 63:32 (e odd) of word e div 2 of its frame's record table.

.. table:: Organisation record

   ========= ======================================================
   Bits      Content
   ========= ======================================================
   9:0       Start S in CUs
   19:10     Size Z in CUs
   20        Valid, the SubChId is coded in this frame
   31:21     Zero
   ========= ======================================================

To assemble the delayed word of block b for class k, the owner bytes of the
block's 16 CUs are read into a register, and the block is split into runs
of CUs with the same owner byte. A run without an owner stays zero. At the
first CU of a sub-channel (start S_R) the record of its SubChId in frame
R - d(k) is read. The class then keeps the shift D = S' - S_R and the limit
S_R + Z' until the next sub-channel starts, and an absent record gives no
shift and a limit of 0. CU c of a run takes source CU c + D when c is below
the limit, and is zero otherwise. With D = 16q + r and r from 0 to 15, the
source CUs come from ring words b + q and b + q + 1 of frame R - d(k), both
rotated left by 4r bits, the first for CUs j < 16 - r of the block and the
second for the others. Each of the two words that has CUs to give is read
once, and its rotated bits are merged under a CU mask into a single 64-bit
assembly register shared by the classes, which loads the class register in
the cycle after the class's last read. A class for which fewer than d(k)
frames have been coded since reset reads nothing and loads zero. The shift
and limit of the 15 classes rotate with the pointers through one head
register. D is 11 bits in two's complement, and the limit is held in 10
bits, clamped at 1,023.

Class k keeps frame F in slot F mod (d(k) + 1) of its ring, 54 words a slot.
The write pointer steps once a block and wraps at the ring's end, so the
slot of frame R - d(k) is the one after the slot being written, or slot 0
after the last. R is the interleaver's own count of frames coded since the
last core reset, muted frames included, and not the frame count of the ETI.
It is kept up to 15 for the zero rule and modulo 16 (f) to select the
record tables. The rings and tables are given in section 5.

3.9 vigor_cif_tx
----------------

Ports: clk, rst_n, in_* stream, cif_data, cif_valid, cif_first, cif_last,
cif_fic, cif_phase, cif_ready. A register slice with full throughput and a
skid register. in_ready is the inverse of the skid register's valid bit, so
cif_ready reaches no further than the slice. cif_valid is low in reset, and
the cif_* outputs hold while cif_valid is high and cif_ready low.

3.10 vigor_config
-----------------

Ports: clk, rst_n, parameter LANES, fifo_valid, fifo_word [10:0],
fifo_ready, reply_valid, reply_word [8:0], reply_ready, reply_in_reset,
rx_event_gray [19:0], rx_in_reset, every event input of sections 3.1 to 3.7,
decode_busy, codeword_event, time_valid, time_seconds, time_ticks,
set_pending, latency [7:0], next_count [12:0], next_valid, slot_state
[15:0], set_valid, set_seconds [31:0], net_delay [21:0], enable.

The event inputs are named after their counters: event_fs_dropped,
event_fs_timeout, event_rs_uncorrectable, event_rs_incomplete,
event_af_error, event_eti_error, event_frame_late, event_frame_far,
event_frame_no_slot, event_frame_duplicate, event_frame_invalid_time,
event_frames_released, event_frames_muted, event_frames_stale and
event_stream_error. reply_in_reset is wr_in_reset of u_reply_fifo, and a
reply in progress while it is high is dropped up to its end. rx_in_reset is
rd_in_reset of u_config_fifo, which is high while the net domain is in reset.
The Gray counters are not counted then, since a net reset returns them to
zero. A register write takes effect in the cycle after the request's last
byte is read, and the reply carries the register value read in that cycle.

4 Slot format
=============

A slot is 768 words. Bytes of a word are in lanes, byte b in bits 8b+7 to
8b.

.. table:: Slot words

   ========= ================================================================
   Word      Content
   ========= ================================================================
   0         [31:0] timestamp seconds, [55:32] TSTA, [62:56] stream count
   1         [12:0] frame count
   2 to 13   FIC bytes 0 to 95, byte n in word 2 + n div 8, lane n mod 8
   14 to 77  Stream descriptor of stream j (arrival order) in word 14 + j:
             [5:0] SCID, [15:6] SAD, [21:16] TPL, [34:22] length in bytes,
             [44:35] first data word
   78 to 767 Stream data. Each stream starts on a word, byte m of a stream
             in word first + m div 8, lane m mod 8
   ========= ================================================================

5 Interleaver rings
===================

Class k of the CIF (bits i with i mod 16 = k) has 3,456 bits a frame, 54
words of 64 bits. Its ring holds d(k) + 1 frames, (d(k) + 1) x 54 words.
Classes k and 15 - k have delays that add to 15 frames, so two such pairs
take 34 frames of a macro, and TI0 holds 33 with three classes. The rings
are placed as in the next table. An address is 13 bits, and bits 12 and 11
select the macro.

.. table:: Interleaver rings

   ======= ====== ======= ============ ========
   Class   d(k)   Macro   Base         Words
   ======= ====== ======= ============ ========
   15      15     TI0     0            864
   7       14     TI0     864          810
   8       1      TI0     1,674        108
   1       8      TI1     2,048        486
   14      7      TI1     2,534        432
   6       6      TI1     2,966        378
   9       9      TI1     3,344        540
   2       4      TI2     4,096        270
   13      11     TI2     4,366        648
   5       10     TI2     5,014        594
   10      5      TI2     5,608        324
   3       12     TI3     6,144        702
   12      3      TI3     6,846        216
   4       2      TI3     7,062        162
   11      13     TI3     7,224        756
   ======= ====== ======= ============ ========

Each block writes the class's new word at its pointer and steps the
pointer, with a wrap to zero after the ring's last word. The address issue
(base plus pointer, compare with the ring end, select zero or pointer + 1)
is one cycle, register to register. The pointers of the 15 classes rotate
through a single head register, so one compare and one incrementer serve all
rings. A read of the older frame adds the slot start, the block and q to the
base, registered in two steps, and is not part of that loop.

The tables are placed as in the next table, f being the frame count modulo
16.

.. table:: Interleaver tables

   ================ ======= ========================== ==========================
   Table            Macro   Addresses                  Entry
   ================ ======= ========================== ==========================
   Owner map        TI0     1,792 to 1,899             CU c in word c div 8,
                                                       bits 8 (c mod 8) + 7 to
                                                       8 (c mod 8)
   Records of f     f div 4 2,048 (f div 4) + 1,920 +  SubChId e in word e div 2
                            32 (f mod 4), 32 words
   ================ ======= ========================== ==========================

Reads and writes of one macro use different cycles. A read returns its word
in the wrapper's read register three cycles after the engine issues it.
