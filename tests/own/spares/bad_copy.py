"""Write a copy of a routed DEF with one fault in its spare cells, for the check to fail on."""

import argparse
import math
import re
import sys

from check_spares import cell_box, spare_group
from layout import read_def, read_lef_masters


def box_distance(box, other):
    dx = max(0, other[0] - box[2], box[0] - other[2])
    dy = max(0, other[1] - box[3], box[1] - other[3])
    return math.hypot(dx, dy)


def isolated_group(design, masters):
    """The group whose nearest other group lies farthest away."""
    boxes = {}
    for name, component in design.components.items():
        group = spare_group(name)
        if group is None:
            continue
        box = cell_box(component, masters, design.dbu)
        if group in boxes:
            old = boxes[group]
            box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        boxes[group] = box
    best = None
    for group, box in boxes.items():
        nearest = min(box_distance(box, other) for key, other in boxes.items() if key != group)
        if best is None or nearest > best[1]:
            best = (group, nearest)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["drop_group", "move_cell", "design_net"])
    parser.add_argument("routed_def")
    parser.add_argument("bad_def")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    design = read_def(args.routed_def)
    spares = sorted(name for name in design.components if spare_group(name))
    if not spares:
        print(f"bad copy: no spare cells in {args.routed_def}")
        return 1

    drop_components = set()
    drop_nets = set()
    move = {}
    unhook = None
    hook_net = None
    if args.fault == "drop_group":
        masters = read_lef_masters(args.lef)
        group, nearest = isolated_group(design, masters)
        if nearest / design.dbu <= 100.0:
            print(f"bad copy: every group has a neighbour within 100 um, so dropping one breaks no rule")
            return 1
        drop_components = {name for name in spares if spare_group(name) == group}
        drop_nets = {net for net, connections in design.nets.items()
                     if connections and all(spare_group(instance) == group for instance, pin in connections)}
        print(f"bad copy: group {group} dropped, {nearest / design.dbu:.1f} um from its nearest neighbour")
    elif args.fault == "move_cell":
        name = spares[0]
        master, status, x, y, orient = design.components[name]
        step = design.rows[0][5]
        move[name] = x - step
        print(f"bad copy: {name} moved one site west")
    else:
        for net, connections in sorted(design.nets.items()):
            if net.startswith("spare_") and unhook is None:
                for instance, pin in connections:
                    if not instance.startswith(f"spare_{spare_group(instance)}_tie"):
                        unhook = (net, instance, pin)
                        break
            if not net.startswith("spare_") and net not in ("VDD", "VSS") and hook_net is None and len(connections) > 1:
                hook_net = net
        print(f"bad copy: {unhook[1]}/{unhook[2]} moved from {unhook[0]} to {hook_net}")

    with open(args.routed_def) as source, open(args.bad_def, "w") as target:
        section = None
        statement = []
        for line in source:
            if re.match(r"^(COMPONENTS|NETS) \d+ ;$", line):
                section = line.split()[0]
                count = int(line.split()[1])
                count -= len(drop_components) if section == "COMPONENTS" else len(drop_nets)
                target.write(f"{section} {count} ;\n")
                continue
            if line.startswith("END "):
                section = None
            if section == "COMPONENTS":
                name = line.split()[1]
                if name in drop_components:
                    continue
                if name in move:
                    line = re.sub(r"\( (-?\d+) (-?\d+) \)", lambda match: f"( {move[name]} {match.group(2)} )", line, count=1)
            elif section == "NETS":
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                name = statement[0].split()[1]
                lines, statement = statement, []
                if name in drop_nets:
                    continue
                if unhook and name == unhook[0]:
                    lines = [text.replace(f"( {unhook[1]} {unhook[2]} )", "") for text in lines]
                if unhook and name == hook_net:
                    lines[0] = lines[0].replace(f"- {name} ", f"- {name} ( {unhook[1]} {unhook[2]} ) ", 1)
                target.write("".join(lines))
                continue
            target.write(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
