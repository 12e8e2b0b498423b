#!/usr/bin/env python3
"""Hand-off views against the final layout: LEF outline and pins, and each corner's Liberty pins and arcs."""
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
VOLTAGES = {"slow": 1.08, "fast": 1.32}

failures = []


def fail(message):
    failures.append(message)


def def_ports(path):
    text = path.read_text()
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (die and units and pins):
        sys.exit(f"VIEWS FAIL: {path} has no DIEAREA, UNITS or PINS section")
    scale = int(units.group(1))
    ports = {}
    for name, direction, use in re.findall(r"^\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+) \+ USE (\w+)", pins.group(1), re.M):
        if use == "SIGNAL":
            ports[name] = direction.lower()
    return (int(die.group(1)) / scale, int(die.group(2)) / scale), ports


def lef_pins(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        sys.exit(f"VIEWS FAIL: {path} has no SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1(?=\s)", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        pins[name] = direction.group(1).lower() if direction else "none"
    return (float(size.group(1)), float(size.group(2))), pins


def liberty_pins(path):
    text = path.read_text()
    voltage = re.search(r"nom_voltage : ([\d.]+);", text)
    pins = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\) \{', text, re.M):
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        body = text[start:position]
        direction = re.search(r"direction : (\w+);", body)
        arcs = set(re.findall(r'related_pin : "([^"]+)";\s*timing_type : (\w+);', body))
        first_delay = re.search(r'cell_rise\(\w+\) \{\s*values\("([\d.]+)', body)
        pins[match.group(1)] = (direction.group(1) if direction else "none", arcs,
                                float(first_delay.group(1)) if first_delay else None)
    return (float(voltage.group(1)) if voltage else None), pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_views.py VIEWS_DIR FINAL_DEF")
    views = Path(sys.argv[1])
    die, ports = def_ports(Path(sys.argv[2]))
    if not ports:
        sys.exit("VIEWS FAIL: no signal port in the DEF")

    # LEF
    size, pins = lef_pins(views / "rainier_mei.lef")
    if abs(size[0] - die[0]) > 0.005 or abs(size[1] - die[1]) > 0.005:
        fail(f"LEF size {size} differs from the die {die}")
    for name in sorted(set(ports) ^ set(pins)):
        fail(f"LEF pin {name}: {'missing' if name in ports else 'not a port of the layout'}")
    for name in sorted(set(ports) & set(pins)):
        if ports[name] != pins[name]:
            fail(f"LEF pin {name} is {pins[name]}, the layout's port is {ports[name]}")

    # LIBERTY OF EACH CORNER
    delays = {}
    for corner, volts in VOLTAGES.items():
        voltage, lib = liberty_pins(views / f"rainier_mei_{corner}.lib")
        if voltage != volts:
            fail(f"{corner} Liberty is at {voltage} V, not {volts} V")
        for name in sorted(set(ports) ^ set(lib)):
            fail(f"{corner} Liberty pin {name}: {'missing' if name in ports else 'not a port of the layout'}")
        checked = 0
        delays[corner] = {name: delay for name, (_, _, delay) in lib.items() if delay is not None}
        for name, (direction, arcs, _) in sorted(lib.items()):
            if name in ports and direction != ports[name]:
                fail(f"{corner} Liberty pin {name} is {direction}, the layout's port is {ports[name]}")
            for pattern, kind, clock in CLOCKED:
                if not re.fullmatch(rf"(?:{pattern})(\[\d+\])?", name):
                    continue
                needed = {(clock, "setup_rising"), (clock, "hold_rising")} if kind == "input" else {(clock, "rising_edge")}
                for arc in sorted(needed - arcs):
                    fail(f"{corner} Liberty pin {name} has no {arc[1]} arc from {arc[0]}")
                checked += 1
        if checked == 0:
            fail(f"{corner} Liberty: no data port checked")

    # A fast view written with the slow corner loaded would carry slow
    # clock-to-output delays, so every output must be faster there.
    compared = set(delays["slow"]) & set(delays["fast"])
    if not compared:
        fail("no output delay to compare between the corners")
    for name in sorted(compared):
        if delays["fast"][name] >= delays["slow"][name]:
            fail(f"pin {name}: fast delay {delays['fast'][name]} ns is not below the slow {delays['slow'][name]} ns")

    if failures:
        for message in failures[:40]:
            print("VIEWS FAIL:", message)
        print(f"VIEWS FAIL: {len(failures)} problems")
        sys.exit(1)
    print(f"VIEWS PASS: {len(ports)} ports, LEF {size[0]} x {size[1]} um, Liberty at {sorted(VOLTAGES)}, "
          f"{len(compared)} delay arcs faster at the fast corner")


if __name__ == "__main__":
    main()
