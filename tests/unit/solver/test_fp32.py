"""Checks of the FP32 model against numpy float32 and of the solve schedule."""

import os
import random
import sys
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import fp32, solver  # noqa: E402


def value(bits):
    return Fraction(fp32.to_float(bits))


def normal(rng, low=60, high=190):
    exp = rng.randint(max(low, 1), max(min(high, 254), 1))
    return (rng.getrandbits(1) << 31) | (exp << 23) | rng.getrandbits(23)


def check_ops(rng, count):
    """Against numpy where its IEEE result is normal, and so equal under flush-to-zero."""
    checked = 0
    for _ in range(count):
        a = normal(rng)
        b = normal(rng) if rng.random() < 0.5 else normal(rng, ((a >> 23) & 0xFF) - 3, ((a >> 23) & 0xFF) + 3)
        fa = np.float32(fp32.to_float(a))
        fb = np.float32(fp32.to_float(b))
        pairs = [
            (fp32.mul(a, b), fa * fb),
            (fp32.add(a, b), fa + fb),
            (fp32.recip(a), np.float32(1.0) / fa),
        ]
        # a * b + c is exact in float64 when the terms are close, so one rounding to float32 follows
        c = normal(rng, ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 131, ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 123)
        exact = float(fa) * float(fb) + fp32.to_float(c)
        if Fraction(exact) == value(a) * value(b) + value(c):
            pairs.append((fp32.fma(a, b, c), np.float32(exact)))
        integer = rng.getrandbits(rng.randint(1, 47)) * rng.choice([1, -1])
        pairs.append((fp32.from_int(integer), np.float32(integer)))
        for got, want in pairs:
            want_bits = fp32.from_float(float(want))
            if not fp32.is_normal(want_bits):
                continue
            assert got == want_bits, (hex(a), hex(b), hex(got), hex(want_bits))
            checked += 1
    return checked


def random_system(nrng):
    jac = nrng.normal(size=(24, solver.NPAR))
    res = nrng.normal(size=24)
    scale = 2.0 ** int(nrng.integers(10, 40))
    a = jac.T @ jac * scale
    g = jac.T @ res * scale
    sums = [int(round(a[i, j])) for i in range(solver.NPAR) for j in range(i, solver.NPAR)]
    sums += [int(round(x)) for x in g]
    return [fp32.from_int(s) for s in sums]


def main():
    np.seterr(all="ignore")
    rng = random.Random(7)
    checked = check_ops(rng, 20000)
    print("fp32: %d results equal to numpy float32" % checked)

    nrng = np.random.default_rng(7)
    worst = 0.0
    for _ in range(200):
        system = random_system(nrng)
        lam = fp32.from_float(float(nrng.choice([0.0, 1e-3, 0.1, 10.0])))
        step, singular = solver.ldlt_solve(system, lam)
        assert not singular
        assert solver.run_scheduled(system, lam) == step, "schedule breaks a dependency"
        ref = solver.reference_step(system, lam)
        got = np.array([fp32.to_float(x) for x in step])
        worst = max(worst, float(np.max(np.abs(got - ref)) / np.max(np.abs(ref))))
    assert worst < 5e-7, worst
    print("solve: 200 systems, largest error against float64 %.2e of the largest correction" % worst)

    # A vanishing column gets lambda as its pivot, so the solve stays regular.
    system = random_system(nrng)
    for j in range(solver.NPAR + 1):
        for i in (0, 2):
            if i <= j:
                system[solver.sum_index(i, j)] = 0
            if j < i:
                system[solver.sum_index(j, i)] = 0
    step, singular = solver.ldlt_solve(system, fp32.from_float(1e-3))
    assert not singular, "zero column gives a singular solve"
    assert fp32.to_float(step[0]) == 0.0 and fp32.to_float(step[2]) == 0.0, (hex(step[0]), hex(step[2]))
    assert solver.run_scheduled(system, fp32.from_float(1e-3)) == step
    print("solve: zero columns 0 and 2 stay regular")
    print("cycles: update %s at LANES 1, 2, 3, solve %d"
          % ([solver.UPDATE_CYCLES(n) for n in (1, 2, 3)], solver.SOLVE_CYCLES))


if __name__ == "__main__":
    main()
