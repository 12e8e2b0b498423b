"""Read the parts of a DEF and of the LEF files that the spare-cell check needs."""

import os
import re


class LayoutError(Exception):
    pass


COMPONENT = re.compile(
    r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)?"
    r"(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)|( \+ UNPLACED)?)\s*;$"
)
ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;$")
BLOCKAGE = re.compile(
    r"^\s*- PLACEMENT(?: \+ (SOFT)| \+ PARTIAL ([0-9.]+))? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$"
)
LAYER_BLOCKAGE = re.compile(r"^\s*- LAYER \S+ RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ;$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_KEYWORDS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY"}


class Design:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.blockages = []
        self.nets = {}


def read_def(path):
    """Rows, components, placement blockages and net connections of a DEF."""
    if not os.path.isfile(path):
        raise LayoutError(f"{path}: no such file")
    design = Design()
    section = None
    expected = {}
    statement = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            where = f"{path}:{number}"
            if section == "NETS":
                if text == "END NETS":
                    if statement:
                        raise LayoutError(f"{where}: net statement not closed")
                    section = None
                    continue
                stripped = text.strip()
                if not statement:
                    if not stripped.startswith("- "):
                        raise LayoutError(f"{where}: cannot parse net line: {stripped[:80]}")
                elif not (stripped.startswith("(") or stripped.startswith("+") or stripped.startswith("NEW ")):
                    raise LayoutError(f"{where}: cannot parse net line: {stripped[:80]}")
                statement.append(stripped)
                if stripped.endswith(";"):
                    add_net(design, " ".join(statement), where)
                    statement = []
                continue
            if section == "COMPONENTS":
                if text == "END COMPONENTS":
                    section = None
                    continue
                match = COMPONENT.match(text)
                if match is None:
                    raise LayoutError(f"{where}: cannot parse component: {text.strip()[:80]}")
                name, master, status, x, y, orient, unplaced = match.groups()
                if name in design.components:
                    raise LayoutError(f"{where}: component {name} given twice")
                if status is None:
                    design.components[name] = (master, "UNPLACED", None, None, None)
                else:
                    design.components[name] = (master, status, int(x), int(y), orient)
                continue
            if section == "BLOCKAGES":
                if text == "END BLOCKAGES":
                    section = None
                    continue
                match = BLOCKAGE.match(text)
                if match:
                    soft, partial, x0, y0, x1, y1 = match.groups()
                    kind = "soft" if soft else ("partial" if partial else "hard")
                    design.blockages.append((kind, int(x0), int(y0), int(x1), int(y1)))
                elif not LAYER_BLOCKAGE.match(text):
                    raise LayoutError(f"{where}: cannot parse blockage: {text.strip()[:80]}")
                continue
            if section is not None:
                if text == f"END {section}":
                    section = None
                continue
            if text.startswith("UNITS DISTANCE MICRONS"):
                match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                if match is None:
                    raise LayoutError(f"{where}: cannot parse units: {text}")
                design.dbu = int(match.group(1))
            elif text.startswith("DIEAREA"):
                match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
                if match is None:
                    raise LayoutError(f"{where}: cannot parse die area: {text}")
                design.die = tuple(int(value) for value in match.groups())
            elif text.startswith("ROW "):
                match = ROW.match(text)
                if match is None:
                    raise LayoutError(f"{where}: cannot parse row: {text}")
                name, site, x, y, orient, count, step = match.groups()
                design.rows.append((site, int(x), int(y), orient, int(count), int(step)))
            elif text == "END DESIGN":
                ended = True
            else:
                match = re.fullmatch(r"(COMPONENTS|BLOCKAGES|NETS|PINS|SPECIALNETS|VIAS|NONDEFAULTRULES|REGIONS|GROUPS) (\d+) ;", text)
                if match:
                    section = match.group(1)
                    expected[section] = int(match.group(2))
                elif not re.fullmatch(
                    r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|TRACKS|GCELLGRID) .*;", text
                ) and text.strip():
                    raise LayoutError(f"{where}: cannot parse line: {text[:80]}")
    if section is not None:
        raise LayoutError(f"{path}: section {section} has no end")
    if not ended:
        raise LayoutError(f"{path}: no END DESIGN")
    if design.dbu is None or design.die is None or not design.rows:
        raise LayoutError(f"{path}: units, die area or rows missing")
    for section, found in (("COMPONENTS", len(design.components)), ("NETS", len(design.nets))):
        if expected.get(section) != found:
            raise LayoutError(f"{path}: {section} gives {expected.get(section)} entries, {found} read")
    return design


def add_net(design, text, where):
    match = re.match(r"- (\S+)(.*);$", text)
    if match is None:
        raise LayoutError(f"{where}: cannot parse net: {text[:80]}")
    name, rest = match.groups()
    connections_text, plus, properties = rest.partition(" + ")
    keywords = re.findall(r"(?:^|\s)\+ (\w+)", plus + properties)
    for keyword in keywords:
        if keyword not in NET_KEYWORDS:
            raise LayoutError(f"{where}: net {name} has an unknown part + {keyword}")
    connections = CONNECTION.findall(connections_text)
    if CONNECTION.sub("", connections_text).strip():
        raise LayoutError(f"{where}: cannot parse connections of net {name}")
    if name in design.nets:
        raise LayoutError(f"{where}: net {name} given twice")
    design.nets[name] = connections


def read_lef_masters(paths):
    """Size and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"{path}: no such file")
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": None, "pins": {}, "use": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif pin is not None and words[0] == "DIRECTION":
                    master["pins"][pin] = words[1]
                elif pin is not None and words[0] == "USE":
                    master["use"][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_settings(path, names):
    """Numbers set in a Tcl settings file."""
    if not os.path.isfile(path):
        raise LayoutError(f"{path}: no such file")
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) ([0-9.]+)\s*(?:;#.*)?$", line.strip())
            if match and match.group(1) in names:
                values[match.group(1)] = float(match.group(2))
    missing = [name for name in names if name not in values]
    if missing:
        raise LayoutError(f"{path}: no value for {', '.join(missing)}")
    return values
