import argparse
import os
import re
import sys

COPIES = ("a", "b", "c")
COPY_FLOP = re.compile(r"u_cfg\.g_copy\[(\d+)\]\.u_(\w+)\.q\[(\d+)\](\$\S*)?")
GROUP_FIELDS = re.compile(r"assign\s+voted_(\w+)\s*=\s*(\{[^;]*\}|voted\.\w+)\s*;")
GATE_CELL = "sg13g2_slgcp_1"              # the cell of mei_clock_gate
VOTE_DEPTH = 3                            # logic levels, buffers and inverters not counted

PORT = re.compile(r"\.\s*(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
CONSTANT = re.compile(r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+")
SELECT = re.compile(r"([A-Za-z_]\w*)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]")
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")
PART = re.compile(r"\\\S+|[^,\s][^,]*")
INSTANCE = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", re.S)
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}


class NetlistError(Exception):
    pass


# LIBERTY
def read_liberty(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*(\"[^\"]*\"|[^;\n]*);")
    stack = []
    cell = None
    pin = None
    for match in token.finditer(text):
        group, name, attribute, value = match.groups()
        if group is not None:
            name = name.strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = {"inputs": set(), "outputs": set(), "functions": {}, "clocks": set(),
                        "sequential": False, "clock_gate": False}
                cells[name] = cell
            elif cell is not None and group in SEQUENTIAL_GROUPS:
                cell["sequential"] = True
            elif cell is not None and group in ("pin", "bus") and len(stack) == 3:
                pin = name
        elif attribute is None:
            if not stack:
                raise NetlistError(f"{path}: unbalanced braces")
            closed = stack.pop()
            if closed == "cell" and len(stack) == 1:
                cell = None
            elif closed in ("pin", "bus") and len(stack) == 2:
                pin = None
        elif cell is not None and pin is None and len(stack) == 2:
            if attribute == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
        elif cell is not None and pin is not None and len(stack) == 3:
            value = value.strip().strip('"').strip()
            if attribute == "direction":
                cell["outputs" if value == "output" else "inputs"].add(pin)
            elif attribute == "function":
                cell["functions"][pin] = value.replace(" ", "")
            elif attribute == "clock" and value == "true":
                cell["clocks"].add(pin)
    if stack:
        raise NetlistError(f"{path}: unbalanced braces")


def is_buffer(cell):
    # One input, one output that is that input or its complement.
    if cell["sequential"] or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return False
    (source,) = cell["inputs"]
    (output,) = cell["outputs"]
    # The kit writes an inverter as !(A), so every parenthesis is dropped.
    function = cell["functions"].get(output, "").replace("(", "").replace(")", "")
    return function in (source, "!" + source, source + "'")


# NETLIST
def net_names(expression):
    expression = expression.strip()
    if expression.startswith("\\") and len(expression.split()) == 1:
        return [expression[1:]]
    if IDENTIFIER.fullmatch(expression):
        return [expression]
    if expression.startswith("{") and expression.endswith("}"):
        expression = expression[1:-1]
    names = []
    for part in PART.findall(expression):
        part = part.strip()
        if not part or CONSTANT.fullmatch(part):
            continue
        if part.startswith("\\"):
            names.append(part[1:])
            continue
        select = SELECT.fullmatch(part)
        if select is not None and select.group(3) is not None:
            base, high, low = select.group(1), int(select.group(2)), int(select.group(3))
            step = 1 if high >= low else -1
            names.extend(f"{base}[{index}]" for index in range(high, low - step, -step))
        elif select is not None:
            names.append(f"{select.group(1)}[{select.group(2)}]")
        elif IDENTIFIER.fullmatch(part):
            names.append(part)
        else:
            raise NetlistError(f"cannot read connection {part[:60]}")
    return names


def instance_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    if "\\" not in text:
        return text
    return re.sub(r"\\(.)", r"\1", text)


def read_netlist(path, library, top="rainier_mei"):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(str(error))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    if body is None:
        raise NetlistError(f"{path}: no module {top}")
    if re.search(r"\bmodule\s+\w+", text[:body.start()] + text[body.end():]):
        raise NetlistError(f"{path}: more than one module, a flat netlist is expected")

    instances = {}
    aliases = []
    for statement in body.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if match is None:
                raise NetlistError(f"cannot parse: {statement[:80]}")
            left, right = net_names(match.group(1)), net_names(match.group(2))
            if right and len(left) != len(right):
                raise NetlistError(f"assign of unequal widths: {statement[:80]}")
            aliases.extend(zip(right, left))
            continue
        match = INSTANCE.fullmatch(statement)
        if match is None:
            raise NetlistError(f"cannot parse: {statement[:80]}")
        cell_type, name, ports = match.groups()
        if cell_type not in library:
            raise NetlistError(f"cell {cell_type} of {instance_name(name)} is in no Liberty file given")
        pins = {pin: net_names(net) for pin, net in PORT.findall(ports)}
        if PORT.sub("", ports).replace(",", "").strip() or ports.count(",") < len(pins) - 1:
            raise NetlistError(f"cannot parse the connections of {instance_name(name)}")
        instances[instance_name(name)] = (cell_type, pins)
    if not instances:
        raise NetlistError(f"{path}: no cells in {top}")
    return instances, aliases


def build_graph(instances, aliases, library):
    # Map each net to the combinational cells that read it, with each one's output nets.
    loads = {}
    for name, (cell_type, pins) in instances.items():
        cell = library[cell_type]
        if cell["sequential"]:
            continue
        outputs = [net for pin in cell["outputs"] for net in pins.get(pin, [])]
        level = 0 if is_buffer(cell) else 1
        for pin in cell["inputs"]:
            for net in pins.get(pin, []):
                loads.setdefault(net, []).append((name, level, outputs))
    for source, target in aliases:
        loads.setdefault(source, []).append((None, 0, [target]))
    return loads


def fanout_cone(loads, net, depth):
    # Cells reached from a net within depth logic levels, with the level at which each is reached.
    reached = {}
    pending = [(net, 0)]
    best = {net: 0}
    while pending:
        current, level = pending.pop()
        for cell, cost, outputs in loads.get(current, []):
            next_level = level + cost
            if next_level > depth:
                continue
            if cell is not None and reached.get(cell, depth + 1) > next_level:
                reached[cell] = next_level
            for output in outputs:
                if best.get(output, depth + 1) > next_level:
                    best[output] = next_level
                    pending.append((output, next_level))
    return reached


def build_drivers(instances, aliases, library):
    # Map each net to the cell output that drives it, or to the net that an assign copies.
    drivers = {}
    for name, (cell_type, pins) in instances.items():
        for pin in library[cell_type]["outputs"]:
            for net in pins.get(pin, []):
                drivers[net] = (name, pin)
    for source, target in aliases:
        drivers[target] = (None, source)
    return drivers


def clock_source(net, drivers, instances, library):
    # Follow a clock net back through buffers and inverters to the cell that drives it.
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return None, net
        name, pin = driver
        if name is None:
            net = pin
            continue
        cell_type, pins = instances[name]
        cell = library[cell_type]
        if not is_buffer(cell):
            return name, net
        (source,) = cell["inputs"]
        inputs = pins.get(source, [])
        if len(inputs) != 1:
            return name, net
        net = inputs[0]
    return None, net


# CONFIGURATION RECORD
def cfg_fields(package):
    with open(package) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    constants = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;\[\]'{}]+);", text):
        constants[name] = evaluate(value, constants)
    struct = re.search(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*cfg_t\s*;", text, re.S)
    if struct is None:
        raise NetlistError(f"{package}: no cfg_t")
    fields = []
    for member in struct.group(1).split(";"):
        member = member.strip()
        if not member:
            continue
        match = re.fullmatch(r"logic\s*((?:\[[^\]]+\]\s*)*)(\w+)", member)
        if match is None:
            raise NetlistError(f"cannot read cfg_t member: {member}")
        width = 1
        for high, low in re.findall(r"\[([^:\]]+):([^\]]+)\]", match.group(1)):
            width *= abs(evaluate(high, constants) - evaluate(low, constants)) + 1
        fields.append((match.group(2), width))
    # Packed: the first member holds the top bits.
    total = sum(width for _, width in fields)
    placed = []
    top = total
    for name, width in fields:
        placed.append((name, top - width, width))
        top -= width
    return placed, total


def cfg_groups(source, fields):
    # Record bit of each flop of each field group, from the group assembly of mei_cfg.
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    placed = {name: (low, width) for name, low, width in fields}
    groups = {}
    for group, members in GROUP_FIELDS.findall(text):
        bits = []
        # The last member of a concatenation holds the low bits.
        for member in reversed(members.strip("{}").split(",")):
            match = re.fullmatch(r"\s*voted\.(\w+)\s*", member)
            if match is None or match.group(1) not in placed:
                raise NetlistError(f"{source}: cannot read member {member.strip()} of group {group}")
            low, width = placed[match.group(1)]
            bits.extend(range(low, low + width))
        groups[group] = bits
    if not groups:
        raise NetlistError(f"{source}: no field groups (assign voted_GROUP = ...)")
    covered = sorted(bit for bits in groups.values() for bit in bits)
    total = sum(width for _, _, width in fields)
    if covered != list(range(total)):
        raise NetlistError(f"{source}: the field groups do not hold every bit of cfg_t exactly once")
    return groups


def evaluate(expression, constants):
    expression = expression.strip()
    if not re.fullmatch(r"[\w\s+\-*/()]+", expression):
        raise NetlistError(f"cannot evaluate {expression}")
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    unknown = names - constants.keys()
    if unknown:
        raise NetlistError(f"unknown constant {sorted(unknown)[0]}")
    return int(eval(expression, {"__builtins__": {}}, dict(constants)))


# CHECK
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=os.environ.get("NETLIST", "build/flow/6_final.v"))
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--package", default="rtl/mei_pkg.sv")
    parser.add_argument("--cfg", default="rtl/mei_cfg.sv")
    options = parser.parse_args()

    try:
        library = {}
        for path in options.liberty:
            read_liberty(path, library)
        fields, total = cfg_fields(options.package)
        groups = cfg_groups(options.cfg, fields)
        instances, aliases = read_netlist(options.netlist, library)

        flops = {}
        for name, (cell_type, pins) in instances.items():
            match = COPY_FLOP.fullmatch(name)
            if match is None:
                continue
            if not library[cell_type]["sequential"]:
                continue
            index, group, position = int(match.group(1)), match.group(2), int(match.group(3))
            if index >= len(COPIES) or group not in groups or position >= len(groups[group]):
                raise NetlistError(f"{name} is no flop of the three copies of the {len(groups)} field groups")
            outputs = [net for pin in library[cell_type]["outputs"] for net in pins.get(pin, [])]
            if len(outputs) != 1:
                raise NetlistError(f"{name} has {len(outputs)} connected outputs")
            clocks = [net for pin in library[cell_type]["clocks"] for net in pins.get(pin, [])]
            if len(clocks) != 1:
                raise NetlistError(f"{name} has {len(clocks)} connected clock pins")
            bit = groups[group][position]
            flops.setdefault((COPIES[index], bit), []).append((name, outputs[0], clocks[0]))
        if not flops:
            raise NetlistError("no configuration copy flop matches u_cfg.g_copy[K].u_GROUP.q[N]")
    except (NetlistError, OSError) as error:
        print(f"CFG COPIES FAIL: {error}")
        return 1

    loads = build_graph(instances, aliases, library)
    drivers = build_drivers(instances, aliases, library)
    problems = []
    gate_problems = []
    depths = {}

    # CLOCK GATES
    # Each copy flop's clock is followed back through buffers and inverters
    # to its gate. A flop clocked from anything else is a problem too.
    gate_of = {}
    gate_copies = {}
    gate_flops = {}
    for (copy, bit), found in flops.items():
        for name, _, clock in found:
            source, net = clock_source(clock, drivers, instances, library)
            if source is None:
                problems.append(f"{name}: clock net {net} has no gate, only buffers from a port or no driver")
                continue
            cell_type = instances[source][0]
            if not library[cell_type]["clock_gate"] or cell_type != GATE_CELL:
                problems.append(f"{name}: clock comes from {source} ({cell_type}), not a {GATE_CELL}")
                continue
            gate_of[name] = source
            gate_copies.setdefault(source, set()).add(copy)
            gate_flops[source] = gate_flops.get(source, 0) + 1
    for gate, copies in sorted(gate_copies.items()):
        if len(copies) > 1:
            gate_problems.append(f"gate {gate} clocks flops of copies {', '.join(sorted(copies))}")

    print(f"{'field':<16} {'bits':>5} {'copy_a':>7} {'copy_b':>7} {'copy_c':>7} {'voted':>6} {'gated':>6}")
    sums = {"bits": 0, "a": 0, "b": 0, "c": 0, "voted": 0, "gated": 0}
    for field, low, width in fields:
        counts = {copy: 0 for copy in COPIES}
        voted = 0
        gated = 0
        for bit in range(low, low + width):
            nets = {}
            gates = {}
            for copy in COPIES:
                found = flops.get((copy, bit), [])
                counts[copy] += len(found)
                if len(found) != 1:
                    problems.append(f"{field} bit {bit - low} (record bit {bit}): {len(found)} flops in copy {copy}")
                else:
                    nets[copy] = found[0][1]
                    if found[0][0] in gate_of:
                        gates[copy] = gate_of[found[0][0]]
            if len(gates) == 3 and len(set(gates.values())) == 3:
                gated += 1
            elif len(gates) == 3:
                shared = sorted(copy for copy in COPIES if list(gates.values()).count(gates[copy]) > 1)
                problems.append(f"{field} bit {bit - low} (record bit {bit}): copies {', '.join(shared)} "
                                f"clocked by one gate")
            if len(nets) != 3:
                continue
            cones = [fanout_cone(loads, nets[copy], VOTE_DEPTH) for copy in COPIES]
            common = set(cones[0]) & set(cones[1]) & set(cones[2])
            if common:
                voted += 1
                level = min(max(cone[cell] for cone in cones) for cell in common)
                depths[level] = depths.get(level, 0) + 1
            else:
                problems.append(f"{field} bit {bit - low} (record bit {bit}): no logic within "
                                f"{VOTE_DEPTH} levels reads all three copies")
        print(f"{field:<16} {width:>5} {counts['a']:>7} {counts['b']:>7} {counts['c']:>7} {voted:>6} {gated:>6}")
        sums["bits"] += width
        for copy in COPIES:
            sums[copy] += counts[copy]
        sums["voted"] += voted
        sums["gated"] += gated
    print(f"{'total':<16} {sums['bits']:>5} {sums['a']:>7} {sums['b']:>7} {sums['c']:>7} "
          f"{sums['voted']:>6} {sums['gated']:>6}")
    print("vote reached at level: " + ", ".join(f"{level}: {count} bits" for level, count in sorted(depths.items())))

    print(f"{'gate':<48} {'copies':>6} {'flops':>6}")
    for gate in sorted(gate_copies):
        print(f"{gate:<48} {''.join(sorted(gate_copies[gate])):>6} {gate_flops[gate]:>6}")
    per_copy = {copy: sum(1 for copies in gate_copies.values() if copy in copies) for copy in COPIES}
    print("gates per copy: " + ", ".join(f"{copy} {per_copy[copy]}" for copy in COPIES))

    problems = gate_problems + problems
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"CFG COPIES FAIL: {len(problems)} problems in {options.netlist}")
        return 1
    flop_count = sums["a"] + sums["b"] + sums["c"]
    print(f"CFG COPIES PASS: {flop_count} flops hold the {total} bits of cfg_t three times, every bit voted, "
          f"each copy behind gates of its own ({per_copy['a']}, {per_copy['b']} and {per_copy['c']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
