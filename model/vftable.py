"""Voigt and Faraday-Voigt table of the profile synthesizer."""

import numpy as np

ENTRIES = 512
V_MIN = -16.0                  # reduced wavelength of entry 0
V_STEP = 1.0 / 16.0            # entry spacing in Doppler widths
FIELD_FRAC = 14                # H and F fields: 1.0 = 2**14


def faddeeva(z, terms=64):
    """w(z) = exp(-z^2) erfc(-iz) for Im z >= 0 by Weideman's rational series."""
    z = np.asarray(z, dtype=complex)
    m = 2 * terms
    k = np.arange(-m + 1, m)
    scale = np.sqrt(terms / np.sqrt(2.0))
    theta = k * np.pi / m
    t = scale * np.tan(theta / 2.0)
    f = np.exp(-t * t) * (scale * scale + t * t)
    f = np.concatenate(([0.0], f))
    coef = np.real(np.fft.fft(np.fft.fftshift(f))) / (2 * m)
    coef = np.flipud(coef[1:terms + 1])
    zz = (scale + 1j * z) / (scale - 1j * z)
    p = np.polyval(coef, zz)
    return 2.0 * p / (scale - 1j * z) ** 2 + (1.0 / np.sqrt(np.pi)) / (scale - 1j * z)


def voigt_faraday(damping, v):
    """H(a, v) and F(a, v), normalized so that H(0, 0) = 1."""
    w = faddeeva(np.asarray(v, dtype=float) + 1j * damping)
    return w.real, w.imag


def grid():
    return V_MIN + V_STEP * np.arange(ENTRIES)


def _field(x):
    return int(max(-32768, min(32767, int(np.rint(x)))))


def make_table(damping: float) -> list[int]:
    """512 table words: H [15:0], H step [31:16], F [47:32], F step [63:48]."""
    h, f = voigt_faraday(damping, grid())
    hq = [_field(x * 2 ** FIELD_FRAC) for x in h]
    fq = [_field(x * 2 ** FIELD_FRAC) for x in f]
    words = []
    for i in range(ENTRIES):
        # the last entry has no successor, so its steps are zero
        dh = hq[i + 1] - hq[i] if i + 1 < ENTRIES else 0
        df = fq[i + 1] - fq[i] if i + 1 < ENTRIES else 0
        word = (hq[i] & 0xFFFF) | (dh & 0xFFFF) << 16 | (fq[i] & 0xFFFF) << 32 | (df & 0xFFFF) << 48
        words.append(word)
    return words
