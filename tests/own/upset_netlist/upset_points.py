import argparse
import os
import re
import sys

from cfg_copies import COPIES, GATE_CELL, NetlistError, cfg_fields, cfg_groups, read_liberty, read_netlist

# RTL flop name, testbench name and width (None for a single flop)
POINTS = [
    ("u_regport.accept_a", "accept_a", None),
    ("u_regport.accept_b", "accept_b", None),
    ("u_regport.accept_c", "accept_c", None),
    ("u_regport.u_req_sync.q", "req_sync", None),
    ("u_regport.req_prev", "req_prev", None),
    ("u_regport.ack_level", "ack_level", None),
    ("u_regport.access_we", "access_we", None),
    ("u_regport.access_addr", "access_addr", 8),
    ("u_regport.access_wdata", "access_wdata", 32),
]


def find_flops(instances, library, rtl_name, width):
    # Synthesis keeps the RTL name and appends its register suffix after a '$'.
    pattern = re.compile(re.escape(rtl_name) + r"(?:\[(\d+)\])?(\$\S*)?")
    found = {}
    for name, (cell_type, pins) in instances.items():
        match = pattern.fullmatch(name)
        if match is None or not library[cell_type]["sequential"]:
            continue
        if (match.group(1) is None) != (width is None):
            raise NetlistError(f"{name} does not have the shape of {rtl_name}")
        index = 0 if width is None else int(match.group(1))
        if index in found:
            raise NetlistError(f"{rtl_name} bit {index} has two flops, {found[index][0]} and {name}")
        outputs = sorted(library[cell_type]["outputs"])
        if len(outputs) != 1:
            raise NetlistError(f"{name} ({cell_type}) has {len(outputs)} outputs")
        found[index] = (name, outputs[0])
    if not found:
        raise NetlistError(f"no flop matches {pattern.pattern}")
    expected = set(range(1 if width is None else width))
    if set(found) != expected:
        missing = sorted(expected - set(found))
        extra = sorted(set(found) - expected)
        raise NetlistError(f"{rtl_name}: bits {missing[:8]} missing, bits {extra[:8]} unexpected")
    return found


def copy_flops(instances, library, groups, index):
    # The flops of one copy, by record bit: the field groups put together as cfg_t.
    found = {}
    for group, bits in groups.items():
        flops = find_flops(instances, library, f"u_cfg.g_copy[{index}].u_{group}.q", len(bits))
        for position, bit in enumerate(bits):
            found[bit] = flops[position]
    return found


def find_gate(instances, index, group):
    name = f"u_cfg.g_copy[{index}].u_{group}.u_gate.u_cell"
    if name not in instances:
        raise NetlistError(f"no clock gate {name}")
    if instances[name][0] != GATE_CELL:
        raise NetlistError(f"{name} is a {instances[name][0]}, not a {GATE_CELL}")
    return name


def reference(name, pin):
    return f"u_dut.\\{name} .{pin}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=os.environ.get("NETLIST", "build/flow/6_final.v"))
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--package", default="rtl/mei_pkg.sv")
    parser.add_argument("--cfg", default="rtl/mei_cfg.sv")
    parser.add_argument("--out", required=True, help="include file for the testbench")
    options = parser.parse_args()

    try:
        library = {}
        for path in options.liberty:
            read_liberty(path, library)
        fields, record_width = cfg_fields(options.package)
        groups = cfg_groups(options.cfg, fields)
        instances, _ = read_netlist(options.netlist, library)
        points = []
        for rtl_name, label, width in POINTS:
            points.append((label, width, find_flops(instances, library, rtl_name, width)))
        for index, copy in enumerate(COPIES):
            points.append((f"copy_{copy}", record_width, copy_flops(instances, library, groups, index)))
        gates = [find_gate(instances, index, group) for index in range(len(COPIES)) for group in groups]
        # The clock of each group as its first flop sees it, behind any tree
        clocks = []
        for index in range(len(COPIES)):
            for group in groups:
                name, _ = find_flops(instances, library, f"u_cfg.g_copy[{index}].u_{group}.q", len(groups[group]))[0]
                pins = sorted(library[instances[name][0]]["clocks"])
                if len(pins) != 1:
                    raise NetlistError(f"{name} has {len(pins)} clock pins")
                clocks.append((name, pins[0]))
    except (NetlistError, OSError) as error:
        print(f"UPSET POINTS FAIL: {error}")
        return 1

    lines = [f"localparam int {field.upper()}_LOW = {low};" for field, low, _ in fields]
    lines.append("")
    for label, width, flops in points:
        if width is None:
            lines.append(f"wire {label}_q = {reference(*flops[0])};")
        else:
            lines.append(f"wire [{width - 1}:0] {label}_q;")
            lines.extend(f"assign {label}_q[{index}] = {reference(*flops[index])};" for index in range(width))
    lines.append("")

    lines.append("task automatic upset_force(input string point);")
    lines.append("  case (point)")
    for label, width, flops in points:
        for index, flop in sorted(flops.items()):
            key = label if width is None else f"{label}[{index}]"
            target = reference(*flop)
            lines.append(f"    \"{key}\": if ({target} === 1'b1) force {target} = 1'b0; else force {target} = 1'b1;")
    lines.append("    default: $fatal(1, \"no flop for upset point %s\", point);")
    lines.append("  endcase")
    lines.append("endtask")
    lines.append("")

    lines.append("function automatic logic upset_read(input string point);")
    lines.append("  case (point)")
    for label, width, flops in points:
        for index, flop in sorted(flops.items()):
            key = label if width is None else f"{label}[{index}]"
            lines.append(f"    \"{key}\": return {reference(*flop)};")
    lines.append("    default: $fatal(1, \"no flop for upset point %s\", point);")
    lines.append("  endcase")
    lines.append("  return 1'bx;")
    lines.append("endfunction")
    lines.append("")

    lines.append("task automatic upset_release(input string point);")
    lines.append("  case (point)")
    for label, width, flops in points:
        for index, flop in sorted(flops.items()):
            key = label if width is None else f"{label}[{index}]"
            lines.append(f"    \"{key}\": release {reference(*flop)};")
    lines.append("    default: $fatal(1, \"no flop for upset point %s\", point);")
    lines.append("  endcase")
    lines.append("endtask")

    # CLOCK GATES
    # Gate index is copy * GROUPS + group. The edges are counted at a flop of
    # the group, so that a flop clocked from another copy's gate shows them. A
    # force takes no task argument as its value, so opening and shutting are
    # tasks of their own.
    lines.append("")
    for position, group in enumerate(groups):
        lines.append(f"localparam int {group.upper()} = {position};")
    lines.append(f"localparam int GROUPS = {len(groups)};")
    lines.append(f"localparam int GATES = {len(gates)};")
    lines.append("wire [GATES-1:0] group_clock;")
    lines.append("wire [GATES-1:0] gate_enable;")
    for index, gate in enumerate(gates):
        lines.append(f"assign group_clock[{index}] = {reference(*clocks[index])};")
        lines.append(f"assign gate_enable[{index}] = {reference(gate, 'GATE')};")
    for task, statement in (("gate_open", "force {}.GATE = 1'b1;"),
                            ("gate_shut", "force {}.GCLK = 1'b0;"),
                            ("gate_release", "begin release {0}.GATE; release {0}.GCLK; end")):
        lines.append("")
        lines.append(f"task automatic {task}(input int index);")
        lines.append("  case (index)")
        for index, gate in enumerate(gates):
            lines.append(f"    {index}: " + statement.format(f"u_dut.\\{gate} "))
        lines.append(f"    default: $fatal(1, \"no clock gate %0d\", index);")
        lines.append("  endcase")
        lines.append("endtask")

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    total = sum(len(flops) for _, _, flops in points)
    print(f"UPSET POINTS PASS: {total} flops of {len(points)} signals and {len(gates)} clock gates "
          f"found in {options.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
