..
   ==========================================================================
   interface.rst : Vigor-MFE ports, formats and registers
   ==========================================================================

=========================
Vigor-MFE interface
=========================

Vigor-MFE takes EDI packets from the Ethernet MAC on an 8-bit AXI4-Stream,
rebuilds the AF packets that carry ETI frames, holds each frame until its
timestamp plus the network delay, and sends the coded CIF of each frame to
the OFDM modulator on a 32-bit valid/ready port. This document gives what is
seen at the ports and in the registers, fully enough to verify the block.
The reference model in ``tests/model`` follows it.

1 Ports
=======

The ports are listed by interface in the next table. Every input is sampled
and every output is launched on the rising edge of the clock in the third
column. A transfer on a valid/ready pair happens in a cycle in which both
are high.

.. table:: Ports

   ============== ===== ====== =========== ==================================================
   Port           Dir   Width  Clock       Function
   ============== ===== ====== =========== ==================================================
   core_clk       in    1                  Core clock, 86.016 MHz
   core_rst_n     in    1      async       Core domain reset, active low
   net_clk        in    1                  MAC clock, 125 MHz
   net_rst_n      in    1      async       Net domain reset, active low
   ref_clk        in    1                  Timestamp clock, 16.384 MHz
   ref_rst_n      in    1      async       Local time reset, active low
   edi_tdata      in    8      net_clk     EDI byte
   edi_tvalid     in    1      net_clk     EDI byte valid
   edi_tlast      in    1      net_clk     Last byte of a packet
   edi_tuser      in    1      net_clk     Frame error, read with edi_tlast
   edi_tready     out   1      net_clk     Block accepts a byte
   ret_tdata      out   8      net_clk     Reply byte
   ret_tvalid     out   1      net_clk     Reply byte valid
   ret_tlast      out   1      net_clk     Last byte of a reply
   ret_tready     in    1      net_clk     MAC accepts a reply byte
   cif_data       out   32     core_clk    CIF word, first bit in time at bit 31
   cif_valid      out   1      core_clk    CIF word valid
   cif_first      out   1      core_clk    First word of an output frame
   cif_last       out   1      core_clk    Last word of an output frame
   cif_fic        out   1      core_clk    Word belongs to the coded FIC
   cif_phase      out   2      core_clk    Frame count modulo 4 of the output frame
   cif_ready      in    1      core_clk    Modulator accepts a word
   pps            in    1      ref_clk     1PPS from the GNSS receiver
   scan_clk       in    1                  Scan shift clock, 25 MHz
   scan_en        in    1      scan_clk    Scan shift enable
   test_mode      in    1      static      Scan test mode
   scan_in        in    8      scan_clk    Scan chain inputs
   scan_out       out   8      scan_clk    Scan chain outputs
   ============== ===== ====== =========== ==================================================

edi_tready is high whenever the net domain and both sides of the two input
FIFOs are out of reset. It does not fall when the block runs out of room.
Bytes that find no room are dropped and counted. ret_tvalid is low while the
net domain is in reset. cif_valid is low while the core domain is in reset,
and cif_ready is ignored then. cif_data, cif_first, cif_last, cif_fic and
cif_phase hold their value while cif_valid is high and cif_ready is low.

In functional mode test_mode and scan_en are low. scan_out is driven low in
the RTL and becomes the chain outputs after scan insertion.

2 Resets
========

Each domain has its own reset input. A reset is asserted asynchronously and
released through a two-stage synchronizer in its domain. A domain that sees
the reset of another domain through a synchronizer applies it synchronously
to the logic that it shares with that domain (the FIFO side, the handshake
registers). The minimum reset length is 1 us on every reset input, which is
16 ref_clk cycles, 86 core_clk cycles and 125 net_clk cycles. It covers the
two-stage synchronizers of the slowest clock with margin.

The effect of each reset alone is given in the next table.

.. table:: Reset effects

   ============ ==============================================================================
   Reset        Effect
   ============ ==============================================================================
   core_rst_n   Clears both fragment stores, the decoder, every release slot, the encoder,
                the interleaver history (delayed bits read as zero afterwards), the
                configuration registers and counters. The core side and, through a
                synchronizer, the net side of u_edi_fifo, u_config_fifo and u_reply_fifo
                are reset, so edi_tready is low until the net side sees the release.
                A fragment in flight is lost. Local time keeps running, and the core
                side reads it again within 1 us of the release. A TIME_SET already
                pending stays pending and applies at its pps, though TIME_SET reads 0.
                One written less than 1 us before the reset may be lost.
   net_rst_n    Clears the EDI parser and the reply transmitter, and both sides of the
                three FIFOs. The packet in flight on either stream is lost. A reply is
                never cut: vigor_reply_tx starts a reply only once it holds all of it.
                Core state (stores, slots, settings, counters) is kept.
   ref_rst_n    Clears local time, which is invalid until the seconds are set again by
                configuration and a pps edge arrives. Frames are not admitted while time
                is invalid. Frames already buffered wait, since no release time passes.
   ============ ==============================================================================

After any FIFO reset the writer drops the rest of an interrupted packet up to
its end, and the reader discards words until a packet start. After a net
reset the first byte taken starts a packet.

3 EDI input
===========

3.1 Packet classes
------------------

A packet is the bytes from the first transfer after a transfer with
edi_tlast, up to and including the next transfer with edi_tlast. Its first
two bytes give its class.

.. table:: Packet classes

   ======== ========= ================================================================
   Bytes    Class     Handling
   ======== ========= ================================================================
   "PF"     PFT       Fragment of a protected or plain AF packet (section 3.2)
   "AF"     AF        Bare AF packet, taken as a single fragment without FEC
   "CF"     Config    Configuration request (section 6)
   other    Unknown   Dropped and counted in RX_UNKNOWN
   ======== ========= ================================================================

A packet whose last transfer has edi_tuser high is discarded and counted in
RX_FRAME_ERROR. Its bytes may already be in a store, but its fragment is not
marked as received, so it counts as lost. A configuration packet flagged so is
not executed and gets no reply.

3.2 PFT fragment header
-----------------------

The header follows ETSI TS 102 821 (Distribution and Communications
Protocol), clause 7, PFT layer. All fields are big-endian.

.. table:: PFT header

   ========== ======= =====================================================
   Field      Bits    Rule in Vigor-MFE
   ========== ======= =====================================================
   Psync      16      "PF"
   Pseq       16      Packet sequence number
   Findex     24      Fragment index, below Fcount
   Fcount     24      Fragments in the packet, 1 to 128
   FEC        1       1 when the packet carries RS parity
   Addr       1       1 when Source and Dest follow
   Plen       14      Payload bytes in this fragment, 1 or more
   RSk        8       Present when FEC is 1. Data bytes per chunk, 1 to 207
   RSz        8       Present when FEC is 1. Padding bytes in the last chunk
   Source     16      Present when Addr is 1, ignored
   Dest       16      Present when Addr is 1, ignored
   HCRC       16      CRC of every header byte before it
   ========== ======= =====================================================

A fragment is dropped and counted in RX_HEADER_ERROR when HCRC is wrong or a
field breaks its rule, and in RX_FRAME_ERROR when its payload length differs
from Plen.

Every CRC in this document is the 16-bit CCITT CRC: polynomial 0x1021,
initial value 0xFFFF, bits taken most significant first, result inverted.
The CRC of the ASCII string "123456789" is 0xD64E. It is sent high byte
first.

3.3 Protected packets
---------------------

With FEC set, an AF packet of l bytes is cut into c = ceil(l / RSk) rows of
RSk bytes, the last one padded with RSz zero bytes (RSz = c x RSk - l, so
c is at most 32). Each row is a codeword of the shortened RS(255,207) code
over GF(256) with field polynomial x^8 + x^4 + x^3 + x^2 + 1 and generator
(x + a^0)(x + a^1)...(x + a^47), a = 0x02. The codeword is systematic. Its
255 positions are the RSk data bytes, 207 - RSk zero bytes that are not sent,
and 48 parity bytes. Position 0 is the highest power of x. The syndromes are
S_i = c(a^i) for i = 0 to 47.

The c rows of RSk + 48 sent bytes, padding included, are read column by
column into a stream of L = c x (RSk + 48) bytes. Stream byte q is row
q mod c, column q div c. Without FEC the stream is the AF packet itself.

The stream is cut into Fcount fragments. Every fragment but the last carries
the same Plen, the stride s. The last carries the remaining 1 to s bytes.
Fragment i holds stream bytes i x s onwards.

3.4 Fragment stores
-------------------

Each of the two fragment stores holds one packet in 8,192 bytes (1,024 words
of 64 bits, byte b of a word in bits 8b+7 to 8b). Fragments are placed as
follows, so that a final fragment that arrives first has a known place.

.. table:: Fragment placement

   ============================= ===================================
   Fragment                      First byte address
   ============================= ===================================
   Fcount = 1                    0
   Findex below Fcount - 1       Findex x Plen
   Findex = Fcount - 1 > 0       8,192 - Plen
   ============================= ===================================

The first non-final fragment of a packet sets its stride. A later non-final
fragment with another Plen is dropped and counted in FS_DROPPED. A packet
without FEC whose non-final region, (Fcount - 1) x s bytes, would overlap its
final fragment is dropped and counted in FS_DROPPED. A protected packet that
would overlap breaks the row rule below and is counted in RS_INCOMPLETE.

A fragment is written only while its own map bit is clear, and its bit is set
when it ends cleanly. A fragment that repeats a received one is ignored. A
fragment routes by Pseq.

.. table:: Fragment routing

   =========================================== ==========================================
   Case                                        Outcome
   =========================================== ==========================================
   Pseq of the filling store                   Written to that store
   Pseq of a store under repair or read        Dropped, FS_DROPPED
   Newer Pseq than the filling store           Filling store closes, fragment opens a
                                               free store, else dropped, FS_DROPPED
   Older Pseq than the filling store           Dropped, FS_DROPPED
   No filling store                            Opens a free store, else dropped,
                                               FS_DROPPED
   =========================================== ==========================================

A Pseq is newer when its difference from the other, modulo 65,536, lies in
1 to 32,767. A store also closes when all Fcount fragments are in, and
4,194,304 core_clk cycles (48.8 ms) after its first fragment, counted in
FS_TIMEOUT.

At close, a packet without FEC that misses a fragment is dropped and counted
in RS_INCOMPLETE. A protected packet whose stream length L is not c x
(RSk + 48) for a whole c of 1 to 32 is dropped and counted in RS_INCOMPLETE.
A protected packet with Fcount above 1 and no non-final fragment is dropped
and counted in RS_INCOMPLETE. Any other packet goes to the decoder.

3.5 Erasure decoding
--------------------

A stream byte is erased when the map bit of its fragment is clear. Each
codeword with 48 erasures or fewer is corrected. A packet with a codeword of
more than 48 erasures is dropped and counted in RS_UNCORRECTABLE. The decoder
then hands the AF packet, l bytes in order, to the TAG decoder. The average
decode time of a codeword with 48 erasures is at most 24,000 / LANES
core_clk cycles, counted from the packet's hand-over to the end of its last
correction. DECODE_CYCLES and CODEWORDS count it.

4 AF packets and ETI frames
===========================

4.1 AF packet
-------------

The AF layer follows ETSI TS 102 821, clause 6. The packet is SYNC "AF", LEN
(32 bits, payload bytes), SEQ (16), AR (8, CF flag in bit 7), PT (8, "T"),
the payload and CRC (16) over every byte before it. The packet is dropped and
counted in AF_ERROR when SYNC, CF or PT is wrong, LEN + 12 is not the packet
length, or the CRC fails.

4.2 TAG items
-------------

The payload is a list of TAG items as in ETSI TS 102 693 (EDI), clause 5.
Each item is a four-byte name, a 32-bit length in bits (a multiple of 8) and
the value. Unknown names are skipped. The frame is dropped and counted in
ETI_ERROR when an item runs past the payload, "*ptr" is not "DETI", "deti"
is missing or lacks its timestamp or FIC, MID is not 1 (mode I), FCT is 250
or more, the frame count is 5,000 or more, TSTA is 16,384,000 or more, or
the frame does not fit a slot (more than 64 streams or more than 690 words of
stream data).

.. table:: deti item

   ============ ====== ==================================================
   Field        Bits   Use
   ============ ====== ==================================================
   ATSTF        1      Must be 1
   FICF         1      Must be 1
   RFUDF        1      1 when RFUD follows the FIC
   FCTH         5      Frame count, high part
   FCT          8      Frame count, low part (0 to 249)
   STAT         8      Ignored
   MID          2      Must be 1
   FP           3      Ignored
   rfa, RFU     3      Ignored
   MNSC         16     Ignored
   UTCO         8      Ignored
   Seconds      32     Timestamp seconds
   TSTA         24     Timestamp ticks of 1/16.384 MHz, below 16,384,000
   FIC          768    Three FIBs
   RFUD         24     Present when RFUDF is 1, ignored
   ============ ====== ==================================================

The frame count is FCTH x 250 + FCT. Each "est<n>" item (n from 1 to 64 in
the fourth byte) holds SCID (6 bits), SAD (10), TPL (6), two spare bits and
the stream bytes. An "est" item shorter than 3 bytes is an ETI error. Of two
"deti" items the later one is used, and bytes after the deti fields are
ignored.

4.3 Admission
-------------

A frame whose AF packet and TAG items pass is admitted into a free release
slot when all of the following hold, checked in this order. Otherwise it is
dropped and counted as shown.

.. table:: Admission

   ================================================ ====================
   Rule                                             Counter if broken
   ================================================ ====================
   A slot was free or being read when it started    FRAME_NO_SLOT
   Local time is valid                              FRAME_INVALID_TIME
   No buffered frame has the same count and time    FRAME_DUPLICATE
   Release time is later than local time            FRAME_LATE
   Release time is at most 192 ms after local time  FRAME_FAR
   ================================================ ====================

The release time is the timestamp plus NET_DELAY. Times are compared as
(seconds, ticks) pairs. A packet that finds every slot taken, one of them
being read by the encoder, waits until that slot is freed, which takes at
most one coding time.

5 Release and coding
====================

5.1 Release
-----------

Frames are released in frame count order. Before the first release, the
buffered frame with the earliest release time is next. After it, the frame
whose count follows the last released one modulo 5,000 is next while it is
buffered, and otherwise the buffered frame with the earliest release time.
The next frame is released as soon as the core side's local time is equal to
or later than its release time and the encoder is idle. A next frame whose
count does not follow is released only if its release time is not later
than the muting deadline below, and the count order then restarts at its
count. The release latency, from
that comparison first passing to the frame's first word in the release
buffer's read register, is at most 5 core_clk cycles when no other read is
pending. RELEASE_LATENCY holds the last one.

The muting deadline is 24 ms (393,216 ticks) after the last release time.
When it has passed and no frame can be released, a muted frame with the
following count is coded, and the next deadline is 24 ms later again. A lost
frame is therefore muted in its own period, and a source that restarts with
other counts is followed from the first deadline after the restart at the
latest. If the frame with the following count is buffered but its release
time is later than the deadline, it is waited for, so a larger network delay
shifts the output without muting. A buffered frame that is not next and whose
release time has passed is dropped and counted in FRAMES_STALE.

5.2 Coding
----------

Coding follows ETSI EN 300 401 (DAB), clauses 10 (energy dispersal), 11
(convolutional coding) and 12 (time interleaving), in transmission mode I.
Bytes are taken most significant bit first.

Energy dispersal adds the PRBS of x^9 + x^5 + 1 from an all-ones state,
whose first 16 bits are 0000 0111 1011 1110. It restarts for each FIC block
of three FIBs and for each sub-channel of each frame. The convolutional code
has constraint length 7 and the octal generators 133, 171, 145 and 133, in
that order, from a zero state, with six zero tail bits. The generator's most
significant tap applies to the newest bit.

Puncturing vector PI_i keeps 8 + i of each 32 code bits, for i from 1 to 24.
Its 32 bits, first bit first, are in the next table. The tail's 24 code bits
use 1100 1100 1100 1100 1100 1100.

.. table:: Puncturing vectors

   ===== ============ ===== ============ ===== ============ ===== ============
   i     PI_i         i     PI_i         i     PI_i         i     PI_i
   ===== ============ ===== ============ ===== ============ ===== ============
   1     0xC8888888   7     0xCCCCCCC8   13    0xEEECECEC   19    0xFEFEFEEE
   2     0xC888C888   8     0xCCCCCCCC   14    0xEEECEEEC   20    0xFEFEFEFE
   3     0xC8C8C888   9     0xECCCCCCC   15    0xEEEEEEEC   21    0xFFFEFEFE
   4     0xC8C8C8C8   10    0xECCCECCC   16    0xEEEEEEEE   22    0xFFFEFFFE
   5     0xCCC8C8C8   11    0xECECECCC   17    0xFEEEEEEE   23    0xFFFFFFFE
   6     0xCCC8CCC8   12    0xECECECEC   18    0xFEEEFEEE   24    0xFFFFFFFF
   ===== ============ ===== ============ ===== ============ ===== ============

A block is 128 code bits (32 data bits), punctured by its vector four times.
The FIC's 768 bits take 21 blocks with PI_16 and 3 with PI_15, which gives
2,304 bits. A sub-channel's profile gives L1 to L4 blocks with PI1 to PI4.

TPL bit 5 set selects equal error protection. TPL bits 4 to 2 give the option
(0 is A, 1 is B) and bits 1 and 0 the protection level less one. The profiles
are in the next table, where n is the stream length divided by 24 bytes
(option A) or by 96 bytes (option B).

.. table:: EEP profiles

   ====== ========== ===== ========== ===== =========== ==========
   Level  L1         PI1   L2         PI2   Size (CU)   Note
   ====== ========== ===== ========== ===== =========== ==========
   1-A    6n - 3     24    3          23    12n
   2-A    2n - 3     14    4n + 3     13    8n          n > 1
   2-A    5          13    1          12    8           n = 1
   3-A    6n - 3     8     3          7     6n
   4-A    4n - 3     3     2n + 3     2     4n
   1-B    24n - 3    10    3          9     27n
   2-B    24n - 3    6     3          5     21n
   3-B    24n - 3    4     3          3     18n
   4-B    24n - 3    2     3          1     15n
   ====== ========== ===== ========== ===== =========== ==========

A stream with TPL bit 5 clear (unequal protection), another option, a length
that is not a multiple of its unit, or CUs beyond 863 or over another
sub-channel is not coded. Its CUs stay zero and it is counted in
STREAM_ERROR.

The CIF holds 864 CUs of 64 bits. Sub-channel data start at bit SAD x 64.
Bits that no sub-channel covers are zero.

Time interleaving is applied to each sub-channel on its own. A sub-channel
is identified by its SubChId, and its start S and size Z in CUs are those of
the table that codes the frame. Take CIF bit p of frame R inside sub-channel
s with start S_R, its class k = p mod 16 and its offset o = p - 64 S_R. The
delay d(k) is k with its four bits reversed (0, 8, 4, 12, 2, 10, 6, 14, 1, 9,
5, 13, 3, 11, 7, 15). If s has start S' and size Z' in the table of frame
R - d(k) and o is below 64 Z', bit p is bit 64 S' + o of the coded CIF of
frame R - d(k). Otherwise bit p is zero. Bits that no sub-channel of frame R
covers are zero. A sub-channel that keeps its start and size is therefore
delayed bit by bit as by CIF position. Frames before the last core reset,
muted frames, streams that are not coded and the other open cases are
settled in the Vigor-MFE specification, section 2. The FIC is not
interleaved.

A muted frame has three FIBs each made of 0xFF, 29 zero bytes and its CRC,
and zero data in every sub-channel of the table in force.

5.3 Output frame
----------------

An output frame is 72 words of coded FIC (cif_fic high) followed by 1,728
words of interleaved CIF. cif_first marks the first FIC word and cif_last the
last CIF word. Bit 31 of a word is the first in time. cif_phase is the frame
count modulo 4 on every word, so that the modulator can start a transmission
frame at phase 0.

6 Configuration
===============

6.1 Requests and replies
------------------------

A request is a "CF" packet of exactly 9 bytes. A reply of 9 bytes is sent on
the return stream for every request that ends without edi_tuser. A request
cut for lack of room (RX_NO_ROOM) gets no reply.

.. table:: Request and reply

   ====== ===================== =============================================
   Byte   Request               Reply
   ====== ===================== =============================================
   0, 1   "CF"                  "CR"
   2      Tag                   Tag of the request
   3      Opcode (1 read,       Status (0 done, 1 bad opcode, 2 bad address
          2 write)              or read-only, 3 value out of range, 4 bad
                                length)
   4      Address               Address of the request
   5 to 8 Value, big-endian     Register value after the request
   ====== ===================== =============================================

A request of another length gets status 4, with the missing bytes taken as
zero. A request with a status other than 0 changes nothing, and an unknown
address reads as zero. Requests are executed in arrival order, one at a
time, and their replies leave in the same order.

6.2 Registers
-------------

The registers are 32 bits wide. Counters (access RC) are 16 bits and
saturate at 65,535, except DECODE_CYCLES and CODEWORDS, which have 32 bits
and saturate at 4,294,967,295. A counter clears when written with any value.

.. table:: Register map

   ======= ================== ==== ======== ==============================================
   Addr    Name               Acc  Reset    Function
   ======= ================== ==== ======== ==============================================
   0x00    ID                 RO   6.3      Identification
   0x01    CONTROL            RW   0x1      Bit 0 release enable. Bits 31 to 1 are
                                            ignored and read as zero.
   0x02    NET_DELAY          RW   0        Network delay in ticks, at most 3,145,728
   0x03    TIME_SET           RW   0        Seconds loaded into local time at a pps edge
   0x04    TIME_STATUS        RO   0        Bit 0 time valid, bit 1 set pending
   0x05    TIME_SECONDS       RO   0        Local time seconds, core side
   0x06    TIME_TICKS         RO   0        Local time ticks, core side
   0x07    RELEASE_LATENCY    RO   0        Cycles of the last release
   0x08    NEXT_COUNT         RO   0        Bits 12:0 next frame count, bit 16 valid.
                                            Bit 16 is set from the first release on.
   0x09    SLOT_STATE         RO   0        Two bits a slot (0 free, 1 filling, 2 full,
                                            3 reading), slot 0 in bits 1:0
   0x0A    DECODE_CYCLES      RC   0        Cycles spent correcting, 32 bits, clears on
                                            write
   0x0B    CODEWORDS          RC   0        Codewords corrected, 32 bits, clears on write
   0x10    RX_PACKETS         RC   0        Packets taken in (any class but unknown).
                                            A read counts its own request.
   0x11    RX_UNKNOWN         RC   0        Unknown class
   0x12    RX_HEADER_ERROR    RC   0        PFT header CRC or field
   0x13    RX_NO_ROOM         RC   0        Packets cut for lack of FIFO room
   0x14    RX_FRAME_ERROR     RC   0        edi_tuser at the end, or wrong length
   0x15    FS_DROPPED         RC   0        Fragments dropped by routing or geometry
   0x16    FS_TIMEOUT         RC   0        Stores closed by time-out
   0x17    RS_UNCORRECTABLE   RC   0        Packets with a codeword past 48 erasures
   0x18    RS_INCOMPLETE      RC   0        Packets lost without FEC or of bad length
   0x19    AF_ERROR           RC   0        AF header or CRC
   0x1A    ETI_ERROR          RC   0        TAG items, deti fields or slot overflow
   0x1B    FRAME_LATE         RC   0        Release time already passed at admission
   0x1C    FRAME_FAR          RC   0        Release time beyond 192 ms
   0x1D    FRAME_NO_SLOT      RC   0        No slot free or being read
   0x1E    FRAME_DUPLICATE    RC   0        Copy of a buffered frame
   0x1F    FRAME_INVALID_TIME RC   0        Local time invalid at admission
   0x20    FRAMES_RELEASED    RC   0        Frames released
   0x21    FRAMES_MUTED       RC   0        Muted frames coded
   0x22    FRAMES_STALE       RC   0        Buffered frames dropped as passed
   0x23    STREAM_ERROR       RC   0        Streams not coded
   ======= ================== ==== ======== ==============================================

6.3 Identification
------------------

ID reads "MFE" in bits 31 to 8, the version 1 in bits 7 to 4 and LANES in
bits 3 to 0, which is 0x4D464512 at two lanes.

7 Shared resources
==================

The next table gives the outcome wherever two requests can meet on one
address or resource.

.. table:: Conflicts

   ===================================== ===============================================
   Requests                              Outcome
   ===================================== ===============================================
   Fragment write and repair             Never on one store. A fragment for the packet
                                         under repair is dropped (section 3.4).
   Release buffer write and read         Read first. The TAG decoder's write waits, and
                                         the decoder behind it waits in turn.
   Configuration and traffic             A register write takes effect in the cycle
                                         after the request's last byte is read.
                                         NET_DELAY applies to every later comparison,
                                         for frames already buffered too. TIME_SET
                                         never applies at a pps edge that comes less
                                         than 1 us after the request, and applies at
                                         the first edge that comes 2 us or more after
                                         it.
   Sub-channel table load and coding     The table is loaded from a frame's slot before
                                         any of its bits is coded, and is not written
                                         while a frame is coded.
   Counter clear and count event         The event in the same cycle is lost.
   Two release candidates due together   The one with the next frame count goes. The
                                         other, if its count follows the first's, is
                                         either released right after it or dropped as
                                         stale.
   ===================================== ===============================================

8 Further rules
===============

The rules below settle cases that the sections above leave open. The
reference model and the RTL follow them.

.. table:: Further rules

   ===================================== ===============================================
   Case                                  Rule
   ===================================== ===============================================
   Muted frame data                      Zero bytes enter energy dispersal, so each
                                         sub-channel carries the coded PRBS.
   Table in force for a muted frame      The streams coded in the last released frame.
   Overlapping streams, repeated SCID    The later stream in arrival order is not
                                         coded. A stream of length 0 is not coded.
   Last release time                     Timestamp plus the NET_DELAY in force at
                                         release, or the deadline of a muted frame. A
                                         deadline has passed when local time is equal
                                         to or later than it.
   CONTROL bit 0 low                     Holds muting and release, not stale drops. A
                                         frame or muted frame that fell due meanwhile
                                         is coded as soon as bit 0 is set again.
   Encoder time                          With cif_ready high, the last CIF word of a
                                         frame leaves at most 31,000 core_clk cycles
                                         after its release, well inside the 24 ms
                                         frame period. The slowest frames, given in
                                         the Vigor-MFE specification, section 6, have
                                         64 sub-channels at EEP 4-A and 4-B about one
                                         CU apart, moved since the frames before.
   Lost final fragment of a protected    L is the smallest c x (RSk + 48) above
   packet                                (Fcount - 1) x s. A wrong guess fails the AF
                                         CRC.
   Repeated Pseq after its store closed  Opens a store again when none is filling. The
                                         copy of the frame is then a duplicate.
   Bare AF packet                        Counts as newer than the filling store, and
                                         its store closes at its end.
   Missing "*ptr" item                   Accepted. An "est" item numbered outside 1 to
                                         64 is skipped.
   TAG item length                       Rounded up to whole bytes.
   No free slot                          The packet is still checked, so an AF or ETI
                                         error is counted ahead of FRAME_NO_SLOT.
   Counted packet outcomes               Each packet is counted in at most one of
                                         RX_HEADER_ERROR, RX_FRAME_ERROR and
                                         RX_NO_ROOM. A packet of one byte is unknown.
   CODEWORDS                             Counts every codeword of a protected packet
                                         that passes pass 0, erasures or not.
   ===================================== ===============================================
