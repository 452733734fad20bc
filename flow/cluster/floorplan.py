#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# floorplan.py : cluster outline and lane grid from the lane abstract
# -----------------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

# =============================================================================
# Targets
# =============================================================================

SPINE_WIDTH  = 30.0    # between the lane edges
FOOT_HEIGHT  = 30.0    # ingress, credit, ring and reset logic
NORTH_HEIGHT = 20.0    # egress
LANE_HALO    = 2.0     # rows kept clear around each lane
CHANNEL_MAX  = 12.0    # plain channel between lane rows
LANE_ROWS    = 4
NANOMETRE    = 1000


# =============================================================================
# LEF reading
# =============================================================================

def read_text(path):
    text = Path(path).read_text()
    return re.sub(r"#[^\n]*", "", text)


def macro_size(text, name):
    match = re.search(r"\bMACRO\s+%s\b(.*?)\bEND\s+%s\b" % (name, name), text, re.S)
    if not match:
        sys.exit(f"floorplan.py: no MACRO {name} in the lane abstract")
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1))
    if not size:
        sys.exit(f"floorplan.py: MACRO {name} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def pin_centre_y(text, macro, pin):
    body = re.search(r"\bMACRO\s+%s\b(.*?)\bEND\s+%s\b" % (macro, macro), text, re.S).group(1)
    match = re.search(r"\bPIN\s+%s\b(.*?)\bEND\s+%s\b" % (re.escape(pin), re.escape(pin)), body, re.S)
    if not match:
        sys.exit(f"floorplan.py: MACRO {macro} has no PIN {pin}")
    rect = re.search(r"\bRECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", match.group(1))
    return (float(rect.group(2)) + float(rect.group(4))) / 2


def site_size(text, name):
    match = re.search(r"\bSITE\s+%s\b(.*?)\bEND\s+%s\b" % (name, name), text, re.S)
    if not match:
        sys.exit(f"floorplan.py: no SITE {name} in the cell LEF")
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1))
    return float(size.group(1)), float(size.group(2))


def layer_pitch(text, layer):
    match = re.search(r"\bLAYER\s+%s\b(.*?)\bEND\s+%s\b" % (layer, layer), text, re.S)
    if not match:
        sys.exit(f"floorplan.py: no LAYER {layer} in the technology LEF")
    pitch = re.search(r"\bPITCH\s+([\d.]+)", match.group(1))
    return float(pitch.group(1))


# =============================================================================
# Grid arithmetic in whole nanometres
# =============================================================================

def nm(value):
    return int(round(value * NANOMETRE))


def um(value):
    return value / NANOMETRE


def snap_up(value, grid):
    return -(-value // grid) * grid


def snap_near(value, grid):
    return max(grid, (value + grid // 2) // grid * grid)


# =============================================================================
# Plan
# =============================================================================

def derive(lane_lef, cell_lef, tech_lef, site_name):
    lane_text = read_text(lane_lef)
    lane_width, lane_height = map(nm, macro_size(lane_text, "digest_lane"))
    lane_clock_y = nm(pin_centre_y(lane_text, "digest_lane", "clk"))
    site_width, row_height = map(nm, site_size(read_text(cell_lef), site_name))
    tech = read_text(tech_lef)

    # Lane rows start on a common period of the cell rows and of the M4 and M6
    # tracks, so the pins on the lane's spine edge sit on the top's tracks.
    pin_period = row_height
    for layer in ("M4", "M6"):
        pin_period = math.lcm(pin_period, nm(layer_pitch(tech, layer)))

    # Width: lane, spine, lane, with a halo-wide margin at each side
    halo_x = snap_up(nm(LANE_HALO), site_width)
    spine = snap_up(nm(SPINE_WIDTH), site_width)
    lane_pitch_x = snap_up(lane_width, site_width)
    west_x = halo_x
    east_x = west_x + lane_pitch_x + spine
    die_width = east_x + lane_pitch_x + halo_x

    # Height: foot, four lane rows with channels, north end
    row_y = [snap_near(nm(FOOT_HEIGHT), pin_period)]
    row_pitch = snap_up(lane_height + 2 * nm(LANE_HALO), pin_period)
    for _ in range(LANE_ROWS - 1):
        row_y.append(row_y[-1] + row_pitch)
    channel = row_pitch - lane_height
    if channel > nm(CHANNEL_MAX):
        sys.exit(f"floorplan.py: channel of {um(channel)} um is over {CHANNEL_MAX} um")
    die_height = snap_up(row_y[-1] + lane_height + nm(NORTH_HEIGHT), row_height)

    # Rows in the channels are cut whole by a vertical halo of half the channel.
    halo_y = snap_up(channel // 2, row_height)
    core = (halo_x, snap_up(halo_x, row_height), die_width - halo_x,
            die_height - snap_up(halo_x, row_height))

    # The core clock trunk runs up the spine centre and meets both lanes of a
    # row at the height of their clk pins, which mirroring leaves level.
    spine_x = (west_x + lane_width, east_x)
    clock_taps = [y + lane_clock_y for y in row_y]
    return {
        "lane_width": lane_width, "lane_height": lane_height,
        "site_width": site_width, "row_height": row_height, "pin_period": pin_period,
        "halo_x": halo_x, "halo_y": halo_y, "spine": spine, "channel": channel,
        "west_x": west_x, "east_x": east_x, "row_y": row_y,
        "die": (0, 0, die_width, die_height), "core": core,
        "spine_x": spine_x, "clock_taps": clock_taps,
        "foot_y": (core[1], row_y[0] - halo_y),
        "north_y": (row_y[-1] + lane_height + halo_y, core[3]),
    }


# =============================================================================
# Output
# =============================================================================

def fmt(value):
    return f"{um(value):.3f}"


def write_make(plan, path):
    lines = [
        "# Generated by flow/cluster/floorplan.py from the lane abstract",
        f"export DIE_AREA          = {' '.join(map(fmt, plan['die']))}",
        f"export CORE_AREA         = {' '.join(map(fmt, plan['core']))}",
        f"export MACRO_ROWS_HALO_X = {fmt(plan['halo_x'])}",
        f"export MACRO_ROWS_HALO_Y = {fmt(plan['halo_y'])}",
        f"export MACRO_PLACE_HALO  = {fmt(plan['halo_x'])} {fmt(plan['halo_y'])}",
    ]
    path.write_text("\n".join(lines) + "\n")


def write_tcl(plan, path):
    spine_center = (plan["spine_x"][0] + plan["spine_x"][1]) // 2
    lines = [
        "# Generated by flow/cluster/floorplan.py from the lane abstract",
        f"set floorplan_die          {{{' '.join(map(fmt, plan['die']))}}}",
        f"set floorplan_core         {{{' '.join(map(fmt, plan['core']))}}}",
        f"set floorplan_lane_size    {{{fmt(plan['lane_width'])} {fmt(plan['lane_height'])}}}",
        f"set floorplan_lane_x       {{west {fmt(plan['west_x'])} east {fmt(plan['east_x'])}}}",
        f"set floorplan_row_y        {{{' '.join(map(fmt, plan['row_y']))}}}",
        f"set floorplan_halo         {{{fmt(plan['halo_x'])} {fmt(plan['halo_y'])}}}",
        f"set floorplan_spine_x      {{{fmt(plan['spine_x'][0])} {fmt(plan['spine_x'][1])}}}",
        f"set floorplan_spine_center {fmt(spine_center)}",
        f"set floorplan_foot_y       {{{fmt(plan['foot_y'][0])} {fmt(plan['foot_y'][1])}}}",
        f"set floorplan_north_y      {{{fmt(plan['north_y'][0])} {fmt(plan['north_y'][1])}}}",
        f"set floorplan_channel      {fmt(plan['channel'])}",
        f"set floorplan_clock_taps   {{{' '.join(map(fmt, plan['clock_taps']))}}}",
    ]
    path.write_text("\n".join(lines) + "\n")


def summary(plan):
    die = plan["die"]
    rows = [
        ("lane abstract", f"{fmt(plan['lane_width'])} x {fmt(plan['lane_height'])} um"),
        ("spine", f"{fmt(plan['spine'])} um"),
        ("outline", f"{fmt(die[2])} x {fmt(die[3])} um"),
        ("lane rows at", ", ".join(fmt(y) for y in plan["row_y"]) + " um"),
        ("row period", f"{fmt(plan['pin_period'])} um"),
        ("channel", f"{fmt(plan['channel'])} um"),
        ("foot", f"{fmt(plan['row_y'][0])} um"),
        ("clock taps at", ", ".join(fmt(y) for y in plan["clock_taps"]) + " um"),
        ("north end", f"{fmt(die[3] - plan['row_y'][-1] - plan['lane_height'])} um"),
    ]
    for label, value in rows:
        print(f"  {label:<14} {value}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk and floorplan.tcl")
    args = parser.parse_args()

    plan = derive(args.lane_lef, args.cell_lef, args.tech_lef, args.site)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_make(plan, out / "floorplan.mk")
    write_tcl(plan, out / "floorplan.tcl")
    summary(plan)


if __name__ == "__main__":
    main()
