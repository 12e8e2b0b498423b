"""Integer rounding and saturation shared by every unit model."""


def rne(x, n):
    """x / 2**n rounded to the nearest integer, ties to even."""
    if n <= 0:
        return x << (-n)
    q = x >> n
    rem = x - (q << n)
    half = 1 << (n - 1)
    if rem > half or (rem == half and (q & 1)):
        q += 1
    return q


def sat(x, width):
    """Clamp x to the signed range of the given width."""
    hi = (1 << (width - 1)) - 1
    lo = -(1 << (width - 1))
    return hi if x > hi else lo if x < lo else x


def usat(x, width):
    """Clamp x to the unsigned range of the given width."""
    hi = (1 << width) - 1
    return hi if x > hi else 0 if x < 0 else x


def to_signed(x, width):
    """Read the low bits of x as a two's complement number."""
    x &= (1 << width) - 1
    return x - (1 << width) if x >> (width - 1) else x


def to_unsigned(x, width):
    return x & ((1 << width) - 1)
