"""Bit-exact model of the profile synthesizer, with its step program and schedule."""

from collections import namedtuple

import numpy as np

from model.fixed import rne, sat, to_signed
from model import vftable

# SIZES AND FORMATS
LANES = 6
NWAVE = 6
FD_SHIFT = [12, 14, 14, 12, 11, 12, 12, 12]
LANE_PARAM = [None, 0, 1, 3, 4, 5]      # parameter stepped in each lane
TABLE_LANES = [0, 1, 3, 4]              # lanes with their own table terms
ENTRY_LANE = {0: 0, 1: 1, 3: 0, 4: 0}   # lane whose sigma wavelengths select the entries
OBS_SHIFT = 6                           # observed word LSB is 2**-14 of the continuum
STOKES_FRAC = 20
TEMP_COUNT = 15                         # lane temporaries, allocated from the schedule
TEMP_REGS = set(range(18, 18 + TEMP_COUNT))
FRACTION_BITS = 16                      # signed table fraction, 8 entries either side

P_B, P_INCL, P_AZI, P_VLOS, P_DOPW, P_ETA0, P_S0, P_S1 = range(8)

# Timing of the lane pipeline and the table front end (cycles after issue)
LAT_WRITE = 2       # C is read and the result written in cycle t + 2
LAT_AB = 2          # result readable as operand A or B (stage 3 bypass)
LAT_C = 1           # result readable as addend C by the op issued in the next cycle
LAT_SHIFT = 2       # captured shift usable by a later op
LAT_FE = 3          # result readable by the front end (no bypass)
FE_READ_SPAN = 5    # the front end reads vc in cycles f .. f+4 and vz in f+1 .. f+4
FE_WRITE = 9        # all lanes are written at the end of cycle f + FE_WRITE
OBS_LAT = 4         # observed word latched by the end of cycle o + 3
DONE_LAT = LAT_WRITE  # outputs written by the end of cycle t + 2
ISSUE_OFFSET = 2    # step 0 of a pass issues two cycles after start
ROW_OFFSET = 2      # first row of a wavelength is valid two cycles after done

# Polynomial for sin(pi*u/2) on [-1, 1], Q1.22 coefficients
TRIG_C1 = 6588375
TRIG_C3 = -2709071
TRIG_C5 = 333172
TRIG_C7 = -18174

# Reciprocal seed: 1/(1 + (i + 0.5)/64) to ten bits, Q1.22 after a 12-bit shift
SEED_ROM = [int(round(2 ** 10 / (1.0 + (i + 0.5) / 64.0))) for i in range(64)]

CONSTANTS = {
    'ZERO': 0,
    'ONE17': 1 << 17,
    'ONE22': 1 << 22,
    'P20': 1 << 20,
    'TC1': TRIG_C1,
    'TC3': TRIG_C3,
    'TC5': TRIG_C5,
    'TC7': TRIG_C7,
    'CH': int(round((np.cos(2 * np.pi * 2 ** (FD_SHIFT[P_AZI] - 23)) - 1) * 2 ** 30)),
    'SH': int(round(np.sin(2 * np.pi * 2 ** (FD_SHIFT[P_AZI] - 23)) * 2 ** 29)),
}

PARAM_SOURCES = {
    'PAR_B': P_B, 'PAR_INCL': P_INCL, 'PAR_AZI': P_AZI, 'PAR_VLOS': P_VLOS,
    'PAR_DOPW': P_DOPW, 'PAR_ETA0': P_ETA0, 'PAR_S0': P_S0, 'PAR_S1': P_S1,
}

# OPS
# kind: mac r = sat24(C -/+ sat26(rne(A*B, sh + shift))), seed, fold
# dsh: shift added to sh (None, 'ed', 'k', 'ld', 'kld' = k + ld, '2k' = 2 k)
# cap: shift register loaded by this op (None, 'k', 'ed', 'ld')
Op = namedtuple('Op', 'dst kind a b c neg sh dsh cap')


def mac(dst, a, b, c='ZERO', sh=0, neg=False, dsh=None, cap=None):
    return Op(dst, 'mac', a, b, c, neg, sh, dsh, cap)


def special(dst, kind, a, mode=0, cap=None):
    return Op(dst, kind, a, 'ZERO', 'ZERO', False, mode, None, cap)


FOLD_COS = 1
FOLD_DOUBLE = 2


def _trig(name, angle, mode):
    return [
        special(name + '_u', 'fold', angle, mode),
        mac(name + '_z', name + '_u', name + '_u', sh=22),
        mac(name + '_p1', name + '_z', 'TC7', 'TC5', sh=22),
        mac(name + '_p2', name + '_z', name + '_p1', 'TC3', sh=22),
        mac(name + '_p3', name + '_z', name + '_p2', 'TC1', sh=22),
        mac(name, name + '_u', name + '_p3', sh=22),
    ]


PROLOGUE = [
    special('y0d', 'seed', 'PAR_DOPW', cap='ed'),
    mac('ed1', 'PAR_DOPW', 'y0d', 'ONE22', neg=True, dsh='ed'),
    mac('ed2', 'ed1', 'ed1', 'ed1', sh=22),
    mac('yd', 'y0d', 'ed2', 'y0d', sh=22),
    mac('dv', 'PAR_VLOS', 'KV', sh=20),
    mac('xw', 'dv', 'P20', 'WX', sh=20, neg=True),
    mac('db', 'PAR_B', 'KB', sh=20),
    mac('vz', 'db', 'yd', sh=3, dsh='ed'),
] + _trig('cg', 'PAR_INCL', FOLD_COS) + [
    mac('sg2', 'cg', 'cg', 'ONE22', sh=22, neg=True),
    mac('k1', 'PAR_ETA0', 'sg2', sh=21),
    mac('kv', 'PAR_ETA0', 'cg', sh=21),
] + _trig('s2', 'PAR_AZI', FOLD_DOUBLE) + _trig('c2', 'PAR_AZI', FOLD_DOUBLE | FOLD_COS)

BODY = [
    mac('vc', 'xw', 'yd', sh=3, dsh='ed'),
    ('fe', 'vc', 'vz'),
    mac('xw', 'dv', 'P20', 'WXN', sh=20, neg=True),
    ('obs',),
    mac('rl', 'FD', 'k1', sh=22),
    mac('rv', 'FV', 'kv', sh=22),
    mac('ei1', 'HD', 'k1', 'ONE17', sh=22),
    mac('ei', 'HS', 'PAR_ETA0', 'ei1', sh=21),
    mac('mu1', 'rl', 'rl', sh=23),
    mac('mu2', 'rv', 'rv', 'mu1', sh=23),
    mac('mu', 'ei', 'ei', 'mu2', sh=23, cap='k'),
    mac('eln', 'HD', 'k1', sh=18, dsh='k'),
    mac('evn', 'HV', 'kv', sh=18, dsh='k'),
    mac('a', 'ei', 'ei', sh=15, dsh='2k'),
    mac('g1', 'eln', 'eln', 'a', sh=23, neg=True),
    mac('g', 'evn', 'evn', 'g1', sh=23, neg=True),
    mac('mn1', 'rl', 'rl', 'a', sh=15, dsh='2k'),
    mac('mn', 'rv', 'rv', 'mn1', sh=15, dsh='2k'),
    mac('w1a', 'evn', 'rl', sh=19, dsh='k'),
    mac('w1', 'eln', 'rv', 'w1a', sh=19, neg=True, dsh='k'),
    mac('pi1', 'eln', 'rl', sh=19, dsh='k'),
    mac('pi', 'evn', 'rv', 'pi1', sh=19, dsh='k'),
    mac('wsq', 'w1', 'w1', sh=19),
    mac('det', 'g', 'mn', 'wsq', sh=19),
    special('y0', 'seed', 'det', cap='ld'),
    mac('e1', 'det', 'y0', 'ONE22', neg=True, dsh='ld'),
    mac('e2', 'e1', 'e1', 'e1', sh=22),
    mac('s1y0', 'PAR_S1', 'y0', sh=22),
    mac('y', 'y0', 'e2', 'y0', sh=22),
    mac('ys', 's1y0', 'e2', 's1y0', sh=22),
    mac('gi', 'ei', 'mn', sh=17, dsh='k'),
    mac('p1', 'eln', 'a', sh=21),
    mac('p', 'rl', 'pi', 'p1', sh=17, dsh='k'),
    mac('wn', 'ei', 'w1', sh=17, dsh='k'),
    mac('v1', 'evn', 'a', sh=21),
    mac('vn', 'rv', 'pi', 'v1', sh=17, dsh='k'),
    mac('q1', 'p', 'c2', sh=22),
    mac('qn', 'wn', 's2', 'q1', sh=22),
    mac('u1', 'p', 's2', sh=22),
    mac('un', 'wn', 'c2', 'u1', sh=22, neg=True),
    mac('dq1', 'qn', 'CH', sh=30),
    mac('dqn', 'un', 'SH', 'dq1', sh=29, neg=True),
    mac('du1', 'un', 'CH', sh=30),
    mac('dun', 'qn', 'SH', 'du1', sh=29),
    mac('XI', 'gi', 'ys', 'PAR_S0', dsh='kld'),
    mac('JI', 'gi', 'y', sh=22 - FD_SHIFT[P_S1], dsh='kld'),
    mac('XQ', 'qn', 'ys', neg=True, dsh='kld'),
    mac('JQ', 'qn', 'y', neg=True, sh=22 - FD_SHIFT[P_S1], dsh='kld'),
    mac('CQ', 'dqn', 'ys', neg=True, dsh='kld'),
    mac('XU', 'un', 'ys', neg=True, dsh='kld'),
    mac('JU', 'un', 'y', neg=True, sh=22 - FD_SHIFT[P_S1], dsh='kld'),
    mac('CU', 'dun', 'ys', neg=True, dsh='kld'),
    mac('XV', 'vn', 'ys', neg=True, dsh='kld'),
    mac('JV', 'vn', 'y', neg=True, sh=22 - FD_SHIFT[P_S1], dsh='kld'),
]

ROW_OPS = [['XI', 'JI'], ['XQ', 'JQ', 'CQ'], ['XU', 'JU', 'CU'], ['XV', 'JV']]

FE_TARGETS = ['HD', 'HS', 'HV', 'FD', 'FV']
OUTPUTS = ['XI', 'XQ', 'XU', 'XV']
LANE0_OUTPUTS = ['JI', 'JQ', 'JU', 'JV', 'CQ', 'CU']
SPECIAL_SOURCES = set(CONSTANTS) | set(PARAM_SOURCES) | {'WX', 'WXN', 'KB', 'KV'}


# ARITHMETIC OF ONE LANE
def lead(x):
    return x.bit_length() - 1


def op_norm(x):
    """Mantissa in [1, 2) as Q1.22 and the position of the leading one."""
    if x <= 0:
        return 1 << 22, 0
    pos = lead(x)
    return x << (22 - pos), pos


def op_seed(x):
    mant, _ = op_norm(x)
    return SEED_ROM[(mant >> 16) & 63] << 12


def op_fold(angle, mode):
    """Signed quarter-wave argument u (Q1.22) with sin(angle) = S(u)."""
    a = angle & 0xFFFFFF
    if mode & FOLD_DOUBLE:
        a = (a << 1) & 0xFFFFFF
    if mode & FOLD_COS:
        a = (a + (1 << 22)) & 0xFFFFFF
    quad = a >> 22
    frac = a & ((1 << 22) - 1)
    u = (1 << 22) - frac if quad & 1 else frac
    return -u if quad & 2 else u


def op_mac(a, b, c, sh, neg):
    sh = min(sh, 47)
    p = sat(rne(a * b, sh), 26)
    return sat(c - p if neg else c + p, 24)


def shift_k(m):
    """Normalizing shift from the magnitude term (Q12.11): M * 4**-k in [1, 4)."""
    if m <= 0:
        return 0
    return max(lead(m) - 11, 0) >> 1


# FRONT END
def table_entry(v):
    """Entry {~v[23], v[22:15]} of a reduced wavelength v (Q4.19)."""
    return ((v >> 15) + 256) & 511


def table_lookup(table, index, v):
    """H and F (Q2.21) at reduced wavelength v on the segment of entry index.

    The fraction is signed and saturates at 16 bits (8 entries either side), so
    a wavelength outside the entry extends its straight segment. For the entry of
    v itself it is v[14:3].
    """
    frac = sat((v >> 3) - ((index - 256) << 12), FRACTION_BITS)
    word = table[index]
    h = to_signed(word, 16)
    dh = to_signed(word >> 16, 16)
    f = to_signed(word >> 32, 16)
    df = to_signed(word >> 48, 16)
    hv = sat(rne((h << 12) + dh * frac, 5), 24)
    fv = sat(rne((f << 12) + df * frac, 5), 24)
    return hv, fv


def components(vc, vz):
    """Component wavelengths pi, sigma blue and sigma red."""
    return [vc, sat(vc + vz, 24), sat(vc - vz, 24)]


def front_end(table, base, vc, vz):
    """Table terms of a lane from its own wavelengths on the entries that base selects.

    base holds the vc and vz that select the three entries: lane 0's, or for
    lane 1 lane 0's vc with its own vz, so that lane 1 reads its own sigma
    entries and shares lane 0's pi word.
    """
    entries = [table_entry(v) for v in components(*base)]
    (hp, fp), (hb, fb), (hr, fr) = [table_lookup(table, i, v) for i, v in zip(entries, components(vc, vz))]
    hs = hb + hr
    fs = fb + fr
    return {
        'HD': (2 * hp - hs) >> 1,
        'HS': hs,
        'HV': hr - hb,
        'FD': (2 * fp - fs) >> 1,
        'FV': fr - fb,
    }


# EVALUATION
def lane_params(params, lane):
    p = list(params)
    k = LANE_PARAM[lane]
    if k is not None:
        p[k] = to_signed(p[k] + (1 << FD_SHIFT[k]), 24)
    return p


def source_value(name, regs, params, cfg, wave):
    if name in CONSTANTS:
        return CONSTANTS[name]
    if name in PARAM_SOURCES:
        return params[PARAM_SOURCES[name]]
    if name == 'WX':
        return to_signed(cfg['wave_x'][wave], 24)
    if name == 'WXN':
        return to_signed(cfg['wave_x'][wave + 1], 24) if wave + 1 < NWAVE else 0
    if name == 'KB':
        return to_signed(cfg['line_kb'], 24)
    if name == 'KV':
        return to_signed(cfg['line_kv'], 24)
    return regs[name]


DSH_CAPS = {None: [], 'ed': ['ed'], 'k': ['k'], 'ld': ['ld'], 'kld': ['k', 'ld'], '2k': ['k', 'k']}


def data_shift(dsh, shifts):
    """Shift added to the step constant: the sum of the captured shifts it names."""
    return sum(shifts[cap] for cap in DSH_CAPS[dsh])


def run_op(op, regs, shifts, params, cfg, wave):
    val = lambda n: source_value(n, regs, params, cfg, wave)
    a = val(op.a)
    if op.kind == 'mac':
        result = op_mac(a, val(op.b), val(op.c), op.sh + data_shift(op.dsh, shifts), op.neg)
    elif op.kind == 'seed':
        result = op_seed(a)
        shifts[op.cap] = op_norm(a)[1]
    else:
        result = op_fold(a, op.sh)
    if op.cap == 'k':
        shifts['k'] = shift_k(result)
    regs[op.dst] = result


def evaluate(cfg, table, params, body=None):
    """Lane registers after each wavelength: list of 6 lists of 6 dicts."""
    body = BODY if body is None else body
    lanes = []
    for lane in range(LANES):
        regs = {}
        shifts = {'ed': 0, 'k': 0, 'ld': 0}
        lanes.append((regs, shifts, lane_params(params, lane)))
    for op in PROLOGUE:
        for regs, shifts, p in lanes:
            run_op(op, regs, shifts, p, cfg, 0)
    result = []
    for wave in range(NWAVE):
        for op in body:
            if op[0] == 'fe':
                for lane in TABLE_LANES:
                    regs = lanes[lane][0]
                    base = (lanes[0][0]['vc'], lanes[ENTRY_LANE[lane]][0]['vz'])
                    regs.update(front_end(table, base, regs['vc'], regs['vz']))
                lanes[2][0].update({n: lanes[0][0][n] for n in FE_TARGETS})
                lanes[5][0].update({n: lanes[0][0][n] for n in FE_TARGETS})
                continue
            if op[0] == 'obs':
                continue
            for regs, shifts, p in lanes:
                run_op(op, regs, shifts, p, cfg, wave)
        result.append([dict(regs) for regs, _, _ in lanes])
    return result


def obs_fields(word):
    return [to_signed(word >> (16 * s), 16) for s in range(4)]


def synth_pass(cfg, table, obs, params, body=None):
    """The 24 rows (stokes, residual, jacobian) of one pass, in emission order."""
    params = [to_signed(p, 24) for p in params]
    waves = evaluate(cfg, table, params, body)
    rows = []
    for wave in range(NWAVE):
        lanes = waves[wave]
        observed = obs_fields(obs[wave])
        for s, name in enumerate(OUTPUTS):
            base = lanes[0][name]
            res = sat((observed[s] << OBS_SHIFT) - base, 24)
            jac = [0] * 8
            jac[P_B] = sat(lanes[1][name] - base, 24)
            jac[P_INCL] = sat(lanes[2][name] - base, 24)
            jac[P_AZI] = lanes[0]['CQ'] if s == 1 else lanes[0]['CU'] if s == 2 else 0
            jac[P_VLOS] = sat(lanes[3][name] - base, 24)
            jac[P_DOPW] = sat(lanes[4][name] - base, 24)
            jac[P_ETA0] = sat(lanes[5][name] - base, 24)
            jac[P_S0] = (1 << FD_SHIFT[P_S0]) if s == 0 else 0
            jac[P_S1] = lanes[0][['JI', 'JQ', 'JU', 'JV'][s]]
            rows.append((s, res, jac))
    return rows


def forward(cfg, table, params):
    """Model Stokes I, Q, U, V (Q3.20) of the base vector, per wavelength."""
    params = [to_signed(p, 24) for p in params]
    waves = evaluate(cfg, table, params)
    return [[waves[w][0][name] for name in OUTPUTS] for w in range(NWAVE)]


def observe(stokes):
    """Pack model Stokes values into observed 64-bit words."""
    words = []
    for values in stokes:
        word = 0
        for s, x in enumerate(values):
            word |= (sat(rne(x, OBS_SHIFT), 16) & 0xFFFF) << (16 * s)
        words.append(word)
    return words


# SCHEDULE
def _reads(op):
    if op[0] == 'fe':
        return [(op[1], 'fe'), (op[2], 'fe1')]
    if op[0] == 'obs':
        return []
    reads = [(op.a, 'ab'), (op.b, 'ab'), (op.c, 'c')]
    return [(n, kind) for n, kind in reads if n not in SPECIAL_SOURCES]


class Schedule:
    """Static placement of one program: prologue and wavelength 0, or one wavelength."""

    def __init__(self, ops, persistent_ready):
        self.ops = ops
        self.issue = {}          # op index -> cycle
        self.fe_cycle = None
        self.obs_cycle = None
        self._place(persistent_ready)

    def _deps(self, persistent_ready):
        ops = self.ops
        producer = {}
        shift_producer = {}
        readers = {}
        fe_ab = FE_WRITE + 1
        fe_c = fe_ab - LAT_WRITE
        lat_of = {'ab': LAT_AB, 'fe': LAT_FE, 'fe1': LAT_FE - 1, 'c': LAT_C}
        deps = []
        for i, op in enumerate(ops):
            out = []
            for name, kind in _reads(op):
                if name in producer:
                    j = producer[name]
                    if ops[j][0] == 'fe':
                        out.append((j, fe_ab if kind == 'ab' else fe_c))
                    else:
                        out.append((j, lat_of[kind]))
                elif name not in persistent_ready:
                    raise ValueError('unknown value ' + name)
                readers.setdefault(name, []).append(i)
            if op[0] not in ('fe', 'obs'):
                for cap in set(DSH_CAPS[op.dsh]):
                    if cap in shift_producer:
                        out.append((shift_producer[cap], LAT_SHIFT))
                    elif cap not in persistent_ready:
                        raise ValueError('unknown shift ' + cap)
            # a value written again waits for the readers of the old one
            written = FE_TARGETS if op[0] == 'fe' else [] if op[0] == 'obs' else [op.dst]
            for name in written:
                for r in readers.pop(name, []):
                    out.append((r, 0))
                producer[name] = i
            if op[0] not in ('fe', 'obs') and op.cap:
                shift_producer[op.cap] = i
            deps.append(out)
        return deps

    def _place(self, persistent_ready):
        ops = self.ops
        self.deps = self._deps(persistent_ready)
        succ = [[] for _ in ops]
        for i, d in enumerate(self.deps):
            for j, lat in d:
                succ[j].append((i, lat))
        row_of = {n: r for r, names in enumerate(ROW_OPS) for n in names}
        prio = [0] * len(ops)
        for i in reversed(range(len(ops))):
            sink = DONE_LAT
            if ops[i][0] not in ('fe', 'obs') and ops[i].dst in row_of:
                sink += 16 * (len(ROW_OPS) - 1 - row_of[ops[i].dst])
            prio[i] = max([lat + prio[k] for k, lat in succ[i]] or [sink])
        temp_readers = self._temp_readers()
        pending = set(range(len(ops)))
        cycle = 0
        while pending:
            if cycle > 4 * len(ops):
                raise ValueError('no schedule within %d temporaries' % len(TEMP_REGS))
            ready = [i for i in pending
                     if all(j in self.issue and self.issue[j] + lat <= cycle for j, lat in self.deps[i])]
            for i in ready:
                if ops[i][0] == 'fe':
                    self.fe_cycle = self.issue[i] = cycle
                    pending.discard(i)
                elif ops[i][0] == 'obs':
                    self.obs_cycle = self.issue[i] = cycle
                    pending.discard(i)
            lane_ops = [i for i in ready if ops[i][0] not in ('fe', 'obs')]
            for best in sorted(lane_ops, key=lambda i: (-prio[i], i)):
                self.issue[best] = cycle
                if self._temps_live(temp_readers, cycle + LAT_AB) <= len(TEMP_REGS):
                    pending.discard(best)
                    break
                del self.issue[best]
            cycle += 1
        index = {op.dst: i for i, op in enumerate(ops) if op[0] not in ('fe', 'obs')}
        self.rowrdy = []
        for names in ROW_OPS:
            r = max(self.issue[index[n]] + DONE_LAT for n in names)
            if self.rowrdy:
                r = max(r, self.rowrdy[-1] + 1)
            self.rowrdy.append(r)
        # The observed word is read with the hold, once the previous rows have left. The hold
        # must come no later than the first output op and OBS_LAT cycles before the first row
        # is ready, because the pipeline alone no longer keeps that distance.
        first_output = min(self.issue[index[n]] for names in ROW_OPS for n in names)
        self.hold = max(min(first_output, self.rowrdy[0] - OBS_LAT), 0)
        self.obs_cycle = self.hold
        self.rowrdy[0] = max(self.rowrdy[0], self.obs_cycle + OBS_LAT)
        for s in range(1, 4):
            self.rowrdy[s] = max(self.rowrdy[s], self.rowrdy[s - 1] + 1)
        self.length = self.rowrdy[-1] + 1

    def _temp_readers(self):
        """Readers of every temporary, as (op index, cycles from issue to the last read)."""
        fixed = set(FE_TARGETS + OUTPUTS + ['vc'] + PERSISTENT + LANE0_OUTPUTS)
        readers = {}
        producer = {}
        for i, op in enumerate(self.ops):
            for name, kind in _reads(op):
                if name in producer:
                    readers[producer[name]].append((i, LAT_WRITE if kind == 'c' else 1))
            if op[0] not in ('fe', 'obs') and op.dst not in fixed:
                producer[op.dst] = i
                readers[i] = []
        return readers

    def _temps_live(self, temp_readers, when):
        """Temporaries written so far that are still held at cycle when, as the allocator
        counts them: a register is free once its last read is no later than the new write."""
        live = 0
        for i, readers in temp_readers.items():
            if i not in self.issue or not readers:
                continue
            if any(r not in self.issue or self.issue[r] + lag > when for r, lag in readers):
                live += 1
        return live

    def steps(self):
        table = [None] * self.length
        for i, op in enumerate(self.ops):
            if op[0] in ('fe', 'obs'):
                continue
            table[self.issue[i]] = op
        return table


PROGRAM_A_OPS = PROLOGUE + BODY
PERSISTENT = ['yd', 'dv', 'xw', 'vz', 'k1', 'kv', 'c2', 's2']


def schedules():
    a = Schedule(PROGRAM_A_OPS, set())
    b = Schedule(BODY, set(PERSISTENT) | {'ed'})
    return a, b


# REGISTER ALLOCATION
def allocate(sched_a, sched_b):
    """Physical lane registers for every value; lane-0-only ones come last."""
    fixed = FE_TARGETS + OUTPUTS + ['vc'] + PERSISTENT
    names = {n: i for i, n in enumerate(fixed)}
    first_temp = len(fixed)
    temp_maps = []
    count = first_temp
    for sched in (sched_a, sched_b):
        ops = sched.ops
        define = {}
        last = {}
        for i, op in enumerate(ops):
            t = sched.issue[i]
            if op[0] == 'obs':
                continue
            for name, kind in _reads(op):
                # a read through the stage-3 bypass must not meet a new write of the register
                if kind == 'ab':
                    r = t + 1
                elif kind == 'c':
                    r = t + LAT_WRITE
                else:
                    r = t + FE_READ_SPAN - 1
                last[name] = max(last.get(name, -1), r)
            if op[0] != 'fe':
                define[op.dst] = t + LAT_WRITE
        temps = [n for n in define if n not in names and n not in LANE0_OUTPUTS]
        temps.sort(key=lambda n: define[n])
        free_at = {}
        mapping = {}
        for n in temps:
            for r in range(first_temp, first_temp + 64):
                if free_at.get(r, -1) <= define[n]:
                    mapping[n] = r
                    free_at[r] = last.get(n, define[n])
                    break
        temp_maps.append(mapping)
        count = max(count, max(mapping.values()) + 1)
    lane0 = LANE0_OUTPUTS
    for i, n in enumerate(lane0):
        names[n] = count + i
    common = count
    total = count + len(lane0)
    return names, temp_maps, common, total


def row_cycles():
    """Cycle of each row's valid, counted from the start cycle, with row_ready high."""
    a, b = schedules()
    cycles = []
    for wave in range(NWAVE):
        if wave == 0:
            base, sched = ISSUE_OFFSET, a
        else:
            base, sched = ISSUE_OFFSET + a.length + (wave - 1) * b.length, b
        for s in range(4):
            c = base + sched.rowrdy[s] + ROW_OFFSET
            if cycles:
                c = max(c, cycles[-1] + 1)
            cycles.append(c)
    return cycles


FIRST_ROW_LATENCY = row_cycles()[0]


# REFERENCE (double precision, direct Voigt)
def _me_stokes(params, cfg, damping, profile=None):
    profile = profile or (lambda v: vftable.voigt_faraday(damping, v))
    b, incl, azi, vlos, dopw, eta0, s0, s1 = params
    b = b / 256.0
    gamma = incl * 2 * np.pi / 2 ** 24
    chi = azi * 2 * np.pi / 2 ** 24
    vlos = vlos / 2.0 ** 16
    dopw = dopw / 2.0 ** 12
    eta0 = eta0 / 2.0 ** 16
    s0 = s0 / 2.0 ** 20
    s1 = s1 / 2.0 ** 20
    kb = cfg['line_kb'] / 2.0 ** 24
    kv = cfg['line_kv'] / 2.0 ** 16
    out = []
    for w in range(NWAVE):
        x = cfg['wave_x'][w] / 2.0 ** 12
        vc = (x - vlos * kv) / dopw
        vz = b * kb / dopw
        hp, fp = profile(vc)
        hb, fb = profile(vc + vz)
        hr, fr = profile(vc - vz)
        h = eta0 / 2.0
        s2g, c2x, s2x, cg = np.sin(gamma) ** 2, np.cos(2 * chi), np.sin(2 * chi), np.cos(gamma)
        ei = 1 + h * (hp * s2g + (hb + hr) / 2 * (1 + cg * cg))
        eq = h * (hp - (hb + hr) / 2) * s2g * c2x
        eu = h * (hp - (hb + hr) / 2) * s2g * s2x
        ev = h * (hr - hb) * cg
        rq = h * (fp - (fb + fr) / 2) * s2g * c2x
        ru = h * (fp - (fb + fr) / 2) * s2g * s2x
        rv = h * (fr - fb) * cg
        pi = eq * rq + eu * ru + ev * rv
        det = ei * ei * (ei * ei - eq * eq - eu * eu - ev * ev + rq * rq + ru * ru + rv * rv) - pi * pi
        si = s0 + s1 * ei * (ei * ei + rq * rq + ru * ru + rv * rv) / det
        sq = -s1 / det * (ei * ei * eq + ei * (ev * ru - eu * rv) + rq * pi)
        su = -s1 / det * (ei * ei * eu + ei * (eq * rv - ev * rq) + ru * pi)
        sv = -s1 / det * (ei * ei * ev + ei * (eu * rq - eq * ru) + rv * pi)
        out.append([si, sq, su, sv])
    return np.array(out)


def reference(cfg, table_damping, obs, params):
    """Rows in double precision, in the row units (Stokes Q3.20 LSBs)."""
    params = [to_signed(p, 24) for p in params]
    base = _me_stokes(params, cfg, table_damping) * 2.0 ** STOKES_FRAC
    variants = []
    for k in range(8):
        p = list(params)
        p[k] += 1 << FD_SHIFT[k]
        variants.append(_me_stokes(p, cfg, table_damping) * 2.0 ** STOKES_FRAC)
    rows = []
    for w in range(NWAVE):
        observed = obs_fields(obs[w])
        for s in range(4):
            res = observed[s] * 2.0 ** OBS_SHIFT - base[w][s]
            jac = [variants[k][w][s] - base[w][s] for k in range(8)]
            rows.append((s, res, jac))
    return rows


def table_profile(table):
    """H and F of the rounded table, interpolated linearly in double precision."""
    def profile(v):
        x = (min(max(v, vftable.V_MIN), -vftable.V_MIN - 2.0 ** -19) - vftable.V_MIN) / vftable.V_STEP
        i = int(np.floor(x))
        word = table[i]
        fields = [to_signed(word >> (16 * n), 16) / 2.0 ** vftable.FIELD_FRAC for n in range(4)]
        return fields[0] + fields[1] * (x - i), fields[2] + fields[3] * (x - i)
    return profile


def accuracy(line_strengths=(1.0, 20.0), count=60, seed=1):
    """Model against the reference over random vectors within EXAMPLE_RANGES.

    For each line strength: the largest Stokes error against the Faddeeva
    function and against the interpolated table (arithmetic only), in units of
    the continuum, and the Jacobian error as the median over vectors and
    wavelengths of |model - reference| relative to the largest reference entry
    of that column and Stokes parameter, shape (4, 8).
    """
    cfg = example_config()
    table = vftable.make_table(EXAMPLE_DAMPING)
    interpolated = table_profile(table)
    out = {}
    for eta0 in line_strengths:
        rng = np.random.default_rng(seed)
        total, arithmetic, jacobian = [], [], []
        for _ in range(count):
            values = {k: rng.uniform(*v) for k, v in EXAMPLE_RANGES.items()}
            values['eta0'] = eta0
            params = [to_signed(p, 24) for p in example_params(**values)]
            model = np.array(forward(cfg, table, params)) / 2.0 ** STOKES_FRAC
            total.append(model - _me_stokes(params, cfg, EXAMPLE_DAMPING))
            arithmetic.append(model - _me_stokes(params, cfg, EXAMPLE_DAMPING, interpolated))
            obs = observe(forward(cfg, table, params))
            rows = np.array([jac for _, _, jac in synth_pass(cfg, table, obs, params)], float)
            ref = np.array([jac for _, _, jac in reference(cfg, EXAMPLE_DAMPING, obs, params)])
            rows = rows.reshape(NWAVE, 4, 8)
            ref = ref.reshape(NWAVE, 4, 8)
            largest = np.abs(ref).max(axis=0)
            jacobian.append(np.abs(rows - ref) / np.where(largest > 0, largest, np.inf))
        out[eta0] = {
            'total': np.abs(np.array(total)).reshape(-1, 4).max(axis=0),
            'arithmetic': np.abs(np.array(arithmetic)).reshape(-1, 4).max(axis=0),
            'jacobian': np.median(np.array(jacobian).reshape(-1, 4, 8), axis=0),
        }
    return out


# EXAMPLE REGISTER VALUES (Fe I 630.25 nm, g_eff = 2.5)
LAMBDA_A = 6302.4936
G_EFF = 2.5
EXAMPLE_DAMPING = 0.05


def example_config():
    kb = 4.6686e-13 * LAMBDA_A ** 2 * G_EFF * 1e3      # mA per gauss
    kv = LAMBDA_A / 299792.458 * 1e3                    # mA per km/s
    waves = [-150.0, -90.0, -30.0, 30.0, 90.0, 150.0]  # mA from line centre
    return {
        'wave_x': [int(round(x * 2 ** 12)) for x in waves],
        'line_kb': int(round(kb * 2 ** 24)),
        'line_kv': int(round(kv * 2 ** 16)),
    }


def example_params(b=1000.0, incl=60.0, azi=30.0, vlos=0.5, dopw=30.0, eta0=10.0, s0=0.2, s1=0.8):
    """Parameter vector from physical values (G, deg, deg, km/s, mA, -, -, -)."""
    return [
        int(round(b * 256)),
        to_signed(int(round(incl / 360.0 * 2 ** 24)), 24),
        to_signed(int(round(azi / 360.0 * 2 ** 24)), 24),
        int(round(vlos * 2 ** 16)),
        int(round(dopw * 2 ** 12)),
        int(round(eta0 * 2 ** 16)),
        int(round(s0 * 2 ** 20)),
        int(round(s1 * 2 ** 20)),
    ]


EXAMPLE_RANGES = {
    'b': (0.0, 3000.0), 'incl': (0.0, 180.0), 'azi': (-180.0, 180.0), 'vlos': (-3.0, 3.0),
    'dopw': (25.0, 60.0), 'eta0': (0.5, 25.0), 's0': (0.0, 0.5), 's1': (0.3, 1.2),
}


# STEP TABLE
SOURCE_CODES = {
    'ZERO': 40, 'ONE17': 41, 'ONE22': 42, 'P20': 43, 'TC1': 44, 'TC3': 45, 'TC5': 46,
    'TC7': 47, 'CH': 48, 'SH': 49, 'WX': 50, 'WXN': 51, 'KB': 52, 'KV': 53,
}
for _name, _index in PARAM_SOURCES.items():
    SOURCE_CODES[_name] = 56 + _index
KIND_CODES = {'mac': 0, 'seed': 1, 'fold': 2}
DSH_CODES = {None: 0, 'ed': 1, 'k': 2, 'ld': 3, 'kld': 4, '2k': 5}
CAP_CODES = {None: 0, 'k': 1, 'ed': 2, 'ld': 3}


# Registers and sources each operand port can select (the lane multiplexers)
PORT_SOURCES = {
    'a': {0, 1, 2, 3, 4, 11, 12} | TEMP_REGS | {56, 57, 58, 59, 60, 61, 63},
    'b': {10, 14, 15, 16, 17} | TEMP_REGS | {40, 43, 47, 48, 49, 52, 53, 61},
    'c': TEMP_REGS | {40, 41, 42, 44, 45, 46, 50, 51, 62},
}


def program():
    """Step records of program A (start to wavelength 0) and B (one wavelength)."""
    a, b = schedules()
    names, temp_maps, common, total = allocate(a, b)
    for temps in temp_maps:
        assert set(temps.values()) <= TEMP_REGS
    # the lanes take the C immediate without a stepped substitute
    stepped = {SOURCE_CODES[n] for n, k in PARAM_SOURCES.items() if k in LANE_PARAM}
    assert not stepped & PORT_SOURCES['c']
    programs = []
    for sched, temps in ((a, temp_maps[0]), (b, temp_maps[1])):
        regmap = dict(names)
        regmap.update(temps)
        steps = []
        ops = sched.steps()
        for t in range(sched.length):
            op = ops[t]
            step = {
                'valid': op is not None, 'kind': 0, 'dst': 0, 'a': 40, 'b': 40, 'c': 40,
                'neg': 0, 'sh': 0, 'dsh': 0, 'cap': 0,
                'fe': int(t == sched.fe_cycle), 'obs': int(t == sched.obs_cycle),
                'hold': int(t == sched.hold), 'rowrdy': int(t in sched.rowrdy),
                'last': int(t == sched.length - 1), 'op': op,
            }
            if op is not None:
                code = lambda n: SOURCE_CODES[n] if n in SOURCE_CODES else regmap[n]
                step.update(kind=KIND_CODES[op.kind], dst=regmap[op.dst], a=code(op.a),
                            b=code(op.b), c=code(op.c), neg=int(op.neg), sh=op.sh,
                            dsh=DSH_CODES[op.dsh], cap=CAP_CODES[op.cap])
                for port in 'abc':
                    assert step[port] in PORT_SOURCES[port], (op, port)
            steps.append(step)
        programs.append(steps)
    return programs, names, common, total


def timed_check(cfg, table, params):
    """Run the step tables cycle by cycle on physical registers, as the lanes do,
    and return the output registers after each wavelength."""
    params = [to_signed(p, 24) for p in params]
    (prog_a, prog_b), names, common, total = program()
    code_name = {v: k for k, v in SOURCE_CODES.items()}
    fe_lanes = TABLE_LANES
    lanes = []
    for lane in range(LANES):
        lanes.append({'regs': [None] * total, 'ed': 0, 'k': 0, 'ld': 0,
                      'p': lane_params(params, lane), 'pipe': []})
    results = []
    trace = [(prog_a, 0)] + [(prog_b, w) for w in range(1, NWAVE)]
    cycle = 0
    fe_events = []
    fe_reads = []
    for steps, wave in trace:
        for step in steps:
            # front end writes due at the end of this cycle come after reads
            if step['fe']:
                fe_reads.append((cycle, {}))
            for t_f, got in fe_reads:
                for lane in fe_lanes:
                    regs = lanes[lane]['regs']
                    if cycle == t_f:
                        got[lane] = [regs[names['vc']]]
                    if cycle == t_f + 1:
                        got[lane].append(regs[names['vz']])
                    if cycle == t_f + FE_READ_SPAN - 1:
                        assert got[lane] == [regs[names['vc']], regs[names['vz']]], ('vc or vz changed', cycle)
                if cycle == t_f + 1:
                    for lane in fe_lanes:
                        base = (got[0][0], got[ENTRY_LANE[lane]][1])
                        values = front_end(table, base, *got[lane])
                        targets = [lane] + ([2, 5] if lane == 0 else [])
                        fe_events.append((t_f + FE_WRITE, targets, values))
            fe_reads = [e for e in fe_reads if e[0] + FE_READ_SPAN - 1 > cycle]
            # ops in stage 3 read C now and write at the end of the cycle
            for lane_index, ln in enumerate(lanes):
                regs = ln['regs']
                keep = []
                ln['writes'] = []
                for t, pstep, a, b, wave_of in ln['pipe']:
                    if t + 1 == cycle:
                        dsh = [0, ln['ed'], ln['k'], ln['ld'], ln['k'] + ln['ld'], 2 * ln['k']][pstep['dsh']]
                        ln.setdefault('dshq', {})[t] = dsh
                    if t + LAT_WRITE == cycle:
                        code = pstep['c']
                        if code < 40:
                            c = regs[code] if (code < common or lane_index == 0) else 0
                        else:
                            c = source_value(code_name[code], {}, ln['p'], cfg, wave_of)
                        kind = pstep['kind']
                        shift = ln['dshq'].pop(t)
                        if kind == 0:
                            r = op_mac(a, b, c, pstep['sh'] + shift, pstep['neg'])
                        elif kind == 1:
                            r = op_seed(a)
                        else:
                            r = op_fold(a, pstep['sh'])
                        ln['writes'].append((pstep, r, a))
                    else:
                        keep.append((t, pstep, a, b, wave_of))
                ln['pipe'] = keep
            # issue: A and B from the registers or from the stage-3 result
            for lane_index, ln in enumerate(lanes):
                regs = ln['regs']

                def val(code, regs=regs, ln=ln, wave=wave, lane_index=lane_index):
                    for step_w, r, _ in ln['writes']:
                        if step_w['dst'] == code:
                            return r
                    if code < 40:
                        v = regs[code] if code < total else 0
                        if code >= common and lane_index != 0:
                            v = 0
                        assert v is not None, ('read before write', code, cycle)
                        return v
                    return source_value(code_name[code], {}, ln['p'], cfg, wave)
                if step['valid']:
                    ln['pipe'].append((cycle, step, val(step['a']), val(step['b']), wave))
            for lane_index, ln in enumerate(lanes):
                regs = ln['regs']
                for step_w, r, a in ln['writes']:
                    if step_w['dst'] < common or lane_index == 0:
                        regs[step_w['dst']] = r
                    if step_w['cap'] == 1:
                        ln['k'] = shift_k(r)
                    elif step_w['cap'] == 2:
                        ln['ed'] = op_norm(a)[1]
                    elif step_w['cap'] == 3:
                        ln['ld'] = op_norm(a)[1]
            due = [e for e in fe_events if e[0] == cycle]
            fe_events = [e for e in fe_events if e[0] != cycle]
            for _, targets, values in due:
                for lane in targets:
                    for name, v in values.items():
                        lanes[lane]['regs'][names[name]] = v
            cycle += 1
        outs = []
        for lane_index, ln in enumerate(lanes):
            outs.append({n: ln['regs'][names[n]] for n in OUTPUTS + (LANE0_OUTPUTS if lane_index == 0 else [])})
        results.append(outs)
    return results
