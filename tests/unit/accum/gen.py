"""Stimulus and expected Stokes words of the accumulator bench, from the models."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import accum, demod  # noqa: E402

OP_WORD = 1
OP_SHIFT = 2          # written before the next pix_sof word is offered
OP_LATE_SHIFT = 3     # written in the cycle that the next pix_sof word is taken
OP_END = 15

CASES = {
    # width, height, frames a wavelength, tiles, SHIFT_WAIT, demod shift,
    # pixel limit, extra words after a frame, valid gaps, shift range
    "main": dict(width=16, height=16, frames=8, tiles=2, wait=0, dshift=18,
                 pixel=0xFFFF, extra=0, gaps=True, shift=16),
    "wait": dict(width=20, height=12, frames=4, tiles=1, wait=1, dshift=12,
                 pixel=0x3FFF, extra=3, gaps=True, shift=16),
    # one to three words a frame: a bank meets its own address in flight
    "small": dict(width=4, height=1, frames=40, tiles=1, wait=0, dshift=3,
                  pixel=0xFFFF, extra=0, gaps=False, shift=2, changes=0.15),
    "pairs": dict(width=8, height=1, frames=40, tiles=1, wait=0, dshift=6,
                  pixel=0xFFFF, extra=0, gaps=False, shift=3, changes=0.1),
    "triples": dict(width=12, height=1, frames=32, tiles=1, wait=0, dshift=6,
                    pixel=0xFFFF, extra=0, gaps=False, shift=3, changes=0.1),
    "rate": dict(width=32, height=32, frames=4, tiles=1, wait=0, dshift=17,
                 pixel=0xFFFF, extra=0, gaps=False, shift=16, measure=True),
}


def to_field(value):
    return value & 0xFF


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    case = CASES[args.case]
    rng = random.Random(args.seed)

    matrix = [[rng.randint(-(1 << 15), (1 << 15) - 1) for _ in range(4)] for _ in range(4)]
    matrix[0] = [1 << 14] * 4
    cfg = {"demod_m": matrix, "demod_shift": case["dshift"]}
    width, height, frames = case["width"], case["height"], case["frames"]
    words_per_frame = width // 4 * height

    model = accum.Accumulator()
    commands = []
    shifts = []
    expected = []
    waves = []
    limit = case["shift"]
    frame_number = 0
    for _ in range(case["tiles"]):
        for wave in range(6):
            if case["frames"] >= 8:
                states = [rng.randint(0, 3) for _ in range(frames)]
                if case["width"] <= 12:
                    states = sorted(states)
            else:
                states = list(range(4)) * (frames // 4)
            for index, state in enumerate(states):
                if frame_number == 0:
                    dx, dy = 2, rng.randint(-limit, limit)
                else:
                    dx, dy = rng.randint(-limit, limit), rng.randint(-limit, limit)
                    if rng.random() < 0.2:
                        dx = rng.choice([-limit, limit])
                data = ((dy & 0xFF) << 8) | (dx & 0xFF)
                late = False
                if case["wait"]:
                    shifts.append(data)
                    model.shift_write(dx, dy)
                elif frame_number == 0 or (rng.random() < case.get("changes", 0.7) and not case.get("measure")):
                    late = index > 0 and rng.random() < 0.15
                    if not late:
                        commands.append((OP_SHIFT, 0, data))
                        model.shift_write(dx, dy)
                if late:
                    commands.append((OP_LATE_SHIFT, 0, data))
                words = [rng.randint(0, case["pixel"]) | rng.randint(0, case["pixel"]) << 16
                         | rng.randint(0, case["pixel"]) << 32 | rng.randint(0, case["pixel"]) << 48
                         for _ in range(words_per_frame)]
                model.frame(state, words, width, height)
                if late:
                    model.shift_write(dx, dy)
                for k, word in enumerate(words + [rng.getrandbits(64) for _ in range(case["extra"])]):
                    sof = int(k == 0)
                    # The first frame of a wavelength can wait behind the
                    # demodulation, so the rate is measured on the others.
                    measured = index > 0
                    flags = int(measured and k == 0) | (int(measured and k == words_per_frame - 1) << 1)
                    commands.append((OP_WORD, flags, (sof << 69) | (wave << 66) | (state << 64) | word))
                frame_number += 1
            banks = model.take_all()
            expected += demod.demodulate(banks, cfg, wave)
            waves.append(wave)
    commands.append((OP_END, 0, 0))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "commands.hex"), "w") as handle:
        for op, flags, payload in commands:
            handle.write(f"{op:x}{flags:x}{payload:018x}\n")
    with open(os.path.join(args.out, "shifts.hex"), "w") as handle:
        for data in shifts or [0]:
            handle.write(f"{data:04x}\n")
    with open(os.path.join(args.out, "expect.hex"), "w") as handle:
        for word in expected:
            handle.write(f"{word:016x}\n")
    with open(os.path.join(args.out, "config.hex"), "w") as handle:
        matrix_bits = 0
        for row in reversed(range(4)):
            for state in reversed(range(4)):
                matrix_bits = (matrix_bits << 16) | (matrix[row][state] & 0xFFFF)
        handle.write(f"{matrix_bits:064x}\n")
        handle.write(f"{width:x}\n{height:x}\n{frames:x}\n{case['wait']:x}\n{case['dshift']:x}\n")
        handle.write(f"{int(case['gaps']):x}\n{len(waves):x}\n{len(commands):x}\n{demod.WAVE_CYCLES:x}\n")
        handle.write(f"{int(case.get('measure', False)):x}\n")


if __name__ == "__main__":
    main()
