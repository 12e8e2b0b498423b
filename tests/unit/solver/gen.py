"""Stimulus and expected results of the solver bench, from the model."""

import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import fp32  # noqa: E402
from model.fixed import rne, sat  # noqa: E402
from model.solver import NPAR, NSUM, Solver, sum_index  # noqa: E402

CMD_CONFIG = 0
CMD_INIT = 1
CMD_UPDATE = 2
CMD_SOLVE = 3
CMD_END = 9

FULL = (1 << 47) - 1


def hex24(x):
    return "%06x" % (x & 0xFFFFFF)


def hex48(x):
    return "%012x" % (x & 0xFFFFFFFFFFFF)


def sums_from_rows(jac, res, weight):
    """The builder's sums for 24 rows of Jacobian and residual."""
    acc = [0] * (NSUM + 1)
    for row, r in zip(jac, res):
        u = [sat(rne(weight * x, 16), 24) for x in list(row) + [r]]
        n = 0
        for i in range(NPAR):
            for j in range(i, NPAR):
                acc[n] = sat(acc[n] + rne(u[i] * int(row[j]), 5), 48)
                n += 1
        for i in range(NPAR):
            acc[36 + i] = sat(acc[36 + i] + rne(u[i] * r, 5), 48)
        acc[NSUM] = sat(acc[NSUM] + rne(u[8] * r, 5), 48)
    return acc[:NSUM], acc[NSUM]


class Writer:
    def __init__(self, lanes, cfg):
        self.lines = []
        self.cfg = dict(cfg)
        self.model = Solver(self.cfg, lanes)
        self.configure({})

    def configure(self, cfg):
        self.cfg.update(cfg)
        cfg = self.cfg
        words = [hex24(x) for x in cfg["p_init"] + cfg["p_min"] + cfg["p_max"]]
        words.append("%08x" % cfg["damp_start"])
        words.append("%04x" % cfg["stop_thresh"])
        self.lines.append("%d %s" % (CMD_CONFIG, " ".join(words)))

    def init(self):
        self.model.init()
        self.lines.append("%d %s" % (CMD_INIT, " ".join(hex24(x) for x in self.model.p_cur)))

    def update(self, sums, chi):
        accepted, converged = self.model.update(sums, chi)
        words = [hex48(chi)] + [hex48(s) for s in sums]
        words += ["%d" % accepted, "%d" % converged, hex48(self.model.chi_acc)]
        words += [hex24(x) for x in self.model.p_acc]
        self.lines.append("%d %s" % (CMD_UPDATE, " ".join(words)))
        return accepted, converged

    def solve(self):
        singular = self.model.solve()
        words = ["%d" % singular] + [hex24(x) for x in self.model.p_cur]
        self.lines.append("%d %s" % (CMD_SOLVE, " ".join(words)))
        return singular


def random_cfg(rng, wide=True):
    if wide:
        p_min = [rng.randint(-(1 << 23), -(1 << 20)) for _ in range(NPAR)]
        p_max = [rng.randint(1 << 20, (1 << 23) - 1) for _ in range(NPAR)]
    else:
        p_min = [rng.randint(-3000, 0) for _ in range(NPAR)]
        p_max = [rng.randint(0, 3000) for _ in range(NPAR)]
    p_init = [rng.randint(-(1 << 23), (1 << 23) - 1) if rng.random() < 0.3
              else rng.randint(p_min[k], p_max[k]) for k in range(NPAR)]
    damp = fp32.from_float(rng.choice([1e-3, 1e-2, 0.1, 1.0, 3.0]))
    return {"p_init": p_init, "p_min": p_min, "p_max": p_max,
            "damp_start": damp, "stop_thresh": rng.randint(0, 0xFFFF)}


def random_rows(rng, scale_bits, zero_cols=()):
    jac = rng.integers(-(1 << scale_bits), 1 << scale_bits, size=(24, NPAR))
    for col in zero_cols:
        jac[:, col] = 0
    res = rng.integers(-(1 << scale_bits), 1 << scale_bits, size=24)
    return [[int(x) for x in row] for row in jac], [int(x) for x in res]


def pixel(writer, rng, nrng, passes, scale_bits, zero_cols=(), chi_plan=None):
    writer.init()
    chi = None
    for n in range(passes):
        jac, res = random_rows(nrng, scale_bits, zero_cols)
        weight = rng.choice([0xFFFF, 0x8000, 0x1234])
        sums, chi_sum = sums_from_rows(jac, res, weight)
        if chi_plan is not None:
            chi = chi_plan(n, chi, writer.model)
        else:
            chi = chi_sum
        writer.update(sums, chi)
        if rng.random() < 0.1:
            continue
        singular = writer.solve()
        if singular:
            writer.solve()


def threshold_chi(writer, rng):
    """chi values at, below and above the convergence limit."""
    writer.init()
    jac, res = random_rows(np.random.default_rng(rng.randint(0, 1 << 30)), 18)
    sums, _ = sums_from_rows(jac, res, 0xFFFF)
    thresh = writer.cfg["stop_thresh"]
    chi_old = rng.randint(1 << 30, 1 << 44)
    writer.update(sums, chi_old)
    writer.solve()
    for delta in (0, -1, 1):
        # (chi_old - chi) * 2^16 against thresh * chi_old
        limit = thresh * chi_old
        drop = (limit >> 16) + delta
        chi = max(0, chi_old - drop)
        writer.update(sums, chi)
        writer.solve()
        chi_old = writer.model.chi_acc


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pixels", type=int, default=24)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    nrng = np.random.default_rng(args.seed)

    writer = Writer(args.lanes, random_cfg(rng))

    # Ordinary pixels with realistic sums
    for _ in range(args.pixels):
        pixel(writer, rng, nrng, rng.randint(2, 6), rng.choice([12, 16, 20, 23]))

    # Accept and reject sequences
    def zigzag(n, chi, model):
        if n == 0:
            return rng.randint(1 << 36, 1 << 40)
        if n % 2:
            return model.chi_acc + rng.randint(0, 1 << 20)
        return max(0, model.chi_acc - rng.randint(1, 1 << 30))
    for _ in range(4):
        pixel(writer, rng, nrng, 7, 20, chi_plan=zigzag)

    # Convergence thresholds
    for thresh in (0, 1, 0x0100, 0x8000, 0xFFFF):
        writer.configure({"stop_thresh": thresh})
        threshold_chi(writer, rng)
    writer.configure({"stop_thresh": rng.randint(1, 0xFFFF)})

    # Zero Q, U and V signal: columns of B, inclination and azimuth vanish
    for _ in range(3):
        pixel(writer, rng, nrng, 3, 20, zero_cols=(0, 1, 2))

    # Full-scale and saturated sums
    writer.init()
    for sums in ([FULL] * NSUM, [-(1 << 47)] * NSUM,
                 [FULL if n < 36 else -(1 << 47) for n in range(NSUM)],
                 [FULL if n in [sum_index(i, i) for i in range(NPAR)] else (1 << 20) for n in range(NSUM)]):
        writer.update(sums, rng.randint(0, FULL))
        writer.solve()
    writer.update([FULL if n in [sum_index(i, i) for i in range(NPAR)] else 0 for n in range(NSUM)], 0)
    writer.solve()

    # Clamping at narrow ranges and huge corrections
    writer.configure(random_cfg(rng, wide=False))
    for big in (40, 46):
        writer.init()
        sums = [0] * NSUM
        for i in range(NPAR):
            sums[sum_index(i, i)] = rng.randint(1, 64)
            sums[36 + i] = rng.choice([1, -1]) * rng.randint(1 << (big - 2), 1 << big)
        writer.update(sums, 1 << 40)
        writer.solve()
        writer.update(sums, 1 << 39)
        writer.solve()
    for _ in range(4):
        pixel(writer, rng, nrng, 3, 22)

    # Damping at its limits: zero, negative, exponent 255, subnormal
    for damp in (0, fp32.from_float(-0.5), 0x7F800000, 0xFF812345, 0x00012345, 0x7F000000):
        cfg = random_cfg(rng)
        cfg["damp_start"] = damp
        writer.configure(cfg)
        pixel(writer, rng, nrng, 4, 18)

    writer.lines.append("%d" % CMD_END)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.txt"), "w") as handle:
        handle.write("%d %d %d\n" % (args.lanes, writer.model.UPDATE_CYCLES(args.lanes), writer.model.SOLVE_CYCLES))
        handle.write("\n".join(writer.lines) + "\n")


if __name__ == "__main__":
    main()
