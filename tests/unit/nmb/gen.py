"""Stimulus and expected results of the builder bench, from model.nmb."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import nmb  # noqa: E402

FULL = (1 << 23) - 1
LOW = -(1 << 23)
RESET_ROWS = 8                          # rows taken before the reset of the interrupted pass


def random_row(rng, scale):
    jac = [rng.randint(-scale, scale) for _ in range(8)]
    return rng.randint(0, 3), rng.randint(-scale, scale), jac


def full_row(rng, sign):
    value = LOW if sign < 0 else FULL
    jac = [value if rng.random() < 0.8 else rng.choice([LOW, FULL]) for _ in range(8)]
    return rng.randint(0, 3), value, jac


def gaps(rng, kind):
    """Cycle, counted from the pass origin, at which each row is offered."""
    if kind == "burst":
        return [1] * nmb.ROWS
    cycles = []
    cycle = rng.randint(1, 30)
    for _ in range(nmb.ROWS):
        cycles.append(cycle)
        cycle += rng.choice([0, 0, 1, 5, 12, 25, 40, 90])
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # (rows, weights, pass_start, readout, offer cycles)
    passes = []
    for kind in ("burst", "gaps", "gaps", "burst"):
        rows = [random_row(rng, rng.choice([1000, 1 << 16, FULL])) for _ in range(nmb.ROWS)]
        weights = [rng.randint(0, 0xFFFF) for _ in range(4)]
        passes.append((rows, weights, True, True, gaps(rng, kind)))
    rows = [full_row(rng, rng.choice([-1, 1])) for _ in range(nmb.ROWS)]
    passes.append((rows, [0xFFFF] * 4, True, True, gaps(rng, "burst")))
    # three passes without a clear in between drive the sums into saturation
    for index in range(3):
        rows = [full_row(rng, 1 if n % 2 else -1) for n in range(nmb.ROWS)]
        passes.append((rows, [0xFFFF] * 4, index == 0, index == 2, gaps(rng, "gaps" if index else "burst")))
    # a reset while the lanes work on the eighth row, then the first pass after it
    for reset_rows in (RESET_ROWS, 0):
        rows = [full_row(rng, rng.choice([-1, 1])) for _ in range(nmb.ROWS)]
        passes.append((rows, [0xFFFF] * 4, True, not reset_rows, gaps(rng, "burst"), reset_rows))

    os.makedirs(args.out, exist_ok=True)
    sums = None
    chi = 0
    with open(os.path.join(args.out, "rows.hex"), "w") as rows_file, \
         open(os.path.join(args.out, "offer.hex"), "w") as offer_file, \
         open(os.path.join(args.out, "passes.hex"), "w") as pass_file, \
         open(os.path.join(args.out, "sums.hex"), "w") as sums_file:
        for rows, weights, start, readout, offer, *reset in passes:
            if start:
                sums, chi = None, 0
            sums, chi = nmb.accumulate(rows, weights, args.lanes, sums, chi)
            first, done, _ = nmb.timing(offer, args.lanes)
            for k, (stokes, res, jac) in enumerate(rows):
                word = int(k == nmb.ROWS - 1)
                word = (word << 2) | stokes
                word = (word << 24) | (res & 0xFFFFFF)
                for j in reversed(range(8)):
                    word = (word << 24) | (jac[j] & 0xFFFFFF)
                rows_file.write(f"{word:056x}\n")
                offer_file.write(f"{offer[k]:08x}\n")
            weight_bits = 0
            for s in reversed(range(4)):
                weight_bits = (weight_bits << 16) | weights[s]
            reset_rows = reset[0] if reset else 0
            flags = int(start) | (int(readout) << 1) | (int(reset_rows > 0) << 2) | (reset_rows << 8)
            pass_file.write(f"{flags:04x}{first:08x}{done:08x}{weight_bits:016x}\n")
            for value in sums + [chi]:
                sums_file.write(f"{value & ((1 << 48) - 1):012x}\n")
    with open(os.path.join(args.out, "count.txt"), "w") as count_file:
        count_file.write(f"{len(passes)}\n")


if __name__ == "__main__":
    main()
