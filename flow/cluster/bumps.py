#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bumps.py : supply bump feed points on the cluster's M9 straps
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# =============================================================================
# Bump array
# =============================================================================

BUMP_PITCH  = 50.0     # one array for both rails, both ways
POINT_STEP  = 6.0      # three points along the strap under each bump
LAYER       = "M9"


def die_area(def_text, dbu):
    box = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text)
    if not box:
        sys.exit("bumps.py: the DEF has no rectangular die area")
    return [int(value) / dbu for value in box.groups()]


def straps(def_text, net, layer, dbu):
    start = def_text.find("SPECIALNETS")
    end = def_text.find("END SPECIALNETS")
    if start < 0 or end < 0:
        sys.exit("bumps.py: the DEF has no special nets")
    body = re.search(r"-\s+%s\b(.*?);" % net, def_text[start:end], re.S)
    if not body:
        sys.exit(f"bumps.py: no special net {net} in the DEF")
    found = []
    pattern = r"(?:ROUTED|NEW)\s+%s\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)"
    for x0, y0, x1, y1 in re.findall(pattern % layer, body.group(1)):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        # Centre line and extent: vertical straps by x, horizontal ones by y
        if x0 == x1:
            found.append((int(x0) / dbu, min(int(y0), int(y1)) / dbu, max(int(y0), int(y1)) / dbu))
        elif y0 == y1:
            found.append((int(y0) / dbu, min(int(x0), int(x1)) / dbu, max(int(x0), int(x1)) / dbu))
    if not found:
        sys.exit(f"bumps.py: net {net} has no {layer} straps")
    return sorted(set(found))


def sites(die):
    # As many whole pitches as the outline holds each way, centred on it
    left, bottom, right, top = die
    columns = int((right - left) // BUMP_PITCH)
    rows = int((top - bottom) // BUMP_PITCH)
    first_x = left + (right - left - (columns - 1) * BUMP_PITCH) / 2
    first_y = bottom + (top - bottom - (rows - 1) * BUMP_PITCH) / 2
    return columns, rows, [(column, row, first_x + column * BUMP_PITCH, first_y + row * BUMP_PITCH)
                           for row in range(rows) for column in range(columns)]


def rail_of(column, row):
    # Checkerboard, VDD on the south-west site
    return "VDD" if (column + row) % 2 == 0 else "VSS"


def landing(m9, m8, x, y):
    # The bump is moved to the nearest crossing of an M9 and an M8 strap of
    # its own rail, so that its current reaches M8 through the via stack there.
    best = None
    for strap_x, bottom, top in m9:
        for strap_y, left, right in m8:
            if not (bottom <= strap_y - POINT_STEP and strap_y + POINT_STEP <= top):
                continue
            if not (left <= strap_x <= right):
                continue
            distance = abs(strap_x - x) + abs(strap_y - y)
            if best is None or distance < best[0]:
                best = (distance, strap_x, strap_y)
    if best is None or best[0] > BUMP_PITCH / 2:
        sys.exit(f"bumps.py: no strap crossing near the site at ({x:.1f}, {y:.1f})")
    return best[1], [best[2] - POINT_STEP, best[2], best[2] + POINT_STEP]


# =============================================================================
# Configuration text
# =============================================================================

def power_block(columns, rows, bumps):
    lines = [
        "# Supply bumps",
        "# Written by flow/cluster/bumps.py from the cluster DEF. One array on a",
        f"# 50 um pitch, {columns} by {rows} sites centred on the outline, is shared out",
        "# between the rails as a checkerboard with VDD on the south-west site.",
        "# Each bump stands on the crossing of its rail's M9 and M8 straps nearest",
        "# to its site, and lands on its 1.6 um M9 strap over about 12 um, given as",
        "# three points 6 um apart.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for x, ys in sorted(bumps[net], key=lambda p: (p[1][1], p[0])):
            cells = ", ".join(f'["{LAYER}", {x:8.3f}, {y:6.1f}]' for y in ys)
            lines.append(f"  {cells},")
        lines.append("]")
    return "\n".join(lines) + "\n"


def replace_block(toml_text, block):
    match = re.search(r"# Supply bumps\n.*?\[power\]\n.*?sources\.VSS = \[\n.*?\n\]\n", toml_text, re.S)
    if not match:
        sys.exit("bumps.py: no supply bump block in the configuration")
    return toml_text[:match.start()] + block + toml_text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="cluster DEF with the supply grid")
    parser.add_argument("--toml", help="sign-off configuration whose bump block is rewritten")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    dbu = int(units.group(1)) if units else 1000
    columns, rows, array = sites(die_area(text, dbu))

    bumps = {"VDD": [], "VSS": []}
    grid = {net: (straps(text, net, "M9", dbu), straps(text, net, "M8", dbu)) for net in bumps}
    for column, row, x, y in array:
        net = rail_of(column, row)
        bumps[net].append(landing(*grid[net], x, y))
    block = power_block(columns, rows, bumps)

    if args.toml:
        path = Path(args.toml)
        path.write_text(replace_block(path.read_text(), block))
        print(f"bumps.py: {columns} x {rows} sites, {len(bumps['VDD'])} VDD and "
              f"{len(bumps['VSS'])} VSS bumps written to {path}")
    else:
        sys.stdout.write(block)


if __name__ == "__main__":
    main()
