"""Trace the scan chains of a netlist from each scan_in port to its scan_out port."""

import argparse
import re
import sys

CHAIN_COUNT = 8
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+")
INVERTER = re.compile(r"sg13g2_inv_\d+")
PORT = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text.replace(" ", "")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = re.search(r"\bmodule\s+rainier_mei\b(.*?)\bendmodule\b", text, re.S)
    if body is None:
        raise NetlistError(f"{path}: no module rainier_mei")

    cells = {}
    aliases = []
    statements = body.group(1).split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            continue
        if words[0] == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if match is None:
                raise NetlistError(f"cannot parse: {statement[:80]}")
            aliases.append((net_name(match.group(2)), net_name(match.group(1))))
            continue
        if words[0].startswith("(*"):
            raise NetlistError(f"attribute not handled: {statement[:80]}")
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if match is None:
            raise NetlistError(f"cannot parse: {statement[:80]}")
        cell, instance, ports = match.groups()
        pins = {pin: net_name(net) for pin, net in PORT.findall(ports)}
        if ports.strip() and not pins:
            raise NetlistError(f"no named ports: {statement[:80]}")
        cells[instance] = (cell, pins)
    return cells, aliases


def build_loads(cells, aliases):
    loads = {}
    for instance, (cell, pins) in cells.items():
        if SCAN_FLOP.fullmatch(cell):
            loads.setdefault(pins.get("SCD"), []).append(("scan", instance))
        # A buffer or inverter whose output is open, as the spare cells' are,
        # drives nothing.
        elif BUFFER.fullmatch(cell) and "X" in pins:
            loads.setdefault(pins.get("A"), []).append(("buffer", pins["X"]))
        elif INVERTER.fullmatch(cell) and "Y" in pins:
            loads.setdefault(pins.get("A"), []).append(("inverter", pins["Y"]))
    for source, target in aliases:
        loads.setdefault(source, []).append(("buffer", target))
    return loads


def next_stops(loads, net, chain):
    # Walk buffers and inverters from one net to the scan inputs or the port they reach.
    stops = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == f"scan_out[{chain}]":
            stops.append(("port", current, inverted))
        for kind, target in loads.get(current, []):
            if kind == "scan":
                stops.append(("scan", target, inverted))
            else:
                pending.append((target, inverted ^ (kind == "inverter")))
    return stops


def trace(cells, loads, chain):
    flops = []
    inverted = False
    net = f"scan_in[{chain}]"
    while True:
        stops = next_stops(loads, net, chain)
        if len(stops) != 1:
            where = flops[-1] if flops else net
            names = ", ".join(stop[1] for stop in stops) or "nothing"
            raise NetlistError(f"chain {chain} after {where} ({len(flops)} flops) reaches {names}")
        kind, target, flipped = stops[0]
        inverted ^= flipped
        if kind == "port":
            return flops, inverted
        flops.append(target)
        net = cells[target][1]["Q"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True, help="file of chain lengths for the testbench")
    options = parser.parse_args()

    try:
        cells, aliases = read_netlist(options.netlist)
        loads = build_loads(cells, aliases)
        # Spare flops hold their clock, reset and scan pins low and belong on no chain.
        scan_flops = {name for name, (cell, _) in cells.items()
                      if SCAN_FLOP.fullmatch(cell) and not name.startswith("spare_")}
        if not scan_flops:
            raise NetlistError("no scan flops in the netlist")

        chained = set()
        lines = []
        for chain in range(CHAIN_COUNT):
            flops, inverted = trace(cells, loads, chain)
            if inverted:
                raise NetlistError(f"chain {chain} inverts, which the testbench does not expect")
            if chained.intersection(flops):
                raise NetlistError(f"chain {chain} shares flops with another chain")
            chained.update(flops)
            print(f"chain {chain}: {len(flops)} flops, first {flops[0]}, last {flops[-1]}")
            lines.append(f"+chain_length_{chain}={len(flops)}")

        missing = scan_flops - chained
        if missing:
            raise NetlistError(f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[0]}")
    except (NetlistError, KeyError, OSError) as error:
        print(f"CHAINS FAIL: {error}")
        return 1

    with open(options.plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"CHAINS PASS: {len(chained)} scan flops on {CHAIN_COUNT} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
