"""FP32 arithmetic of the solver on 32-bit encodings, in exact integers.

Every operation rounds to nearest even, reads subnormal inputs as zero and
flushes results below the normal range to zero of the result's sign. There are
no infinities or NaNs: exponent field 255 is read as an ordinary exponent, and
a result above the largest finite value saturates to it.
"""

import struct

from model.fixed import rne

SIGN = 0x80000000
MAX_FINITE = 0x7F7FFFFF
ONE = 0x3F800000
TEN = 0x41200000
TENTH = 0x3DCCCCCD


def decode(x):
    """Sign, biased exponent and 24-bit significand, subnormals read as zero."""
    sign = (x >> 31) & 1
    exp = (x >> 23) & 0xFF
    if exp == 0:
        return sign, 0, 0
    return sign, exp, (1 << 23) | (x & 0x7FFFFF)


def round_pack(sign, mag, scale, sticky=False):
    """Round (mag + f) * 2**scale, 0 <= f < 1 and f > 0 when sticky.

    mag must be nonzero and, when sticky is set, at least 25 bits long so
    that f lies below the round bit.
    """
    length = mag.bit_length()
    if length > 24:
        shift = length - 24
        mant = mag >> shift
        rest = mag & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (sticky or (mant & 1))):
            mant += 1
    else:
        assert not sticky
        shift = length - 24
        mant = mag << (-shift)
    exp = scale + shift + 23 + 127
    if mant >> 24:
        mant >>= 1
        exp += 1
    if exp >= 255:
        return (sign << 31) | MAX_FINITE
    if exp <= 0:
        return sign << 31
    return (sign << 31) | (exp << 23) | (mant & 0x7FFFFF)


def fma(a, b, c):
    """a * b + c with one rounding."""
    sa, ea, ma = decode(a)
    sb, eb, mb = decode(b)
    sc, ec, mc = decode(c)
    sp = sa ^ sb
    if ma == 0 or mb == 0:
        if mc == 0:
            return (sp & sc) << 31
        return c
    prod_scale = ea + eb - 300
    prod = ma * mb
    if mc == 0:
        return round_pack(sp, prod, prod_scale)
    add_scale = ec - 150
    low = min(prod_scale, add_scale)
    total = (-1 if sp else 1) * (prod << (prod_scale - low))
    total += (-1 if sc else 1) * (mc << (add_scale - low))
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), low)


def mul(a, b):
    return fma(a, b, 0)


def add(a, c):
    return fma(a, ONE, c)


def neg(a):
    return a ^ SIGN


def max_one(a):
    """max(a, 1.0): a positive value above 1.0 stays, anything else gives 1.0."""
    if not (a >> 31) & 1 and (a & 0x7FFFFFFF) > ONE:
        return a
    return ONE


def recip(a):
    """Correctly rounded 1 / a. A zero input gives the largest finite value."""
    sign, exp, mant = decode(a)
    if mant == 0:
        return (sign << 31) | MAX_FINITE
    quot, rem = divmod(1 << 48, mant)
    return round_pack(sign, quot, 102 - exp, rem != 0)


def from_int(x):
    """Signed integer to FP32."""
    if x == 0:
        return 0
    return round_pack(1 if x < 0 else 0, abs(x), 0)


def to_int_rne(a, shift=0):
    """a * 2**shift rounded to an integer, ties to even."""
    sign, exp, mant = decode(a)
    if mant == 0:
        return 0
    value = rne(mant, 150 - exp - shift)
    return -value if sign else value


def to_float(a):
    return struct.unpack('<f', struct.pack('<I', a & 0xFFFFFFFF))[0]


def from_float(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def is_normal(a):
    exp = (a >> 23) & 0xFF
    return 0 < exp < 255
