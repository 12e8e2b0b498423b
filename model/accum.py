"""Tile accumulator: frames of pixel words added into the four banks."""

TILE = 16
BANKS = 4
ENTRIES = 256
STATES = 4
MASK32 = (1 << 32) - 1


def bank_of(x):
    return x % BANKS


def bank_address(x, y, state):
    """Entry of tile pixel (x, y) in modulation state `state`, in bank x % 4."""
    return state * 64 + y * 4 + x // 4


def to_signed8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


class Accumulator:
    """Banks, shift registers and frame count of the accumulator.

    Frames are applied whole, so the model says which sums the banks hold
    after each frame, not when the stream is stalled.
    """

    def __init__(self):
        self.banks = [[0] * ENTRIES for _ in range(BANKS)]
        self.current = (0, 0)
        self.pending = (0, 0)
        self.pending_flag = False
        self.frames_taken = 0

    def shift_write(self, dx, dy):
        self.pending = (to_signed8(dx), to_signed8(dy))
        self.pending_flag = True

    def shift_read(self):
        """SHIFT as read: current dx, current dy, pending dx, pending dy from bit 0 up."""
        value = 0
        for field in (self.pending[1], self.pending[0], self.current[1], self.current[0]):
            value = (value << 8) | (field & 0xFF)
        return value

    def frame(self, state, words, width, height):
        """Add one frame. Words beyond the window are dropped."""
        if self.pending_flag:
            self.current = self.pending
            self.pending_flag = False
        self.frames_taken += 1
        dx, dy = self.current
        per_row = width // 4
        for k, word in enumerate(words[:per_row * height]):
            column_word, row = k % per_row, k // per_row
            for i in range(4):
                x = 4 * column_word + i + dx
                y = row + dy
                if 0 <= x < TILE and 0 <= y < TILE:
                    pixel = (word >> (16 * i)) & 0xFFFF
                    bank = self.banks[bank_of(x)]
                    address = bank_address(x, y, state)
                    bank[address] = (bank[address] + pixel) & MASK32

    def take_all(self):
        """Copy of the banks, which are left cleared as the demodulator leaves them."""
        banks = [list(bank) for bank in self.banks]
        self.banks = [[0] * ENTRIES for _ in range(BANKS)]
        return banks
