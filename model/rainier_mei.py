"""Block model: register port, tile accumulation, demodulation and the iteration loop."""

from model import demod, nmb, regs, solver, synth
from model.accum import Accumulator
from model.fixed import rne, sat

# Sequencer cycles between a unit's done pulse and the next request pulse:
# every request leaves a register one cycle after the done pulse it follows.
UPDATE_AFTER_PASS = 1
SOLVE_AFTER_UPDATE = 1
START_AFTER_SOLVE = 1
SOLVE_AFTER_SINGULAR = 1


def pass_timing(lanes):
    """Cycles from a pass's start to first_row and to pass_done."""
    first_row, pass_done, _ = nmb.timing(synth.row_cycles(), lanes)
    return first_row, pass_done


def iteration_cycles(lanes, singular_solves=0):
    """Cycles from one start pulse to the next of the same pixel."""
    _, pass_done = pass_timing(lanes)
    cycles = pass_done + UPDATE_AFTER_PASS + solver.UPDATE_CYCLES(lanes)
    cycles += SOLVE_AFTER_UPDATE + solver.SOLVE_CYCLES
    cycles += singular_solves * (solver.SOLVE_CYCLES + SOLVE_AFTER_SINGULAR)
    return cycles + START_AFTER_SOLVE


def round_param(value):
    return sat(rne(value, 8), 16) & 0xFFFF


def pack_chi(chi):
    """Chi-square as 6-bit exponent (top bit index + 1) and the next 10 bits, truncated."""
    if chi <= 0:
        return 0
    top = chi.bit_length() - 1
    mantissa = ((chi << 10) >> top) & 0x3FF
    return ((top + 1) << 10) | mantissa


def result_words(pixel, p_acc, chi_acc, iterations, converged, singular, at_limit):
    params = 0
    for k, value in enumerate(p_acc):
        params |= round_param(value) << (16 * k)
    info = pack_chi(chi_acc) << 16
    info |= int(at_limit) << 15 | int(singular) << 14 | int(converged) << 13
    info |= (iterations & 0x1F) << 8 | (pixel & 0xFF)
    return params, info


class Block:
    """The block as the host and the pixel stream see it.

    Inversions run whole inside run(), so outside it the inverter is idle. A
    tile is in progress (ACC_BUSY) from its first frame to the end of the
    demodulation of wavelength 5.
    """

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.registers = regs.Registers(lanes)
        self.table = [0] * 512
        self.stokes_banks = [[0] * 512 for _ in range(3)]
        self.core_reset()

    def core_reset(self):
        """Configuration, accumulator and status cleared; table and Stokes banks kept."""
        self.registers.reset()
        self.accum = Accumulator()
        self.frames_in_wave = 0
        self.tile_busy = False
        self.tile_ready = False
        self.run_requested = False
        self.singular = False
        self.jrow_latency = 0
        self.iter_cycles = 0
        self.pix_done = 0

    # REGISTER PORT
    def cfg(self):
        return self.registers.cfg()

    def status(self):
        return {
            "inv_busy": False,
            "tile_ready": self.tile_ready,
            "acc_busy": self.tile_busy,
            "demod_busy": False,
            "shift_pending": self.accum.pending_flag,
            "clearing": False,
            "singular": self.singular,
            "shift_rdata": self.accum.shift_read(),
            "frames_taken": self.accum.frames_taken,
            "jrow_latency": self.jrow_latency,
            "iter_cycles": self.iter_cycles,
            "pix_done": self.pix_done,
        }

    def reg_write(self, addr, data):
        effects = self.registers.write(addr, data, inv_busy=False, acc_busy=self.tile_busy)
        if effects["clear_flags"]:
            self.singular = False
        if effects["clear_frames"]:
            self.accum.frames_taken = 0
        if effects["shift"] is not None:
            self.accum.shift_write(*effects["shift"])
        if effects["table"] is not None:
            entry, word = effects["table"]
            self.table[entry] = word
        if effects["run"]:
            self.run_requested = True

    def reg_read(self, addr):
        return self.registers.read(addr, self.status())

    def table_load(self, words, first=0):
        """Table entries written as the host does: pointer, then low and high halves."""
        self.reg_write(regs.A_TABLE_PTR, first)
        for word in words:
            self.reg_write(regs.A_TABLE_LO, word & 0xFFFFFFFF)
            self.reg_write(regs.A_TABLE_HI, word >> 32)

    def shift_write(self, dx, dy):
        self.reg_write(regs.A_SHIFT, ((dy & 0xFF) << 8) | (dx & 0xFF))

    # PIXEL STREAM
    def feed_frame(self, state, wave, words):
        """One frame; after FRAMES_PER_WAVE frames its wavelength is demodulated."""
        cfg = self.cfg()
        self.accum.frame(state, words, cfg["win_width"], cfg["win_height"])
        self.tile_busy = True
        self.frames_in_wave += 1
        if self.frames_in_wave < max(cfg["frames_per_wave"], 1):
            return
        self.frames_in_wave = 0
        stokes_words = demod.demodulate(self.accum.banks, cfg, wave)
        for pixel, word in enumerate(stokes_words):
            bank, address = demod.stokes_location(wave, pixel)
            self.stokes_banks[bank][address] = word
        if wave == 5:
            self.tile_busy = False
            self.tile_ready = True
            if cfg["auto_run"]:
                self.run_requested = True

    def stokes(self, wave):
        """The 256 Stokes words of a wavelength, {V, U, Q, I} with I in bits 15:0."""
        bank, address = demod.stokes_location(wave, 0)
        return list(self.stokes_banks[bank][address:address + 256])

    # INVERSION
    def run(self):
        """Invert PIX_FIRST to PIX_LAST; one dict a pixel, with the figures of every pass."""
        cfg = self.cfg()
        self.tile_ready = False
        self.run_requested = False
        self.pix_done = 0
        limit = regs.effective_limit(cfg["iter_limit"])
        first_row, _ = pass_timing(self.lanes)
        unit = solver.Solver(cfg, self.lanes)
        last = max(cfg["pix_first"], cfg["pix_last"])
        results = []
        for pixel in range(cfg["pix_first"], last + 1):
            obs = [self.stokes(wave)[pixel] for wave in range(6)]
            results.append(self._pixel(cfg, unit, pixel, obs, limit, first_row))
            self.pix_done += 1
        return results

    def _pixel(self, cfg, unit, pixel, obs, limit, first_row):
        unit.init()
        iterations = 0
        converged = False
        had_singular = False
        at_limit = False
        latencies = []
        pairs = []
        singular_since_start = 0
        while True:
            if latencies:
                pairs.append(iteration_cycles(self.lanes, singular_since_start))
                self.iter_cycles = pairs[-1]
            singular_since_start = 0
            rows = synth.synth_pass(cfg, self.table, obs, unit.p_cur)
            sums, chi = nmb.accumulate(rows, cfg["weight"], self.lanes)
            iterations += 1
            latencies.append(first_row)
            self.jrow_latency = first_row
            _, converged = unit.update(sums, chi)
            if converged:
                break
            if iterations >= limit:
                at_limit = True
                break
            while unit.solve():
                had_singular = True
                self.singular = True
                singular_since_start += 1
                iterations += 1
                if iterations >= limit:
                    at_limit = True
                    break
            if at_limit:
                break
        params, info = result_words(pixel, unit.p_acc, unit.chi_acc, iterations, converged, had_singular, at_limit)
        return {
            "pixel": pixel,
            "res_params": params,
            "res_info": info,
            "iterations": iterations,
            "converged": converged,
            "singular": had_singular,
            "at_limit": at_limit,
            "jrow_latency": latencies,
            "iter_cycles": pairs,
        }
