# ============================================================================
# reed_solomon.py : GF(256) arithmetic and shortened RS(255,207) erasure code
# ============================================================================

# Field x^8 + x^4 + x^3 + x^2 + 1, alpha = 0x02, generator roots alpha^0 to
# alpha^47 (ETSI TS 102 821, clause 7.3). The figures follow the project's
# interface document, which gives the project's reading of the standard.
FIELD_POLYNOMIAL = 0x11D
CODE_LENGTH = 255
DATA_LENGTH = 207
PARITY_LENGTH = 48

EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLYNOMIAL
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("no inverse of zero in GF(256)")
    return EXP[255 - LOG[a]]


def power(exponent):
    return EXP[exponent % 255]


# Polynomials are coefficient lists, highest power first
def poly_mul(p, q):
    result = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        if a == 0:
            continue
        for j, b in enumerate(q):
            result[i + j] ^= mul(a, b)
    return result


def poly_eval(p, x):
    result = 0
    for coefficient in p:
        result = mul(result, x) ^ coefficient
    return result


def _build_generator():
    generator = [1]
    for i in range(PARITY_LENGTH):
        generator = poly_mul(generator, [1, power(i)])
    return generator


GENERATOR = _build_generator()


def parity(data):
    """48 parity bytes of up to 207 data bytes, zero padded to 207."""
    if len(data) > DATA_LENGTH:
        raise ValueError("more than 207 data bytes")
    message = list(data) + [0] * (DATA_LENGTH - len(data))
    register = [0] * PARITY_LENGTH
    for byte in message:
        feedback = byte ^ register[0]
        register = register[1:] + [0]
        if feedback:
            for i in range(PARITY_LENGTH):
                register[i] ^= mul(feedback, GENERATOR[i + 1])
    return bytes(register)


def full_codeword(data, parity_bytes):
    """255 positions: data, zeros that are not sent, parity. Position 0 is x^254."""
    return list(data) + [0] * (DATA_LENGTH - len(data)) + list(parity_bytes)


def position_of_column(column, data_length):
    """Codeword position of sent column (data columns first, then parity)."""
    if column < data_length:
        return column
    return column + DATA_LENGTH - data_length


def syndromes(codeword):
    return [poly_eval(codeword, power(i)) for i in range(PARITY_LENGTH)]


def correct_erasures(codeword, positions):
    """Return the corrected 255-byte codeword. positions lists erased positions."""
    positions = sorted(set(positions))
    if len(positions) > PARITY_LENGTH:
        raise ValueError("%d erasures exceed 48" % len(positions))
    received = list(codeword)
    for position in positions:
        received[position] = 0
    syndrome = syndromes(received)
    if not any(syndrome):
        return received

    # Locator and evaluator, lowest power first from here on
    locators = [power(CODE_LENGTH - 1 - position) for position in positions]
    locator = [1]
    for x in locators:
        locator = _low_mul(locator, [1, x])
    evaluator = _low_mul(syndrome, locator)[:PARITY_LENGTH]

    # Forney with first root alpha^0: e = X * Omega(1/X) / Lambda'(1/X)
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    for position, x in zip(positions, locators):
        x_inverse = inverse(x)
        numerator = _low_eval(evaluator, x_inverse)
        denominator = _low_eval(derivative, x_inverse)
        received[position] ^= mul(x, mul(numerator, inverse(denominator)))
    if any(syndromes(received)):
        raise ValueError("syndromes not cleared after erasure correction")
    return received


def _low_mul(p, q):
    result = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        if a == 0:
            continue
        for j, b in enumerate(q):
            result[i + j] ^= mul(a, b)
    return result


def _low_eval(p, x):
    result = 0
    for coefficient in reversed(p):
        result = mul(result, x) ^ coefficient
    return result
