#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layout_match.py : two DEFs of one layout, same cells and pins
# -----------------------------------------------------------------------------
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"layout_match: no {name} section")
    return match.group(1)


def layout(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    scale = int(units.group(1)) if units else 0
    cells = {}
    for name, master, rest in COMPONENT.findall(section(text, "COMPONENTS")):
        place = PLACEMENT.search(rest)
        cells[name.replace("\\", "")] = (master, place.group(2, 3, 4) if place else None)
    pins = sorted(name.replace("\\", "") for name, _, _ in COMPONENT.findall(section(text, "PINS")))
    return scale, cells, pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: layout_match.py DEF DEF")
    first, second = (layout(path) for path in sys.argv[1:])
    problems = []
    if first[0] != second[0]:
        problems.append(f"units {first[0]} and {second[0]}")
    names = set(first[1]) ^ set(second[1])
    if names:
        problems.append(f"{len(names)} cells in one only, such as {sorted(names)[:3]}")
    moved = [name for name in set(first[1]) & set(second[1]) if first[1][name] != second[1][name]]
    if moved:
        problems.append(f"{len(moved)} cells differ in master or place, such as {sorted(moved)[:3]}")
    if first[2] != second[2]:
        problems.append("the pins differ")
    if problems:
        print(f"layout_match: {sys.argv[1]} and {sys.argv[2]} differ: " + "; ".join(problems))
        return 1
    print(f"layout_match: {len(first[1])} cells and {len(first[2])} pins alike")
    return 0


if __name__ == "__main__":
    sys.exit(main())
