"""Bit-exact and cycle-exact model of the Levenberg-Marquardt solver."""

import numpy as np

from model import fp32
from model.fixed import sat

NPAR = 8
NSUM = 44
from model.synth import FD_SHIFT
FMA_LATENCY = 4
RECIP_LATENCY = 8
CONVERT_LATENCY = 3


def sum_index(i, j):
    """Position of matrix entry (i, j), i <= j, or gradient entry (i, 8)."""
    if j == NPAR:
        return 36 + i
    return 8 * i - i * (i - 1) // 2 + (j - i)


def clamp(x, low, high):
    y = low if x < low else x
    return high if y > high else y


def pivot_bad(x):
    return (x >> 31) & 1 or ((x >> 23) & 0xFF) == 0


# SCHEDULE

def _b_stream():
    ops = [('damp', i) for i in range(NPAR)]
    ops.append(('lamx',))
    for k in range(NPAR - 1):
        for i in range(k + 1, NPAR):
            for j in range(i, NPAR + 1):
                if (i, j) != (k + 1, k + 1):
                    ops.append(('upd', k, i, j))
    for m in range(NPAR - 1, 0, -1):
        for k in range(m - 1, -1, -1):
            ops.append(('bs', m, k))
    return ops


def _c_stream():
    ops = []
    for k in range(NPAR):
        if k < NPAR - 1:
            ops.append(('sq', k))
            ops.append(('piv', k))
        for j in range(k + 1, NPAR + 1):
            ops.append(('lm', k, j))
    return ops


def op_sources(op):
    kind = op[0]
    if kind == 'damp':
        return [sum_index(op[1], op[1])]
    if kind == 'upd':
        _, k, i, j = op
        return [sum_index(k, i), sum_index(i, j)]
    if kind == 'bs':
        _, m, k = op
        return [sum_index(k, m), sum_index(m, NPAR), sum_index(k, NPAR)]
    if kind == 'cnv':
        return [sum_index(op[1], NPAR)]
    if kind == 'sq':
        return [sum_index(op[1], op[1] + 1)]
    if kind == 'piv':
        k = op[1]
        return [sum_index(k, k), sum_index(k + 1, k + 1)]
    if kind == 'lm':
        return [sum_index(op[1], op[2])]
    if kind == 'rcp':
        return [sum_index(op[1], op[1])]
    return []


def op_dest(op):
    kind = op[0]
    if kind == 'damp':
        return sum_index(op[1], op[1])
    if kind == 'upd':
        return sum_index(op[2], op[3])
    if kind == 'bs':
        return sum_index(op[2], NPAR)
    if kind == 'sq':
        return sum_index(op[1], op[1])
    if kind == 'piv':
        return sum_index(op[1] + 1, op[1] + 1)
    if kind == 'lm':
        return sum_index(op[1], op[2])
    return None


def c_waits_for(op):
    """The last slot-1 stream operation that writes a source of op."""
    kind, k = op[0], op[1]
    if kind == 'sq':
        return ('upd', k - 1, k, k + 1) if k > 0 else ('damp', 0)
    if kind == 'piv':
        return ('upd', k - 1, k + 1, k + 1) if k > 0 else ('damp', 1)
    return ('upd', k - 1, k, op[2]) if k > 0 else ('damp', 0)


def schedule():
    """Issue list [(cycle, slot, op)] of a solve; cycle 0 is the first
    cycle after the solve pulse. Slots 0 and 1 are the multiply-add units,
    'r' the reciprocal unit and 'v' the conversion to parameters."""
    c_ops = _c_stream()
    b_ops = _b_stream()
    b_order = {op: n for n, op in enumerate(b_ops)}
    ready = [0] * NSUM
    rcp_issue = []
    cnv_issue = []
    c_pos = 0
    b_pos = 0
    lm_done = set()
    piv_done = set()
    damp0_done = False
    issues = []
    cycle = 0
    while len(cnv_issue) < NPAR:
        # state from earlier cycles only
        rcp_count = len(rcp_issue)
        lm_before = set(lm_done)
        piv_before = set(piv_done)
        damp0_before = damp0_done
        r_tag = -1
        for k, issued in enumerate(rcp_issue):
            if cycle >= issued + RECIP_LATENCY:
                r_tag = k

        def is_ready(index):
            return ready[index] <= cycle

        # reciprocal of the next pivot
        k = rcp_count
        if k < NPAR:
            trigger = damp0_before if k == 0 else (k - 1) in piv_before
            if trigger and is_ready(sum_index(k, k)):
                rcp_issue.append(cycle)
                issues.append((cycle, 'r', ('rcp', k)))

        b_before = b_ops[b_pos] if b_pos < len(b_ops) else None
        c_done_before = c_pos >= len(c_ops)

        def b_past(op):
            return b_before is None or b_order[b_before] > b_order[op]

        # conversion of the next finished correction
        m = NPAR - 1 - len(cnv_issue)
        if m >= 0:
            trigger = c_done_before if m == NPAR - 1 else b_past(('bs', m + 1, m))
            if trigger and is_ready(sum_index(m, NPAR)):
                cnv_issue.append(cycle)
                issues.append((cycle, 'v', ('cnv', m)))

        blocked = set()
        slot0_free = True
        if c_pos < len(c_ops):
            op = c_ops[c_pos]
            ok = all(is_ready(s) for s in op_sources(op))
            if not b_past(c_waits_for(op)):
                ok = False
            if op[0] == 'sq' and rcp_count <= op[1]:
                ok = False
            if op[0] in ('piv', 'lm') and r_tag != op[1]:
                ok = False
            if ok:
                issues.append((cycle, 0, op))
                c_pos += 1
                slot0_free = False
                blocked.add(op_dest(op))
                ready[op_dest(op)] = cycle + FMA_LATENCY
                if op[0] == 'lm':
                    lm_done.add((op[1], op[2]))
                if op[0] == 'piv':
                    piv_done.add(op[1])

        def b_ok(op):
            srcs = op_sources(op)
            if not all(is_ready(s) and s not in blocked for s in srcs):
                return False
            if op[0] == 'upd' and (op[1], op[3]) not in lm_before:
                return False
            if op[0] == 'bs' and not c_done_before:
                return False
            return True

        if b_pos < len(b_ops) and b_ok(b_ops[b_pos]):
            head = b_ops[b_pos]
            issues.append((cycle, 1, head))
            b_pos += 1
            dest = op_dest(head)
            if dest is not None:
                blocked.add(dest)
                ready[dest] = cycle + FMA_LATENCY
            if head == ('damp', 0):
                damp0_done = True
            if slot0_free and b_pos < len(b_ops):
                second = b_ops[b_pos]
                if b_ok(second):
                    issues.append((cycle, 0, second))
                    b_pos += 1
                    dest = op_dest(second)
                    if dest is not None:
                        ready[dest] = cycle + FMA_LATENCY
        cycle += 1
    return issues


_SCHEDULE = schedule()
SOLVE_CYCLES = max(c for c, _, _ in _SCHEDULE) + 1 + CONVERT_LATENCY


def UPDATE_CYCLES(lanes):
    return -(-NSUM // lanes) + 1


# ARITHMETIC

def ldlt_solve(system, lam):
    """Damped LDLT solve of the 44-entry system. Returns (d, singular)."""
    w = list(system)
    for i in range(NPAR):
        n = sum_index(i, i)
        w[n] = fp32.fma(lam, fp32.max_one(w[n]), w[n])
    singular = False
    for k in range(NPAR):
        pivot = w[sum_index(k, k)]
        singular = singular or bool(pivot_bad(pivot))
        r = fp32.recip(pivot)
        if k < NPAR - 1:
            u = w[sum_index(k, k + 1)]
            s = fp32.mul(u, u)
            n = sum_index(k + 1, k + 1)
            w[n] = fp32.fma(fp32.neg(s), r, w[n])
        unscaled = {j: w[sum_index(k, j)] for j in range(k + 1, NPAR + 1)}
        for j in range(k + 1, NPAR + 1):
            w[sum_index(k, j)] = fp32.mul(unscaled[j], r)
        for i in range(k + 1, NPAR):
            factor = fp32.neg(w[sum_index(k, i)])
            for j in range(i, NPAR + 1):
                if (i, j) == (k + 1, k + 1):
                    continue
                n = sum_index(i, j)
                w[n] = fp32.fma(factor, unscaled[j], w[n])
    for m in range(NPAR - 1, 0, -1):
        dm = w[sum_index(m, NPAR)]
        for k in range(m - 1, -1, -1):
            n = sum_index(k, NPAR)
            w[n] = fp32.fma(fp32.neg(w[sum_index(k, m)]), dm, w[n])
    return [w[sum_index(k, NPAR)] for k in range(NPAR)], singular


def step_to_int(d, shift):
    return sat(fp32.to_int_rne(d, shift), 24)


class Solver:
    UPDATE_CYCLES = staticmethod(UPDATE_CYCLES)
    SOLVE_CYCLES = SOLVE_CYCLES

    def __init__(self, cfg, lanes):
        self.cfg = cfg
        self.lanes = lanes
        self.p_cur = [0] * NPAR
        self.p_acc = [0] * NPAR
        self.chi_acc = 0
        self.lam = 0
        self.have_acc = False
        self.system = [0] * NSUM

    def init(self):
        cfg = self.cfg
        self.p_cur = [clamp(cfg['p_init'][k], cfg['p_min'][k], cfg['p_max'][k]) for k in range(NPAR)]
        self.lam = cfg['damp_start'] & 0xFFFFFFFF
        self.have_acc = False

    def update(self, sums, chi):
        chi_old = self.chi_acc
        accepted = (not self.have_acc) or chi <= chi_old
        converged = False
        if accepted:
            if self.have_acc:
                converged = ((chi_old - chi) << 16) < self.cfg['stop_thresh'] * chi_old
                self.lam = fp32.mul(self.lam, fp32.TENTH)
            self.system = [fp32.from_int(s) for s in sums]
            self.p_acc = list(self.p_cur)
            self.chi_acc = chi
            self.have_acc = True
        else:
            self.lam = fp32.mul(self.lam, fp32.TEN)
        return accepted, converged

    def solve(self):
        d, singular = ldlt_solve(self.system, self.lam)
        self.last_step = d
        if singular:
            self.lam = fp32.mul(self.lam, fp32.TEN)
            self.p_cur = list(self.p_acc)
            return True
        cfg = self.cfg
        for k in range(NPAR):
            total = self.p_acc[k] + step_to_int(d[k], FD_SHIFT[k])
            self.p_cur[k] = clamp(total, cfg['p_min'][k], cfg['p_max'][k])
        return False


# CHECKS

def run_scheduled(system, lam):
    """Carry out the solve in issue order with the hardware latencies, so
    that a hazard in the schedule shows as a difference to ldlt_solve."""
    w = list(system)
    pending = []
    capture = {}
    r_reg = None
    converted = (None, None)
    out = {}
    issues = sorted(_SCHEDULE, key=lambda item: item[0])
    last = issues[-1][0] + FMA_LATENCY + RECIP_LATENCY
    by_cycle = {}
    for cycle, slot, op in issues:
        by_cycle.setdefault(cycle, []).append((slot, op))
    for cycle in range(last + 1):
        # writes that land before reads of this cycle (bypass)
        for item in [p for p in pending if p[0] == cycle]:
            _, kind, dest, value = item
            if kind == 'w':
                w[dest] = value
            else:
                r_reg = value
        pending = [p for p in pending if p[0] != cycle]
        for slot, op in by_cycle.get(cycle, []):
            kind = op[0]
            if kind == 'rcp':
                k = op[1]
                pending.append((cycle + RECIP_LATENCY, 'r', None, (k, fp32.recip(w[sum_index(k, k)]))))
                continue
            if kind == 'cnv':
                out[op[1]] = w[sum_index(op[1], NPAR)]
                converted = (op[1], out[op[1]])
                continue
            if kind == 'lamx':
                continue
            if kind == 'damp':
                n = sum_index(op[1], op[1])
                value = fp32.fma(lam, fp32.max_one(w[n]), w[n])
            elif kind == 'sq':
                u = w[sum_index(op[1], op[1] + 1)]
                value = fp32.mul(u, u)
            elif kind == 'piv':
                k = op[1]
                assert r_reg[0] == k
                value = fp32.fma(fp32.neg(w[sum_index(k, k)]), r_reg[1], w[sum_index(k + 1, k + 1)])
            elif kind == 'lm':
                k, j = op[1], op[2]
                assert r_reg[0] == k
                capture[(k % 2, j)] = w[sum_index(k, j)]
                value = fp32.mul(w[sum_index(k, j)], r_reg[1])
            elif kind == 'upd':
                _, k, i, j = op
                value = fp32.fma(fp32.neg(w[sum_index(k, i)]), capture[(k % 2, j)], w[sum_index(i, j)])
            elif kind == 'bs':
                # operand b is the correction that the conversion took last
                _, m, k = op
                assert converted[0] == m
                value = fp32.fma(fp32.neg(w[sum_index(k, m)]), converted[1], w[sum_index(k, NPAR)])
            pending.append((cycle + FMA_LATENCY, 'w', op_dest(op), value))
    return [out[k] for k in range(NPAR)]


def reference_step(system, lam):
    """float64 solution of the same damped system."""
    a = np.zeros((NPAR, NPAR))
    g = np.zeros(NPAR)
    for i in range(NPAR):
        g[i] = fp32.to_float(system[sum_index(i, NPAR)])
        for j in range(i, NPAR):
            a[i, j] = a[j, i] = fp32.to_float(system[sum_index(i, j)])
    diag = np.diag(a).copy()
    a[np.diag_indices(NPAR)] += fp32.to_float(lam) * np.maximum(diag, 1.0)
    return np.linalg.solve(a, g)


def schedule_listing():
    """One line per cycle: what each unit issues."""
    lines = []
    per_cycle = {}
    for cycle, slot, op in _SCHEDULE:
        per_cycle.setdefault(cycle, {})[slot] = op
    for cycle in sorted(per_cycle):
        cols = []
        for slot in ('r', 0, 1, 'v'):
            op = per_cycle[cycle].get(slot)
            cols.append(' '.join(str(x) for x in op) if op else '-')
        lines.append('%3d  %-8s %-12s %-12s %s' % (cycle, *cols))
    return lines
