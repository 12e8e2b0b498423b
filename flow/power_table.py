import argparse
import glob
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import textwrap

import pandas as pd

repo_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
tcl_script = "flow/power_table.tcl"
tolerance = 0.001
listed_group_mw = 0.1
power_columns = ["internal_w", "switching_w", "leakage_w", "total_w"]
classes = ["flops", "clock gates", "clock tree", "other logic", "SRAM macros"]
report_parts = {
    "flops": "sequential_power_mw",
    "clock": "clock_power_mw",
    "other logic": "combinational_power_mw",
    "SRAM macros": "macro_power_mw",
}


def fail(message):
    sys.exit(f"power_table: {message}")


def close(value, reference):
    return abs(value - reference) <= tolerance * abs(reference) + 1e-12


# ARGUMENTS
parser = argparse.ArgumentParser(description="Power by unit and register group from a sign-off output folder.")
parser.add_argument("signoff_dir", help="sign-off output folder, such as build/signoff/full")
parser.add_argument("--run", required=True, help="name of the sign-off run, such as r11")
parser.add_argument("--commit", required=True, help="commit that the run was built from")
parser.add_argument("--instances", help="default SIGNOFF_DIR/power/instances.tsv")
parser.add_argument("--activity", help="default SIGNOFF_DIR/activity/activity.tcl")
parser.add_argument("--report", help="default SIGNOFF_DIR/report.json")
parser.add_argument("--layout", help="final.odb or DEF, default SIGNOFF_DIR/layout/final.odb")
parser.add_argument("--spef", help="default SIGNOFF_DIR/parasitics/typ_1p20V_25C.spef")
parser.add_argument("--macro-libs", nargs="*", help="SRAM Liberty that the sign-off read power with, "
                    "default SIGNOFF_DIR/power/macro*.lib, else the kit's typical models")
parser.add_argument("--work", help="folder for the openroad session's files, default FLOW_BUILD/power_table")
parser.add_argument("--output", help="default runs/power_RUN.rst")
args = parser.parse_args()

if not re.fullmatch(r"[A-Za-z0-9._-]+", args.run):
    fail(f"run name {args.run!r} holds characters other than letters, digits, '.', '_' and '-'")
if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
    fail(f"commit {args.commit!r} is not an abbreviated or full git hash")

signoff_dir = args.signoff_dir.rstrip("/")
inputs = {
    "instances": args.instances or f"{signoff_dir}/power/instances.tsv",
    "activity": args.activity or f"{signoff_dir}/activity/activity.tcl",
    "report": args.report or f"{signoff_dir}/report.json",
    "layout": args.layout or f"{signoff_dir}/layout/final.odb",
    "spef": args.spef or f"{signoff_dir}/parasitics/typ_1p20V_25C.spef",
}
for role, path in inputs.items():
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{role} file {path} is missing or empty")
macro_libs = args.macro_libs if args.macro_libs is not None else sorted(glob.glob(f"{signoff_dir}/power/macro*.lib"))
for path in macro_libs:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"SRAM Liberty {path} is missing or empty")
output_file = args.output or f"runs/power_{args.run}.rst"
work_dir = os.path.abspath(args.work or os.path.join(os.environ.get("FLOW_BUILD", "build/flow"), "power_table"))
os.makedirs(work_dir, exist_ok=True)

# SIGN-OFF REPORT
try:
    with open(inputs["report"]) as handle:
        figures = json.load(handle)["figures"]
    signoff_mw = {key: float(figures[key]) for key in ["power_mw", "pad_power_mw", *report_parts.values()]}
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read the power figures of {inputs['report']}: {error!r}")
if any(not math.isfinite(value) for value in signoff_mw.values()):
    fail(f"{inputs['report']} has a power figure that is not a number")

# INSTANCE POWER
try:
    instances = pd.read_csv(inputs["instances"], sep="\t", dtype=str, keep_default_na=False, on_bad_lines="error")
except (OSError, ValueError, pd.errors.ParserError) as error:
    fail(f"cannot read {inputs['instances']}: {error}")
if list(instances.columns) != ["instance", "cell"] + power_columns:
    fail(f"{inputs['instances']} does not begin with the header instance, cell, {', '.join(power_columns)}")
if len(instances) == 0:
    fail(f"{inputs['instances']} has no rows")
for column in power_columns:
    numbers = pd.to_numeric(instances[column], errors="coerce")
    bad = numbers.isna() | ~numbers.map(math.isfinite)
    if bad.any():
        row = bad.idxmax()
        fail(f"{inputs['instances']} line {row + 2} has {column} {instances[column][row]!r}, not a number")
    instances[column] = numbers
if (instances["instance"] == "").any() or (instances["cell"] == "").any():
    fail(f"{inputs['instances']} has a row without an instance or cell name")
if instances["instance"].duplicated().any():
    fail(f"{inputs['instances']} lists {instances['instance'][instances['instance'].duplicated()].iloc[0]} twice")
parts_sum = instances[["internal_w", "switching_w", "leakage_w"]].sum(axis=1)
bad = (parts_sum - instances["total_w"]).abs() > 1e-6 * instances["total_w"].abs() + 1e-15
if bad.any():
    row = bad.idxmax()
    fail(f"{inputs['instances']} line {row + 2}: internal, switching and leakage do not add up to the total")
instances = instances.set_index("instance")
total_mw = instances["total_w"].sum() * 1e3
if not close(total_mw, signoff_mw["power_mw"]):
    fail(f"instance power adds up to {total_mw:.3f} mW, the sign-off report has {signoff_mw['power_mw']:.3f} mW")

# PIN ACTIVITY
# Each pin has one line, set "::so::activity(NAME)" {RATE DUTY}, with the
# name escaped for double quotes and its hierarchy separated by dots. The
# lines that apply the values are skipped.
pin_line = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}')
activity = {}
try:
    with open(inputs["activity"]) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = pin_line.fullmatch(line)
            if not match:
                fail(f"{inputs['activity']} line {number} cannot be parsed: {line[:120]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                rate = float(match.group(2))
                duty = float(match.group(3))
            except ValueError:
                fail(f"{inputs['activity']} line {number} has a rate or duty that is not a number: {line[:120]}")
            if not math.isfinite(rate) or rate < 0.0 or not 0.0 <= duty <= 1.0:
                fail(f"{inputs['activity']} line {number} has rate {rate} and duty {duty}")
            if name in activity:
                fail(f"{inputs['activity']} line {number} gives {name} a second time")
            activity[name] = (rate, duty)
except (OSError, UnicodeDecodeError) as error:
    fail(f"cannot read {inputs['activity']}: {error}")
if not activity:
    fail(f"{inputs['activity']} has no pin activity")

pins_of = {}
ports = {}
for name, values in activity.items():
    instance, dot, pin = name.rpartition(".")
    if dot:
        pins_of.setdefault(instance, {})[pin] = values
    else:
        ports[name] = values
if "clk_core" not in ports:
    fail(f"{inputs['activity']} has no activity for the clk_core port")
core_rate = ports["clk_core"][0]
if core_rate <= 0.0:
    fail("the clk_core port does not toggle in the run")

# Every cell with power in the table must have the activity of its pins.
powered = instances.index[instances["total_w"] != 0.0]
lacking = [name for name in powered if name not in pins_of and instances["leakage_w"][name] != instances["total_w"][name]]
if lacking:
    fail(f"{len(lacking)} instances with dynamic power have no pin activity, first {lacking[0]}")

pin_file = os.path.join(work_dir, "pin_activity.tsv")
with open(pin_file, "w") as handle:
    for instance, pins in pins_of.items():
        for pin, (rate, duty) in pins.items():
            handle.write(f"{instance}/{pin}\t{rate!r}\t{duty!r}\n")

# OPENROAD SESSION
# Reused while the script, the layout, the parasitics and the activity are
# unchanged, because it takes several minutes.
stamp = hashlib.sha256()
for script in [tcl_script, "flow/settings.tcl", "flow/corners.tcl"]:
    with open(os.path.join(repo_dir, script), "rb") as handle:
        stamp.update(handle.read())
for path in [inputs["layout"], inputs["spef"], inputs["activity"]] + macro_libs:
    status = os.stat(path)
    stamp.update(f"{os.path.abspath(path)} {status.st_size} {status.st_mtime_ns}\n".encode())
stamp = stamp.hexdigest()
stamp_file = os.path.join(work_dir, "session.sha256")
session_files = ["cells.tsv", "clock_tree.tsv", "reset_tree.tsv", "clock_pins.tsv"]
reuse = os.path.isfile(stamp_file) and open(stamp_file).read().strip() == stamp \
    and all(os.path.isfile(os.path.join(work_dir, name)) for name in session_files)
if not reuse:
    if os.path.exists(stamp_file):
        os.remove(stamp_file)
    environment = dict(os.environ)
    environment.setdefault("FLOW_BUILD", "build/flow")
    environment.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2"))
    environment.setdefault("SRAM_DIR", os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram"))
    environment.update({
        "POWER_WORK": work_dir,
        "POWER_LAYOUT": os.path.abspath(inputs["layout"]),
        "POWER_SPEF": os.path.abspath(inputs["spef"]),
        "POWER_PIN_ACTIVITY": pin_file,
        "POWER_MACRO_LIBS": " ".join(os.path.abspath(path) for path in macro_libs),
    })
    log_file = os.path.join(work_dir, "power_table.log")
    print(f"power_table: openroad session, log in {log_file}", flush=True)
    with open(log_file, "w") as log:
        result = subprocess.run(["openroad", "-threads", "2", "-no_init", "-no_splash", "-exit", tcl_script],
                                cwd=repo_dir, env=environment, stdout=log, stderr=subprocess.STDOUT)
    with open(log_file) as log:
        log_text = log.read()
    if result.returncode != 0 or "power table: done" not in log_text:
        fail(f"the openroad session failed (exit {result.returncode}):\n" + "\n".join(log_text.splitlines()[-15:]))
    with open(stamp_file, "w") as handle:
        handle.write(stamp + "\n")


def read_session(name, numbers=()):
    path = os.path.join(work_dir, name)
    try:
        table = pd.read_csv(path, sep="\t", dtype=str, keep_default_na=False, on_bad_lines="error")
        for column in numbers:
            table[column] = pd.to_numeric(table[column], errors="raise")
    except (OSError, ValueError, KeyError, pd.errors.ParserError) as error:
        fail(f"cannot read {path}: {error}")
    return table


power_parts = ["internal_w", "switching_w", "leakage_w"]
cells = read_session("cells.tsv", power_parts).set_index("instance")
cells["total_w"] = cells[power_parts].sum(axis=1)
tree = read_session("clock_tree.tsv")
reset_cells = set(read_session("reset_tree.tsv")["instance"])
clock_pins = read_session("clock_pins.tsv", power_parts).set_index("instance")

# LAYOUT AGAINST THE TABLE
only_layout = cells.index.difference(instances.index)
only_table = instances.index.difference(cells.index)
if len(only_layout) or len(only_table):
    fail(f"{len(only_layout)} instances of the layout are not in the power table and "
         f"{len(only_table)} of the table are not in the layout, such as "
         f"{(list(only_layout) + list(only_table))[0]}")
unknown = [name for name in pins_of if name not in cells.index]
if unknown:
    fail(f"the activity names pins of {len(unknown)} instances that the layout does not have, such as {unknown[0]}")
mismatched = (cells["cell"] != instances["cell"].reindex(cells.index))
if mismatched.any():
    fail(f"{mismatched.idxmax()} is a {cells['cell'][mismatched.idxmax()]} in the layout and "
         f"a {instances['cell'][mismatched.idxmax()]} in the power table")
cells["signoff_w"] = instances["total_w"].reindex(cells.index)

# CLASSES AND UNITS
tree_cells = tree[tree["role"] == "cell"].set_index("instance")
sinks = tree[tree["role"] == "sink"]


def cell_class(row):
    if row.kind == "register":
        return "flops"
    if row.kind == "clock_gate":
        return "clock gates"
    if row.kind == "memory":
        return "SRAM macros"
    if row.Index in tree_cells.index:
        return "clock tree"
    return "other logic"


def unit_of(row):
    if row.klass == "clock tree":
        return "clock tree"
    if row.Index in reset_cells:
        return "reset tree"
    if "." not in row.Index:
        return "top level"
    return row.Index.split(".", 1)[0]


cells["klass"] = [cell_class(row) for row in cells.itertuples()]
cells["unit"] = [unit_of(row) for row in cells.itertuples()]
stray_gates = cells.index[(cells["kind"] == "clock_gate") & ~cells.index.isin(tree_cells.index)]
if len(stray_gates):
    fail(f"clock gate {stray_gates[0]} is on no clock tree")
other_tree = tree_cells.index[~cells["kind"].reindex(tree_cells.index).isin(["buffer", "inverter", "clock_gate"])]

class_mw = cells.groupby("klass")["signoff_w"].sum().reindex(classes, fill_value=0.0) * 1e3
table_parts = {
    "flops": class_mw["flops"],
    "clock": class_mw["clock gates"] + class_mw["clock tree"],
    "other logic": class_mw["other logic"],
    "SRAM macros": class_mw["SRAM macros"],
}
for part, key in report_parts.items():
    if not close(table_parts[part], signoff_mw[key]):
        fail(f"{part} add up to {table_parts[part]:.3f} mW, the sign-off report's {key} is {signoff_mw[key]:.3f}")
if signoff_mw["pad_power_mw"] != 0.0:
    fail(f"the sign-off report has {signoff_mw['pad_power_mw']} mW of pads, which the table has no class for")

# RECOMPUTED POWER
# The openroad session must reproduce the sign-off's power before its clock
# pin figures are taken.
recomputed_mw = cells["total_w"].sum() * 1e3
if not close(recomputed_mw, total_mw):
    fail(f"the openroad session gives {recomputed_mw:.3f} mW, the sign-off {total_mw:.3f} mW")
recomputed_class = cells.groupby("klass")["total_w"].sum() * 1e3
for klass in classes:
    if not close(recomputed_class.get(klass, 0.0), class_mw[klass]):
        fail(f"the openroad session gives {recomputed_class.get(klass, 0.0):.3f} mW of {klass}, "
             f"the sign-off {class_mw[klass]:.3f} mW")
difference_w = (cells["total_w"] - cells["signoff_w"]).abs()
largest_difference = difference_w.idxmax()

# REGISTER GROUPS
# The spare flops hold their clock pins tied low and belong to no register
# group; their leakage stays in the class sums above.
spare_flop = cells.index.str.match(r"spare_g[0-9]+_flop_[0-9]+$")
flops = cells[(cells["klass"] == "flops") & ~spare_flop].copy()
flops["group"] = [re.sub(r"(\[[0-9]+\])+$", "", re.sub(r"\$_[A-Za-z0-9_]*$", "", name)) for name in flops.index]

clock_sinks = sinks[sinks["clock_pin"] == "1"]
data_sinks = sinks[sinks["clock_pin"] != "1"]
if len(data_sinks):
    row = data_sinks.iloc[0]
    fail(f"a clock reaches {row['instance']}/{row['pin']}, which is not a clock pin")
flop_clock = clock_sinks[clock_sinks["instance"].isin(flops.index)].drop_duplicates("instance").set_index("instance")
unclocked = flops.index.difference(flop_clock.index)
if len(unclocked):
    fail(f"{len(unclocked)} flops are on no clock tree, such as {unclocked[0]}")
flops["clock"] = flop_clock["clock"].reindex(flops.index)


def pin_rate(instance, pin):
    values = pins_of.get(instance, {}).get(pin)
    if values is None:
        fail(f"{instance} has no activity on pin {pin}")
    return values[0]


flops["clocked"] = [pin_rate(name, flop_clock["pin"][name]) / core_rate for name in flops.index]
flops["changed"] = [pin_rate(name, "Q") / (core_rate / 2.0) for name in flops.index]
missing = flops.index.difference(clock_pins.index)
if len(missing):
    fail(f"the openroad session gives no clock-pin power for {len(missing)} flops, such as {missing[0]}")
flops["clock_pin_w"] = clock_pins["internal_w"].reindex(flops.index)
if (clock_pins["switching_w"].abs() > 1e-15).any():
    fail("switching power is left on a register output with its toggles removed")

# TREE POWER BY SINK
# Each tree cell's power is shared among the groups of the sinks below it in
# proportion to their number. SRAM clock pins are sinks of their own.
parent_of = dict(zip(tree_cells.index, tree_cells["parent"]))
group_of = dict(zip(flops.index, flops["group"]))
pairs = []
for sink in clock_sinks.itertuples():
    group = group_of.get(sink.instance, "SRAM macro clock pins")
    cell = sink.parent
    depth = 0
    while cell in parent_of:
        pairs.append((cell, group))
        cell = parent_of[cell]
        depth += 1
        if depth > 1000:
            fail(f"the clock tree above {sink.instance} has a loop")
shares = pd.DataFrame(pairs, columns=["cell", "group"]).groupby(["cell", "group"]).size().rename("sinks").reset_index()
shares["share"] = shares["sinks"] / shares.groupby("cell")["sinks"].transform("sum")
shares["tree_w"] = shares["share"] * cells["signoff_w"].reindex(shares["cell"]).to_numpy()
tree_by_group = shares.groupby("group")["tree_w"].sum()
bare_tree = tree_cells.index.difference(shares["cell"].unique())
bare_tree_mw = cells["signoff_w"].reindex(bare_tree).sum() * 1e3
tree_mw = table_parts["clock"]
if not close(tree_by_group.sum() * 1e3 + bare_tree_mw, tree_mw):
    fail(f"tree power shared among the sinks adds up to {tree_by_group.sum() * 1e3:.3f} mW, not {tree_mw:.3f} mW")

groups = flops.groupby("group").agg(
    clock=("clock", lambda values: "/".join(sorted(set(values)))),
    flops=("signoff_w", "size"),
    power_w=("signoff_w", "sum"),
    clock_pin_w=("clock_pin_w", "sum"),
    clocked=("clocked", "mean"),
    changed_max=("changed", "max"),
    changed_mean=("changed", "mean"),
)
groups["tree_w"] = tree_by_group.reindex(groups.index, fill_value=0.0)
groups = groups.sort_values("power_w", ascending=False)
listed = groups[groups["power_w"] * 1e3 > listed_group_mw]
rest = groups.drop(listed.index)
if not close(groups["power_w"].sum() * 1e3, class_mw["flops"]):
    fail(f"register groups add up to {groups['power_w'].sum() * 1e3:.3f} mW, the flops to {class_mw['flops']:.3f} mW")


# TEXT
def wrap(text):
    return textwrap.fill(text, width=78, break_long_words=False, break_on_hyphens=False)


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def mw(value_w):
    return f"{value_w * 1e3:.3f}"


def share(value):
    if value == 0.0:
        return "0"
    if value < 0.0005:
        return "<0.001"
    return f"{value:.3f}"


if macro_libs:
    liberty_text = "the kit's typical cells and the sign-off's own copies of the SRAM models"
else:
    liberty_text = "the kit's typical cells and SRAM models"
command = " ".join(["python3", "flow/power_table.py"] + sys.argv[1:])
lines = [f".. Generated by ``{command}`` from sign-off run {args.run} of commit {args.commit}. Not edited by hand.", ""]
title = f"Power of run {args.run} by unit and register group"
lines += [title, "=" * len(title), ""]
lines.append(wrap(
    f"The figures are the sign-off's power of every instance at the typical corner "
    f"(1.20 V, 25 C) on the workload test, {total_mw:.3f} mW in all, as the sign-off "
    f"wrote it in ``power/instances.tsv``. The activity of every pin comes from the "
    f"same workload (``activity/activity.tcl``), in which ``clk_core`` makes "
    f"{core_rate:.6g} transitions a second. Glitch power is left out, because the "
    f"activity comes from a simulation without cell delays. Power figures are in mW."))
lines.append("")

# Units
heading = "Units"
lines += [heading, "-" * len(heading), ""]
by_unit = cells.pivot_table(index="unit", columns="klass", values="signoff_w", aggfunc="sum", fill_value=0.0)
by_unit = by_unit.reindex(columns=classes, fill_value=0.0)
by_unit["total"] = by_unit.sum(axis=1)
by_unit["flop_count"] = cells[cells["klass"] == "flops"].groupby("unit").size()
by_unit["flop_count"] = by_unit["flop_count"].fillna(0).astype(int)
by_unit = by_unit.sort_values("total", ascending=False)
if not close(by_unit["total"].sum() * 1e3, total_mw):
    fail(f"units add up to {by_unit['total'].sum() * 1e3:.3f} mW, not {total_mw:.3f} mW")
top_cells = cells[(cells["unit"] == "top level") & (cells["signoff_w"] != 0.0)]
lines.append(wrap(
    "A unit is a top-level instance with every cell inside it. The clock tree "
    "holds the buffers and inverters that carry a clock, and the reset tree the "
    "buffers and inverters whose loads are all asynchronous reset or set pins. "
    "Clock gates stay in the unit that instantiates them. The top level holds the "
    f"{len(top_cells):,} other cells that the layout flow added outside the units, "
    "the port buffers and the timing repair's buffers, inverters and remapped gates."))
lines.append("")
unit_rows = []
for unit, row in by_unit.iterrows():
    name = unit if unit in ("clock tree", "reset tree", "top level") else f"``{unit}``"
    unit_rows.append([name, f"{int(row['flop_count']):,}"] + [mw(row[klass]) for klass in classes]
                     + [mw(row["total"]), f"{100.0 * row['total'] * 1e3 / total_mw:.1f}"])
unit_rows.append(["Total", f"{int(by_unit['flop_count'].sum()):,}"] + [mw(by_unit[klass].sum()) for klass in classes]
                 + [mw(by_unit["total"].sum()), "100.0"])
lines += simple_table(["Unit", "Flop count", "Flops", "Clock gates", "Clock tree", "Other logic", "SRAM macros",
                       "Total", "Share (%)"], unit_rows)
lines.append("")
if len(other_tree):
    lines.append(wrap(
        f"The clock tree class also holds {len(other_tree)} cells on a clock path that "
        f"are neither buffers, inverters nor clock gates, such as ``{other_tree[0]}``."))
    lines.append("")

lines.append(wrap(
    "The classes add up to the parts of the sign-off report as below, each within "
    f"{100 * tolerance:.1f}%, and the script stops when they do not."))
lines.append("")
part_rows = [
    ["Sequential", "flops", table_parts["flops"], signoff_mw["sequential_power_mw"]],
    ["Clock", "clock gates and clock tree", table_parts["clock"], signoff_mw["clock_power_mw"]],
    ["Combinational", "other logic", table_parts["other logic"], signoff_mw["combinational_power_mw"]],
    ["Macro", "SRAM macros", table_parts["SRAM macros"], signoff_mw["macro_power_mw"]],
    ["Total", "all", total_mw, signoff_mw["power_mw"]],
]
lines += simple_table(["Report part", "Classes", "Table", "Report"],
                      [[part, klass, f"{table:.3f}", f"{report:.3f}"] for part, klass, table, report in part_rows])
lines.append("")

# Register groups
heading = "Register groups"
lines += [heading, "-" * len(heading), ""]
lines.append(wrap(
    "Flops are grouped by their RTL register name, with the bit indexes and the "
    "synthesis suffix taken off and the generate-block names kept. The groups "
    f"with more than {listed_group_mw} mW of flop power are listed, largest first, "
    "and the others are summed in one row."))
lines.append("")
lines.append(wrap(
    "Clocked is the mean share of workload cycles in which a flop's clock pin gets "
    "an edge, the clock pin's transition rate over that of the ``clk_core`` port. "
    "Changed is the number of Q transitions per ``clk_core`` cycle, for the busiest "
    "bit (max) and as the mean over the bits. The busiest bit's figure is a lower "
    "bound for the share of cycles in which the register loads a new value. "
    "Registers on ``clk_reg`` (25 MHz) are measured in ``clk_core`` cycles too, so "
    f"they show at most {ports.get('clk_reg', (0.0, 0.0))[0] / core_rate:.3f}."))
lines.append("")
lines.append(wrap(
    "Clock pins is the part of the flops' power due to clock edges. It is "
    "recomputed in openroad (``flow/power_table.tcl``) with the same layout, "
    f"parasitics, pin activity and Liberty ({liberty_text}), after every register pin "
    "other than the clock has been given no transitions and its own duty, so "
    "that the clock pin's state-dependent energies are weighted as in the full "
    "reading. What remains is the internal power of the clock pin, and leakage "
    "is left out. Where a cell's clock pin has a table without a condition "
    "beside its state-dependent ones, as the scan flops of this library have, "
    "the timer adds that table at full weight to the others, so the figures "
    "hold both, as the sign-off's total does. Read with the full activity, the "
    "same session gives "
    f"{recomputed_mw:.3f} mW for the block against the sign-off's {total_mw:.3f} mW, "
    f"{recomputed_class['flops']:.3f} mW against {class_mw['flops']:.3f} mW for the "
    f"flops, and the largest difference on one instance is "
    f"{difference_w[largest_difference] * 1e9:.2f} nW (``{largest_difference}``)."))
lines.append("")
lines.append(wrap(
    "Tree is the power of the clock buffers, inverters and clock gates that feed "
    "the group. Each clock port is traced through every cell that is not a "
    "register down to the register and SRAM clock pins. The power of each tree "
    "cell is shared among the groups of the sinks below it in proportion to the "
    "number of sinks of each group."))
lines.append("")


def group_row(name, row):
    return [name, row["clock"], f"{row['flops']:,}", mw(row["power_w"]), mw(row["clock_pin_w"]), mw(row["tree_w"]),
            mw(row["power_w"] + row["tree_w"]), share(row["clocked"]), share(row["changed_max"]),
            share(row["changed_mean"])]


group_rows = [group_row(f"``{name}``", row) for name, row in listed.iterrows()]
if len(rest):
    clocks = sorted(set("/".join(rest["clock"]).split("/")))
    group_rows.append([f"{len(rest)} other groups", "/".join(clocks), f"{rest['flops'].sum():,}",
                       mw(rest["power_w"].sum()), mw(rest["clock_pin_w"].sum()), mw(rest["tree_w"].sum()),
                       mw(rest["power_w"].sum() + rest["tree_w"].sum()), "", "", ""])
sram_tree_w = tree_by_group.get("SRAM macro clock pins", 0.0)
sram_pins = int(clock_sinks["instance"].isin(cells.index[cells["klass"] == "SRAM macros"]).sum())
group_rows.append([f"{sram_pins} SRAM clock pins", "", "", "", "", mw(sram_tree_w), mw(sram_tree_w), "", "", ""])
if len(bare_tree):
    group_rows.append([f"{len(bare_tree)} tree cells without sinks", "", "", "", "", f"{bare_tree_mw:.3f}",
                       f"{bare_tree_mw:.3f}", "", "", ""])
group_rows.append(["Total", "", f"{groups['flops'].sum():,}", mw(groups["power_w"].sum()),
                   mw(groups["clock_pin_w"].sum()), f"{tree_mw:.3f}",
                   f"{groups['power_w'].sum() * 1e3 + tree_mw:.3f}", "", "", ""])
lines += simple_table(["Group", "Clock", "Flops", "Power", "Clock pins", "Tree", "With tree", "Clocked",
                       "Changed max", "Changed mean"], group_rows)

output_path = output_file if os.path.isabs(output_file) else os.path.join(repo_dir, output_file)
with open(output_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"power_table: wrote {output_file}: {total_mw:.3f} mW, {len(groups)} register groups, {len(listed)} listed")
