"""Demodulator: accumulated states to 16-bit Stokes words, and its cycle count."""

from model.accum import bank_address, bank_of
from model.fixed import rne, sat, to_signed

PIXELS = 256
CYCLES_PER_PIXEL = 8        # 16 products on two MAC units
PIPELINE_CYCLES = 8         # last read request to the last Stokes write
# From the cycle in which a waiting wavelength is seen (wave_ready high,
# inv_busy low, demodulator idle) to the cycle of the wave_taken pulse.
WAVE_CYCLES = 1 + PIXELS * CYCLES_PER_PIXEL + PIPELINE_CYCLES


def stokes_location(wave, pixel):
    """Stokes bank and address of a wavelength's pixel."""
    return wave // 2, 256 * (wave % 2) + pixel


def demodulate(banks, cfg, wave):
    """Stokes words {V, U, Q, I} (I in bits 15:0) of the 256 tile pixels.

    banks holds four lists of 256 unsigned 32-bit sums. cfg is a mapping with
    "demod_m" (4x4 coefficients [stokes][state] as signed Q2.14 integers or
    16-bit patterns) and "demod_shift" (0 to 63). The entries that are read
    are cleared in banks, as the hardware leaves them. wave only selects
    where the words are stored (stokes_location).
    """
    if not 0 <= wave <= 5:
        raise ValueError("wavelength 0 to 5")
    matrix = [[to_signed(int(m), 16) for m in row] for row in cfg["demod_m"]]
    shift = int(cfg["demod_shift"]) & 0x3F
    words = []
    for pixel in range(PIXELS):
        x, y = pixel % 16, pixel // 16
        bank = banks[bank_of(x)]
        sums = []
        for state in range(4):
            address = bank_address(x, y, state)
            sums.append(bank[address])
            bank[address] = 0
        word = 0
        for stokes in reversed(range(4)):
            total = sum(matrix[stokes][s] * sums[s] for s in range(4))
            word = (word << 16) | (sat(rne(total, shift), 16) & 0xFFFF)
        words.append(word)
    return words


def wave_cycles():
    return WAVE_CYCLES
