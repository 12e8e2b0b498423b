"""Write the synthesizer bench's table, configuration and pass files into a folder."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..'))

from model import synth, vftable                      # noqa: E402
from model.fixed import to_unsigned                   # noqa: E402

WORDS_PER_PASS = 3 + 8 + 6 + 24 * 11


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
        out.append((name, synth.example_params(**kw), ready))
    for n in range(8):
        kw = {k: rng.uniform(*v) for k, v in synth.EXAMPLE_RANGES.items()}
        out.append(('random %d' % n, synth.example_params(**kw), n % 3))
    return out


def check_coverage(name, cfg, table, obs, params, rows):
    """Passes that exist for a front-end hazard must show it in their rows."""
    if 'transverse' in name:
        # lane 1 reads its own sigma entries, so the B column stays in I, Q and U at low field
        for s in range(3):
            assert any(jac[synth.P_B] != 0 for t, _, jac in rows if t == s), (name, 'B column zero', s)
    if 'wing' in name:
        # the Doppler-width lane moves by more than 8 entries, so its fraction saturates
        bits = synth.FRACTION_BITS
        synth.FRACTION_BITS = 30
        try:
            unsaturated = synth.synth_pass(cfg, table, obs, params)
        finally:
            synth.FRACTION_BITS = bits
        assert unsaturated != rows, (name, 'fraction saturation not seen in the rows')


def main(folder):
    os.makedirs(folder, exist_ok=True)
    rng = np.random.default_rng(7)
    cfg = synth.example_config()
    table = vftable.make_table(synth.EXAMPLE_DAMPING)
    with open(os.path.join(folder, 'table.hex'), 'w') as f:
        for word in table:
            f.write('%016x\n' % word)
    with open(os.path.join(folder, 'cfg.hex'), 'w') as f:
        for value in cfg['wave_x'] + [cfg['line_kb'], cfg['line_kv']]:
            f.write('%06x\n' % to_unsigned(value, 24))
    cycles = synth.row_cycles()
    items = passes(rng)
    words = [len(items)]
    for index, (name, params, ready) in enumerate(items):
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
        words += [ready, pixel, index]
        words += [to_unsigned(p, 24) for p in params]
        words += obs
        for n, (s, res, jac) in enumerate(rows):
            words += [cycles[n], s, to_unsigned(res, 24)] + [to_unsigned(j, 24) for j in jac]
    with open(os.path.join(folder, 'passes.hex'), 'w') as f:
        for w in words:
            f.write('%016x\n' % w)
    with open(os.path.join(folder, 'passes.txt'), 'w') as f:
        modes = ['', ', random row_ready', ', sparse row_ready']
        for index, (name, params, ready) in enumerate(items):
            f.write('%d %s%s\n' % (index, name, modes[ready]))
    print('wrote %d passes, first row at cycle %d' % (len(items), synth.FIRST_ROW_LATENCY))


if __name__ == '__main__':
    main(sys.argv[1] if len(sys.argv) > 1 else 'build/unit/synth/cases')
