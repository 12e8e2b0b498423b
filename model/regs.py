"""Register map, configuration fields, refusal rules and read-back values."""

import re
from pathlib import Path

from model.fixed import to_signed

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "mei_pkg.sv"


def _package_constants():
    """Addresses, identification and status bits as the RTL package gives them."""
    constants = {}
    pattern = re.compile(r"localparam\s+(?:logic\s*\[\d+:0\]|int)\s+(\w+)\s*=\s*(?:\d+'h([0-9A-Fa-f]+)|(\d+))\s*;")
    for match in pattern.finditer(PACKAGE.read_text()):
        name, hex_value, dec_value = match.groups()
        constants[name] = int(hex_value, 16) if hex_value is not None else int(dec_value)
    return constants


_PKG = _package_constants()

TOP = Path(__file__).resolve().parent.parent / "rtl" / "rainier_mei.sv"


def _top_lanes():
    """LANES as the top level sets it; the bench never overrides it."""
    match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", TOP.read_text())
    if not match:
        raise RuntimeError("rtl/rainier_mei.sv sets no LANES")
    return int(match.group(1))


LANES = _top_lanes()

A_ID = _PKG["A_ID"]
A_CTRL = _PKG["A_CTRL"]
A_CMD = _PKG["A_CMD"]
A_STATUS = _PKG["A_STATUS"]
A_SHIFT = _PKG["A_SHIFT"]
A_FRAMES = _PKG["A_FRAMES"]
A_WINDOW = _PKG["A_WINDOW"]
A_DEMOD_SHIFT = _PKG["A_DEMOD_SHIFT"]
A_DEMOD_M = _PKG["A_DEMOD_M"]
A_WAVE_X = _PKG["A_WAVE_X"]
A_LINE_KB = _PKG["A_LINE_KB"]
A_LINE_KV = _PKG["A_LINE_KV"]
A_WEIGHT_IQ = _PKG["A_WEIGHT_IQ"]
A_WEIGHT_UV = _PKG["A_WEIGHT_UV"]
A_ITER_LIMIT = _PKG["A_ITER_LIMIT"]
A_DAMP_START = _PKG["A_DAMP_START"]
A_STOP_THRESH = _PKG["A_STOP_THRESH"]
A_PIX_RANGE = _PKG["A_PIX_RANGE"]
A_TABLE_PTR = _PKG["A_TABLE_PTR"]
A_TABLE_LO = _PKG["A_TABLE_LO"]
A_TABLE_HI = _PKG["A_TABLE_HI"]
A_P_INIT = _PKG["A_P_INIT"]
A_P_MIN = _PKG["A_P_MIN"]
A_P_MAX = _PKG["A_P_MAX"]
A_JROW_LAT = _PKG["A_JROW_LAT"]
A_ITER_CYC = _PKG["A_ITER_CYC"]
A_PIX_DONE = _PKG["A_PIX_DONE"]

ID_MAGIC = _PKG["ID_MAGIC"]
ID_VERSION = _PKG["ID_VERSION"]
ITER_MAX = _PKG["ITER_MAX"]
NWAVE = _PKG["NWAVE"]
NPAR = _PKG["NPAR"]

STATUS_BITS = {
    "inv_busy": _PKG["ST_INV_BUSY"],
    "tile_ready": _PKG["ST_TILE_READY"],
    "acc_busy": _PKG["ST_ACC_BUSY"],
    "demod_busy": _PKG["ST_DEMOD_BUSY"],
    "shift_pending": _PKG["ST_SHIFT_PENDING"],
    "clearing": _PKG["ST_CLEARING"],
    "refused": _PKG["ST_REFUSED"],
    "singular": _PKG["ST_SINGULAR"],
}

CMD_RUN = 1
CMD_CLEAR_FLAGS = 2
CMD_CLEAR_FRAMES = 4

# CONFIGURATION FIELDS
# (cfg_t field, index or None, register, low bit, width, signed)
FIELDS = [
    ("auto_run", None, A_CTRL, 0, 1, False),
    ("shift_wait", None, A_CTRL, 1, 1, False),
    ("stream_en", None, A_CTRL, 2, 1, False),
    ("win_width", None, A_WINDOW, 0, 6, False),
    ("win_height", None, A_WINDOW, 8, 6, False),
    ("frames_per_wave", None, A_WINDOW, 16, 8, False),
    ("demod_shift", None, A_DEMOD_SHIFT, 0, 6, False),
]
FIELDS += [("demod_m", (r, s), A_DEMOD_M + 2 * r + s // 2, 16 * (s % 2), 16, True)
           for r in range(4) for s in range(4)]
FIELDS += [("wave_x", w, A_WAVE_X + w, 0, 24, True) for w in range(NWAVE)]
FIELDS += [
    ("line_kb", None, A_LINE_KB, 0, 24, True),
    ("line_kv", None, A_LINE_KV, 0, 24, True),
    ("weight", 0, A_WEIGHT_IQ, 0, 16, False),
    ("weight", 1, A_WEIGHT_IQ, 16, 16, False),
    ("weight", 2, A_WEIGHT_UV, 0, 16, False),
    ("weight", 3, A_WEIGHT_UV, 16, 16, False),
    ("iter_limit", None, A_ITER_LIMIT, 0, 5, False),
    ("damp_start", None, A_DAMP_START, 0, 32, False),
    ("stop_thresh", None, A_STOP_THRESH, 0, 16, False),
    ("pix_first", None, A_PIX_RANGE, 0, 8, False),
    ("pix_last", None, A_PIX_RANGE, 8, 8, False),
]
FIELDS += [(name, k, base + k, 0, 24, True)
           for name, base in (("p_init", A_P_INIT), ("p_min", A_P_MIN), ("p_max", A_P_MAX))
           for k in range(NPAR)]

# Width of every cfg_t field in declaration order, for the packed record.
RECORD = [
    ("auto_run", 1), ("shift_wait", 1), ("stream_en", 1), ("win_width", 6), ("win_height", 6), ("frames_per_wave", 8),
    ("demod_shift", 6), ("demod_m", 16 * 16), ("wave_x", 24 * NWAVE), ("line_kb", 24), ("line_kv", 24),
    ("weight", 16 * 4), ("iter_limit", 5), ("damp_start", 32), ("stop_thresh", 16), ("pix_first", 8),
    ("pix_last", 8), ("p_init", 24 * NPAR), ("p_min", 24 * NPAR), ("p_max", 24 * NPAR),
]


def config_registers():
    """Addresses of the triplicated configuration registers."""
    return sorted({register for _, _, register, _, _, _ in FIELDS})


def write_mask(addr):
    mask = 0
    for _, _, register, low, width, _ in FIELDS:
        if register == addr:
            mask |= ((1 << width) - 1) << low
    return mask


def guarded_by_inverter(addr):
    return A_WAVE_X <= addr <= A_P_MAX + NPAR - 1


def guarded_by_accumulator(addr):
    return A_WINDOW <= addr <= A_DEMOD_M + 7


def refused(addr, data, inv_busy, acc_busy, demod_busy=False, clearing=False, table_armed=True):
    """True when a write is acknowledged without effect and sets REFUSED."""
    if guarded_by_inverter(addr) and inv_busy:
        return True
    if addr == A_TABLE_HI and not table_armed:
        return True
    if guarded_by_accumulator(addr) and acc_busy and not clearing:
        return True
    return addr == A_CMD and bool(data & CMD_RUN) and (inv_busy or demod_busy)


def effective_limit(iter_limit):
    """Iterations a pixel may take: ITER_LIMIT reads back as written, 0 acts as 1 and above 20 as 20."""
    return min(max(iter_limit, 1), ITER_MAX)


def unpack(values):
    """cfg_t fields from register values, signed fields as signed integers."""
    cfg = {
        "demod_m": [[0] * 4 for _ in range(4)],
        "wave_x": [0] * NWAVE,
        "weight": [0] * 4,
        "p_init": [0] * NPAR,
        "p_min": [0] * NPAR,
        "p_max": [0] * NPAR,
    }
    for name, index, register, low, width, signed in FIELDS:
        field = (values.get(register, 0) >> low) & ((1 << width) - 1)
        if signed:
            field = to_signed(field, width)
        if index is None:
            cfg[name] = field
        elif isinstance(index, tuple):
            cfg[name][index[0]][index[1]] = field
        else:
            cfg[name][index] = field
    return cfg


def pack(values):
    """Register values as the packed cfg_t record (the first field in the top bits)."""
    cfg = unpack(values)
    record = 0
    for name, width in RECORD:
        field = cfg[name]
        if name == "demod_m":
            element = 16
            items = [field[r][s] for r in range(4) for s in range(4)]
        elif isinstance(field, list):
            element = width // len(field)
            items = field
        else:
            element = width
            items = [field]
        # Packed arrays put element 0 in the low bits.
        value = 0
        for position, item in enumerate(items):
            value |= (item & ((1 << element) - 1)) << (element * position)
        record = (record << width) | value
    return record


class Registers:
    """Register file as the core sees it: configuration, table pointer and flags."""

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.values = {addr: 0 for addr in config_registers()}
        self.table_ptr = 0
        self.table_armed = False
        self.table_lo = 0
        self.refused_flag = False

    def cfg(self):
        return unpack(self.values)

    def write(self, addr, data, inv_busy=False, acc_busy=False):
        """Carry out a write. Returns the pulses and transfers it causes."""
        data &= 0xFFFFFFFF
        effects = {"refused": False, "run": False, "clear_flags": False, "clear_frames": False,
                   "shift": None, "table": None}
        is_refused = refused(addr, data, inv_busy, acc_busy, table_armed=self.table_armed)
        if addr == A_CMD:
            effects["run"] = bool(data & CMD_RUN) and not is_refused
            effects["clear_flags"] = bool(data & CMD_CLEAR_FLAGS)
            effects["clear_frames"] = bool(data & CMD_CLEAR_FRAMES)
            if effects["clear_flags"]:
                self.refused_flag = False
        if is_refused:
            self.refused_flag = True
            effects["refused"] = True
            return effects
        if addr == A_SHIFT:
            effects["shift"] = (to_signed(data & 0xFF, 8), to_signed((data >> 8) & 0xFF, 8))
        elif addr == A_TABLE_PTR:
            self.table_ptr = data & 0x1FF
            self.table_armed = True
        elif addr == A_TABLE_LO:
            self.table_lo = data
        elif addr == A_TABLE_HI:
            effects["table"] = (self.table_ptr, (data << 32) | self.table_lo)
            self.table_ptr = (self.table_ptr + 1) % 512
        elif addr in self.values:
            self.values[addr] = data & write_mask(addr)
        return effects

    def read(self, addr, status=None):
        """Read data; status holds the values that other units supply."""
        status = status or {}
        if addr == A_ID:
            return (ID_MAGIC << 16) | (ID_VERSION << 8) | (self.lanes & 0xFF)
        if addr == A_STATUS:
            word = 0
            for name, bit in STATUS_BITS.items():
                flag = self.refused_flag if name == "refused" else status.get(name, False)
                word |= int(bool(flag)) << bit
            return word
        if addr == A_SHIFT:
            return status.get("shift_rdata", 0) & 0xFFFFFFFF
        if addr == A_FRAMES:
            return status.get("frames_taken", 0) & 0xFFFFFFFF
        if addr == A_TABLE_PTR:
            return self.table_ptr
        if addr == A_TABLE_LO:
            return self.table_lo
        if addr == A_JROW_LAT:
            return status.get("jrow_latency", 0) & 0xFFFF
        if addr == A_ITER_CYC:
            return status.get("iter_cycles", 0) & 0xFFFF
        if addr == A_PIX_DONE:
            return status.get("pix_done", 0) & 0x1FF
        return self.values.get(addr, 0)
