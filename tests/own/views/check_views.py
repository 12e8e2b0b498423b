#!/usr/bin/env python3
"""Hand-off views against the final layout and against each other."""
import argparse
import re
import sys
from pathlib import Path

# Data ports and the clock that each is timed against
CLOCKED = [
    (r"pix_(valid|data|state|wave|sof)", "input", "clk_core"),
    (r"res_ready", "input", "clk_core"),
    (r"reg_(req|we|addr|wdata)", "input", "clk_reg"),
    (r"pix_ready|res_(valid|params|info)", "output", "clk_core"),
    (r"reg_(ack|rdata)", "output", "clk_reg"),
]
VOLTAGES = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
# Each corner's delays must lie below the one before it.
CORNER_ORDER = ["slow", "typ", "fast"]

# Die edge of each port and the pin layer on that edge
EDGES = [
    (r"pix_.*", "west"),
    (r"res_.*", "east"),
    (r"reg_.*|scan_.*|clk_reg|rst_reg_n|clk_core|rst_core_n", "south"),
]
EDGE_LAYERS = {"west": "Metal3", "east": "Metal3", "south": "Metal2"}

KEEPOUT = 180.0                 # north-east corner of the die, open on every layer
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "power", "VSS": "ground"}
CHIP_LAYERS = {"TopMetal2", "TopVia2"}
MODES = ["func", "shift", "capture"]
CORNERS = CORNER_ORDER
TOLERANCE = 0.005               # um

failures = []


def fail(message):
    failures.append(message)


def stop(message):
    print(f"VIEWS FAIL: {message}")
    sys.exit(1)


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def same_shapes(first, second):
    def key(shapes):
        return sorted((layer, *(round(value * 1000) for value in rect)) for layer, rect in shapes)
    return key(first) == key(second)


# DEF

def def_layout(path):
    text = path.read_text()
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (die and units and section):
        stop(f"{path} has no DIEAREA at the origin, UNITS or PINS section")
    scale = int(units.group(1))
    routing = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not routing:
        stop(f"{path} has no SPECIALNETS and NETS sections")
    metal_layers = set(re.findall(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) (\w+)", routing.group(1)))
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        head = re.match(r"(\S+) \+ NET \S+.*?\+ DIRECTION (\w+)(?: \+ USE (\w+))?", entry, re.S)
        if not head:
            stop(f"{path}: cannot read the pin entry '{entry[:80]}'")
        name, direction, use = head.group(1), head.group(2).lower(), (head.group(3) or "SIGNAL").lower()
        shapes = []
        ports = entry.split("+ PORT")[1:] or [entry]
        for port in ports:
            if re.search(r"\+ (POLYGON|VIA) ", port):
                stop(f"{path}: pin {name} has a polygon or via, which this check does not read")
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* "
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or len(layers) != port.count("+ LAYER"):
                stop(f"{path}: cannot read the shapes of pin {name}")
            if place.group(3) != "N":
                stop(f"{path}: pin {name} has orientation {place.group(3)}, which this check does not read")
            x0, y0 = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in layers:
                shapes.append((layer, box((x0 + int(x1)) / scale, (y0 + int(y1)) / scale,
                                          (x0 + int(x2)) / scale, (y0 + int(y2)) / scale)))
        pins[name] = {"direction": direction, "use": use, "shapes": shapes}
    for pin in pins.values():
        metal_layers.update(layer for layer, _ in pin["shapes"])
    return (int(die.group(1)) / scale, int(die.group(2)) / scale), pins, metal_layers


# LEF

PIN_ATTRIBUTES = ("ANTENNA", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")
MACRO_ATTRIBUTES = ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ")
HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "UNITS", "DATABASE",
          "END UNITS", "END LIBRARY", "MANUFACTURINGGRID", "PROPERTYDEFINITIONS")


def lef_abstract(path):
    size = None
    origin = (0.0, 0.0)
    pins = {}
    obstructions = []
    pin = None
    shapes = None
    layer = None
    in_macro = False
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = f"{path.name}:{number}"

        if shapes is not None:
            if line == "END":
                shapes = layer = None
            elif words[0] == "LAYER" and len(words) == 2 and line.endswith(";"):
                layer = words[1]
            elif words[0] == "RECT" and layer:
                values = words[3:] if words[1] == "MASK" else words[1:]
                if len(values) != 4:
                    stop(f"{where}: cannot read '{line}'")
                shapes.append((layer, box(*(float(value) for value in values))))
            else:
                stop(f"{where}: '{line}' is a shape this check does not read")
        elif pin is not None:
            if words == ["END", pin]:
                pin = None
            elif words[0] == "PORT":
                shapes = pins[pin]["shapes"]
            elif words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif words[0] == "USE":
                pins[pin]["use"] = words[1].lower()
            elif not words[0].startswith(PIN_ATTRIBUTES):
                stop(f"{where}: cannot read '{line}' in pin {pin}")
        elif in_macro:
            if words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": "none", "use": "signal", "shapes": []}
            elif words[0] == "OBS":
                shapes = obstructions
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "END":
                in_macro = False
            elif words[0] not in MACRO_ATTRIBUTES:
                stop(f"{where}: cannot read '{line}' in the macro")
        elif words[0] == "MACRO":
            in_macro = True
        elif not line.startswith(HEADER):
            stop(f"{where}: cannot read '{line}'")
    if size is None:
        stop(f"{path} has no SIZE")
    return size, origin, pins, obstructions


def covers(rects, target):
    """True if the union of rects covers the target box."""
    clipped = [box(max(r[0], target[0]), max(r[1], target[1]), min(r[2], target[2]), min(r[3], target[3]))
               for r in rects if r[0] < target[2] and r[2] > target[0] and r[1] < target[3] and r[3] > target[1]]
    xs = sorted({target[0], target[2], *(r[0] for r in clipped), *(r[2] for r in clipped)})
    ys = sorted({target[1], target[3], *(r[1] for r in clipped), *(r[3] for r in clipped)})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in clipped):
                return False
    return True


# LIBERTY

def liberty_groups(text, pattern):
    """(name, body) of each group whose head matches pattern, with nested braces."""
    for match in re.finditer(pattern, text, re.M):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        if depth:
            stop(f"unbalanced braces after '{match.group(0).strip()}'")
        yield match.group(1), text[match.end():position - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def liberty_pins(path):
    text = path.read_text()
    voltage = re.search(r"nom_voltage : ([\d.]+);", text)
    templates = {"scalar": ([], [])}
    for name, body in liberty_groups(text, r"^\s*lu_table_template\((\w+)\) \{"):
        templates[name] = (re.findall(r"variable_\d : (\w+);", body),
                           [numbers(index) for index in re.findall(r'index_\d\("([^"]*)"\);', body)])
    pins = {}
    for name, body in liberty_groups(text, r'^\s*pin\("([^"]+)"\) \{'):
        direction = re.search(r"direction : (\w+);", body)
        arcs = {}
        for _, timing in liberty_groups(body, r"^\s*timing\(()\) \{"):
            related = re.search(r'related_pin : "([^"]+)";', timing)
            kind = re.search(r"timing_type : (\w+);", timing)
            condition = re.search(r'sdf_cond : "([^"]*)";', timing)
            key = (related.group(1) if related else "", kind.group(1) if kind else "combinational",
                   condition.group(1) if condition else "")
            tables = {}
            for table, template, content in re.findall(r"(cell_rise|cell_fall)\((\w+)\) \{([^{}]*)\}", timing):
                if template not in templates:
                    stop(f"{path.name}: pin {name} uses the unknown template {template}")
                variables, indices = templates[template]
                overrides = dict(re.findall(r'index_(\d)\("([^"]*)"\)', content))
                indices = [numbers(overrides[str(i + 1)]) if str(i + 1) in overrides else index
                           for i, index in enumerate(indices)]
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', content.split("values", 1)[-1])]
                shape = [len(indices[0]) if indices else 1, len(indices[1]) if len(indices) > 1 else 0]
                if len(rows) != (shape[0] if len(indices) > 1 else 1) or \
                        any(len(row) != (shape[1] if len(indices) > 1 else shape[0]) for row in rows):
                    stop(f"{path.name}: pin {name} has a {table} table that does not fit its indices")
                tables[table] = (variables, indices, rows)
            if key in arcs:
                stop(f"{path.name}: pin {name} has two timing groups {key}")
            arcs[key] = tables
        pins[name] = (direction.group(1) if direction else "none", arcs)
    return (float(voltage.group(1)) if voltage else None), pins


def interpolate(index, value):
    """Lower position and weight of value on index, or None outside it."""
    if len(index) == 1:
        return (0, 0.0) if value == index[0] else None
    if value < index[0] or value > index[-1]:
        return None
    for position in range(len(index) - 1):
        if value <= index[position + 1]:
            return position, (value - index[position]) / (index[position + 1] - index[position])
    return None


def table_value(table, point):
    """The table at a point given on its own variables, or None outside its range."""
    variables, indices, rows = table
    if not indices:
        return rows[0][0]
    if len(indices) == 1:
        place = interpolate(indices[0], point[0])
        if place is None:
            return None
        position, weight = place
        row = rows[0]
        return row[position] + weight * (row[min(position + 1, len(row) - 1)] - row[position])
    first, second = interpolate(indices[0], point[0]), interpolate(indices[1], point[1])
    if first is None or second is None:
        return None
    (i, u), (j, v) = first, second
    i1, j1 = min(i + 1, len(indices[0]) - 1), min(j + 1, len(indices[1]) - 1)
    low = rows[i][j] + v * (rows[i][j1] - rows[i][j])
    high = rows[i1][j] + v * (rows[i1][j1] - rows[i1][j])
    return low + u * (high - low)


def slower_points(slow, fast):
    """Grid points of the slow table where the fast table is not lower, and the number compared."""
    if slow[0] != fast[0]:
        return None, 0
    variables, indices, rows = slow
    if not indices:
        points = [((), rows[0][0])]
    elif len(indices) == 1:
        points = [((x,), value) for x, value in zip(indices[0], rows[0])]
    else:
        points = [((x, y), rows[i][j]) for i, x in enumerate(indices[0]) for j, y in enumerate(indices[1])]
    slower = []
    compared = 0
    for point, slow_value in points:
        fast_value = table_value(fast, point)
        if fast_value is None:
            continue
        compared += 1
        if fast_value >= slow_value:
            slower.append((point, round(fast_value, 5), slow_value))
    return slower, compared


# NETLIST

def netlist_ports(path):
    ports = {}
    header = None
    with path.open() as netlist:
        for line in netlist:
            if header is None:
                match = re.match(r"\s*module rainier_mei \(", line)
                if match:
                    header = line[match.end():]
                continue
            if ";" not in header:
                header += line
                continue
            declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if declaration:
                kind, high, low, name = declaration.groups()
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            elif line.strip():
                break
    if header is None:
        stop(f"{path} has no module rainier_mei")
    listed = set(re.findall(r"[\w\\\[\]$.]+", header.split(")")[0]))
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if listed != declared:
        fail(f"netlist header lists {sorted(listed ^ declared)} differently from its declarations")
    return ports


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the final layout and against each other.")
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("final_def", help="DEF of the final layout")
    parser.add_argument("--lef", help="abstract to check in place of VIEWS/rainier_mei.lef")
    args = parser.parse_args()
    views = Path(args.views)
    die, layout_pins, metal_layers = def_layout(Path(args.final_def))
    ports = {name: pin["direction"] for name, pin in layout_pins.items() if pin["use"] == "signal"}
    if not ports:
        stop("no signal port in the DEF")

    # LEF OUTLINE
    size, origin, lef, obstructions = lef_abstract(Path(args.lef) if args.lef else views / "rainier_mei.lef")
    if abs(size[0] - die[0]) > TOLERANCE or abs(size[1] - die[1]) > TOLERANCE:
        fail(f"LEF size {size} differs from the die {die}")
    if origin != (0.0, 0.0):
        fail(f"LEF origin is {origin}, the DEF die starts at the origin")

    # LEF SIGNAL PINS
    pins = {name: pin for name, pin in lef.items() if pin["use"] not in ("power", "ground")}
    for name in sorted(set(ports) ^ set(pins)):
        fail(f"LEF pin {name}: {'missing' if name in ports else 'not a port of the layout'}")
    keepout = tuple(round(value, 3) for value in (die[0] - KEEPOUT, die[1] - KEEPOUT, die[0], die[1]))
    for name in sorted(set(ports) & set(pins)):
        pin = pins[name]
        if pin["direction"] != ports[name]:
            fail(f"LEF pin {name} is {pin['direction']}, the layout's port is {ports[name]}")
        if not pin["shapes"]:
            fail(f"LEF pin {name} has no shape")
            continue
        if not same_shapes(pin["shapes"], layout_pins[name]["shapes"]):
            fail(f"LEF pin {name} shapes {pin['shapes']} differ from the layout's {layout_pins[name]['shapes']}")
        edges = [edge for pattern, edge in EDGES if re.fullmatch(rf"(?:{pattern})(\[\d+\])?", name)]
        if len(edges) != 1:
            fail(f"LEF pin {name} has no edge in the floorplan")
            continue
        edge = edges[0]
        for layer, rect in pin["shapes"]:
            touches = {"west": abs(rect[0]) <= TOLERANCE, "east": abs(rect[2] - die[0]) <= TOLERANCE,
                       "south": abs(rect[1]) <= TOLERANCE}[edge]
            if not touches:
                fail(f"LEF pin {name} at {rect} is not on the {edge} edge")
            if layer != EDGE_LAYERS[edge]:
                fail(f"LEF pin {name} is on {layer}, the {edge} edge takes {EDGE_LAYERS[edge]}")
            if rect[2] > keepout[0] and rect[3] > keepout[1]:
                fail(f"LEF pin {name} at {rect} lies in the keep-out")

    # LEF SUPPLIES
    supplies = {name: pin for name, pin in lef.items() if pin["use"] in ("power", "ground")}
    if set(supplies) != set(SUPPLIES):
        fail(f"LEF supply pins are {sorted(supplies)}, not {sorted(SUPPLIES)}")
    for name, use in SUPPLIES.items():
        pin = supplies.get(name)
        if pin is None:
            continue
        if pin["use"] != use:
            fail(f"LEF pin {name} has USE {pin['use']}, not {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            fail(f"LEF supply pin {name} is on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
        if name not in layout_pins or not same_shapes(pin["shapes"], layout_pins[name]["shapes"]):
            fail(f"LEF supply pin {name} has {len(pin['shapes'])} shapes that differ from the layout's")

    # LEF OBSTRUCTIONS
    # The chip places its monitor in the keep-out and routes to it, so no
    # obstruction may reach into it. The rest of the die is covered on every
    # layer on which the layout has routing, special routing or pins.
    for layer, rect in obstructions:
        if overlaps(rect, keepout):
            fail(f"LEF obstruction on {layer} at {rect} reaches into the keep-out {keepout}")
    outside = [(0.0, 0.0, keepout[0], die[1]), (keepout[0], 0.0, die[0], keepout[1])]
    footprint = [rect for layer, rect in obstructions if layer == "OVERLAP"]
    if not footprint:
        fail("LEF has no footprint on OVERLAP, so a chip placer takes the keep-out for part of the block")
    for part in outside:
        if not covers(footprint, part):
            fail(f"LEF footprint on OVERLAP leaves part of {part} out")
    blocked_layers = sorted(metal_layers - CHIP_LAYERS)
    if not blocked_layers:
        fail("the DEF has no routing layer to check the obstructions against")
    for layer in blocked_layers:
        rects = [rect for shape_layer, rect in obstructions if shape_layer == layer]
        for part in outside:
            if not covers(rects, part):
                fail(f"LEF obstruction on {layer} leaves part of {part} open, where the layout has metal")
    for name, pin in lef.items():
        for layer, rect in pin["shapes"]:
            if layer in CHIP_LAYERS:
                fail(f"LEF pin {name} has a shape on {layer} at {rect}")
    for layer, rect in obstructions:
        if layer in CHIP_LAYERS:
            fail(f"LEF obstruction on {layer} at {rect}")

    # LIBERTY OF EACH CORNER
    libraries = {}
    for corner, volts in VOLTAGES.items():
        voltage, lib = liberty_pins(views / f"rainier_mei_{corner}.lib")
        libraries[corner] = lib
        if voltage != volts:
            fail(f"{corner} Liberty is at {voltage} V, not {volts} V")
        for name in sorted(set(pins) ^ set(lib)):
            fail(f"{corner} Liberty pin {name}: {'missing' if name in pins else 'not a LEF pin'}")
        checked = 0
        for name, (direction, arcs) in sorted(lib.items()):
            if name in ports and direction != ports[name]:
                fail(f"{corner} Liberty pin {name} is {direction}, the layout's port is {ports[name]}")
            present = {(related, kind) for related, kind, _ in arcs}
            for pattern, kind, clock in CLOCKED:
                if not re.fullmatch(rf"(?:{pattern})(\[\d+\])?", name):
                    continue
                needed = {(clock, "setup_rising"), (clock, "hold_rising")} if kind == "input" else {(clock, "rising_edge")}
                for arc in sorted(needed - present):
                    fail(f"{corner} Liberty pin {name} has no {arc[1]} arc from {arc[0]}")
                checked += 1
        if checked == 0:
            fail(f"{corner} Liberty: no data port checked")

    # A fast view written with the slow corner loaded would carry slow
    # clock-to-output delays, so every delay must be lower at each faster
    # corner: typical below slow, fast below typical.
    compared = 0
    for slower_corner, faster_corner in zip(CORNER_ORDER, CORNER_ORDER[1:]):
        for name in sorted(set(libraries[slower_corner]) & set(libraries[faster_corner])):
            slow_arcs, fast_arcs = libraries[slower_corner][name][1], libraries[faster_corner][name][1]
            for arc in sorted(set(slow_arcs) ^ set(fast_arcs)):
                fail(f"pin {name}: arc {arc} is in only one of the {slower_corner} and {faster_corner} Liberty views")
            for arc in sorted(set(slow_arcs) & set(fast_arcs)):
                for table in sorted(set(slow_arcs[arc]) | set(fast_arcs[arc])):
                    if table not in slow_arcs[arc] or table not in fast_arcs[arc]:
                        fail(f"pin {name}: {table} of arc {arc} is in only one of the {slower_corner} "
                             f"and {faster_corner} Liberty views")
                        continue
                    slower, points = slower_points(slow_arcs[arc][table], fast_arcs[arc][table])
                    if slower is None or points == 0:
                        fail(f"pin {name}: {table} of arc {arc} has no point to compare between "
                             f"{slower_corner} and {faster_corner}")
                    elif slower:
                        fail(f"pin {name}: {table} of arc {arc} is not lower at {faster_corner} than at "
                             f"{slower_corner} at {slower[:2]}")
                    else:
                        compared += 1
    if compared == 0:
        fail("no delay table to compare between the corners")

    # NETLIST
    netlist = netlist_ports(views / "rainier_mei.v")
    for name in sorted(set(netlist) ^ set(pins)):
        fail(f"netlist port {name}: {'missing' if name in pins else 'not a LEF pin'}")
    for name in sorted(set(netlist) & set(pins)):
        if netlist[name] != pins[name]["direction"]:
            fail(f"netlist port {name} is {netlist[name]}, the LEF pin is {pins[name]['direction']}")

    # CONSTRAINTS
    # Every SDC here must read without the sign-off installation.
    expected = {f"rainier_mei_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS}
    present = {sdc.name for sdc in views.glob("*.sdc")}
    for name in sorted(expected - present):
        fail(f"no hand-off SDC {name}")
    for name in sorted(present - expected):
        fail(f"{name} is not a hand-off SDC of one mode and corner")
    for sdc in sorted(views.glob("*.sdc")):
        corner = sdc.stem.rsplit("_", 1)[-1]
        if corner in VOLTAGES and f"corner {corner}_" not in sdc.read_text().splitlines()[0]:
            fail(f"{sdc.name} does not name its corner in its first line")
        for number, line in enumerate(sdc.read_text().splitlines(), 1):
            if re.search(r"^\s*source\b|/opt/signoff|at_mean_arrival|mean_clock_arrival", line):
                fail(f"{sdc.name}:{number} needs the sign-off installation: {line.strip()}")

    if failures:
        for message in failures[:40]:
            print("VIEWS FAIL:", message)
        print(f"VIEWS FAIL: {len(failures)} problems")
        sys.exit(1)
    print(f"VIEWS PASS: {len(ports)} ports, LEF {size[0]} x {size[1]} um with pins on their edges, "
          f"keep-out open and the rest obstructed on {', '.join(blocked_layers)}, supplies on {SUPPLY_LAYER}, "
          f"nothing on TopMetal2; Liberty at {', '.join(CORNER_ORDER)} with {compared} delay tables lower at each "
          f"faster corner; netlist ports match; SDC of {', '.join(MODES)} at {', '.join(CORNERS)} stand alone")


if __name__ == "__main__":
    main()
