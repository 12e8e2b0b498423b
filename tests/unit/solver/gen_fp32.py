"""Operand and result vectors of the FP32 unit bench, from the model."""

import argparse
import os
import random
import sys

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=100000)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.out, "fma.txt"), "w") as handle:
        for _ in range(args.count):
            a, b, c = fma_case(rng)
            negate = rng.getrandbits(1)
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
        for n in range(args.count // 10):
            if n < len(edges):
                x = edges[n]
            else:
                x = rng.getrandbits(rng.randint(1, 47)) * rng.choice([1, -1])
            handle.write("%012x %08x\n" % (x & ((1 << 48) - 1), fp32.from_int(x)))


if __name__ == "__main__":
    main()
