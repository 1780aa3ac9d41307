# ============================================================================
# coding.py : DAB channel coding and time interleaving of output frames
# ============================================================================

# Energy dispersal follows ETSI EN 300 401, clause 10, the convolutional
# code and puncturing clause 11 (tables of puncturing vectors and EEP
# profiles in clause 11.3), and time interleaving clause 12, in transmission
# mode I. The figures follow the project's interface document, which gives
# the project's reading of the standard.

from crc import with_crc

CU_BITS = 64
CIF_CUS = 864
CIF_BITS = CIF_CUS * CU_BITS
FIC_BITS = 2304
FIC_WORDS = FIC_BITS // 32
CIF_WORDS = CIF_BITS // 32
FRAME_WORDS = FIC_WORDS + CIF_WORDS
COUNT_MODULUS = 5000

GENERATORS = (0o133, 0o171, 0o145, 0o133)
TAIL_VECTOR = 0xCCCCCC

PUNCTURING = {
    1: 0xC8888888, 2: 0xC888C888, 3: 0xC8C8C888, 4: 0xC8C8C8C8,
    5: 0xCCC8C8C8, 6: 0xCCC8CCC8, 7: 0xCCCCCCC8, 8: 0xCCCCCCCC,
    9: 0xECCCCCCC, 10: 0xECCCECCC, 11: 0xECECECCC, 12: 0xECECECEC,
    13: 0xEEECECEC, 14: 0xEEECEEEC, 15: 0xEEEEEEEC, 16: 0xEEEEEEEE,
    17: 0xFEEEEEEE, 18: 0xFEEEFEEE, 19: 0xFEFEFEEE, 20: 0xFEFEFEFE,
    21: 0xFFFEFEFE, 22: 0xFFFEFFFE, 23: 0xFFFFFFFE, 24: 0xFFFFFFFF,
}

FIC_BLOCKS = ((21, 16), (3, 15))

DELAYS = tuple(int("{:04b}".format(k)[::-1], 2) for k in range(16))

_BIT_TEXT = bytes.maketrans(b"\x00\x01", b"01")


# ----------------------------------------------------------------------------
# Bit helpers
# ----------------------------------------------------------------------------
def bytes_to_bits(data):
    bits = []
    for byte in data:
        for shift in range(7, -1, -1):
            bits.append((byte >> shift) & 1)
    return bits


def prbs(length):
    """Energy dispersal sequence of x^9 + x^5 + 1 from the all-ones state."""
    state = 0x1FF
    bits = []
    for _ in range(length):
        bit = ((state >> 8) ^ (state >> 4)) & 1
        bits.append(bit)
        state = ((state << 1) | bit) & 0x1FF
    return bits


def disperse(bits):
    return [a ^ b for a, b in zip(bits, prbs(len(bits)))]


# ----------------------------------------------------------------------------
# Convolutional code and puncturing
# ----------------------------------------------------------------------------
def convolve(bits):
    """Mother code of rate 1/4 with six tail bits. Register bit 6 is the newest bit."""
    register = 0
    code = []
    for bit in list(bits) + [0] * 6:
        register = (register >> 1) | (bit << 6)
        for generator in GENERATORS:
            code.append((register & generator).bit_count() & 1)
    return code


def puncture(code, blocks):
    """blocks lists (count, vector index) pairs of 128 code bits each, then the tail."""
    kept = []
    position = 0
    for count, index in blocks:
        vector = PUNCTURING[index]
        for _ in range(count * 4):
            for k in range(32):
                if (vector >> (31 - k)) & 1:
                    kept.append(code[position + k])
            position += 32
    for k in range(24):
        if (TAIL_VECTOR >> (23 - k)) & 1:
            kept.append(code[position + k])
    position += 24
    if position != len(code):
        raise ValueError("profile covers %d code bits of %d" % (position, len(code)))
    return kept


# ----------------------------------------------------------------------------
# EEP profiles
# ----------------------------------------------------------------------------
def eep_profile(tpl, length):
    """(size in CUs, blocks) of an EEP stream, or None when it cannot be coded."""
    if not (tpl >> 5) & 1:
        return None
    option = (tpl >> 2) & 0x7
    level = (tpl & 0x3) + 1
    if option == 0:
        unit = 24
    elif option == 1:
        unit = 96
    else:
        return None
    if length <= 0 or length % unit:
        return None
    n = length // unit
    if option == 0:
        if level == 1:
            return 12 * n, ((6 * n - 3, 24), (3, 23))
        if level == 2 and n == 1:
            return 8, ((5, 13), (1, 12))
        if level == 2:
            return 8 * n, ((2 * n - 3, 14), (4 * n + 3, 13))
        if level == 3:
            return 6 * n, ((6 * n - 3, 8), (3, 7))
        return 4 * n, ((4 * n - 3, 3), (2 * n + 3, 2))
    sizes = {1: (27, 10, 9), 2: (21, 6, 5), 3: (18, 4, 3), 4: (15, 2, 1)}
    size, first, second = sizes[level]
    return size * n, ((24 * n - 3, first), (3, second))


def code_fic(fic):
    if len(fic) != 96:
        raise ValueError("FIC must be 96 bytes")
    return puncture(convolve(disperse(bytes_to_bits(fic))), FIC_BLOCKS)


def code_subchannel(data, blocks):
    return puncture(convolve(disperse(bytes_to_bits(data))), blocks)


# ----------------------------------------------------------------------------
# Sub-channel table
# ----------------------------------------------------------------------------
def subchannel_table(streams):
    """Coded streams in arrival order and the count of streams not coded.

    A stream is dict(scid, sad, tpl, data). A stream that overlaps one
    accepted before it in arrival order, or repeats its SubChId, is the one
    left out.
    """
    table = []
    errors = 0
    used = bytearray(CIF_CUS)
    scids = set()
    for stream in streams:
        profile = eep_profile(stream["tpl"], len(stream["data"]))
        if profile is None:
            errors += 1
            continue
        size, blocks = profile
        start = stream["sad"]
        if start + size > CIF_CUS or any(used[start:start + size]) or stream["scid"] in scids:
            errors += 1
            continue
        used[start:start + size] = b"\x01" * size
        scids.add(stream["scid"])
        table.append(dict(stream, size=size, blocks=blocks))
    return table, errors


def build_cif(table):
    cif = bytearray(CIF_BITS)
    for entry in table:
        bits = code_subchannel(entry["data"], entry["blocks"])
        if len(bits) != entry["size"] * CU_BITS:
            raise ValueError("sub-channel %d coded to %d bits" % (entry["scid"], len(bits)))
        start = entry["sad"] * CU_BITS
        cif[start:start + len(bits)] = bytes(bits)
    return cif


def muted_fic():
    fib = with_crc(bytes([0xFF]) + bytes(29))
    return fib * 3


def muted_table(table):
    return [dict(entry, data=bytes(len(entry["data"]))) for entry in table]


# ----------------------------------------------------------------------------
# Time interleaver and output words
# ----------------------------------------------------------------------------
class TimeInterleaver:
    """Interleaves each sub-channel on its own, by SubChId.

    Bit o of a sub-channel in frame r is bit o of the same SubChId in frame
    r - d(o mod 16), at that frame's SAD. It is zero where the sub-channel
    was absent or shorter then, or the frame came before reset. Bits in no
    sub-channel are zero.
    """

    def __init__(self):
        self.history = []

    def push(self, cif, table):
        layout = {entry["scid"]: (entry["sad"] * CU_BITS, entry["size"] * CU_BITS) for entry in table}
        frames = self.history + [(bytes(cif), layout)]
        out = bytearray(CIF_BITS)
        for scid, (start, size) in layout.items():
            for k in range(16):
                delay = DELAYS[k]
                if delay >= len(frames):
                    continue
                source, source_layout = frames[-1 - delay]
                if scid not in source_layout:
                    continue
                source_start, source_size = source_layout[scid]
                length = min(size, source_size)
                out[start + k:start + length:16] = source[source_start + k:source_start + length:16]
        self.history = frames[-15:]
        return out


def pack_words(bits):
    text = bytes(bits).translate(_BIT_TEXT)
    return [int(text[i:i + 32], 2) for i in range(0, len(text), 32)]


def output_frame(fic_bits, interleaved_cif, count):
    """The 1,800 port words of one frame as 40-bit values in the case format."""
    words = pack_words(fic_bits) + pack_words(interleaved_cif)
    if len(words) != FRAME_WORDS:
        raise ValueError("output frame of %d words" % len(words))
    phase = count % 4
    lines = []
    for index, data in enumerate(words):
        first = index == 0
        last = index == FRAME_WORDS - 1
        fic = index < FIC_WORDS
        lines.append((phase << 38) | (first << 37) | (last << 36) | (fic << 35) | data)
    return lines


class Encoder:
    """Codes released and muted frames in output order."""

    def __init__(self):
        self.interleaver = TimeInterleaver()
        self.table = []
        self.stream_errors = 0

    def released(self, count, fic, streams):
        self.table, errors = subchannel_table(streams)
        self.stream_errors += errors
        return self._frame(count, fic, self.table)

    def muted(self, count):
        return self._frame(count, muted_fic(), muted_table(self.table))

    def _frame(self, count, fic, table):
        fic_bits = code_fic(fic)
        if len(fic_bits) != FIC_BITS:
            raise ValueError("FIC coded to %d bits" % len(fic_bits))
        cif = self.interleaver.push(build_cif(table), table)
        return output_frame(fic_bits, cif, count)
