# ============================================================================
# edi.py : AF packets, TAG items and PFT fragments, built and parsed
# ============================================================================

# AF layer after ETSI TS 102 821, clause 6, PFT layer after clause 7, and
# the ETI TAG items after ETSI TS 102 693, clause 5. The figures follow the
# project's interface document, which gives the project's reading of them.

import reed_solomon as rs
from crc import crc16

TICKS_PER_SECOND = 16_384_000
AF_OVERHEAD = 12
STORE_BYTES = 8192
MAX_ROWS = 32
MAX_STREAMS = 64
MAX_STREAM_WORDS = 690


class PacketError(Exception):
    """A packet or frame dropped by the receive path. counter names the register."""

    def __init__(self, counter, reason):
        super().__init__("%s: %s" % (counter, reason))
        self.counter = counter


# ----------------------------------------------------------------------------
# AF packet and TAG items
# ----------------------------------------------------------------------------
def af_packet(sequence, payload, crc_error=False):
    header = b"AF" + len(payload).to_bytes(4, "big") + (sequence & 0xFFFF).to_bytes(2, "big")
    header += bytes([0x90]) + b"T"
    crc = crc16(header + payload) ^ (0x0001 if crc_error else 0)
    return header + payload + crc.to_bytes(2, "big")


def tag_item(name, value):
    return name + (len(value) * 8).to_bytes(4, "big") + value


def deti_value(count, seconds, ticks, fic, rfud=None, mid=1, stat=0xFF, mnsc=0, utco=37):
    high, low = divmod(count, 250)
    flags = (1 << 15) | (1 << 14) | ((rfud is not None) << 13) | (high << 8) | low
    mode = (stat << 8) | (mid << 6) | ((count % 8) << 3)
    value = flags.to_bytes(2, "big") + mode.to_bytes(2, "big") + mnsc.to_bytes(2, "big")
    value += bytes([utco]) + seconds.to_bytes(4, "big") + ticks.to_bytes(3, "big")
    value += bytes(fic)
    if rfud is not None:
        value += bytes(rfud)
    return value


def est_value(scid, sad, tpl, data):
    return ((scid << 18) | (sad << 8) | (tpl << 2)).to_bytes(3, "big") + bytes(data)


def eti_payload(frame):
    """frame: count, seconds, ticks, fic, streams (scid, sad, tpl, data), optional rfud."""
    payload = tag_item(b"*ptr", b"DETI" + bytes(4))
    payload += tag_item(b"deti", deti_value(frame["count"], frame["seconds"], frame["ticks"],
                                            frame["fic"], frame.get("rfud")))
    for number, stream in enumerate(frame["streams"], start=1):
        payload += tag_item(b"est" + bytes([number]),
                            est_value(stream["scid"], stream["sad"], stream["tpl"], stream["data"]))
    return payload


def parse_af(packet):
    if len(packet) < AF_OVERHEAD or packet[0:2] != b"AF":
        raise PacketError("AF_ERROR", "sync")
    length = int.from_bytes(packet[2:6], "big")
    if not packet[8] & 0x80:
        raise PacketError("AF_ERROR", "CF flag")
    if packet[9] != ord("T"):
        raise PacketError("AF_ERROR", "PT")
    if length + AF_OVERHEAD != len(packet):
        raise PacketError("AF_ERROR", "length")
    if crc16(packet[:-2]) != int.from_bytes(packet[-2:], "big"):
        raise PacketError("AF_ERROR", "CRC")
    return packet[10:-2]


def parse_eti(payload):
    items = {}
    streams = []
    position = 0
    while position < len(payload):
        if position + 8 > len(payload):
            raise PacketError("ETI_ERROR", "item header past payload")
        name = payload[position:position + 4]
        bits = int.from_bytes(payload[position + 4:position + 8], "big")
        end = position + 8 + bits // 8
        if bits % 8 or end > len(payload):
            raise PacketError("ETI_ERROR", "item past payload")
        value = payload[position + 8:end]
        position = end
        if name[:3] == b"est" and 1 <= name[3] <= 64:
            if len(value) < 3:
                raise PacketError("ETI_ERROR", "short est item")
            header = int.from_bytes(value[:3], "big")
            streams.append(dict(scid=header >> 18, sad=(header >> 8) & 0x3FF,
                                tpl=(header >> 2) & 0x3F, data=bytes(value[3:])))
        elif name in (b"*ptr", b"deti"):
            items[name] = value
    if b"*ptr" in items and items[b"*ptr"][:4] != b"DETI":
        raise PacketError("ETI_ERROR", "*ptr")
    if b"deti" not in items:
        raise PacketError("ETI_ERROR", "no deti")
    deti = items[b"deti"]
    if len(deti) < 6:
        raise PacketError("ETI_ERROR", "short deti")
    flags = int.from_bytes(deti[0:2], "big")
    atstf, ficf, rfudf = (flags >> 15) & 1, (flags >> 14) & 1, (flags >> 13) & 1
    count = ((flags >> 8) & 0x1F) * 250 + (flags & 0xFF)
    mid = (deti[3] >> 6) & 0x3
    if not atstf or not ficf:
        raise PacketError("ETI_ERROR", "no timestamp or FIC")
    if len(deti) < 110 + 3 * rfudf:
        raise PacketError("ETI_ERROR", "short deti")
    if mid != 1:
        raise PacketError("ETI_ERROR", "MID")
    if flags & 0xFF >= 250 or count >= 5000:
        raise PacketError("ETI_ERROR", "frame count")
    seconds = int.from_bytes(deti[7:11], "big")
    ticks = int.from_bytes(deti[11:14], "big")
    if ticks >= TICKS_PER_SECOND:
        raise PacketError("ETI_ERROR", "TSTA")
    words = sum((len(stream["data"]) + 7) // 8 for stream in streams)
    if len(streams) > MAX_STREAMS or words > MAX_STREAM_WORDS:
        raise PacketError("ETI_ERROR", "does not fit a slot")
    return dict(count=count, seconds=seconds, ticks=ticks, fic=bytes(deti[14:110]), streams=streams)


class Uncorrectable(PacketError):
    """A codeword past 48 erasures. erasures lists every codeword's count."""

    def __init__(self, erasures):
        super().__init__("RS_UNCORRECTABLE", "%d erasures" % max(erasures))
        self.erasures = erasures


# ----------------------------------------------------------------------------
# RS protection and PFT fragments
# ----------------------------------------------------------------------------
def protect(af, rsk):
    """Column-wise stream of c rows of rsk data and 48 parity bytes, and (c, rsz)."""
    rows = -(-len(af) // rsk)
    rsz = rows * rsk - len(af)
    padded = bytes(af) + bytes(rsz)
    sent = []
    for row in range(rows):
        data = padded[row * rsk:(row + 1) * rsk]
        sent.append(data + rs.parity(data))
    width = rsk + rs.PARITY_LENGTH
    stream = bytes(sent[q % rows][q // rows] for q in range(rows * width))
    return stream, rows, rsz


def pft_header(pseq, findex, fcount, plen, fec=None, address=None, hcrc_error=False):
    """fec is (rsk, rsz) or None, address is (source, dest) or None."""
    header = b"PF" + pseq.to_bytes(2, "big") + findex.to_bytes(3, "big") + fcount.to_bytes(3, "big")
    header += ((fec is not None) << 15 | (address is not None) << 14 | plen).to_bytes(2, "big")
    if fec is not None:
        header += bytes(fec)
    if address is not None:
        header += address[0].to_bytes(2, "big") + address[1].to_bytes(2, "big")
    crc = crc16(header) ^ (0x8000 if hcrc_error else 0)
    return header + crc.to_bytes(2, "big")


def split_stream(stream, stride):
    return [stream[i:i + stride] for i in range(0, len(stream), stride)]


def parse_pft(packet):
    if len(packet) < 14 or packet[0:2] != b"PF":
        raise PacketError("RX_HEADER_ERROR", "sync")
    flags = int.from_bytes(packet[10:12], "big")
    fec, address, plen = flags >> 15, (flags >> 14) & 1, flags & 0x3FFF
    size = 12 + 2 * fec + 4 * address
    if len(packet) < size + 2:
        raise PacketError("RX_HEADER_ERROR", "short header")
    if crc16(packet[:size]) != int.from_bytes(packet[size:size + 2], "big"):
        raise PacketError("RX_HEADER_ERROR", "HCRC")
    header = dict(pseq=int.from_bytes(packet[2:4], "big"), findex=int.from_bytes(packet[4:7], "big"),
                  fcount=int.from_bytes(packet[7:10], "big"), fec=fec, plen=plen,
                  rsk=packet[12] if fec else 0, rsz=packet[13] if fec else 0)
    if not 1 <= header["fcount"] <= 128 or header["findex"] >= header["fcount"] or plen < 1:
        raise PacketError("RX_HEADER_ERROR", "field")
    if fec and not 1 <= header["rsk"] <= 207:
        raise PacketError("RX_HEADER_ERROR", "RSk")
    payload = bytes(packet[size + 2:])
    if len(payload) != plen:
        raise PacketError("RX_FRAME_ERROR", "payload length")
    return header, payload


# ----------------------------------------------------------------------------
# Reassembly and erasure decoding
# ----------------------------------------------------------------------------
def reassemble(fragments):
    """fragments: (header, payload) of one Pseq in arrival order, each clean.

    Returns the stream with erased bytes as None. The first copy of a
    fragment wins, as its map bit is set when it ends cleanly.
    """
    first = fragments[0][0]
    fcount = first["fcount"]
    received = {}
    stride = None
    for header, payload in fragments:
        if header["findex"] in received:
            continue
        if header["findex"] < fcount - 1:
            if stride is None:
                stride = header["plen"]
            elif header["plen"] != stride:
                raise PacketError("FS_DROPPED", "stride")
        received[header["findex"]] = payload
    if fcount == 1:
        return list(received.get(0, b"")), first
    if fcount - 1 not in received:
        raise PacketError("RS_INCOMPLETE", "final fragment lost, stream length unknown")
    if stride is None:
        raise PacketError("RS_INCOMPLETE", "no stride")
    last = received[fcount - 1]
    length = (fcount - 1) * stride + len(last)
    if (fcount - 1) * stride > STORE_BYTES - len(last):
        raise PacketError("FS_DROPPED", "overlap")
    stream = [None] * length
    for index, payload in received.items():
        start = index * stride
        stream[start:start + len(payload)] = list(payload)
    return stream, first


def decode_stream(stream, header):
    """AF packet bytes and per-codeword erasure counts of a reassembled stream."""
    if not header["fec"]:
        if None in stream:
            raise PacketError("RS_INCOMPLETE", "fragment lost without FEC")
        return bytes(stream), []
    rsk, rsz = header["rsk"], header["rsz"]
    width = rsk + rs.PARITY_LENGTH
    rows, remainder = divmod(len(stream), width)
    if remainder or not 1 <= rows <= MAX_ROWS:
        raise PacketError("RS_INCOMPLETE", "stream length")
    erasures = []
    codewords = []
    for row in range(rows):
        sent = stream[row::rows]
        positions = [rs.position_of_column(column, rsk) for column, byte in enumerate(sent) if byte is None]
        erasures.append(len(positions))
        codewords.append((sent, positions))
    if max(erasures) > rs.PARITY_LENGTH:
        raise Uncorrectable(erasures)
    af = bytearray()
    for sent, positions in codewords:
        full = rs.full_codeword([0 if b is None else b for b in sent[:rsk]],
                                [0 if b is None else b for b in sent[rsk:]])
        af += bytes(rs.correct_erasures(full, positions)[:rsk])
    return bytes(af[:rows * rsk - rsz]), erasures
