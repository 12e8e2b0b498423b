"""Check the spare-cell groups of the routed block against the spares stage."""

import argparse
import collections
import math
import os
import re
import sys

import numpy

from layout import LayoutError, read_def, read_lef_masters, read_settings

REACH_UM = 100.0
TIE_LOADS = 8
SHARE_PERCENT = (1.0, 3.0)
TIE_MASTER = "sg13g2_tielo"
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap|antenna|tap)\w*")
SPARE = re.compile(r"spare_(g\d+)_\w+")


def spare_group(name):
    match = SPARE.fullmatch(name)
    return match.group(1) if match else None


def cell_box(component, masters, dbu):
    master, status, x, y, orient = component
    width, height = masters[master]["size"]
    width = round(width * dbu)
    height = round(height * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_def")
    parser.add_argument("spares_def")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        masters = read_lef_masters(args.lef)
        settings = read_settings(args.settings, ["keepout_size", "macro_halo"])
        routed = read_def(args.routed_def)
        placed = read_def(args.spares_def)
    except LayoutError as error:
        print(f"SPARES FAIL: {error}")
        return 1

    failures = []

    def fail(text):
        failures.append(text)
        print(f"SPARES FAIL: {text}")

    dbu = routed.dbu
    for name, component in routed.components.items():
        if component[0] not in masters:
            fail(f"master {component[0]} of {name} is in no LEF file")
            return 1

    # SAME CELLS AS PLACED
    stage_spares = {name: value for name, value in placed.components.items() if spare_group(name)}
    routed_spares = {name: value for name, value in routed.components.items() if spare_group(name)}
    if not stage_spares:
        fail(f"no spare cells in {args.spares_def}")
        return 1
    for name, value in sorted(stage_spares.items()):
        if name not in routed_spares:
            fail(f"placement: {name} is missing from the routed block")
        elif routed_spares[name] != value:
            fail(f"placement: {name} is {' '.join(map(str, routed_spares[name]))} in the routed block, "
                 f"{' '.join(map(str, value))} after the spares stage")
        elif value[1] != "FIXED":
            fail(f"placement: {name} is {value[1]}, not FIXED")
    for name in sorted(set(routed_spares) - set(stage_spares)):
        fail(f"placement: {name} is in the routed block but not in the spares stage")
    if not routed_spares:
        fail(f"no spare cells in {args.routed_def}")
        return 1

    # TIES AND OPEN OUTPUTS
    pin_nets = {}
    for net, connections in routed.nets.items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net
    tie_nets = {}
    for name, (master, *rest) in routed_spares.items():
        if master != TIE_MASTER:
            continue
        net = pin_nets.get((name, "L_LO"))
        if net is None:
            fail(f"ties: {name} drives no net")
            continue
        tie_nets[net] = name
        if not net.startswith("spare_"):
            fail(f"ties: {name} drives {net}, whose name does not start with spare_")
    for net, tie in sorted(tie_nets.items()):
        loads = [(instance, pin) for instance, pin in routed.nets[net] if (instance, pin) != (tie, "L_LO")]
        if len(loads) > TIE_LOADS:
            fail(f"ties: {net} has {len(loads)} loads, more than {TIE_LOADS}")
        for instance, pin in loads:
            if spare_group(instance) != spare_group(tie):
                fail(f"ties: {net} of {tie} reaches {instance}/{pin} outside its group")
    for name, (master, *rest) in sorted(routed_spares.items()):
        for pin, direction in masters[master]["pins"].items():
            if masters[master]["use"].get(pin) in ("POWER", "GROUND"):
                continue
            net = pin_nets.get((name, pin))
            if direction == "INPUT":
                if net is None:
                    fail(f"ties: {name}/{pin} is not connected")
                elif net not in tie_nets or spare_group(tie_nets[net]) != spare_group(name):
                    fail(f"ties: {name}/{pin} is on {net}, not on a tie net of its group")
            elif master != TIE_MASTER and net is not None:
                fail(f"outputs: {name}/{pin} drives {net}")

    # CLOSED AREAS
    die = routed.die
    keepout = settings["keepout_size"] * dbu
    closed = [("keep-out", (die[2] - keepout, die[3] - keepout, die[2], die[3]))]
    halo = settings["macro_halo"] * dbu
    for name, component in routed.components.items():
        if masters[component[0]]["size"] and component[0].startswith("RM_"):
            box = cell_box(component, masters, dbu)
            closed.append((f"halo of {name}", (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    for kind, *box in routed.blockages:
        if kind != "soft":
            closed.append((f"{kind} blockage {box}", tuple(box)))
    boxes = {name: cell_box(value, masters, dbu) for name, value in routed_spares.items()}
    for name, box in sorted(boxes.items()):
        for label, area in closed:
            if overlaps(box, area):
                fail(f"areas: {name} lies in the {label}")

    # REACH
    # Distance from the centre of every row site to the nearest spare cell,
    # exact on the site grid.
    site_height = round(masters["sg13g2_inv_1"]["size"][1] * dbu)
    # Abutting cells of a row are joined into one box, which leaves every
    # distance as it is.
    joined = []
    for box in sorted(boxes.values(), key=lambda box: (box[1], box[3], box[0])):
        if joined and joined[-1][1] == box[1] and joined[-1][3] == box[3] and joined[-1][2] == box[0]:
            joined[-1] = (joined[-1][0], box[1], box[2], box[3])
        else:
            joined.append(box)
    cells = numpy.array(joined, dtype=float)
    worst = (0.0, (0.0, 0.0))
    sites = 0
    for site, x, y, orient, count, step in routed.rows:
        centre_y = y + site_height / 2
        dy = numpy.maximum(0.0, numpy.maximum(cells[:, 1] - centre_y, centre_y - cells[:, 3]))
        near = cells[dy < 2 * REACH_UM * dbu]
        near_dy = dy[dy < 2 * REACH_UM * dbu]
        xs = x + step / 2 + step * numpy.arange(count)
        sites += count
        if len(near) == 0:
            worst = (math.inf, (float(xs[0]), centre_y))
            continue
        distance = numpy.full(count, numpy.inf)
        for chunk in range(0, count, 2048):
            part = xs[chunk:chunk + 2048, None]
            dx = numpy.maximum(0.0, numpy.maximum(near[None, :, 0] - part, part - near[None, :, 2]))
            distance[chunk:chunk + 2048] = numpy.hypot(dx, near_dy[None, :]).min(axis=1)
        index = int(distance.argmax())
        if distance[index] > worst[0]:
            worst = (float(distance[index]), (float(xs[index]), centre_y))
    worst_um = worst[0] / dbu
    where = f"({worst[1][0] / dbu:.2f}, {worst[1][1] / dbu:.2f}) um"
    print(f"spares: worst site {worst_um:.2f} um from a group, at {where}, over {sites} row sites")
    if worst_um > REACH_UM:
        fail(f"reach: the row site at {where} lies {worst_um:.2f} um from the nearest spare cell, above {REACH_UM:.0f} um")

    # SHARE AND KINDS
    logic = [name for name, value in routed.components.items()
             if not NOT_LOGIC.fullmatch(value[0]) and not value[0].startswith("RM_")]
    share = 100.0 * len(routed_spares) / len(logic)
    groups = {spare_group(name) for name in routed_spares}
    print(f"spares: {len(groups)} groups, {len(routed_spares)} spare cells of {len(logic)} logic cells, {share:.2f}%")
    if not SHARE_PERCENT[0] <= share <= SHARE_PERCENT[1]:
        fail(f"share: {share:.2f}% of the logic cells are spares, outside {SHARE_PERCENT[0]:.0f} to {SHARE_PERCENT[1]:.0f}%")
    kinds = collections.Counter(value[0] for value in routed_spares.values())
    lines = [f"{'master':<20} {'cells':>6}"]
    lines += [f"{master:<20} {count:>6}" for master, count in sorted(kinds.items())]
    lines += [f"{'total':<20} {len(routed_spares):>6}",
              "",
              f"groups {len(groups)}",
              f"logic cells {len(logic)} (standard cells other than fill, decap, tap and antenna cells)",
              f"spare share {share:.2f}%",
              f"worst row site {worst_um:.2f} um from a spare cell, at {where}"]
    print("\n".join(lines))
    if args.report:
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if failures:
        print(f"SPARES FAIL: {len(failures)} findings")
        return 1
    print("SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
