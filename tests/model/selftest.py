#!/usr/bin/env python3
# ============================================================================
# selftest.py : checks the reference model against known values
# ============================================================================

import os
import random
import sys
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coding
import edi
import reed_solomon as rs
import release
from crc import crc16, with_crc
from edi import PacketError

TESTS = []


def test(function):
    TESTS.append(function)
    return function


# ============================================================================
# CRC, dispersal and convolutional code
# ============================================================================
@test
def crc_check_value():
    assert crc16(b"123456789") == 0xD64E


@test
def crc_residue():
    generator = random.Random(1)
    residues = set()
    for length in (1, 30, 500):
        data = bytes(generator.randrange(256) for _ in range(length))
        residues.add(crc16(with_crc(data)))
    assert len(residues) == 1


@test
def prbs_first_bits():
    assert "".join(map(str, coding.prbs(16))) == "0000011110111110"


@test
def prbs_period():
    bits = coding.prbs(1022)
    assert bits[:511] == bits[511:]
    assert bits[:100] != bits[1:101]


@test
def convolution_impulse():
    # Generator taps 133, 171, 145, 133 octal read from the newest bit
    expected = "1111" "0110" "1101" "1101" "0010" "1001" "1111"
    code = coding.convolve([1])
    assert "".join(map(str, code)) == expected
    assert len(coding.convolve([0] * 10)) == 4 * 16


@test
def convolution_linear():
    generator = random.Random(2)
    a = [generator.randrange(2) for _ in range(200)]
    b = [generator.randrange(2) for _ in range(200)]
    summed = [x ^ y for x, y in zip(coding.convolve(a), coding.convolve(b))]
    assert summed == coding.convolve([x ^ y for x, y in zip(a, b)])


@test
def puncturing_vectors():
    for index, vector in coding.PUNCTURING.items():
        assert bin(vector).count("1") == 8 + index, "PI_%d" % index
        assert vector >> 31 == 1
    assert bin(coding.TAIL_VECTOR).count("1") == 12


# ============================================================================
# Coded sizes
# ============================================================================
@test
def fic_size():
    assert len(coding.code_fic(bytes(96))) == coding.FIC_BITS == 2304


@test
def eep_sizes():
    # CU counts of the EEP profile table: 12n, 8n, 6n, 4n (A) and 27n, 21n, 18n, 15n (B)
    sizes = {("A", 1): 12, ("A", 2): 8, ("A", 3): 6, ("A", 4): 4,
             ("B", 1): 27, ("B", 2): 21, ("B", 3): 18, ("B", 4): 15}
    for (option, level), per_unit in sizes.items():
        unit = 24 if option == "A" else 96
        tpl = 0x20 | ("AB".index(option) << 2) | (level - 1)
        for n in (1, 2, 3, 5, 8):
            size, blocks = coding.eep_profile(tpl, unit * n)
            assert size == per_unit * n, (option, level, n)
            assert sum(count for count, _ in blocks) * 32 == unit * n * 8
            coded = coding.code_subchannel(bytes(unit * n), blocks)
            assert len(coded) == size * coding.CU_BITS, (option, level, n, len(coded))


@test
def eep_rejects():
    assert coding.eep_profile(0x02, 24) is None
    assert coding.eep_profile(0x28, 24) is None
    assert coding.eep_profile(0x22, 25) is None
    assert coding.eep_profile(0x26, 24) is None
    assert coding.eep_profile(0x22, 0) is None


@test
def subchannel_table_errors():
    streams = [dict(scid=1, sad=0, tpl=0x22, data=bytes(96)),
               dict(scid=2, sad=20, tpl=0x23, data=bytes(24)),
               dict(scid=3, sad=860, tpl=0x23, data=bytes(48)),
               dict(scid=4, sad=858, tpl=0x22, data=bytes(24))]
    table, errors = coding.subchannel_table(streams)
    assert [entry["scid"] for entry in table] == [1, 4]
    assert errors == 2
    # A repeated SubChId is left out, one that differs in bit 5 is not
    streams = [dict(scid=7, sad=0, tpl=0x22, data=bytes(24)),
               dict(scid=39, sad=10, tpl=0x22, data=bytes(24)),
               dict(scid=7, sad=20, tpl=0x22, data=bytes(24))]
    table, errors = coding.subchannel_table(streams)
    assert [entry["sad"] for entry in table] == [0, 10]
    assert errors == 1


@test
def cif_placement():
    data = bytes(range(24))
    table, _ = coding.subchannel_table([dict(scid=1, sad=100, tpl=0x23, data=data)])
    cif = coding.build_cif(table)
    coded = coding.code_subchannel(data, table[0]["blocks"])
    assert cif[6400:6400 + len(coded)] == bytes(coded)
    assert not any(cif[:6400]) and not any(cif[6400 + len(coded):])


@test
def dispersal_restarts():
    # Zero data codes to the coded PRBS, so two sub-channels of equal length match
    table, _ = coding.subchannel_table([dict(scid=1, sad=0, tpl=0x22, data=bytes(48)),
                                        dict(scid=2, sad=12, tpl=0x22, data=bytes(48))])
    cif = coding.build_cif(table)
    assert cif[:768] == cif[768:1536]
    assert cif[:768] == bytes(coding.puncture(coding.convolve(coding.prbs(384)), table[0]["blocks"]))


# ============================================================================
# Reed-Solomon
# ============================================================================
@test
def field():
    assert rs.EXP[8] == 0x1D
    assert rs.power(255) == 1
    assert len(set(rs.EXP[:255])) == 255
    for a in range(1, 256):
        assert rs.mul(a, rs.inverse(a)) == 1


@test
def generator_roots():
    assert len(rs.GENERATOR) == 49
    for i in range(48):
        assert rs.poly_eval(rs.GENERATOR, rs.power(i)) == 0
    assert rs.poly_eval(rs.GENERATOR, rs.power(48)) != 0


@test
def erasure_decoding():
    generator = random.Random(3)
    for trial in range(60):
        rsk = generator.choice((207, 150, 100, 17, 1)) if trial % 3 else 207
        data = bytes(generator.randrange(256) for _ in range(rsk))
        codeword = rs.full_codeword(data, rs.parity(data))
        assert not any(rs.syndromes(codeword))
        erasures = generator.randint(0, 48) if trial % 4 else 48
        columns = generator.sample(range(rsk + 48), min(erasures, rsk + 48))
        positions = [rs.position_of_column(column, rsk) for column in columns]
        damaged = list(codeword)
        for position in positions:
            damaged[position] = generator.randrange(256)
        assert rs.correct_erasures(damaged, positions) == codeword


@test
def erasure_limit():
    codeword = rs.full_codeword(bytes(207), rs.parity(bytes(207)))
    try:
        rs.correct_erasures(codeword, list(range(49)))
    except ValueError:
        return
    raise AssertionError("49 erasures accepted")


# ============================================================================
# PFT and AF layers
# ============================================================================
def sample_frame(generator, count=1234):
    streams = [dict(scid=5, sad=0, tpl=0x22, data=bytes(generator.randrange(256) for _ in range(96))),
               dict(scid=9, sad=30, tpl=0x25, data=bytes(generator.randrange(256) for _ in range(96)))]
    fic = bytes(generator.randrange(256) for _ in range(96))
    return dict(count=count, seconds=77, ticks=16_383_999, fic=fic, streams=streams)


@test
def stream_layout():
    af = bytes(range(250))
    stream, rows, rsz = edi.protect(af, 100)
    assert (rows, rsz) == (3, 50)
    assert len(stream) == 3 * 148
    assert stream[0:3] == bytes([0, 100, 200])
    assert stream[3 * 60 + 2] == 0
    assert stream[3 * 100:3 * 100 + 3] == bytes([af_parity(af, 100, r)[0] for r in range(3)])


def af_parity(af, rsk, row):
    padded = af + bytes(3 * rsk - len(af))
    return rs.parity(padded[row * rsk:(row + 1) * rsk])


@test
def af_round_trip():
    frame = sample_frame(random.Random(4))
    packet = edi.af_packet(9, edi.eti_payload(frame))
    parsed = edi.parse_eti(edi.parse_af(packet))
    for key in frame:
        assert parsed[key] == frame[key], key
    damaged = edi.af_packet(9, edi.eti_payload(frame), crc_error=True)
    assert_drop(lambda: edi.parse_af(damaged), "AF_ERROR")


@test
def eti_rules():
    frame = sample_frame(random.Random(5))
    good = edi.eti_payload(frame)
    deti = edi.deti_value(1234, 77, 0, frame["fic"], mid=2)
    wrong_mode = edi.tag_item(b"*ptr", b"DETI" + bytes(4)) + edi.tag_item(b"deti", deti)
    assert_drop(lambda: edi.parse_eti(wrong_mode), "ETI_ERROR")
    assert_drop(lambda: edi.parse_eti(good[:-5]), "ETI_ERROR")
    assert_drop(lambda: edi.parse_eti(edi.tag_item(b"*ptr", b"DETI" + bytes(4))), "ETI_ERROR")
    unknown = edi.tag_item(b"xyzw", bytes(7)) + good
    assert edi.parse_eti(unknown)["count"] == 1234


@test
def pft_round_trip():
    generator = random.Random(6)
    frame = sample_frame(generator)
    af = edi.af_packet(1, edi.eti_payload(frame))
    stream, rows, rsz = edi.protect(af, 207)
    stride = 6 * rows
    pieces = edi.split_stream(stream, stride)
    lost = {2, 10, 20, 33, 40, 30, 1, 5}
    fragments = []
    for index in reversed(range(len(pieces))):
        if index in lost:
            continue
        packet = edi.pft_header(3, index, len(pieces), len(pieces[index]), (207, rsz), (1, 2)) + pieces[index]
        fragments.append(edi.parse_pft(packet))
    assembled, header = edi.reassemble(fragments)
    decoded, erasures = edi.decode_stream(assembled, header)
    assert decoded == af
    assert erasures == [48] * rows
    lost.add(3)
    partial = [f for f in fragments if f[0]["findex"] not in lost]
    assert_drop(lambda: edi.decode_stream(*edi.reassemble(partial)), "RS_UNCORRECTABLE")


@test
def pft_header_errors():
    packet = edi.pft_header(3, 0, 2, 4) + bytes(4)
    assert edi.parse_pft(packet)[0]["fcount"] == 2
    assert_drop(lambda: edi.parse_pft(edi.pft_header(3, 0, 2, 4, hcrc_error=True) + bytes(4)),
                "RX_HEADER_ERROR")
    assert_drop(lambda: edi.parse_pft(edi.pft_header(3, 2, 2, 4) + bytes(4)), "RX_HEADER_ERROR")
    assert_drop(lambda: edi.parse_pft(packet + b"x"), "RX_FRAME_ERROR")


def assert_drop(action, counter):
    try:
        action()
    except PacketError as error:
        assert error.counter == counter, error.counter
        return
    raise AssertionError("not dropped, %s expected" % counter)


# ============================================================================
# Release rules
# ============================================================================
def timeline(stamps, delay=0, changes=(), end=None, arrive=None):
    arrivals = []
    for number, (count, stamp) in enumerate(stamps):
        tick = arrive[number] if arrive else stamp + delay - 100_000
        arrivals.append(release.Arrival(tick, count, stamp, number))
    return release.release_timeline(arrivals, delay, changes, end)


@test
def release_in_order():
    frame = release.FRAME_TICKS
    events, drops = timeline([(10, 200_000), (11, 200_000 + frame), (12, 200_000 + 2 * frame)],
                              end=200_000 + 3 * frame - 1)
    assert [(tick, count) for tick, count, _ in events] == [(200_000, 10), (200_000 + frame, 11),
                                                           (200_000 + 2 * frame, 12)]
    assert not drops


@test
def mute_missing_frame():
    frame = release.FRAME_TICKS
    events, _ = timeline([(4999, 200_000), (1, 200_000 + 2 * frame)], end=200_000 + 2 * frame)
    assert [(count, item is None) for _, count, item in events] == [(4999, False), (0, True), (1, False)]
    assert events[1][0] == 200_000 + frame


@test
def wait_for_buffered_frame():
    frame = release.FRAME_TICKS
    stamps = [(0, 200_000), (1, 200_000 + frame), (2, 200_000 + 2 * frame)]
    arrive = [100_000, 150_000, 160_000]
    events, _ = timeline(stamps, changes=[(300_000, 16_384)], arrive=arrive, end=200_000 + 3 * frame)
    assert [item is None for _, _, item in events] == [False, False, False]
    assert events[1][0] == 200_000 + frame + 16_384


@test
def admission_drops():
    frame = release.FRAME_TICKS
    stamps = [(0, 500_000), (1, 500_000 + frame), (1, 500_000 + frame), (2, 100_000),
              (3, 500_000 + 3 * frame + release.HORIZON_TICKS)]
    arrive = [400_000, 410_000, 420_000, 430_000, 500_000 + 3 * frame - 1000]
    events, drops = timeline(stamps, arrive=arrive, end=500_000 + 3 * frame)
    assert [counter for _, counter, _ in drops] == ["FRAME_DUPLICATE", "FRAME_LATE", "FRAME_FAR"]
    assert [(count, item is None) for _, count, item in events] == [(0, False), (1, False), (2, True), (3, True)]


@test
def stale_frame():
    frame = release.FRAME_TICKS
    stamps = [(0, 200_000), (2, 300_000), (1, 200_000 + frame)]
    events, drops = timeline(stamps, arrive=[100_000, 110_000, 120_000], end=200_000 + frame)
    assert [counter for _, counter, _ in drops] == ["FRAMES_STALE"]
    assert [count for _, count, _ in events] == [0, 1]


@test
def restart_at_deadline():
    frame = release.FRAME_TICKS
    stamps = [(7, 200_000), (40, 200_000 + frame), (41, 200_000 + 2 * frame)]
    events, drops = timeline(stamps, end=200_000 + 2 * frame)
    assert [(tick, count, item is None) for tick, count, item in events] == [
        (200_000, 7, False), (200_000 + frame, 40, False), (200_000 + 2 * frame, 41, False)]
    assert not drops


@test
def restart_before_deadline():
    frame = release.FRAME_TICKS
    stamps = [(7, 200_000), (40, 200_000 + frame - 16_384), (41, 200_000 + 2 * frame - 16_384)]
    events, drops = timeline(stamps, end=200_000 + 2 * frame)
    assert [(tick, count) for tick, count, _ in events] == [
        (200_000, 7), (200_000 + frame - 16_384, 40), (200_000 + 2 * frame - 16_384, 41)]
    assert not drops


@test
def restart_after_deadline():
    frame = release.FRAME_TICKS
    stamps = [(7, 200_000), (40, 200_000 + frame + 1), (41, 200_000 + 2 * frame + 1)]
    events, drops = timeline(stamps, end=200_000 + 2 * frame + 1)
    assert [(tick, count, item is None) for tick, count, item in events] == [
        (200_000, 7, False), (200_000 + frame, 8, True), (200_000 + frame + 1, 40, False),
        (200_000 + 2 * frame + 1, 41, False)]
    assert not drops


@test
def following_count_beats_restart():
    frame = release.FRAME_TICKS
    stamps = [(7, 200_000), (40, 200_000 + 1_000), (8, 200_000 + frame + 16_384)]
    events, drops = timeline(stamps, arrive=[100_000, 110_000, 120_000], end=200_000 + frame + 16_384)
    assert [(count, item is None) for _, count, item in events] == [(7, False), (8, False)]
    assert [(tick, counter) for tick, counter, _ in drops] == [(201_000, "FRAMES_STALE")]


# ============================================================================
# Interleaver and output frames
# ============================================================================
def entry(scid, sad, size):
    return dict(scid=scid, sad=sad, size=size)


@test
def interleaver_delays():
    interleaver = coding.TimeInterleaver()
    whole = [entry(1, 0, coding.CIF_CUS)]
    ones = bytes([1]) * coding.CIF_BITS
    outputs = [interleaver.push(ones if frame == 0 else bytes(coding.CIF_BITS), whole) for frame in range(17)]
    for frame, cif in enumerate(outputs):
        for k in range(16):
            expected = 1 if coding.DELAYS[k] == frame else 0
            assert cif[k] == expected and cif[k + 16 * 3000] == expected, (frame, k)


def interleaver_rule(frames, tables, frame, position):
    """Output bit at CIF position of a frame, worked out one bit at a time."""
    for scid, (start, size) in tables[frame].items():
        offset = position - start * coding.CU_BITS
        if 0 <= offset < size * coding.CU_BITS:
            source = frame - coding.DELAYS[position % 16]
            if source < 0 or scid not in tables[source]:
                return 0
            source_start, source_size = tables[source][scid]
            if offset >= source_size * coding.CU_BITS:
                return 0
            return frames[source][source_start * coding.CU_BITS + offset]
    return 0


@test
def interleaver_by_subchannel():
    # Random layouts that move, resize, add and drop sub-channels, against the rule bit by bit
    generator = random.Random(7)
    interleaver = coding.TimeInterleaver()
    frames, tables, outputs = [], [], []
    for frame in range(40):
        table = {}
        used = 0
        for scid in generator.sample(range(64), generator.randint(0, 6)):
            size = generator.randint(1, 40)
            start = used + generator.randint(0, 30)
            if start + size > coding.CIF_CUS:
                break
            table[scid] = (start, size)
            used = start + size
        cif = bytes(generator.randrange(2) for _ in range(coding.CIF_BITS))
        frames.append(cif)
        tables.append(table)
        outputs.append(interleaver.push(cif, [entry(scid, *place) for scid, place in table.items()]))
    for frame in range(40):
        positions = generator.sample(range(coding.CIF_BITS), 400)
        for scid, (start, size) in tables[frame].items():
            positions += range(start * coding.CU_BITS, (start + size) * coding.CU_BITS)
        for position in positions:
            assert outputs[frame][position] == interleaver_rule(frames, tables, frame, position), (frame, position)


@test
def interleaver_move():
    # Sub-channel 9 moves from CU 0 to CU 100 at frame 20 and keeps its interleaving
    interleaver = coding.TimeInterleaver()
    size = 12 * coding.CU_BITS
    data = [bytes(random.Random(frame).randrange(2) for _ in range(size)) for frame in range(40)]
    for frame in range(40):
        sad = 0 if frame < 20 else 100
        cif = bytearray(coding.CIF_BITS)
        cif[sad * coding.CU_BITS:sad * coding.CU_BITS + size] = data[frame]
        out = interleaver.push(cif, [entry(9, sad, 12)])
        window = out[sad * coding.CU_BITS:sad * coding.CU_BITS + size]
        for offset in range(size):
            source = frame - coding.DELAYS[offset % 16]
            assert window[offset] == (data[source][offset] if source >= 0 else 0), (frame, offset)
        assert not any(out[:sad * coding.CU_BITS]) and not any(out[sad * coding.CU_BITS + size:])


@test
def interleaver_resize():
    # Sub-channel 3 grows from 4 to 6 CUs and then shrinks to 2. Grown bits read zero until refilled.
    interleaver = coding.TimeInterleaver()
    ones = bytes([1]) * coding.CIF_BITS
    sizes = [4] * 16 + [6] * 16 + [2] * 16
    for frame, size in enumerate(sizes):
        out = interleaver.push(ones, [entry(3, 10, size)])
        for offset in range(size * coding.CU_BITS):
            source = frame - coding.DELAYS[offset % 16]
            expected = int(source >= 0 and offset < sizes[source] * coding.CU_BITS)
            assert out[640 + offset] == expected, (frame, offset)
        assert sum(out) == sum(out[640:640 + size * coding.CU_BITS])


@test
def muted_frame():
    fic = coding.muted_fic()
    assert len(fic) == 96
    for start in (0, 32, 64):
        fib = fic[start:start + 32]
        assert fib[0] == 0xFF and not any(fib[1:30])
        assert crc16(fib[:30]) == int.from_bytes(fib[30:], "big")
    encoder = coding.Encoder()
    encoder.released(5, fic, [dict(scid=1, sad=2, tpl=0x22, data=bytes(48))])
    words = encoder.muted(6)
    assert len(words) == coding.FRAME_WORDS
    assert words[0] >> 35 == 0b10101 and words[-1] >> 35 == 0b10010
    assert (words[71] >> 35) & 1 == 1 and (words[72] >> 35) & 1 == 0


@test
def muted_frame_keeps_layout():
    # A muted frame keeps the table with zero data, so the sub-channel keeps its history through it
    data = bytes(range(48))
    streams = [dict(scid=4, sad=20, tpl=0x22, data=data)]
    encoder = coding.Encoder()
    encoder.released(0, coding.muted_fic(), streams)
    encoder.muted(1)
    words = encoder.released(2, coding.muted_fic(), streams)
    table, _ = coding.subchannel_table(streams)
    released = coding.code_subchannel(data, table[0]["blocks"])
    muted = coding.code_subchannel(bytes(48), table[0]["blocks"])
    coded = {0: released, 1: muted, 2: released}
    bits = []
    for word in words[coding.FIC_WORDS:]:
        bits += [(word >> (31 - t)) & 1 for t in range(32)]
    start = 20 * coding.CU_BITS
    for offset in range(len(coded[0])):
        delay = coding.DELAYS[offset % 16]
        expected = coded[delay][offset] if delay <= 2 else 0
        assert bits[start + offset] == expected, offset
    assert not any(bits[:start]) and not any(bits[start + len(coded[0]):])


@test
def output_word_order():
    bits = bytearray(coding.CIF_BITS)
    bits[0] = 1
    bits[63] = 1
    words = coding.output_frame([1] + [0] * 2303, bits, 7)
    assert words[0] & 0xFFFFFFFF == 0x80000000
    assert words[72] & 0xFFFFFFFF == 0x80000000 and words[73] & 0xFFFFFFFF == 1
    assert all(word >> 38 == 3 for word in words)


# ============================================================================
# Runner
# ============================================================================
def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc()
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
