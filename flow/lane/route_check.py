#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# route_check.py : global route overflow and router violations
# -----------------------------------------------------------------------------
import re
import sys
from pathlib import Path

# Overflow against the capacity left after the layer adjustments is soft,
# because the reserved tracks are still free for the detailed router. Edges
# with more wires than tracks are hard overflow. The last state counts.
SOFT = re.compile(r"(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; all have free tracks")
HARD = re.compile(r"(\d+) (?:gcell edges )?have more wires than free tracks")
FINAL_REPORT = re.compile(r"Final congestion report:.*?\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)", re.S)
VIOLATIONS = re.compile(r"Number of violations\s*=\s*(\d+)")


def global_route(text):
    reports = FINAL_REPORT.findall(text)
    if not reports:
        print("route_check: no final congestion report in the global route log")
        return 1

    events = [(m.start(), "soft", int(m.group(2))) for m in SOFT.finditer(text)]
    events += [(m.start(), "hard", int(m.group(1))) for m in HARD.finditer(text)]
    events.sort()
    if not events:
        soft, hard = int(reports[-1]), 0
    else:
        _, kind, tracks = events[-1]
        soft, hard = (tracks, 0) if kind == "soft" else (0, tracks)
    print(f"route_check: global route leaves {hard} edges short of tracks, "
          f"{soft} tracks over the adjusted capacity")
    return 1 if hard else 0


def detailed_route(text):
    counts = VIOLATIONS.findall(text)
    if not counts:
        print("route_check: no violation count in the detailed route log")
        return 1
    count = int(counts[-1])
    print(f"route_check: detailed route left {count} violations")
    return 1 if count else 0


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("global", "detailed"):
        raise SystemExit("usage: route_check.py global|detailed LOG")
    kind, log = sys.argv[1], Path(sys.argv[2])
    if not log.is_file():
        print(f"route_check: no log {log}")
        return 1
    text = log.read_text(errors="replace")
    return global_route(text) if kind == "global" else detailed_route(text)


if __name__ == "__main__":
    sys.exit(main())
