#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# insertion_table.py : insertion delay table from the clock-tree check
# -----------------------------------------------------------------------------
import argparse
import math
import re
import sys
import textwrap
from pathlib import Path

CORNERS        = ("SS", "FF")
LANES          = [f"u_lane_{lane}" for lane in range(8)]
SRAMS_PER_LANE = 7

RUN_LINE   = re.compile(r"run: check clock_tree, (\S+ \S+) UTC, commit (\S+), host \S+$")
INPUTS     = re.compile(r"inputs: .*combined (\w+),")
SINKS_HEAD = re.compile(r"sinks \(func, (\w+)\)\s+pins\s+min ps\s+max ps$")
SINK_ROW   = re.compile(r"(\S+(?: flops)?)\s+(\d+)\s+(\S+)\s+(\S+)$")
LANE_HEAD  = re.compile(r"lane \(func, (\w+)\)\s+clk pin ps\s+flops max\s+SRAMs max\s+in lane ps$")
LANE_ROW   = re.compile(r"(u_lane_\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")
TOTAL_HEAD = re.compile(r"corner\s+insertion ps\s+skew ps$")
TOTAL_ROW  = re.compile(r"(\w+)\s+(\S+)\s+(\S+)$")


class ReportError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise ReportError(f"{where}: '{text}' is not finite")
    return value


# =============================================================================
# Report
# =============================================================================

def read_report(path):
    if not Path(path).is_file():
        raise ReportError(f"no clock-tree report {path}")
    lines = Path(path).read_text().splitlines()
    report = {"sinks": {}, "lanes": {}, "totals": {}}

    run = RUN_LINE.match(lines[0]) if lines else None
    if not run:
        raise ReportError(f"{path}:1: no run line of the clock_tree check")
    report["date"], report["commit"] = run.group(1), run.group(2)

    table, corner = None, None
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{path}:{line_number}"
        if not line.strip():
            table = None
            continue
        heading = SINKS_HEAD.match(line) or LANE_HEAD.match(line) or TOTAL_HEAD.match(line)
        if heading:
            table = {SINKS_HEAD: "sinks", LANE_HEAD: "lanes", TOTAL_HEAD: "totals"}[heading.re]
            corner = heading.group(1) if heading.groups() else None
            if corner is not None and corner not in CORNERS:
                raise ReportError(f"{where}: unknown corner {corner}")
            if corner in report[table]:
                raise ReportError(f"{where}: second {table} table of {corner}")
            if corner is not None:
                report[table][corner] = {}
            continue

        if line.startswith(("inputs:", "input:", "parasitics:", "rule:", "CHECK ")):
            table = None
            if line.startswith("inputs:"):
                inputs = INPUTS.match(line)
                report["inputs"] = inputs.group(1) if inputs else None
            elif line.startswith("parasitics:"):
                report["parasitics"] = line.split(":", 1)[1].strip()
            elif line.startswith("CHECK clock_tree "):
                report["verdict"] = line[len("CHECK clock_tree "):]
            continue

        if table == "sinks":
            row = SINK_ROW.match(line)
            if not row:
                raise ReportError(f"{where}: unparsed sink row: {line[:80]}")
            name = row.group(1)
            if name in report["sinks"][corner]:
                raise ReportError(f"{where}: {name} given twice")
            report["sinks"][corner][name] = (int(row.group(2)), number(row.group(3), where),
                                             number(row.group(4), where))
        elif table == "lanes":
            row = LANE_ROW.match(line)
            if not row:
                raise ReportError(f"{where}: unparsed lane row: {line[:80]}")
            report["lanes"][corner][row.group(1)] = number(row.group(2), where)
        elif table == "totals":
            row = TOTAL_ROW.match(line)
            if not row or row.group(1) not in CORNERS:
                raise ReportError(f"{where}: unparsed corner row: {line[:80]}")
            report["totals"][row.group(1)] = (number(row.group(2), where), number(row.group(3), where))
        else:
            raise ReportError(f"{where}: unparsed line: {line[:80]}")

    check_complete(path, report)
    return report


def srams_of(sinks, lane):
    return sorted(name.split("/", 1)[1] for name in sinks if name.startswith(lane + "/"))


def check_complete(path, report):
    if "verdict" not in report:
        raise ReportError(f"{path}: no verdict, the check did not finish")
    if "parasitics" not in report:
        raise ReportError(f"{path}: no parasitics line")
    expected = None
    for corner in CORNERS:
        sinks = report["sinks"].get(corner)
        if sinks is None:
            raise ReportError(f"{path}: no sink table at {corner}")
        if set(report["lanes"].get(corner, {})) != set(LANES):
            raise ReportError(f"{path}: lane table at {corner} does not hold exactly {', '.join(LANES)}")
        if corner not in report["totals"]:
            raise ReportError(f"{path}: no insertion and skew at {corner}")
        if "top flops" not in sinks:
            raise ReportError(f"{path}: no top flops at {corner}")
        for lane in LANES:
            if f"{lane} flops" not in sinks:
                raise ReportError(f"{path}: no flops of {lane} at {corner}")
            srams = srams_of(sinks, lane)
            if len(srams) != SRAMS_PER_LANE:
                raise ReportError(f"{path}: {lane} has {len(srams)} SRAMs at {corner}, not {SRAMS_PER_LANE}")
            expected = expected or srams
            if srams != expected:
                raise ReportError(f"{path}: {lane} at {corner} has other SRAMs than {LANES[0]}")
        known = {"top flops"} | {f"{lane} flops" for lane in LANES}
        known |= {f"{lane}/{sram}" for lane in LANES for sram in expected}
        unknown = sorted(set(sinks) - known)
        if unknown:
            raise ReportError(f"{path}: sinks outside the lanes' SRAMs and flops at {corner}: {unknown[0]}")


# =============================================================================
# Text
# =============================================================================

def simple_table(headers, rows, left):
    # The first 'left' columns hold names, the rest numbers
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        texts = []
        for index, (cell, width) in enumerate(zip(cells, widths)):
            texts.append(str(cell).ljust(width) if index < left else str(cell).rjust(width))
        return "  ".join(texts).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def text(report, source):
    lines = [
        f".. Generated by scripts/insertion_table.py (make insertion-table) from the clock_tree",
        f".. check report {source}, run {report['date']} UTC at commit {report['commit']}"
        + (f", inputs {report['inputs']}." if report.get("inputs") else "."),
        ".. Edits are lost when the table is generated again.",
        "",
    ]

    lines += textwrap.wrap(
        "The figures of this section were written by ``scripts/insertion_table.py`` from the clock-tree "
        f"check run on {report['date']} UTC at commit {report['commit']}, whose verdict was {report['verdict']}. "
        f"Parasitics: {report['parasitics']}. Every figure is a late rising arrival of ``clk`` in ``func`` "
        "mode, in ps from the cluster ``clk`` pin, with 5% OCV.", 88, break_on_hyphens=False)
    lines += [
        "",
        "The insertion delay and skew of the cluster are given in the following table. Skew is",
        "the spread of every flop and SRAM clock pin of both levels.",
        "",
    ]
    headers = ("Corner", "Top flops earliest", "Top flops latest", "Insertion", "Skew")
    rows = []
    for corner in CORNERS:
        _, low, high = report["sinks"][corner]["top flops"]
        insertion, skew = report["totals"][corner]
        rows.append((corner, f"{low:.1f}", f"{high:.1f}", f"{insertion:.1f}", f"{skew:.1f}"))
    lines += simple_table(headers, rows, 1)

    lines += [
        "",
        "The sinks of each lane are given in the following table. The ``clk`` row is the",
        "arrival at the first cell inside the lane's ``clk`` pin. Each 128x64 register file",
        "has two clock pins (``rclk`` and ``wclk``), so its row gives the earlier and the later.",
        "",
    ]
    headers = ("Lane", "Sink", "Pins", "SS earliest", "SS latest", "FF earliest", "FF latest")
    rows = []
    for lane in LANES:
        names = [("``clk``", None), ("flops", f"{lane} flops")]
        names += [(f"``{sram}``", f"{lane}/{sram}") for sram in srams_of(report["sinks"]["SS"], lane)]
        for label, key in names:
            cells = [lane, label]
            for corner in CORNERS:
                if key is None:
                    pin = report["lanes"][corner][lane]
                    count, low, high = 1, pin, pin
                else:
                    count, low, high = report["sinks"][corner][key]
                cells += [f"{low:.1f}", f"{high:.1f}"]
            cells.insert(2, str(count))
            rows.append(cells)
    lines += simple_table(headers, rows, 2)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="clock_tree.txt of the clock-tree check")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        report = read_report(arguments.report)
    except ReportError as error:
        print(f"insertion_table.py: {error}", file=sys.stderr)
        return 1

    Path(arguments.output).write_text(text(report, Path(arguments.report).name))
    print(f"insertion_table.py: {arguments.output} written from {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
