#!/usr/bin/env python3
"""Power of a flow/power.tcl run split by unit, clock network and register group."""

import argparse
import collections
import csv
import gzip
import os
import re

CORE_HZ = 1.05e9
HCLK_HZ = 400e6
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
TREE_CELL = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SETTING = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_activity(path):
    rates = {}
    with open(path) as handle:
        for line in handle:
            match = SETTING.match(line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def read_def(path):
    """Cell of every component and the (component, pin) list of every signal net."""
    cells = {}
    nets = {}
    opener = gzip.open if path.endswith(".gz") else open
    section = None
    current = None
    with opener(path, "rt") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components" and line.startswith("    - "):
                words = line.split()
                cells[words[1].replace("\\", "")] = words[2]
            elif section == "nets":
                if line.startswith("    - "):
                    current = line.split()[1].replace("\\", "")
                    nets[current] = []
                if current is not None and "(" in line and "+ ROUTED" not in line and "NEW " not in line:
                    for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        nets[current].append((comp.replace("\\", ""), pin))
                if line.rstrip().endswith(";"):
                    current = None
    return cells, nets


def unit_of(name):
    return name.split("/")[0] if "/" in name else "(top level)"


def register_group(name):
    base = re.sub(r"\$_.*$", "", name)
    head, _, leaf = base.rpartition("/")
    leaf = re.sub(r"(\[\d+\])+", "", leaf)
    return f"{head}/{leaf}" if head else leaf


def clock_trace(cells, nets, pin_net, driver, register):
    """Walk from a register's CLK up through tree cells and clock gates to the root cell."""
    gated = False
    net = pin_net.get((register, "CLK"))
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            return gated, "port"
        cell = cells[source]
        if cell.startswith("ICG"):
            gated = True
            net = pin_net.get((source, "CLK"))
        elif TREE_CELL.match(cell):
            net = pin_net.get((source, "A"))
        else:
            return gated, source
    return gated, "loop"


def table(title, header, rows, out):
    out.append(title)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    out.append(line)
    out.append("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    out.append(line)
    for row in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    out.append(line)
    out.append("")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="output folder of flow/power.tcl")
    parser.add_argument("--def", dest="def_file", default="build/final/agusan_slrx.def")
    parser.add_argument("--activity", default="build/signoff/agusan_slrx/activity/activity.tcl")
    parser.add_argument("--scale", type=float, default=1.0, help="the run's clk_core activity scale")
    parser.add_argument("--macro-pj", type=float, default=1.345, help="fakeram clk energy per edge")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    instances = read_table(os.path.join(args.run, "instances.tsv"))
    clock_pins = {row["instance"]: float(row["clock_internal_w"])
                  for row in read_table(os.path.join(args.run, "registers.tsv"))}
    rates = read_activity(args.activity)
    cells, nets = read_def(args.def_file)

    pin_net = {}
    driver = {}
    for net, pins in nets.items():
        for comp, pin in pins:
            pin_net[(comp, pin)] = net
            if pin in OUTPUT_PINS and comp in cells:
                driver[net] = comp
    out = []

    # by unit; cells that synthesis or repair named at the top level take the unit they drive
    unit = {name: unit_of(name) for name in cells if "/" in name}
    group_of = {row["instance"]: row["group"] for row in instances}
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        source = driver.get(net)
        if source is not None:
            loads[source].extend(comp for comp, pin in pins if comp != source and comp in cells)
    for name in cells:
        if name not in unit and group_of.get(name) == "clock":
            unit[name] = "(clock tree)"
    for _ in range(40):
        changed = 0
        for name in cells:
            if name in unit or not loads.get(name):
                continue
            votes = collections.Counter(unit[load] for load in loads[name] if load in unit)
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for row in instances:
        total = float(row["total_w"])
        if total == 0.0:
            continue
        entry = units[unit.get(row["instance"], "(top level, no load)")]
        entry[0] += float(row["internal_w"]) + float(row["switching_w"])
        entry[1] += float(row["leakage_w"])
        entry[2] += total
        entry[3] += 1
    total_w = sum(entry[2] for entry in units.values())
    rows = [[name, count, mw(dynamic), mw(leakage), mw(total), f"{100 * total / total_w:.1f}"]
            for name, (dynamic, leakage, total, count) in sorted(units.items(), key=lambda item: -item[1][2])]
    rows = rows[:args.top] + [["all", sum(entry[3] for entry in units.values()), "", "", mw(total_w), "100.0"]]
    table("Power by unit (cells and macros, without the macro adders)",
          ["unit", "cells", "dynamic mW", "leakage mW", "total mW", "%"], rows, out)

    # clock network
    parts = collections.OrderedDict((key, 0.0) for key in (
        "tree buffers and inverters", "clock gates (ICG)", "clock and test muxes", "other clock cells",
        "clock nets (wire and pin load)", "register clock pins", "macro clock pins"))
    register_data = 0.0
    for row in instances:
        internal = float(row["internal_w"]) + float(row["leakage_w"])
        if row["group"] == "clock":
            if row["cell"].startswith("ICG"):
                parts["clock gates (ICG)"] += internal
            elif row["instance"].startswith("u_clk_rst/"):
                parts["clock and test muxes"] += internal
            elif TREE_CELL.match(row["cell"]):
                parts["tree buffers and inverters"] += internal
            else:
                parts["other clock cells"] += internal
            parts["clock nets (wire and pin load)"] += float(row["switching_w"])
        elif row["group"] == "sequential" and row["instance"] in clock_pins:
            parts["register clock pins"] += clock_pins[row["instance"]]
            register_data += float(row["internal_w"]) - clock_pins[row["instance"]]
    macros = []
    for row in instances:
        if row["group"] == "macro":
            rate = rates.get(row["instance"].replace("/", ".") + ".clk", 0.0) * args.scale
            energy = rate * args.macro_pj * 1e-12
            macros.append((row["instance"], row["cell"], rate / 2, energy, float(row["total_w"])))
            parts["macro clock pins"] += energy
    rows = [[name, mw(value)] for name, value in parts.items()]
    rows.append(["network total", mw(sum(parts.values()))])
    rows.append(["register data-pin internal (not clock)", mw(register_data)])
    table("Clock network", ["part", "mW"], rows, out)

    rows = [[name, cell, f"{rate / 1e6:.1f}", mw(energy), mw(total)]
            for name, cell, rate, energy, total in sorted(macros)]
    table("Macro clock energy (clk edges x {} pJ)".format(args.macro_pj),
          ["macro", "cell", "clk MHz", "clock mW", "macro total mW"], rows, out)

    # gated registers and load frequency
    registers = [row for row in instances if REGISTER_CELL.match(row["cell"]) and not row["cell"].startswith("DLL")]
    groups = collections.defaultdict(lambda: {"count": 0, "gated": 0, "toggles": 0.0, "hclk": 0})
    gated_count = 0
    roots = collections.Counter()
    for row in registers:
        name = row["instance"]
        gated, root = clock_trace(cells, nets, pin_net, driver, name)
        roots[(root, gated)] += 1
        key = name.replace("/", ".")
        toggles = rates.get(key + ".QN", rates.get(key + ".Q", 0.0))
        group = groups[(unit_of(name), register_group(name))]
        group["count"] += 1
        group["gated"] += gated
        group["toggles"] += toggles
        group["hclk"] += "hclk" in root
        gated_count += gated
    out.append(f"Registers behind a clock gate: {gated_count} of {len(registers)} "
               f"({100 * gated_count / len(registers):.1f}%)")
    out.append("")
    by_unit = collections.defaultdict(lambda: [0, 0])
    for (unit_name, name), group in groups.items():
        by_unit[unit_name][0] += group["count"]
        by_unit[unit_name][1] += group["gated"]
    rows = [[name, count, gated, f"{100 * gated / count:.1f}"]
            for name, (count, gated) in sorted(by_unit.items(), key=lambda item: -item[1][0])]
    table("Gated registers by unit", ["unit", "registers", "gated", "%"], rows, out)
    rows = [[root, "yes" if gated else "no", count] for (root, gated), count in roots.most_common(8)]
    table("Register clock roots (first cell that is not a buffer, inverter or clock gate)",
          ["root", "gated", "registers"], rows, out)

    rows = sorted(groups_rows(groups), key=lambda row: -row[1])
    table("Largest register groups: fraction of their clock's cycles in which Q toggles",
          ["group", "registers", "gated", "loads per cycle", "clock"],
          [[name, count, gated, f"{load:.3g}", clock] for name, count, load, gated, clock in rows[:args.top]], out)
    bins = [(None, 0.0), (0.0, 0.001), (0.001, 0.01), (0.01, 0.05), (0.05, 0.2), (0.2, 2.0)]
    counts = []
    for low, high in bins:
        if low is None:
            members = [row for row in rows if row[2] == 0.0]
        else:
            members = [row for row in rows if low < row[2] <= high]
        label = "never" if low is None else f"{low:g} to {high:g}"
        counts.append([label, len(members), sum(member[1] for member in members)])
    table("Register groups by load frequency", ["Q toggles per cycle", "groups", "registers"], counts, out)

    text = "\n".join(out)
    print(text)
    with open(os.path.join(args.run, "split.txt"), "w") as handle:
        handle.write(text + "\n")


def groups_rows(groups):
    for (unit, name), group in groups.items():
        hclk = group["hclk"] * 2 > group["count"]
        load = group["toggles"] / group["count"] / (HCLK_HZ if hclk else CORE_HZ)
        yield name, group["count"], load, group["gated"], "hclk" if hclk else "clk_core"


if __name__ == "__main__":
    main()
