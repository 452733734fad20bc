#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# outline.py : lane outline and column shares from the synthesized area
# -----------------------------------------------------------------------------
import argparse
import math
import re
from pathlib import Path

UTILIZATION = 0.52

# Core width of the outline frozen with the RTL of release 1.0 (272.43 um die)
FROZEN_CORE_WIDTH = 270.270
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
MACRO_HALO = 2.0
CORE_MARGIN = 1.08

# Room for place_macro to snap a macro to the track grid inside its halos
SNAP_ROOM = 0.1

# Logic columns west to east and the units that each holds. The two count
# channels split the count and context logic between them.
COLUMNS = [
    ("input",    ["digest_lane", "lane_buffer", "lane_record", "ring_station"], 1.0),
    ("hash",     ["lane_align", "lane_hash", "lane_state"],                    1.0),
    ("count_a",  ["lane_counts", "lane_context"],                              0.5),
    ("count_b",  ["lane_counts", "lane_context"],                              0.5),
    ("quartile", ["lane_quartile"],                                            1.0),
]

# Taps every 25 um of each row, plus one endcap at each end
TAP_WIDTH = 0.108
TAP_PITCH = 25.0

# The scan swap makes each DFFHQNx* an SDFHx* five sites wider
SCAN_GROWTH = 5 * SITE_WIDTH * ROW_HEIGHT
PLAIN_FLOP = re.compile(r"DFFHQNx\d")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(
                r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def cell_usage(path):
    usage = {}
    for count, area, cell in re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$",
                                        Path(path).read_text(), re.M):
        if cell != "cells":
            usage[cell] = (int(count), float(area))
    return usage


def unit_areas(path):
    text = Path(path).read_text()
    areas = {name: float(area) for name, area in re.findall(
        r"Chip area for module '\\(\w+)': ([\d.]+)", text)}
    if not areas:
        raise SystemExit(f"outline.py: no module areas in {path}")
    return areas


def column_shares(areas):
    logic = {}
    for column, units, part in COLUMNS:
        missing = [unit for unit in units if unit not in areas]
        if missing:
            raise SystemExit(f"outline.py: no area for {missing}")
        logic[column] = part * sum(areas[unit] for unit in units)
    total = sum(logic.values())
    return {column: area / total for column, area in logic.items()}


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    usage = cell_usage(args.cells)
    shares = column_shares(unit_areas(args.units))

    macro_area = 0.0
    macro_height = 0.0
    macro_count = 0
    cell_area = 0.0
    flops = 0
    for cell, (count, area) in usage.items():
        if cell in sizes:
            width, height = sizes[cell]
            macro_area += count * width * height
            macro_height = max(macro_height, height)
            macro_count += count
        else:
            cell_area += area
            if PLAIN_FLOP.match(cell):
                flops += count
    if macro_count != 7:
        raise SystemExit(f"outline.py: expected 7 macros in {args.cells}, found {macro_count}")

    scan_area = flops * SCAN_GROWTH
    core_height = snap(macro_height + 2 * MACRO_HALO + SNAP_ROOM, ROW_HEIGHT)
    rows = round(core_height / ROW_HEIGHT)

    # Tap area depends on the width, so iterate to a fixed point
    core_width = 100.0
    for _ in range(20):
        taps = rows * (math.ceil(core_width / TAP_PITCH) + 2)
        tap_area = taps * TAP_WIDTH * ROW_HEIGHT
        needed = (cell_area + scan_area + tap_area + macro_area) / UTILIZATION
        core_width = snap(needed / core_height, SITE_WIDTH)
    sized_width = core_width

    # The outline was frozen with the RTL, so later RTL fills the frozen core
    # and the utilization moves instead
    core_width = FROZEN_CORE_WIDTH
    taps = rows * (math.ceil(core_width / TAP_PITCH) + 2)
    tap_area = taps * TAP_WIDTH * ROW_HEIGHT

    die_width = core_width + 2 * CORE_MARGIN
    die_height = core_height + 2 * CORE_MARGIN
    utilization = (cell_area + scan_area + tap_area + macro_area) / (core_width * core_height)

    lines = [
        f"# cells {cell_area:.1f} um2, scan growth {scan_area:.1f} um2 ({flops} flops),"
        f" taps {tap_area:.1f} um2, macros {macro_area:.1f} um2",
        f"# core {core_width:.3f} x {core_height:.3f} um ({rows} rows) at {100 * utilization:.1f}%,"
        f" {sized_width:.3f} um wide at {100 * UTILIZATION:.0f}%",
        f"export CORE_AREA = {CORE_MARGIN:.3f} {CORE_MARGIN:.3f}"
        f" {CORE_MARGIN + core_width:.3f} {CORE_MARGIN + core_height:.3f}",
        f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}",
        "export LANE_COLUMN_SHARES = " + " ".join(f"{c} {v:.3f}" for c, v in shares.items()),
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:2] + lines[4:]))


if __name__ == "__main__":
    main()
