#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import sys
from collections import defaultdict
from pathlib import Path

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
NETS = ["VDD", "VSS"]
BUCKET = 2000                   # dbu, side of the square cells of the shape index
VIA_REACH = 5000                # dbu, farthest that a via row's nodes may lie from its via


def stop(message):
    print(f"CURRENT DENSITY FAIL: {message}")
    sys.exit(1)


# TECHNOLOGY LEF
# Routing layers give mA per um of width, cut layers mA per cut. A width
# table or a cut area table is not read, so a kit that states one stops
# the check.

def read_limits(path):
    if not path.is_file():
        stop(f"technology LEF {path} is missing")
    layers = []
    kinds = {}
    limits = {}
    layer = None
    statement = ""
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = words[1]
            layers.append(layer)
            continue
        if layer is None:
            continue
        if words == ["END", layer]:
            layer = None
            continue
        statement = f"{statement} {line}".strip() if statement else line
        if not statement.endswith(";"):
            continue
        parts = statement.rstrip(";").split()
        statement = ""
        if parts[0] == "TYPE":
            kinds[layer] = parts[1]
        elif parts[0] == "DCCURRENTDENSITY":
            if len(parts) != 3 or parts[1] != "AVERAGE":
                stop(f"{path}:{number}: '{' '.join(parts)}' on {layer} is a form of DCCURRENTDENSITY "
                     f"that this check does not read")
            try:
                limits[layer] = float(parts[2])
            except ValueError:
                stop(f"{path}:{number}: the limit of {layer} is not a number")
    routing = [name for name in layers if kinds.get(name) == "ROUTING"]
    cut_between = {}
    for index, name in enumerate(layers):
        if kinds.get(name) != "CUT":
            continue
        below = [other for other in layers[:index] if kinds.get(other) == "ROUTING"]
        above = [other for other in layers[index + 1:] if kinds.get(other) == "ROUTING"]
        if below and above:
            cut_between[(below[-1], above[0])] = name
    if not routing:
        stop(f"{path} has no routing layer")
    return layers, routing, cut_between, limits


# SUPPLY SHAPES
# Written by supply_shapes.tcl from the sign-off's database: S lines hold
# the metal of a net (wires, via pads, cell, macro and block pins), V lines
# each special via with its cut layer, box and cut count.

class ShapeIndex:
    def __init__(self):
        self.boxes = []
        self.cells = defaultdict(list)

    def add(self, box):
        number = len(self.boxes)
        self.boxes.append(box)
        for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.cells[(column, row)].append(number)

    def near(self, x0, y0, x1, y1):
        found = set()
        for column in range(min(x0, x1) // BUCKET, max(x0, x1) // BUCKET + 1):
            for row in range(min(y0, y1) // BUCKET, max(y0, y1) // BUCKET + 1):
                found.update(self.cells.get((column, row), ()))
        return [self.boxes[number] for number in found]


def read_shapes(path, layout):
    if not path.is_file() or path.stat().st_size == 0:
        stop(f"supply shapes {path} are missing or empty")
    metal = defaultdict(ShapeIndex)
    vias = defaultdict(ShapeIndex)
    via_cuts = {}
    dbu = None
    source = None
    with path.open() as shapes:
        for number, line in enumerate(shapes, 1):
            words = line.split()
            try:
                if words[0] == "source" and len(words) == 2:
                    if Path(words[1]).resolve() != layout.resolve():
                        stop(f"{path} was written from {words[1]}, not from {layout}")
                    source = words[1]
                elif words[0] == "dbu" and len(words) == 2:
                    dbu = int(words[1])
                elif words[0] == "S" and len(words) == 7:
                    box = tuple(int(value) for value in words[3:7])
                    metal[(words[1], words[2])].add(box)
                elif words[0] == "V" and len(words) == 12:
                    box = tuple(int(value) for value in words[6:10])
                    key = (words[1], words[4], words[5])
                    via_cuts[(key, box)] = via_cuts.get((key, box), 0) + int(words[10])
                    if via_cuts[(key, box)] == int(words[10]):
                        vias[key].add(box)
                else:
                    raise ValueError
            except (ValueError, IndexError):
                stop(f"{path}:{number}: cannot read '{line.strip()[:100]}'")
    if dbu is None or source is None:
        stop(f"{path} does not give its database and units")
    return dbu, metal, vias, via_cuts


# WIDTH OF A WIRE ROW
# The solver joins two nodes of one net on one layer. The current crosses
# the metal along the longer of the two offsets, and the width is the
# narrowest cross-section of the net's merged metal anywhere along the row:
# at both nodes, at the middle, and on both sides of every shape edge
# that the row crosses.

def cross_section(boxes, along_x, x, y):
    """Width of the merged metal through (x, y) across a flow along x (or y)."""
    position, across = (x, y) if along_x else (y, x)
    spans = []
    for box in boxes:
        low, high, start, end = (box[0], box[2], box[1], box[3]) if along_x else (box[1], box[3], box[0], box[2])
        if low <= position <= high:
            spans.append((start, end))
    spans.sort()
    merged = []
    for start, end in spans:
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    for start, end in merged:
        if start <= across <= end:
            return end - start
    return None


def row_width(index, x0, y0, x1, y1):
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    boxes = index.near(x0, y0, x1, y1)
    length = (x1 - x0) if along_x else (y1 - y0)
    samples = {0.0, 0.5, 1.0}
    low, high = sorted((x0, x1) if along_x else (y0, y1))
    for box in boxes:
        for edge in ((box[0], box[2]) if along_x else (box[1], box[3])):
            for side in (edge - 1, edge + 1):
                if low < side < high:
                    samples.add(((side - (x0 if along_x else y0)) / length))
    narrowest = None
    for fraction in samples:
        x = round(x0 + fraction * (x1 - x0))
        y = round(y0 + fraction * (y1 - y0))
        width = cross_section(boxes, along_x, x, y)
        if width is not None and (narrowest is None or width < narrowest):
            narrowest = width
    return narrowest


# SIGN-OFF CURRENTS

def read_rows(path, dbu, routing, cut_between):
    if not path.is_file() or path.stat().st_size == 0:
        stop(f"{path} is missing or empty")
    rows = []
    with path.open(newline="") as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if header != CURRENT_HEADER:
            stop(f"{path} does not begin with the header {','.join(CURRENT_HEADER)}")
        for number, fields in enumerate(reader, 2):
            try:
                if len(fields) != 7:
                    raise ValueError
                layer0, layer1 = fields[0], fields[3]
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in (fields[1], fields[2], fields[4], fields[5]))
                current = float(fields[6])
                if not math.isfinite(current) or current < 0:
                    raise ValueError
            except ValueError:
                stop(f"{path}:{number}: cannot read '{','.join(fields)[:100]}'")
            if layer0 == layer1:
                if layer0 not in routing:
                    stop(f"{path}:{number}: {layer0} is not a routing layer of the technology LEF")
                rows.append(("wire", layer0, (x0, y0, x1, y1), current, number))
            elif (layer0, layer1) in cut_between or (layer1, layer0) in cut_between:
                pair = (layer0, layer1) if (layer0, layer1) in cut_between else (layer1, layer0)
                lower = (x0, y0) if pair[0] == layer0 else (x1, y1)
                upper = (x1, y1) if pair[0] == layer0 else (x0, y0)
                rows.append(("via", pair, (lower, upper), current, number))
            else:
                stop(f"{path}:{number}: {layer0} and {layer1} are not joined by one cut layer")
    if not rows:
        stop(f"{path} has no rows")
    return rows


def distance(box, point):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return math.hypot(dx, dy)


def check_net(net, rows, dbu, metal, vias, via_cuts, cut_between, limits, path):
    """Worst ratio of each layer: ratio, current, width or cuts, place, line."""
    worst = {}
    checked = defaultdict(int)

    def keep(layer, ratio, current, size, place, number):
        checked[layer] += 1
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, current, size, place, number)

    # The solver may move a via's nodes by up to its node pitch when it
    # merges nodes, so each via row goes to the nearest via of its layers.
    # A via that the solver split into several rows shares its cuts evenly
    # between them, and a via that lost its rows to a neighbour leaves that
    # neighbour with fewer cuts than it really has.
    via_rows = {}
    for kind, layer, points, current, number in rows:
        if kind != "via":
            continue
        key = (net, *layer)
        (lower_x, lower_y), (upper_x, upper_y) = points
        candidates = vias[key].near(min(lower_x, upper_x) - VIA_REACH, min(lower_y, upper_y) - VIA_REACH,
                                    max(lower_x, upper_x) + VIA_REACH, max(lower_y, upper_y) + VIA_REACH)
        scored = sorted((distance(box, points[0]) + distance(box, points[1]), box) for box in candidates)
        if not scored or scored[0][0] > VIA_REACH:
            stop(f"{path}:{number}: no {cut_between[layer]} via of {net} near "
                 f"({lower_x / dbu:.3f}, {lower_y / dbu:.3f})")
        via_rows[number] = [(key, scored[0][1])]
    rows_of_via = defaultdict(int)
    for found in via_rows.values():
        for via in found:
            rows_of_via[via] += 1

    for kind, layer, points, current, number in rows:
        if kind == "wire":
            if layer not in limits:
                stop(f"{layer} has no DCCURRENTDENSITY in the technology LEF")
            index = metal.get((net, layer))
            width = row_width(index, *points) if index else None
            if not width:
                stop(f"{path}:{number}: the row on {layer} from ({points[0] / dbu:.3f}, {points[1] / dbu:.3f}) "
                     f"to ({points[2] / dbu:.3f}, {points[3] / dbu:.3f}) lies outside the metal of {net}")
            width_um = width / dbu
            ratio = current * 1e3 / (width_um * limits[layer])
            place = ((points[0] + points[2]) / 2 / dbu, (points[1] + points[3]) / 2 / dbu)
            keep(layer, ratio, current, f"{width_um:.3f} um", place, number)
        else:
            cut_layer = cut_between[layer]
            if cut_layer not in limits:
                stop(f"{cut_layer} has no DCCURRENTDENSITY in the technology LEF")
            cuts = sum(via_cuts[via] / rows_of_via[via] for via in via_rows[number])
            ratio = current * 1e3 / (cuts * limits[cut_layer])
            place = (points[0][0] / dbu, points[0][1] / dbu)
            keep(cut_layer, ratio, current, f"{cuts:g} cut" + ("" if cuts == 1 else "s"), place, number)
    return worst, checked


def main():
    parser = argparse.ArgumentParser(description="Supply current density of a sign-off run against the "
                                                 "technology LEF's DC limits.")
    parser.add_argument("signoff_dir", help="sign-off output folder, such as build/signoff/full")
    parser.add_argument("--shapes", required=True, help="supply shapes written by supply_shapes.tcl")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef/sg13g2_tech.lef"))
    parser.add_argument("--table", help="TSV of the worst row of each layer, for the run record")
    args = parser.parse_args()
    signoff_dir = Path(args.signoff_dir)

    layers, routing, cut_between, limits = read_limits(Path(args.tech_lef))
    report_path = signoff_dir / "report.json"
    try:
        power_mw = float(json.loads(report_path.read_text())["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop(f"cannot read power_mw from {report_path}: {error!r}")
    if not math.isfinite(power_mw) or power_mw <= 0:
        stop(f"{report_path} gives a workload power of {power_mw} mW")
    dbu, metal, vias, via_cuts = read_shapes(Path(args.shapes), signoff_dir / "layout" / "final.odb")

    table = []
    total_rows = 0
    for net in NETS:
        path = signoff_dir / "ir" / f"{net}.current.csv"
        rows = read_rows(path, dbu, routing, cut_between)
        total_rows += len(rows)
        worst, checked = check_net(net, rows, dbu, metal, vias, via_cuts, cut_between, limits, path)
        for layer, (ratio, current, size, place, number) in worst.items():
            table.append((layer, net, checked[layer], current, size, limits[layer], ratio, place, f"{path.name}:{number}"))

    table.sort(key=lambda row: (layers.index(row[0]), row[1]))

    print(f"{'Layer':10} {'Net':4} {'Rows':>8} {'Current mA':>11} {'Width or cuts':>14} {'Limit':>7} "
          f"{'Ratio':>7}  Place (um)")
    for layer, net, count, current, size, limit, ratio, place, line in table:
        unit = "mA/um" if "um" in size else "mA/cut"
        print(f"{layer:10} {net:4} {count:8d} {current * 1e3:11.4f} {size:>14} {limit:5g} {unit:6} {ratio:7.4f}  "
              f"({place[0]:.3f}, {place[1]:.3f}) {line}")

    first = max(table, key=lambda row: row[6])
    if args.table:
        with open(args.table, "w", newline="") as output:
            writer = csv.writer(output, delimiter="\t", lineterminator="\n")
            writer.writerow(["# signoff_dir", str(signoff_dir)])
            writer.writerow(["# tech_lef", args.tech_lef])
            writer.writerow(["# power_mw", f"{power_mw:.3f}"])
            writer.writerow(["# rows", total_rows])
            writer.writerow(["layer", "net", "rows", "current_ma", "width_or_cuts", "limit", "unit", "ratio",
                             "x_um", "y_um", "row"])
            for layer, net, count, current, size, limit, ratio, place, line in table:
                writer.writerow([layer, net, count, f"{current * 1e3:.4f}", size, f"{limit:g}",
                                 "mA/um" if "um" in size else "mA/cut", f"{ratio:.4f}",
                                 f"{place[0]:.3f}", f"{place[1]:.3f}", line])

    over = [row for row in table if row[6] > 1.0]
    if over:
        for layer, net, count, current, size, limit, ratio, place, line in sorted(over, key=lambda row: -row[6]):
            print(f"CURRENT DENSITY FAIL: {net} on {layer} at ({place[0]:.3f}, {place[1]:.3f}) carries "
                  f"{current * 1e3:.4f} mA through {size}, {ratio:.2f} times its limit of {limit:g} ({line})")
        sys.exit(1)
    print(f"CURRENT DENSITY PASS: {total_rows} rows of {', '.join(NETS)}, worst {first[6]:.4f} of the limit on "
          f"{first[0]} ({first[1]}); the first limit is reached at {power_mw / first[6]:.1f} mW of workload "
          f"power, against {power_mw:.3f} mW in this run")


if __name__ == "__main__":
    main()
