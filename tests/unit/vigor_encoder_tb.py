#!/usr/bin/env python3
# ============================================================================
# vigor_encoder_tb.py : slot images and expected coded frames
# ============================================================================
"""Writes the encoder testbench vectors into the directory given.

The coding is computed bit by bit from ETSI EN 300 401, clauses 10 and 11,
independently of the RTL. With --corrupt one expected bit is flipped, so
that the testbench can be seen to fail.
"""

import argparse
import os
import random

PUNCTURE = {
    1: 0xC8888888, 2: 0xC888C888, 3: 0xC8C8C888, 4: 0xC8C8C8C8,
    5: 0xCCC8C8C8, 6: 0xCCC8CCC8, 7: 0xCCCCCCC8, 8: 0xCCCCCCCC,
    9: 0xECCCCCCC, 10: 0xECCCECCC, 11: 0xECECECCC, 12: 0xECECECEC,
    13: 0xEEECECEC, 14: 0xEEECEEEC, 15: 0xEEEEEEEC, 16: 0xEEEEEEEE,
    17: 0xFEEEEEEE, 18: 0xFEEEFEEE, 19: 0xFEFEFEEE, 20: 0xFEFEFEFE,
    21: 0xFFFEFEFE, 22: 0xFFFEFFFE, 23: 0xFFFFFFFE, 24: 0xFFFFFFFF,
}
TAIL_PATTERN = [1, 1, 0, 0] * 6
CIF_BITS = 55296
FIC_WORDS = 72
FRAME_WORDS = 1800


def prbs(count):
    reg = [1] * 9
    out = []
    for _ in range(count):
        bit = reg[8] ^ reg[4]
        out.append(bit)
        reg = [bit] + reg[:8]
    return out


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc ^ 0xFFFF


def bytes_to_bits(data):
    return [(b >> (7 - i)) & 1 for b in data for i in range(8)]


def encode(data_bits, segments):
    scrambled = [d ^ p for d, p in zip(data_bits, prbs(len(data_bits)))]
    state = [0] * 7
    code = []
    for bit in scrambled + [0] * 6:
        state = [bit] + state[:6]
        for gen in (0o133, 0o171, 0o145, 0o133):
            value = 0
            for tap in range(7):
                if (gen >> (6 - tap)) & 1:
                    value ^= state[tap]
            code.append(value)
    assert sum(length for length, _ in segments) * 32 == len(data_bits)
    kept = []
    pos = 0
    for length, index in segments:
        vector = [(PUNCTURE[index] >> (31 - i)) & 1 for i in range(32)]
        for _ in range(length * 4):
            kept += [c for c, v in zip(code[pos:pos + 32], vector) if v]
            pos += 32
    kept += [c for c, v in zip(code[pos:pos + 24], TAIL_PATTERN) if v]
    assert pos + 24 == len(code)
    return kept


def profile(tpl, length):
    """L1, PI1, L2, PI2, size in CUs and n, or None for a stream not coded."""
    if not tpl & 0x20:
        return None
    option = (tpl >> 2) & 7
    level = (tpl & 3) + 1
    if option == 0:
        unit = 24
    elif option == 1:
        unit = 96
    else:
        return None
    if length == 0 or length % unit:
        return None
    n = length // unit
    if option == 0:
        table = {
            1: (6 * n - 3, 24, 3, 23, 12 * n),
            2: (2 * n - 3, 14, 4 * n + 3, 13, 8 * n) if n > 1 else (5, 13, 1, 12, 8),
            3: (6 * n - 3, 8, 3, 7, 6 * n),
            4: (4 * n - 3, 3, 2 * n + 3, 2, 4 * n),
        }
    else:
        table = {
            1: (24 * n - 3, 10, 3, 9, 27 * n),
            2: (24 * n - 3, 6, 3, 5, 21 * n),
            3: (24 * n - 3, 4, 3, 3, 18 * n),
            4: (24 * n - 3, 2, 3, 1, 15 * n),
        }
    return table[level] + (n,)


def tpl_of(option, level):
    return 0x20 | (option << 2) | (level - 1)


def fib_set(rng):
    data = []
    for _ in range(3):
        body = [rng.randrange(256) for _ in range(30)]
        crc = crc16(body)
        data += body + [crc >> 8, crc & 0xFF]
    return data


def muted_fic():
    body = [0xFF] + [0] * 29
    crc = crc16(body)
    return (body + [crc >> 8, crc & 0xFF]) * 3


def words_of(bits):
    return [int(''.join(map(str, bits[i:i + 32])), 2) for i in range(0, len(bits), 32)]


class Slot:
    def __init__(self):
        self.words = [0] * 768
        self.next_data = 78

    def put_bytes(self, first, data):
        for m, byte in enumerate(data):
            word = first + m // 8
            self.words[word] |= byte << (8 * (m % 8))


def build_released(rng, count, streams, fic):
    """streams: list of (scid, sad, tpl, length). Returns slot and stream data."""
    slot = Slot()
    slot.words[0] = 1234 | (5678 << 32) | (len(streams) << 56)
    slot.words[1] = count
    slot.put_bytes(2, fic)
    payload = []
    order = list(range(len(streams)))
    rng.shuffle(order)
    firsts = [0] * len(streams)
    for j in order:
        firsts[j] = slot.next_data
        length = streams[j][3]
        slot.next_data += (length + 7) // 8
    assert slot.next_data <= 768
    for j, (scid, sad, tpl, length) in enumerate(streams):
        data = [rng.randrange(256) for _ in range(length)]
        slot.put_bytes(firsts[j], data)
        slot.words[14 + j] = scid | (sad << 6) | (tpl << 16) | (length << 22) | (firsts[j] << 35)
        payload.append(data)
    return slot, payload


def load_table(streams):
    table = {}
    errors = 0
    for index, (scid, sad, tpl, length) in enumerate(streams):
        prof = profile(tpl, length)
        bad = prof is None or prof[5] > 255 or sad + prof[4] > 864
        if not bad:
            for entry in table.values():
                if sad < entry['sad'] + entry['size'] and entry['sad'] < sad + prof[4]:
                    bad = True
            if scid in table:
                bad = True
        if bad:
            errors += 1
        else:
            table[scid] = {'sad': sad, 'size': prof[4], 'segments': [(prof[0], prof[1]), (prof[2], prof[3])],
                           'length': length, 'index': index}
    return table, errors


def code_frame(fic, table, data_by_scid):
    bits = encode(bytes_to_bits(fic), [(21, 16), (3, 15)])
    assert len(bits) == 2304
    cif = [0] * CIF_BITS
    for scid, entry in table.items():
        data = data_by_scid.get(scid, [0] * entry['length'])
        coded = encode(bytes_to_bits(data), entry['segments'])
        assert len(coded) == entry['size'] * 64
        start = entry['sad'] * 64
        cif[start:start + len(coded)] = coded
    return words_of(bits) + words_of(cif)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('outdir')
    parser.add_argument('--corrupt', action='store_true')
    args = parser.parse_args()
    rng = random.Random(20240611)

    a, b = 0, 1
    frames = []

    # Released frame with every profile and the rejected cases
    frames.append(('released', 4997, 2, [
        (5, 0, tpl_of(a, 3), 48),
        (12, 20, tpl_of(b, 2), 96),
        (0, 60, tpl_of(a, 2), 24),
        (63, 100, tpl_of(a, 1), 24),
        (30, 200, tpl_of(b, 4), 192),
        (31, 150, tpl_of(a, 4), 72),
        (40, 300, 0x02, 48),
        (41, 5, tpl_of(a, 3), 24),
        (42, 400, tpl_of(a, 3), 25),
        (43, 860, tpl_of(a, 4), 48),
        (44, 500, 0x28, 48),
        (5, 320, tpl_of(a, 3), 24),
        (45, 600, tpl_of(a, 3), 0),
        (46, 700, tpl_of(b, 1), 193),
        (50, 852, tpl_of(a, 4), 72),
    ]))
    frames.append(('muted', 4998, 1, None))
    # Streams edge to edge, so that a size too large shows as an overlap
    frames.append(('released', 4999, 0, [
        (8, 3, tpl_of(b, 1), 96),
        (7, 30, tpl_of(a, 2), 24 * 5),
        (10, 70, tpl_of(a, 1), 24 * 3),
        (11, 106, tpl_of(a, 3), 24 * 4),
        (9, 130, tpl_of(b, 3), 96 * 2),
        (12, 166, tpl_of(b, 2), 96),
        (13, 187, tpl_of(b, 4), 96),
        (14, 202, tpl_of(a, 4), 48),
        (15, 210, tpl_of(a, 2), 24),
        (20, 700, tpl_of(a, 1), 24),
    ]))
    # Each profile probed by a stream on its last CU, so that a size too
    # small shows as a missing overlap
    probe = []
    sad = 0
    for scid, (option, level, length) in enumerate([
            (a, 1, 48), (a, 2, 24), (a, 2, 48), (a, 3, 48), (a, 4, 48),
            (b, 1, 96), (b, 2, 96), (b, 3, 96), (b, 4, 96)]):
        size = profile(tpl_of(option, level), length)[4]
        probe.append((scid, sad, tpl_of(option, level), length))
        probe.append((scid + 32, sad + size - 1, tpl_of(a, 4), 24))
        sad += size + 8
    frames.append(('released', 4999, 1, probe))
    frames.append(('released', 0, 2, []))
    frames.append(('muted', 1, 2, None))
    frames.append(('released', 2, 2, [
        (3, 0, tpl_of(b, 4), 96 * 57),
        (4, 855, tpl_of(a, 4), 48),
    ]))
    sads = list(range(0, 256, 4))
    rng.shuffle(sads)
    frames.append(('released', 3, 1, [(k, sads[k], tpl_of(a, 4), 24) for k in range(64)]))
    frames.append(('muted', 4, 2, None))

    slots = []
    controls = []
    expected = []
    table = {}
    for kind, count, delay, streams in frames:
        if kind == 'muted':
            slot = Slot()
            fic = muted_fic()
            data_by_scid = {}
            errors = 0
        else:
            fic = fib_set(rng)
            slot, payload = build_released(rng, count, streams, fic)
            table, errors = load_table(streams)
            data_by_scid = {scid: payload[entry['index']] for scid, entry in table.items()}
        words = code_frame(fic, table, data_by_scid)
        assert len(words) == FRAME_WORDS
        slots += slot.words
        controls.append(((kind == 'muted') << 31) | (count << 16) | (errors << 8) | delay)
        expected += words

    if args.corrupt:
        expected[FIC_WORDS + 3] ^= 1 << 7

    os.makedirs(args.outdir, exist_ok=True)
    with open(os.path.join(args.outdir, 'enc_slots.hex'), 'w') as f:
        f.writelines('%016x\n' % w for w in slots)
    with open(os.path.join(args.outdir, 'enc_frames.hex'), 'w') as f:
        f.writelines('%08x\n' % w for w in controls)
    with open(os.path.join(args.outdir, 'enc_expect.hex'), 'w') as f:
        f.writelines('%08x\n' % w for w in expected)
    print('frames %d' % len(frames))


if __name__ == '__main__':
    main()
