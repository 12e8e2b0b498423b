# Generates a netlist that breaks the upset policy: the flops of copies b and c
# of one configuration group are clocked by copy a's gate of that group.
import argparse
import re
import sys

INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(")
GATE_OUTPUT = re.compile(r"\.GCLK\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
CLOCK_PIN = re.compile(r"\.CLK\s*\(\s*(?:\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--group", default="range", help="field group whose copies b and c lose their gates")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        statements = handle.read().split(";")

    gate_name = f"\\u_cfg.g_copy[0].u_{options.group}.u_gate.u_cell"
    flop_name = re.compile(rf"\\u_cfg\.g_copy\[[12]\]\.u_{options.group}\.q\[\d+\]\S*")
    gate_net = None
    for statement in statements:
        match = INSTANCE.match(statement)
        if match is not None and match.group(2) == gate_name:
            output = GATE_OUTPUT.search(statement)
            if output is not None:
                gate_net = output.group(1).strip()
    if gate_net is None:
        print(f"no output net of {gate_name[1:]} in {options.netlist}")
        return 1

    # Escaped net names end at white space.
    connection = f".CLK({gate_net} )" if gate_net.startswith("\\") else f".CLK({gate_net})"
    moved = 0
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if match is None or not flop_name.fullmatch(match.group(2)):
            continue
        statements[index], count = CLOCK_PIN.subn(lambda _: connection, statement)
        moved += count

    if moved == 0:
        print(f"no flop of copies b and c of group {options.group} in {options.netlist}")
        return 1
    with open(options.out, "w") as handle:
        handle.write(";".join(statements))
    print(f"{moved} flops of copies b and c of group {options.group} moved onto {gate_net}, "
          f"the output of {gate_name[1:]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
