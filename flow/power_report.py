#!/usr/bin/env python3
"""Power by unit, register group and cell class, from the sign-off power check's instance table.

A report, not a check: it sums power/instances.tsv (instance, cell, internal, switching, leakage and total power
in watts) so that each step of the power work is measured. With --before it also gives the change against an
earlier table, unit by unit.

    power_report.py INSTANCES.tsv [--netlist FINAL.v] [--before OLD.tsv [--before-netlist OLD.v]] [--groups N]
                    [--limits LIMITS.toml] [-o REPORT.txt]

The table holds what the cells' views give. The sign-off configuration adds a fixed power to each SRAM macro
([power] macro_mw of the limits file) for the IR drop assumption; the report adds it too, so that its totals are
the sign-off figures power_mw, macro_power_mw and cell_power_mw, and it shows the two parts of the macros' power.

Cell classes:
  macro       the SRAM macros
  flop        flip-flops and latches that hold data
  clock gate  the latch-based clock gates (sdlclkp) and their leaf copies
  clock tree  clock buffers, inverters and delay cells, the clock multiplexers and scan clock buffer (clock buffer
              cells that repair or synthesis put on data nets count as logic)
  logic       every other cell with power
  physical    fill, decap, tap and antenna diode cells (no power of their own)

A unit is the first level of the instance name (u_detector, u_engine, ...). Registers keep their RTL names, but
synthesis names logic cells by number, so logic counts to "top", not to a unit. With --netlist, a logic cell counts
instead to the units of the registers, clock gates and macros that its output reaches through other logic, shared
evenly where it reaches several, and to "top" where it reaches only output ports. Clock gates count to the unit that
their RTL gate serves (u_detector_clock_gate goes to u_detector; a gate inside a unit stays there), and the
clock tree above the gates is a unit of its own, "clock tree". A register group is a register of the RTL: the
instance name with its bit indices and the synthesis suffix removed, one level up for arrays of entries.
"""

import argparse
import re
import sys
import tomllib
from collections import defaultdict

PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode|fakediode)")
MACRO = re.compile(r"^sky130_sram_")
GATE = re.compile(r"__sdlclkp|__dlclkp")
FLOP = re.compile(r"__(s?e?df|s?dl[a-z]*tp|dlx|dlr|sdf|edf|dfb|dfr|dfs|dfx)")
CLOCK = re.compile(r"__(clkbuf|clkinv|clkdlybuf|clkdlyinv)")
CLOCK_NAMES = re.compile(r"^(clock_|scan_clock_buffer|clkbuf_|clkinv_|delaybuf_)|clock_mux")
# Synthesis and timing repair also use clock buffer cells on data nets.
DATA_BUFFER = re.compile(r"^(rebuffer|load_slew|split|wire|max_length|hold|input|output)\d+$|^_\d+_$")


def cell_class(instance, cell):
    if MACRO.search(cell):
        return "macro"
    if PHYSICAL.search(cell):
        return "physical"
    if GATE.search(cell):
        return "clock gate"
    if FLOP.search(cell):
        return "flop"
    if CLOCK_NAMES.search(instance) or (CLOCK.search(cell) and not DATA_BUFFER.search(instance)):
        return "clock tree"
    return "logic"


def unit_of(instance, klass):
    head = instance.split(".", 1)[0]
    if klass == "clock tree" and "." not in instance:
        return "clock tree"
    head = re.sub(r"_clock_gate$", "", head)
    if "." not in instance and not head.startswith("u_"):
        return "top"
    return head


def register_group(instance):
    # u_detector.u_queue.entry_bin[12][3]$_DFFE_PP_ -> u_detector.u_queue.entry_bin
    name = instance.split("$", 1)[0]
    name = re.sub(r"(\[\d+\])+", "", name)
    name = re.sub(r"_(leaf_\d+)$", "", name)
    return name


def read(path):
    rows = []
    with open(path) as table:
        head = table.readline().rstrip("\n").split("\t")
        if head[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{path}: unexpected header {head}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: cannot read the line: {line!r}")
            instance, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                sys.exit(f"{path}:{number}: cannot read the figures: {line!r}")
            rows.append((instance, cell, internal, switching, leakage, total))
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def macro_adder(path):
    if not path:
        return {}
    with open(path, "rb") as limits:
        return dict(tomllib.load(limits).get("power", {}).get("macro_mw", {}))


def tree_part(instance):
    for pattern, part in ((r"^clock_trunk", "trunk"), (r"^clock_htree", "H-tree"), (r"^clock_tap_\d+$", "tap buffers"),
                          (r"^clock_tap_\d+_\d+$", "tap drivers"), (r"_delay$", "delay cells"),
                          (r"^clock_leaf", "leaf buffers"), (r"^clk(buf|inv)_", "lane trees"),
                          (r"u_lane_clock_mux", "lane clock multiplexers"),
                          (r"^scan_clock", "scan clock buffer")):
        if re.search(pattern, instance):
            return part
    return "other (clock multiplexers, " + instance.split(".")[0] + ")" if "." in instance else "other"


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "Z"}
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def logic_units(path, classes):
    """Units that each logic cell of a flat netlist feeds, from its output forward through logic."""
    with open(path) as netlist:
        text = netlist.read()
    drives = defaultdict(list)
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        name = name.lstrip("\\").strip()
        for pin, net in PIN.findall(pins):
            if net:
                (drives if pin in OUTPUT_PINS else loads)[net].append(name)
    fanout = defaultdict(set)
    for net, drivers in drives.items():
        for driver in drivers:
            fanout[driver].update(loads.get(net, []))
    if not fanout:
        sys.exit(f"{path}: no cell instances read")
    reach = {}

    def units_of(name, trail):
        if name in reach:
            return reach[name]
        klass = classes.get(name)
        if klass is not None and klass != "logic":
            reach[name] = {unit_of(name, klass)} if klass != "physical" else set()
            return reach[name]
        if name in trail:
            return set()
        trail.add(name)
        found = set()
        for load in fanout.get(name, ()):
            found |= units_of(load, trail)
        trail.discard(name)
        reach[name] = found
        return found

    sys.setrecursionlimit(200000)
    return {name: units_of(name, set()) or {"top"} for name, klass in classes.items() if klass == "logic"}


def summarize(rows, adder, netlist=None):
    tree = defaultdict(lambda: [0, 0.0])
    by_class = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    groups = defaultdict(lambda: [0, 0.0, ""])
    gates = defaultdict(lambda: [0, 0.0])
    total = 0.0
    extra = 0.0
    feeds = logic_units(netlist, {row[0]: cell_class(row[0], row[1]) for row in rows}) if netlist else {}
    for instance, cell, internal, switching, leakage, power in rows:
        klass = cell_class(instance, cell)
        if klass == "macro" and cell in adder:
            extra += adder[cell] * 1e-3
            power += adder[cell] * 1e-3
        total += power
        by_class[klass][0] += 1
        by_class[klass][1] += power
        shares = feeds.get(instance) or {unit_of(instance, klass)}
        for unit in shares:
            by_unit[unit][klass] += power / len(shares)
            by_unit[unit]["all"] += power / len(shares)
        if klass == "clock tree":
            part = tree[tree_part(instance)]
            part[0] += 1
            part[1] += power
        if klass == "flop":
            group = groups[register_group(instance)]
            group[0] += 1
            group[1] += power
        if klass == "clock gate":
            gate = gates[register_group(instance)]
            gate[0] += 1
            gate[1] += power
    return total, by_class, by_unit, groups, gates, extra, tree


def lane_path(by_unit, tree, before):
    def parts(units, branches):
        receivers = sum(branches[unit]["all"] for unit in branches if re.fullmatch(r"u_lane_rx\d", unit))
        return [tree_lane(units), receivers, branches["u_deskew"]["all"], branches["u_conditioner"]["all"]]

    def tree_lane(parts_of_tree):
        return sum(power for part, (_, power) in parts_of_tree.items()
                   if part in ("lane trees", "lane clock multiplexers"))

    now = parts(tree, by_unit)
    old = parts(before[6], before[2]) if before else [0.0] * 4
    labels = ("lane clock trees and clock multiplexers", "lane receivers (u_lane_rx0 to 3)", "deskew (u_deskew)",
              "conditioner (u_conditioner)")
    rows = list(zip(labels, now, old))
    rows.append(("sum", sum(now), sum(old)))
    return rows


def mw(watts):
    return f"{watts * 1e3:9.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--netlist", help="the final netlist, to count logic to the units that it feeds")
    parser.add_argument("--before", help="an earlier instances.tsv to compare against")
    parser.add_argument("--before-netlist", help="the netlist of the earlier table")
    parser.add_argument("--groups", type=int, default=40, help="register groups to list (default 40)")
    parser.add_argument("--limits", default="signoff/unbrx.limits.toml",
                        help="limits file whose [power] macro_mw is added to each macro ('' for none)")
    parser.add_argument("-o", "--output", help="write the report here as well")
    args = parser.parse_args()

    adder = macro_adder(args.limits)
    total, by_class, by_unit, groups, gates, extra, tree = summarize(read(args.table), adder, args.netlist)
    before = summarize(read(args.before), adder, args.before_netlist) if args.before else None
    lines = []
    out = lines.append

    macro = by_class["macro"][1]
    out(f"power report of {args.table}")
    if before:
        out(f"compared with {args.before}")
    out("")
    out("TOTALS (mW)" + ("                 now     before    change" if before else ""))
    for label, now, old in (("power_mw", total, before and before[0]),
                            ("macro_power_mw", macro, before and before[1]["macro"][1]),
                            ("  macros' views", macro - extra, before and before[1]["macro"][1] - before[5]),
                            ("  macro_mw added", extra, before and before[5]),
                            ("cell_power_mw", total - macro, before and before[0] - before[1]["macro"][1])):
        out(f"  {label:<20}{mw(now)}" + (f"  {mw(old)} {mw(now - old)}" if before else ""))
    out("")
    out("BY CELL CLASS (mW)")
    out(f"  {'class':<12}{'cells':>8}{'mW':>10}{'uW/cell':>10}" + ("  before mW   change" if before else ""))
    for klass in ("flop", "clock gate", "clock tree", "logic", "macro", "physical"):
        count, power = by_class[klass]
        line = f"  {klass:<12}{count:8d}{mw(power):>10}{(power / count * 1e6 if count else 0):10.2f}"
        if before:
            old = before[1][klass][1]
            line += f"  {mw(old)} {mw(power - old)}"
        out(line)
    out("")
    out("BY UNIT (mW)")
    columns = ("flop", "clock gate", "clock tree", "logic", "macro")
    out(f"  {'unit':<24}" + "".join(f"{name:>11}" for name in columns) + f"{'all':>10}"
        + ("  before    change" if before else ""))
    units = sorted(by_unit, key=lambda unit: -by_unit[unit]["all"])
    if before:
        units += sorted(unit for unit in before[2] if unit not in by_unit)
    for unit in units:
        row = by_unit.get(unit, {})
        line = f"  {unit:<24}" + "".join(f"{row.get(name, 0.0) * 1e3:11.3f}" for name in columns) \
            + f"{row.get('all', 0.0) * 1e3:10.3f}"
        if before:
            old = before[2].get(unit, {}).get("all", 0.0)
            line += f" {old * 1e3:9.3f} {(row.get('all', 0.0) - old) * 1e3:9.3f}"
        out(line)
    out("")
    out("CLOCK TREE by part")
    out(f"  {'part':<40}{'cells':>7}{'mW':>9}" + ("  before mW   change" if before else ""))
    for part, (count, power) in sorted(tree.items(), key=lambda item: -item[1][1]):
        line = f"  {part:<40}{count:7d}{mw(power)}"
        if before:
            old = before[6].get(part, [0, 0.0])[1]
            line += f"  {mw(old)} {mw(power - old)}"
        out(line)
    out("")
    out("LANE PATH (mW), the lane clock trees and the units that the lanes feed")
    out(f"  {'part':<40}{'mW':>9}" + ("  before mW   change" if before else ""))
    for label, now, old in lane_path(by_unit, tree, before):
        out(f"  {label:<40}{mw(now)}" + (f"  {mw(old)} {mw(now - old)}" if before else ""))
    out("")
    out(f"REGISTER GROUPS, the {args.groups} with the most power")
    out(f"  {'group':<56}{'flops':>7}{'mW':>9}{'uW/flop':>9}")
    for name, (count, power, _) in sorted(groups.items(), key=lambda item: -item[1][1])[:args.groups]:
        out(f"  {name:<56}{count:7d}{mw(power)}{power / count * 1e6:9.2f}")
    out("")
    out("CLOCK GATES of the RTL, with their leaf copies")
    out(f"  {'gate':<56}{'cells':>7}{'mW':>9}{'uW/cell':>9}")
    for name, (count, power) in sorted(gates.items(), key=lambda item: -item[1][1]):
        out(f"  {name:<56}{count:7d}{mw(power)}{power / count * 1e6:9.2f}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as report:
            report.write(text)


if __name__ == "__main__":
    main()
