# ============================================================================
# crc.py : CCITT CRC-16 of EDI headers, AF packets and FIBs
# ============================================================================

# Polynomial 0x1021, preset 0xFFFF, result inverted (ETSI TS 102 821,
# clause 7, and ETSI EN 300 401, clause 5.2.1). The figures follow the
# project's interface document, which gives the project's reading of both.
POLYNOMIAL = 0x1021


def _build_table():
    table = []
    for byte in range(256):
        value = byte << 8
        for _ in range(8):
            value = ((value << 1) ^ POLYNOMIAL) if value & 0x8000 else (value << 1)
            value &= 0xFFFF
        table.append(value)
    return table


_TABLE = _build_table()


def crc16(data):
    value = 0xFFFF
    for byte in data:
        value = ((value << 8) & 0xFFFF) ^ _TABLE[(value >> 8) ^ byte]
    return value ^ 0xFFFF


def with_crc(data):
    return bytes(data) + crc16(data).to_bytes(2, "big")
