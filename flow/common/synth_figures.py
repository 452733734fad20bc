#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# synth_figures.py : cell, flop, macro and Vt counts of a netlist
# -----------------------------------------------------------------------------
import re
import sys
from pathlib import Path

MACROS = ("fakeram_", "fakeregfile_", "digest_lane")
FLOPS = ("DFF", "SDF")
VT_SUFFIX = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}


def vt_of(cell):
    for suffix, name in VT_SUFFIX.items():
        if cell.endswith(suffix):
            return name
    return None


def main(folder):
    usage = Path(folder, "cells.txt").read_text()
    results = Path(folder, "results.txt").read_text()

    counts = {}
    for count, area, cell in re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", usage, re.M):
        if cell == "cells":
            continue
        number, size = counts.get(cell, (0, 0.0))
        counts[cell] = (number + int(count), size + float(area))
    if not counts:
        sys.exit(f"synth_figures: no cells read from {folder}/cells.txt")

    macros = {c: v for c, v in counts.items() if c.startswith(MACROS)}
    cells = {c: v for c, v in counts.items() if c not in macros}
    total = sum(n for n, _ in cells.values())
    flops = sum(n for c, (n, _) in cells.items() if c.startswith(FLOPS))
    area = sum(a for _, a in cells.values())
    macro_area = sum(a for _, a in macros.values())

    vts = {}
    for cell, (number, _) in cells.items():
        vt = vt_of(cell)
        if vt:
            vts[vt] = vts.get(vt, 0) + number

    slack = re.search(r"^worst slack (\S+)", results, re.M)
    print(f"cells {total} flops {flops} cell_area_um2 {area:.1f} "
          f"macros {sum(n for n, _ in macros.values())} macro_area_um2 {macro_area:.1f}")
    print("vt " + " ".join(f"{vt} {100.0 * n / total:.1f}%" for vt, n in sorted(vts.items())))
    print(f"worst_slack {slack.group(1) if slack else 'missing'}")


if __name__ == "__main__":
    main(sys.argv[1])
