"""Write the case files of the synthesizer and lane benches into a folder."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..'))

from model import synth, vftable                      # noqa: E402
from model.fixed import to_signed, to_unsigned        # noqa: E402

WORDS_PER_PASS = 3 + 8 + 6 + 24 * 11
LANE_CYCLES = 60000
FOLD_VECTORS = 400
DAMPINGS = [synth.EXAMPLE_DAMPING, 0.01]  # table 1 lets eta_I reach 32 at line centre

# LANE STREAM
MAX24 = (1 << 23) - 1
MIN24 = -(1 << 23)
IMMEDIATE = synth.SOURCE_CODES['ZERO']
LANE_REGS = min(synth.TEMP_REGS) + len(synth.TEMP_REGS) + len(synth.LANE0_OUTPUTS)
KIND_CODES = synth.KIND_CODES
DSH_CODES = synth.DSH_CODES
CAP_CODES = synth.CAP_CODES

# operand pairs whose products sit at the edges of the 26-bit range and of the 48-bit product
EDGE_PRODUCTS = [
    (8192, 8192), (-8192, 8192), (8191, 8193), (8192, 4096), (-8192, 4096),
    (8283, 4051), (-8283, 4051), (8283, -4051), (-8283, -4051),
    (18631, 1801), (-18631, 1801), (18631, -1801), (-18631, -1801),
    (MIN24, MIN24), (MIN24, MAX24), (MAX24, MIN24), (MAX24, MAX24),
]
EDGE_ADDENDS = [MIN24, MAX24, 0, -1, 1]
EDGE_SHIFTS = [0, 1, 2, 23, 47, 63]


def random_operand(rng):
    pick = rng.random()
    if pick < 0.35:
        return int(rng.integers(MIN24, MAX24 + 1))
    if pick < 0.75:
        bits = int(rng.integers(0, 24))
        value = int(rng.integers(0, 1 << bits)) if bits else 0
        return -value if rng.random() < 0.5 else value
    if pick < 0.9:
        value = 1 << int(rng.integers(0, 23))
        return -value if rng.random() < 0.5 else value
    return [0, 1, -1, MAX24, MIN24, MAX24 - 1, MIN24 + 1][int(rng.integers(0, 7))]


def edge_steps():
    """Multiply-adds on immediates at the range edges, ties and shift caps."""
    # the sums that would wrap in 27 bits without the range flag come first
    steps = [(8192, 8192, 0, 0, False), (-8192, 8192, 0, 0, True), (8191, 8193, MAX24, 0, False)]
    for a, b in EDGE_PRODUCTS:
        for c in EDGE_ADDENDS:
            for sh in EDGE_SHIFTS:
                for neg in (False, True):
                    steps.append((a, b, c, sh, neg))
    return steps


def shift_steps(rng):
    """Captures of k = 0 to 5, each followed by steps with the data shifts 2k and k."""
    steps = []
    for _ in range(4):
        for k in range(6):
            magnitude = 1 << (11 + 2 * k)
            steps.append(dict(imm_a=magnitude + int(rng.integers(magnitude)), imm_b=1, cap='k'))
            steps.append(dict(issue=0))
            for dsh in ('2k', 'k', '2k'):
                steps.append(dict(imm_a=random_operand(rng), imm_b=random_operand(rng), imm_c=random_operand(rng),
                                  sh=int(rng.integers(0, 38)), neg=int(rng.integers(2)), dsh=dsh))
    return steps


def lane_stream(rng, cycles):
    """One line a cycle for the lane bench: the step, its immediates and the value it writes.

    A and B see the writes of steps issued LAT_AB cycles before, C those issued
    LAT_C cycles before, and a data shift the captures of steps issued LAT_SHIFT
    cycles before, as in the model's schedule.
    """
    ports = {port: sorted(code for code in synth.PORT_SOURCES[port] if code < IMMEDIATE) for port in 'abc'}
    regs = [None] * LANE_REGS
    shifts = {'ed': None, 'k': None, 'ld': None}
    in_flight = []
    views = {}
    lines = []
    macs = 0
    edges = edge_steps()
    shifted = shift_steps(rng)
    doubled = set()

    def seen(latency, cycle):
        view = list(regs)
        caps = dict(shifts)
        for issued, dst, value, cap, lead in in_flight:
            if issued <= cycle - latency:
                view[dst] = value
                if cap == 'k':
                    caps['k'] = synth.shift_k(value)
                elif cap in ('ed', 'ld'):
                    caps[cap] = lead
        return view, caps

    for cycle in range(cycles):
        for entry in [e for e in in_flight if e[0] <= cycle - synth.LAT_WRITE - 1]:
            _, dst, value, cap, lead = entry
            regs[dst] = value
            if cap == 'k':
                shifts['k'] = synth.shift_k(value)
            elif cap in ('ed', 'ld'):
                shifts[cap] = lead
        in_flight = [e for e in in_flight if e[0] > cycle - synth.LAT_WRITE - 1]
        view_ab, _ = seen(synth.LAT_AB, cycle)
        view_c, _ = seen(synth.LAT_C, cycle)
        _, caps = seen(synth.LAT_SHIFT, cycle)

        step = dict(issue=1, kind='mac', dst=0, a=IMMEDIATE, b=IMMEDIATE, c=IMMEDIATE, neg=0, sh=0, dsh=None,
                    cap=None, imm_a=0, imm_b=0, imm_c=0)
        if cycle < LANE_REGS:
            # every register is written once before it is read
            step.update(dst=cycle, imm_a=random_operand(rng), imm_b=1)
        elif cycle < LANE_REGS + synth.LAT_WRITE + 1:
            step.update(issue=0)
        elif edges:
            a, b, c, sh, neg = edges.pop(0)
            step.update(dst=int(rng.integers(LANE_REGS)), imm_a=a, imm_b=b, imm_c=c, sh=sh, neg=int(neg))
        elif shifted:
            step.update(dst=int(rng.integers(LANE_REGS)))
            step.update(shifted.pop(0))
        elif rng.random() < 0.08:
            step.update(issue=0, dst=int(rng.integers(64)), a=int(rng.integers(64)), b=int(rng.integers(64)),
                        c=int(rng.integers(64)), neg=int(rng.integers(2)), sh=int(rng.integers(64)),
                        imm_a=int(rng.integers(1 << 24)), imm_b=int(rng.integers(1 << 24)))
        else:
            pick = rng.random()
            kind = 'mac' if pick < 0.8 else 'seed' if pick < 0.9 else 'fold'
            step.update(kind=kind, dst=int(rng.integers(LANE_REGS)), imm_a=random_operand(rng),
                        imm_b=random_operand(rng))
            if rng.random() < 0.4:
                step['a'] = ports['a'][int(rng.integers(len(ports['a'])))]
            if kind == 'mac':
                if rng.random() < 0.4:
                    step['b'] = ports['b'][int(rng.integers(len(ports['b'])))]
                if rng.random() < 0.5:
                    step['c'] = ports['c'][int(rng.integers(len(ports['c'])))]
                else:
                    step['imm_c'] = random_operand(rng)
                step['neg'] = int(rng.integers(2))
                step['sh'] = int(rng.integers(64))
                known = [name for name in ('ed', 'k', 'ld') if caps[name] is not None]
                if known and rng.random() < 0.3:
                    choices = known + (['kld'] if 'k' in known and 'ld' in known else [])
                    choices += ['2k'] if 'k' in known else []
                    step['dsh'] = choices[int(rng.integers(len(choices)))]
                if rng.random() < 0.1:
                    step['cap'] = 'k'
            elif kind == 'seed':
                step['cap'] = [None, 'ed', 'ld'][int(rng.integers(3))]
            else:
                step['sh'] = int(rng.integers(4))

        result = 0
        if step['issue']:
            a = step['imm_a'] if step['a'] == IMMEDIATE else view_ab[step['a']]
            b = step['imm_b'] if step['b'] == IMMEDIATE else view_ab[step['b']]
            c = step['imm_c'] if step['c'] == IMMEDIATE else view_c[step['c']]
            assert None not in (a, b, c), ('lane stream reads a register before it is written', cycle)
            if step['kind'] == 'mac':
                extra = synth.data_shift(step['dsh'], caps)
                result = synth.op_mac(a, b, c, step['sh'] + extra, step['neg'])
                macs += 1
                if step['dsh'] == '2k':
                    doubled.add(caps['k'])
            elif step['kind'] == 'seed':
                result = synth.op_seed(a)
            else:
                result = synth.op_fold(a, step['sh'])
            in_flight.append((cycle, step['dst'], result, step['cap'], synth.op_norm(a)[1]))
        lines.append('%d %d %x %x %x %x %d %x %d %d %06x %06x %06x %06x' % (
            step['issue'], KIND_CODES[step['kind']], step['dst'], step['a'], step['b'], step['c'], step['neg'],
            step['sh'], DSH_CODES[step['dsh']], CAP_CODES[step['cap']], to_unsigned(step['imm_a'], 24),
            to_unsigned(step['imm_b'], 24), to_unsigned(step['imm_c'], 24), to_unsigned(result, 24)))
    assert not edges and not shifted, 'lane stream too short for the edge cases'
    assert doubled == set(range(6)), ('data shift 2k not seen with every k', doubled)
    return lines, macs


def passes(rng):
    fixed = [
        ('example, line strength 10', dict(), 0),
        ('line strength 1', dict(eta0=1.0), 0),
        ('line strength 20', dict(eta0=20.0), 0),
        ('strong field, line strength 20', dict(b=4000.0, incl=90.0, azi=-45.0, eta0=20.0), 2),
        ('zero field, vertical', dict(b=0.0, incl=0.0, azi=0.0, eta0=5.0), 1),
        ('inclination at the range end', dict(b=2500.0, incl=179.999, azi=179.999, vlos=-3.0), 1),
        ('narrow line, red shift', dict(dopw=15.0, vlos=3.0, eta0=25.0, s0=0.0, s1=1.2), 2),
        ('wide line, weak', dict(dopw=60.0, eta0=0.5, s0=0.5, s1=0.3), 1),
        ('zero field, transverse', dict(b=0.0, incl=90.0, azi=30.0), 0),
        ('field 10 G, transverse', dict(b=10.0, incl=90.0, azi=30.0), 0),
        ('Doppler width 11 mA, 300 G, wing at 15 Doppler widths', dict(dopw=11.0, b=300.0, vlos=0.0), 0),
    ]
    out = []
    for name, kw, ready in fixed:
        out.append((name, synth.example_params(**kw), ready, 0))
    for n in range(8):
        kw = {k: rng.uniform(*v) for k, v in synth.EXAMPLE_RANGES.items()}
        out.append(('random %d' % n, synth.example_params(**kw), n % 3, 0))
    # WAVE_X = +30 mA near line centre with eta0 near 32 and damping 0.01
    out.append(('k = 5 at line centre, damping 0.01', synth.example_params(b=50.0, eta0=31.8, vlos=1.44), 0, 1))
    return out


def check_coverage(name, cfg, table, obs, params, rows):
    """Passes that exist for a front-end hazard must show it in their rows."""
    if 'transverse' in name:
        # lane 1 reads its own sigma entries, so the B column stays in I, Q and U at low field
        for s in range(3):
            assert any(jac[synth.P_B] != 0 for t, _, jac in rows if t == s), (name, 'B column zero', s)
    if 'k = 5' in name:
        # the rounding that differs from the rescaled body at k = 5 must reach the rows
        lanes = synth.evaluate(cfg, table, params)
        for lane in (0, 5):
            assert any(synth.shift_k(lanes[w][lane]['mu']) == 5 for w in range(synth.NWAVE)), (name, 'no k = 5', lane)
        assert rows != synth.synth_pass(cfg, table, obs, params, normalized_body()), (name, 'rows as in the rescaled body')
    if 'wing' in name:
        # the Doppler-width lane moves by more than 8 entries, so its fraction saturates
        bits = synth.FRACTION_BITS
        synth.FRACTION_BITS = 30
        try:
            unsaturated = synth.synth_pass(cfg, table, obs, params)
        finally:
            synth.FRACTION_BITS = bits
        assert unsaturated != rows, (name, 'fraction saturation not seen in the rows')


# FOLDED NORMALIZING SHIFT
FOLDED = {'ei': 'ein', 'rl': 'rln', 'rv': 'rvn'}


def normalized_body():
    """The wavelength body with ei, rl and rv rescaled into Q2.21 once k is known.

    A product of n of these terms with the data shift k (n = 1) or 2k (n = 2)
    becomes a product of the rescaled terms with 4 n more on the step constant
    and no data shift, because the rescaled term is ei 2**(4 - k).
    """
    body = []
    captured = False
    for op in synth.BODY:
        if op[0] in ('fe', 'obs'):
            body.append(op)
            continue
        count = sum(name in FOLDED for name in (op.a, op.b))
        if captured and count:
            assert op.dsh == {1: 'k', 2: '2k'}[count], op
            op = op._replace(a=FOLDED.get(op.a, op.a), b=FOLDED.get(op.b, op.b), sh=op.sh + 4 * count, dsh=None)
        body.append(op)
        if op.cap == 'k':
            captured = True
            body += [synth.mac(FOLDED[name], name, 'P20', sh=16, dsh='k') for name in FOLDED]
    assert captured
    return body


def check_folded_shift(cfg, table, vectors):
    """Compare the body against its rescaled form on every lane and wavelength.

    Where k <= 4 every register must be equal. Returns the number of vectors,
    those with k > 4 somewhere, the lane wavelengths with k > 4, how many of
    them differ, and the largest difference of a Stokes register and of a row
    field in LSBs.
    """
    reference = normalized_body()
    names = [op.dst for op in synth.BODY if op[0] not in ('fe', 'obs')]
    stats = dict(vectors=0, vectors_k5=0, lane_waves_k5=0, lane_waves_differ=0, stokes=0, rows=0)
    for params in vectors:
        params = [to_signed(p, 24) for p in params]
        folded = synth.evaluate(cfg, table, params)
        rescaled = synth.evaluate(cfg, table, params, reference)
        large = False
        for w in range(synth.NWAVE):
            for lane in range(synth.LANES):
                new, old = folded[w][lane], rescaled[w][lane]
                if synth.shift_k(new['mu']) <= 4:
                    for name in names:
                        assert new[name] == old[name], ('k <= 4 but the results differ', params, w, lane, name)
                    continue
                large = True
                stats['lane_waves_k5'] += 1
                stats['lane_waves_differ'] += any(new[name] != old[name] for name in names)
                for name in synth.OUTPUTS:
                    stats['stokes'] = max(stats['stokes'], abs(new[name] - old[name]))
        stats['vectors'] += 1
        stats['vectors_k5'] += large
        if large:
            obs = [0] * synth.NWAVE
            rows_new = synth.synth_pass(cfg, table, obs, params)
            rows_old = synth.synth_pass(cfg, table, obs, params, reference)
            for (_, res_new, jac_new), (_, res_old, jac_old) in zip(rows_new, rows_old):
                for x, y in zip([res_new] + jac_new, [res_old] + jac_old):
                    stats['rows'] = max(stats['rows'], abs(x - y))
    assert stats['vectors'] > 0
    return stats


def random_vectors(rng, count, **ranges):
    ranges = dict(synth.EXAMPLE_RANGES, **ranges)
    return [synth.example_params(**{k: rng.uniform(*v) for k, v in ranges.items()}) for _ in range(count)]


def main(folder):
    os.makedirs(folder, exist_ok=True)
    rng = np.random.default_rng(7)
    cfg = synth.example_config()
    tables = [vftable.make_table(damping) for damping in DAMPINGS]
    with open(os.path.join(folder, 'table.hex'), 'w') as f:
        for table in tables:
            for word in table:
                f.write('%016x\n' % word)
    with open(os.path.join(folder, 'cfg.hex'), 'w') as f:
        for value in cfg['wave_x'] + [cfg['line_kb'], cfg['line_kv']]:
            f.write('%06x\n' % to_unsigned(value, 24))
    cycles = synth.row_cycles()
    items = passes(rng)
    words = [len(items)]
    for index, (name, params, ready, table_index) in enumerate(items):
        table = tables[table_index]
        # observations from a nearby vector with noise, so residuals are not trivial
        truth = list(params)
        truth[synth.P_B] += int(rng.integers(-20000, 20000))
        truth[synth.P_VLOS] += int(rng.integers(-5000, 5000))
        stokes = synth.forward(cfg, table, truth)
        noisy = [[x + int(rng.normal(0, 300)) for x in values] for values in stokes]
        obs = synth.observe(noisy)
        rows = synth.synth_pass(cfg, table, obs, params)
        check_coverage(name, cfg, table, obs, params, rows)
        if index < 3:
            # the step table on lane registers, cycle by cycle, must give the same outputs
            timed = synth.timed_check(cfg, table, params)
            plain = synth.evaluate(cfg, table, params)
            for w in range(synth.NWAVE):
                for lane in range(synth.LANES):
                    for name, value in timed[w][lane].items():
                        assert value == plain[w][lane][name], (index, w, lane, name)
        pixel = int(rng.integers(0, 256))
        words += [ready | table_index << 8, pixel, index]
        words += [to_unsigned(p, 24) for p in params]
        words += obs
        for n, (s, res, jac) in enumerate(rows):
            words += [cycles[n], s, to_unsigned(res, 24)] + [to_unsigned(j, 24) for j in jac]
    with open(os.path.join(folder, 'passes.hex'), 'w') as f:
        for w in words:
            f.write('%016x\n' % w)
    with open(os.path.join(folder, 'passes.txt'), 'w') as f:
        modes = ['', ', random row_ready', ', sparse row_ready']
        for index, (name, params, ready, _) in enumerate(items):
            f.write('%d %s%s\n' % (index, name, modes[ready]))
    lines, macs = lane_stream(np.random.default_rng(11), LANE_CYCLES)
    with open(os.path.join(folder, 'lane.txt'), 'w') as f:
        f.write('\n'.join(lines) + '\n')
    print('wrote %d passes, first row at cycle %d' % (len(items), synth.FIRST_ROW_LATENCY))
    # k = 5 needs M of 1024 or more, which the example ranges and damping do not reach
    rng = np.random.default_rng(3)
    bench = [[params for _, params, _, index in items if index == t] for t in range(len(tables))]
    sets = [('bench and example ranges', tables[0], bench[0] + random_vectors(rng, FOLD_VECTORS), False),
            ('bench, damping 0.01', tables[1], bench[1], True),
            ('eta0 32 to 64', tables[0], random_vectors(rng, FOLD_VECTORS, eta0=(32.0, 64.0)), True)]
    for title, table, vectors, large in sets:
        stats = check_folded_shift(cfg, table, vectors)
        print('folded shift, %s: %d vectors equal where k <= 4; k = 5 in %d vectors and %d lane wavelengths, '
              '%d of them differ, by up to %d LSB in Stokes and %d in a row field' % (
                  title, stats['vectors'], stats['vectors_k5'], stats['lane_waves_k5'], stats['lane_waves_differ'],
                  stats['stokes'], stats['rows']))
        assert stats['lane_waves_k5'] or not large, (title, 'no vector with k = 5')
    print('wrote %d lane cycles with %d multiply-adds' % (len(lines), macs))


if __name__ == '__main__':
    main(sys.argv[1] if len(sys.argv) > 1 else 'build/unit/synth/cases')
