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

BUMP_PITCH  = 50.0     # between bumps of one rail, both ways
VDD_FIRST   = 10.0     # VSS bumps sit half a pitch up and across
POINT_STEP  = 6.0      # three points along the strap under each bump
LAYER       = "M9"


def straps(def_text, net, layer):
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
            found.append((int(x0), min(int(y0), int(y1)), max(int(y0), int(y1))))
        elif y0 == y1:
            found.append((int(y0), min(int(x0), int(x1)), max(int(x0), int(x1))))
    if not found:
        sys.exit(f"bumps.py: net {net} has no {layer} straps")
    return sorted(set(found))


def every_pitch(lines, dbu, first):
    # Lines a bump pitch apart, from the one nearest to 'first' microns
    start = min(range(len(lines)), key=lambda k: abs(lines[k][0] / dbu - first))
    chosen = [lines[start]]
    for line in lines[start + 1:]:
        if (line[0] - chosen[-1][0]) / dbu >= BUMP_PITCH - 1e-6:
            chosen.append(line)
    return chosen


def bump_points(m9, m8, dbu, first_x, first_y):
    # A bump stands where an M9 strap of its rail crosses an M8 strap of the
    # same rail, so that its current reaches M8 through the via stack there.
    points = []
    for x, bottom, top in every_pitch(m9, dbu, first_x):
        for y, left, right in every_pitch(m8, dbu, first_y):
            y = y / dbu
            if bottom / dbu <= y - POINT_STEP and y + POINT_STEP <= top / dbu:
                points.append((x / dbu, [y - POINT_STEP, y, y + POINT_STEP]))
    return points


# =============================================================================
# Configuration text
# =============================================================================

def power_block(vdd, vss):
    lines = [
        "# Supply bumps",
        "# Written by flow/cluster/bumps.py from the cluster DEF. Each rail has a",
        "# bump array on a 50 um pitch, each bump where an M9 strap of its rail",
        "# crosses an M8 strap of the same rail, VDD from about 10 um and VSS from",
        "# about 35 um in both ways, so that the two arrays interleave. A bump lands",
        "# on its 1.6 um strap over about 12 um, given as three points 6 um apart.",
        "[power]",
    ]
    for net, points in (("VDD", vdd), ("VSS", vss)):
        lines.append(f"sources.{net} = [")
        for x, ys in sorted(points, key=lambda p: (p[1][1], p[0])):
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
    vdd = bump_points(straps(text, "VDD", "M9"), straps(text, "VDD", "M8"), dbu, VDD_FIRST, VDD_FIRST)
    vss = bump_points(straps(text, "VSS", "M9"), straps(text, "VSS", "M8"), dbu,
                      VDD_FIRST + BUMP_PITCH / 2, VDD_FIRST + BUMP_PITCH / 2)
    block = power_block(vdd, vss)

    if args.toml:
        path = Path(args.toml)
        path.write_text(replace_block(path.read_text(), block))
        print(f"bumps.py: {len(vdd)} VDD and {len(vss)} VSS bumps written to {path}")
    else:
        sys.stdout.write(block)


if __name__ == "__main__":
    main()
