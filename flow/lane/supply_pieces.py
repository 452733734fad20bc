#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# supply_pieces.py : lane supply pins cut at the M5 strap pitch
# -----------------------------------------------------------------------------
"""Rewrite a LEF in place so that each supply pin rectangle is cut into pieces.

The top's drop analysis draws a hardened block's current at the middle of each
pin rectangle. A lane strap runs the whole width of the lane and is fed from
M5 every strap pitch, so the cells' current enters it all along its length.
Pieces one pitch long, abutting and covering the same metal, let the top draw
the current where the lane's own grid delivers it. The drop along the lane's
own straps is judged in the lane's sign-off run.
"""

import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def pieces(low, high, pitch):
    edges = [low]
    while high - edges[-1] > pitch * 1.5:
        edges.append(round(edges[-1] + pitch, 3))
    edges.append(high)
    return list(zip(edges[:-1], edges[1:]))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: supply_pieces.py LEF PITCH_UM LAYER")
    path, pitch, layer = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    lines = open(path).read().splitlines()

    output = []
    supply = False
    in_layer = False
    count = 0
    for line in lines:
        words = line.split()
        if words[:1] in (["PIN"], ["OBS"]) or (words[:1] == ["END"] and len(words) == 2):
            supply = False
        if words[:1] == ["USE"] and words[1:2] and words[1] in ("POWER", "GROUND"):
            supply = True
        if words[:1] == ["LAYER"]:
            in_layer = words[1] == layer
        match = RECT.match(line)
        if supply and in_layer and match:
            indent = match.group(1)
            x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
            if x1 - x0 >= y1 - y0:
                spans = [(a, y0, b, y1) for a, b in pieces(x0, x1, pitch)]
            else:
                spans = [(x0, a, x1, b) for a, b in pieces(y0, y1, pitch)]
            for box in spans:
                output.append(f"{indent}RECT  {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} ;")
            count += len(spans)
            continue
        output.append(line)

    if count == 0:
        sys.exit(f"supply_pieces.py: no {layer} supply rectangle in {path}")
    open(path, "w").write("\n".join(output) + "\n")
    print(f"supply_pieces: {count} pieces of at most {1.5 * pitch:.1f} um on {layer}")


if __name__ == "__main__":
    main()
