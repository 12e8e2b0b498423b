"""Operand and result vectors of the FP32 unit bench, from the model."""

import argparse
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import fp32  # noqa: E402


def encode(sign, exp, frac):
    return (sign << 31) | (exp << 23) | frac


def operand(rng, low=1, high=254):
    pick = rng.random()
    if pick < 0.03:
        return rng.choice([0, fp32.SIGN])
    if pick < 0.06:
        return encode(rng.getrandbits(1), 0, rng.getrandbits(23))
    if pick < 0.08:
        return encode(rng.getrandbits(1), 255, rng.getrandbits(23))
    return encode(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def sparse(rng):
    """A significand with few bits set, so that products end in long zero runs."""
    frac = 0
    for _ in range(rng.randint(0, 3)):
        frac |= 1 << rng.randint(0, 22)
    return encode(rng.getrandbits(1), rng.randint(100, 154), frac)


def fma_case(rng):
    mode = rng.randint(0, 5)
    a = operand(rng)
    b = operand(rng)
    if mode == 0:
        return a, b, operand(rng)
    exp_p = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
    if mode == 1:
        # addend near the product
        exp = max(1, min(254, exp_p + rng.randint(-30, 30)))
        return a, b, encode(rng.getrandbits(1), exp, rng.getrandbits(23))
    if mode == 2:
        # near cancellation
        c = fp32.mul(a, b) ^ fp32.SIGN
        return a, b, (c & ~0xFF) | rng.getrandbits(8)
    if mode == 3:
        return operand(rng, 100, 150), operand(rng, 100, 150), operand(rng, 60, 200)
    # product on a rounding tie, addend far below it
    a = sparse(rng)
    b = sparse(rng)
    exp_p = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
    exp = max(1, exp_p - rng.randint(24, 60))
    return a, b, encode(rng.getrandbits(1), exp, rng.getrandbits(23))


def below_product(a, b, c):
    """c cut at the product's LSB: the unit keeps the bits below it only as its sticky bit."""
    cut = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - ((c >> 23) & 0xFF) - 150
    if (c >> 23) & 0xFF == 0 or cut <= 0:
        return c
    if cut >= 24:
        return 0
    return c & ~((1 << cut) - 1)


def tie_below_zero(a, b, c):
    """The exact a * b + c lies halfway between two FP32 values and rounds to the one nearer zero."""
    result = fp32.fma(a, b, c)
    value = abs(Fraction(fp32.to_float(a)) * Fraction(fp32.to_float(b)) + Fraction(fp32.to_float(c)))
    low = abs(Fraction(fp32.to_float(result)))
    high = abs(Fraction(fp32.to_float((result & 0x7FFFFFFF) + 1)))
    return fp32.is_normal(result) and low < value and value - low == high - value


def sticky_case(rng, tie):
    """Operands whose rounding the sticky bit decides.

    The addend is placed so that the sum of the product and the addend's bits at or above the
    product's LSB lands on a rounding tie. Without tie, bits below the product's LSB follow, so
    the result differs from that of the addend cut at the LSB. With tie, no bits follow and the
    tie rounds to even toward zero, where a sticky bit would round it away.
    """
    while True:
        a = sparse(rng) if rng.random() < 0.5 else encode(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(23))
        b = sparse(rng) if rng.random() < 0.5 else encode(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(23))
        exp_ab = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF)
        prod = ((1 << 23) | (a & 0x7FFFFF)) * ((1 << 23) | (b & 0x7FFFFF))
        low_bits = prod.bit_length() - 24
        rest = prod & ((1 << low_bits) - 1)
        half = 1 << (low_bits - 1)
        sign = rng.getrandbits(1) if not tie else (a ^ b) >> 31
        adds = sign == (a ^ b) >> 31
        need = (half - rest if adds else rest - half) % (1 << low_bits)
        if need == 0:
            # the product alone sits on the tie; the addend lies wholly below its LSB
            cut = rng.randint(24, 40)
            if tie:
                c = 0
            else:
                if not 0 < exp_ab - 150 - cut < 255:
                    continue
                c = encode(sign, exp_ab - 150 - cut, rng.getrandbits(23))
        else:
            length = need.bit_length()
            if tie:
                if length != 24:
                    continue
                cut = 0
                mant = need
            else:
                if length > 23:
                    continue
                cut = 24 - length
                mant = need << cut | rng.randint(1, (1 << cut) - 1)
            if not 0 < exp_ab - 150 - cut < 255:
                continue
            c = encode(sign, exp_ab - 150 - cut, mant & 0x7FFFFF)
        if tie and tie_below_zero(a, b, c):
            return a, b, c
        if not tie and fp32.fma(a, b, c) != fp32.fma(a, b, below_product(a, b, c)):
            return a, b, c


STICKY_CASES = 2000                     # leading vectors of fma.txt, half of them ties


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=100000)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.out, "fma.txt"), "w") as handle:
        for n in range(args.count):
            if n < STICKY_CASES:
                a, b, c = sticky_case(rng, tie=n % 2 == 1)
            else:
                a, b, c = fma_case(rng)
            negate = rng.getrandbits(1)
            # The unit negates a, so a sticky case is written with a's sign flipped to keep its sum.
            if n < STICKY_CASES and negate:
                a ^= fp32.SIGN
            result = fp32.fma(a ^ (negate << 31), b, c)
            handle.write("%08x %08x %08x %x %08x\n" % (a, b, c, negate, result))

    with open(os.path.join(args.out, "recip.txt"), "w") as handle:
        for n in range(args.count // 10):
            if n < 512:
                a = encode(n & 1, n >> 1, 0 if n & 2 else rng.getrandbits(23))
            else:
                a = operand(rng)
            handle.write("%08x %08x\n" % (a, fp32.recip(a)))

    with open(os.path.join(args.out, "from_int.txt"), "w") as handle:
        edges = [0, -(1 << 47), (1 << 47) - 1, -1, 1, (1 << 24) + 1, (1 << 25) + 3]
        # top bit at 46, which the block's sums never reach
        edges += [1 << 46, -(1 << 46), (1 << 46) + (1 << 22), -(1 << 46) - (3 << 22), (1 << 47) - (1 << 23)]
        for n in range(args.count // 10):
            if n < len(edges):
                x = edges[n]
            else:
                x = rng.getrandbits(rng.randint(1, 47)) * rng.choice([1, -1])
            handle.write("%012x %08x\n" % (x & ((1 << 48) - 1), fp32.from_int(x)))


if __name__ == "__main__":
    main()
