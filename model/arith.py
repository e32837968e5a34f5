# Fixed-point operators and reciprocal


def asr(x, s):
    return x >> s


def rhu(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def rhe(x, s):
    if s == 0:
        return x
    q = x >> s
    r = x - (q << s)
    half = 1 << (s - 1)
    if r > half or (r == half and q & 1):
        return q + 1
    return q


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return low if x < low else high if x > high else x


def narrow(x, s):
    return sat(rhe(x, s), 16)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Seed table, 64 entries of 24 bits
RECIP_TABLE = tuple(((1 << 32) // (129 + 2 * i) + 1) // 2 for i in range(64))

Z_MIN = 1 << 8
Z_LIMIT = 1 << 23


def reciprocal(z):
    """Return (Yr, e) with 1/z about Yr 2^-(24 + e), or None outside the depth range."""
    if z < Z_MIN or z >= Z_LIMIT:
        return None
    e = z.bit_length() - 1
    m = z << (23 - e)
    y = RECIP_TABLE[(m >> 17) & 63]
    for _ in range(2):
        d = (m * y) >> 23
        c = (1 << 25) - d
        y = (y * c) >> 24
    return y, e
