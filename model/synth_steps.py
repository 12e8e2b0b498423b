"""Write the synthesizer's RTL step table from the model's scheduled programs."""

from model import synth

FIXED_NAMES = {
    'HD': 'R_HD', 'HS': 'R_HS', 'HV': 'R_HV', 'FD': 'R_FD', 'FV': 'R_FV',
    'XI': 'R_XI', 'XQ': 'R_XQ', 'XU': 'R_XU', 'XV': 'R_XV', 'vc': 'R_VC',
    'yd': 'R_YD', 'dv': 'R_DV', 'xw': 'R_XW', 'vz': 'R_VZ', 'k1': 'R_K1',
    'kv': 'R_KV', 'c2': 'R_C2', 's2': 'R_S2',
    'JI': 'R_JI', 'JQ': 'R_JQ', 'JU': 'R_JU', 'JV': 'R_JV', 'CQ': 'R_CQ', 'CU': 'R_CU',
}
SOURCE_NAMES = {name: 'S_' + name.replace('PAR_', '') for name in synth.SOURCE_CODES}
KIND_NAMES = {'seed': 'K_SEED', 'fold': 'K_FOLD'}
DSH_NAMES = {None: 'D_NONE', 'ed': 'D_ED', 'k': 'D_K', 'ld': 'D_LD', 'kld': 'D_KLD', '2k': 'D_2K'}
CAP_NAMES = {None: 'C_NONE', 'k': 'C_K', 'ed': 'C_ED', 'ld': 'C_LD'}
COMMENT_COLUMN = 88

HEAD = """\
// Step table of the profile synthesizer, written by python3 -m model.synth_steps from the model's schedule.
module mei_synth_prog (
  input  logic [7:0] pc,
  output mei_synth_pkg::uop_t uop,
  output logic [7:0] loop_pc
);

  import mei_synth_pkg::*;

  assign loop_pc = 8'd{loop};

  function automatic uop_t mac(input logic [5:0] dst, input logic [5:0] a, input logic [5:0] b, input logic [5:0] c,
                               input int neg, input int sh, input logic [2:0] dsh, input logic [1:0] cap);
    uop_t step;
    step = '0;
    step.valid = 1'b1;
    step.kind = K_MAC;
    step.dst = dst;
    step.a = a;
    step.b = b;
    step.c = c;
    step.neg = neg[0];
    step.sh = sh[5:0];
    step.dsh = dsh;
    step.cap = cap;
    return step;
  endfunction

  function automatic uop_t special(input logic [1:0] kind, input logic [5:0] dst, input logic [5:0] a, input int mode,
                                   input logic [1:0] cap);
    uop_t step;
    step = '0;
    step.valid = 1'b1;
    step.kind = kind;
    step.dst = dst;
    step.a = a;
    step.b = S_ZERO;
    step.c = S_ZERO;
    step.sh = mode[5:0];
    step.cap = cap;
    return step;
  endfunction

  // OPS
  // Arguments of mac: destination, A, B, addend C, subtract, rounding shift, data shift, captured shift.
  // Registers {first} to {last} are temporaries. Steps not listed issue nothing.
  always_comb begin
    uop = '0;
    case (pc)
"""


def operand(code):
    return next(SOURCE_NAMES[name] for name, value in synth.SOURCE_CODES.items() if value == code)


def register(code, names):
    for name, value in names.items():
        if value == code and name in FIXED_NAMES:
            return FIXED_NAMES[name]
    return "6'd%d" % code


def step_line(pc, step, names):
    op = step['op']
    reg = lambda code: register(code, names) if code < 40 else operand(code)
    if op.kind == 'mac':
        call = 'mac(%s, %s, %s, %s, %d, %d, %s, %s)' % (
            reg(step['dst']), reg(step['a']), reg(step['b']), reg(step['c']), step['neg'], step['sh'],
            DSH_NAMES[op.dsh], CAP_NAMES[op.cap])
    else:
        call = 'special(%s, %s, %s, %d, %s)' % (
            KIND_NAMES[op.kind], reg(step['dst']), reg(step['a']), step['sh'], CAP_NAMES[op.cap])
    text = "      8'd%d: uop = %s;" % (pc, call)
    return text.ljust(COMMENT_COLUMN) + '// ' + op.dst


def flag(name, pcs):
    terms = ["(pc == 8'd%d)" % pc for pc in pcs]
    lines = []
    line = '    uop.%s = ' % name
    indent = ' ' * (len(line) - 3) + '|| '
    for n, term in enumerate(terms):
        if n and n % 4 == 0:
            lines.append(line)
            line = indent + term
        else:
            line += (' || ' if n else '') + term
    lines.append(line + ';')
    return '\n'.join(lines)


def write():
    (prog_a, prog_b), names, _, _ = synth.program()
    out = [HEAD.format(loop=len(prog_a), first=min(synth.TEMP_REGS), last=max(synth.TEMP_REGS)).rstrip('\n')]
    out.append('      // PROGRAM A: ITERATION TERMS AND WAVELENGTH 0')
    offset = 0
    flags = {'fe': [], 'hold': [], 'rowrdy': [], 'last': []}
    for title, steps in (('', prog_a), ('      // PROGRAM B: ONE WAVELENGTH', prog_b)):
        if title:
            out.append(title)
        for t, step in enumerate(steps):
            if step['valid']:
                out.append(step_line(offset + t, step, names))
            for key in flags:
                if step[key]:
                    flags[key].append(offset + t)
        offset += len(steps)
    out.append("      default: uop = '0;")
    out.append('    endcase')
    out.append('')
    out.append('    // FLAGS')
    for key in ('fe', 'hold', 'rowrdy', 'last'):
        out.append(flag(key, flags[key]))
    out.append('  end')
    out.append('')
    out.append('endmodule')
    return '\n'.join(out) + '\n'


if __name__ == '__main__':
    print(write(), end='')
