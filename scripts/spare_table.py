#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_table.py : spare-cell groups of both levels from the final DEFs
# -----------------------------------------------------------------------------
import argparse
import hashlib
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

from insertion_table import simple_table

SPARE     = re.compile(r"^spare_(\w+)_(\d+)$")
PLACED    = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
PHYSICAL  = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_KIND = "_ASAP7_75t_"
NET       = re.compile(r"^\s*- (\S+)(.*?);", re.M | re.S)
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
DRIVES    = {"Y": "A", "GCLK": "CLK"}


class TableError(Exception):
    pass


# =============================================================================
# Layout
# =============================================================================

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not Path(path).is_file():
            raise TableError(f"missing LEF {path}")
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3])
    if not sizes:
        raise TableError("the LEF files hold no cell sizes")
    return sizes


def read_level(path, sizes):
    if not Path(path).is_file():
        raise TableError(f"missing DEF {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise TableError(f"{path}: no UNITS line or COMPONENTS section")
    scale = float(units.group(1))

    groups = {}
    cell_area = 0.0
    for statement in section.group(2).split(";"):
        words = statement.split()
        if len(words) < 3 or CELL_KIND not in words[2] or PHYSICAL.match(words[2]):
            continue
        name, master = words[1], words[2]
        if master not in sizes:
            raise TableError(f"{path}: no LEF size for {master}")
        cell_area += sizes[master]
        spare = SPARE.match(name)
        if not spare:
            continue
        placed = PLACED.search(statement)
        if not placed:
            raise TableError(f"{path}: spare cell {name} is not placed")
        group = groups.setdefault(spare.group(1), {"cells": Counter(), "x": [], "y": [], "area": 0.0})
        group["cells"][master] += 1
        group["x"].append(int(placed.group(1)) / scale)
        group["y"].append(int(placed.group(2)) / scale)
        group["area"] += sizes[master]
    if not groups:
        raise TableError(f"{path}: no spare cells (spare_*)")

    # Clock of each spare flop, traced up the tree to a port
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise TableError(f"{path}: no NETS section")
    pin_net, driver, port = {}, {}, {}
    for name, body in NET.findall(nets.group(1)):
        for inst, pin in CONNECTION.findall(body.split("+")[0]):
            if inst == "PIN":
                port[name] = pin
            else:
                pin_net[(inst, pin)] = name
                if pin in DRIVES:
                    driver[name] = (inst, pin)
    for name, group in groups.items():
        group["clocks"] = set()
        for (inst, pin), net in pin_net.items():
            if pin != "CLK" or not SPARE.match(inst) or SPARE.match(inst).group(1) != name:
                continue
            for _ in range(64):
                if net in port or net not in driver:
                    break
                up, out = driver[net]
                net = pin_net.get((up, DRIVES[out]))
            if net not in port:
                raise TableError(f"{path}: the clock of spare flop {inst} reaches no port")
            group["clocks"].add(port[net])
        if not group["clocks"]:
            raise TableError(f"{path}: spare group {name} has no clocked flop")
    return groups, cell_area


# =============================================================================
# Text
# =============================================================================

def cell_name(master):
    return master.split(CELL_KIND)[0]


def read_used(path):
    """Spares that a metal-only change connects, and the gates it frees, from its map report."""
    used, freed = [], None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if line.startswith("gates freed:"):
            freed = fields[3:]
        elif len(fields) == 7 and fields[2].startswith("spare_"):
            used.append((fields[3], fields[2], fields[1], fields[0]))
    if freed is None or not used:
        raise TableError(f"{path}: no spare cells or no freed-gate line in the map report")
    return used, freed


def text(levels, sources, changes):
    mixes = {tuple(sorted(group["cells"].items())) for groups, _ in levels.values() for group in groups.values()}
    if len(mixes) != 1:
        raise TableError("the spare groups do not all hold the same cells")
    mix = dict(next(iter(mixes)))
    digest = hashlib.sha256("".join(Path(source).read_text() for source in sources).encode()).hexdigest()[:12]

    lines = [
        ".. Generated by scripts/spare_table.py (make spare-table) from the final DEFs and mapping reports",
        f".. {', '.join(str(Path(source).name) for source in sources)}, combined {digest}.",
        ".. Edits are lost when the table is generated again.",
        "",
    ]
    lines += textwrap.wrap(
        "The tables of this section were written by ``scripts/spare_table.py`` from the final DEF of "
        "each level. Every group holds the cells of the following table. The inputs are tied to "
        "the group's own tie cells, except that each flop's ``CLK`` is on its area's clock, and "
        "every output is open.", 88, break_on_hyphens=False)
    lines.append("")
    rows = [(cell_name(master), str(count)) for master, count in sorted(mix.items())]
    lines += simple_table(("Cell", "Per group"), rows, 1)

    lines += [""]
    lines += textwrap.wrap(
        "The groups are listed in the following table. The centre is the mean origin of the "
        "group's cells in um, in the level's own coordinates, so a lane's groups are given for "
        "the lane in R0. The flop clock is the port that the group's flops are clocked from, "
        "traced up the tree in the DEF. The share is that of the level's standard-cell area.", 88,
        break_on_hyphens=False)
    lines.append("")
    rows = []
    for level, (groups, cell_area) in levels.items():
        total = 0.0
        for name in sorted(groups):
            group = groups[name]
            count = len(group["x"])
            total += group["area"]
            rows.append((level, name, " ".join(sorted(group["clocks"])), f"{sum(group['x']) / count:.1f}",
                         f"{sum(group['y']) / count:.1f}", str(count), f"{group['area']:.2f}", ""))
        rows.append((level, "all", "", "", "", str(sum(len(g["x"]) for g in groups.values())), f"{total:.2f}",
                     f"{100.0 * total / cell_area:.2f}%"))
    lines += simple_table(("Level", "Group", "Flop clock", "Centre x", "Centre y", "Cells", "Area um2", "Share"),
                          rows, 3)
    if changes:
        lines += [""]
        lines += textwrap.wrap(
            "Revision 2 connects the spare cells of the following table, each to the function in its "
            "row, and leaves every other spare as placed. The rows come from the mapping report of "
            "each level.", 88, break_on_hyphens=False)
        lines.append("")
        rows = [(level, group, spare, cell, function) for level, (used, _) in changes.items()
                for group, spare, cell, function in used]
        lines += simple_table(("Level", "Group", "Spare", "Cell", "Function"), rows, 5)
        lines.append("")
        freed = [f"{gate} ({level})" for level, (_, gates) in changes.items() for gate in gates]
        lines += textwrap.wrap(
            "The change frees no gate." if not freed else
            "The change frees the following gates, which stay placed with their inputs tied as spares: "
            + ", ".join(freed) + ".", 88, break_on_hyphens=False)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", action="append", default=[], help="NAME=map report of a metal-only change")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        sizes = lef_sizes(arguments.lef)
        levels = {}
        sources = []
        for entry in arguments.level:
            name, path = entry.split("=", 1)
            levels[name] = read_level(path, sizes)
            sources.append(path)
        changes = {}
        for entry in arguments.used:
            name, path = entry.split("=", 1)
            changes[name] = read_used(path)
            sources.append(path)
        output = text(levels, sources, changes)
    except TableError as error:
        print(f"spare_table.py: {error}", file=sys.stderr)
        return 1

    Path(arguments.output).write_text(output)
    print(f"spare_table.py: {arguments.output} written from {', '.join(sources)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
