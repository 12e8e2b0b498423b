import argparse
import os
import re
import sys

from cfg_copies import NetlistError, cfg_fields, read_liberty, read_netlist

# RTL flop name, testbench name and width (None for a single flop, 0 for the record width)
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
    ("u_cfg.copy_a", "copy_a", 0),
    ("u_cfg.copy_b", "copy_b", 0),
    ("u_cfg.copy_c", "copy_c", 0),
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


def reference(name, pin):
    return f"u_dut.\\{name} .{pin}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=os.environ.get("NETLIST", "build/flow/6_final.v"))
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--package", default="rtl/mei_pkg.sv")
    parser.add_argument("--out", required=True, help="include file for the testbench")
    options = parser.parse_args()

    try:
        library = {}
        for path in options.liberty:
            read_liberty(path, library)
        _, record_width = cfg_fields(options.package)
        instances, _ = read_netlist(options.netlist, library)
        points = []
        for rtl_name, label, width in POINTS:
            if width == 0:
                width = record_width
            points.append((label, width, find_flops(instances, library, rtl_name, width)))
    except (NetlistError, OSError) as error:
        print(f"UPSET POINTS FAIL: {error}")
        return 1

    lines = []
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

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    total = sum(len(flops) for _, _, flops in points)
    print(f"UPSET POINTS PASS: {total} flops of {len(points)} signals found in {options.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
