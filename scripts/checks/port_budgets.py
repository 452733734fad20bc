#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# port_budgets.py : lane port budgets in all eight placed contexts
# -----------------------------------------------------------------------------
import argparse
import re
import subprocess
import sys
from pathlib import Path

from flat_data import MODES, finite, read_all
from layout import CheckError

# Constant in the flat design: lane_id is tied at the top, and scan_en is held
# at 0 by case analysis in func mode. Shift mode times scan_en.
CONSTANT = {"func": {"lane_id", "scan_en"}, "shift": {"lane_id"}}


def lane_budgets(sdc, mode):
    script = Path(__file__).with_name("lane_budgets.tcl")
    result = subprocess.run(["tclsh", str(script), sdc], capture_output=True, text=True,
                            env={"MODE": mode, "PATH": "/usr/bin:/bin:/usr/local/bin"}, timeout=60)
    if result.returncode != 0:
        raise CheckError(f"lane constraints unread in {mode} mode: {result.stderr.strip()[:200]}")
    budgets, periods, uncertainty = [], {}, {}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "budget" and len(fields) == 6:
            pattern = re.compile(re.escape(fields[5]).replace(r"\*", ".*") + "$")
            budgets.append((fields[1], fields[2], fields[3], float(fields[4]), pattern))
        elif fields[0] == "period" and len(fields) == 3:
            periods[fields[1]] = float(fields[2])
        elif fields[0] == "uncertainty" and len(fields) == 3:
            uncertainty[fields[1]] = float(fields[2])
        else:
            raise CheckError(f"unparsed budget line: {line[:80]}")
    if not budgets or not periods or len(uncertainty) != 2:
        raise CheckError(f"no budgets read from {sdc} in {mode} mode")
    return budgets, periods, uncertainty


def budget_of(budgets, direction, port):
    found = {}
    for budget_direction, side, clock, value, pattern in budgets:
        if budget_direction == direction and pattern.match(port):
            found[side] = value
            found["clock"] = clock
    return found if "max" in found and "min" in found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True)
    parser.add_argument("--sdc", required=True)
    arguments = parser.parse_args()

    try:
        sessions = read_all(arguments.data)
        constraints = {mode: lane_budgets(arguments.sdc, mode) for mode in MODES}
    except (CheckError, subprocess.TimeoutExpired) as error:
        print(f"CHECK port_budgets FAIL: {error}")
        return 1

    worst = {}
    constrained = set()
    seen = set()
    failures = []
    for (mode, corner), session in sessions.items():
        budgets, periods, uncertainty = constraints[mode]
        for record in session["ports"]:
            lane, port, direction = record["lane"], record["port"], record["direction"]
            base = port.split("[")[0]
            if base in CONSTANT[mode]:
                continue
            budget = budget_of(budgets, direction, port)
            if budget is None:
                failures.append(f"{port} has no budget in the lane constraints")
                continue
            seen.add((lane, port))
            if record["pin"] is None:
                failures.append(f"{lane}/{port} reaches no cell")
                continue
            mean = session["lane_mean"].get((lane, budget["clock"]))
            if mean is None:
                failures.append(f"{lane}: no mean {budget['clock']} arrival")
                continue
            if direction == "input":
                late, early = record["arrival_max"], record["arrival_min"]
                if not (finite(late) and finite(early)):
                    continue
                margins = {"input setup": budget["max"] - (late - mean),
                           "input hold": (early - mean) - budget["min"]}
            else:
                late, early = record["required_max"], record["required_min"]
                if not (finite(late) and finite(early)):
                    continue
                used = periods[budget["clock"]] + mean - uncertainty["setup"] - late
                need = early - mean - uncertainty["hold"]
                margins = {"output setup": budget["max"] - used,
                           "output hold": -budget["min"] - need}
            constrained.add((lane, port))
            for kind, margin in margins.items():
                key = (lane, mode, kind)
                if key not in worst or margin < worst[key][0]:
                    worst[key] = (margin, f"{port} {corner}")

    kinds = ("input setup", "input hold", "output setup", "output hold")
    lanes = sorted({lane for lane, _ in seen})
    for mode in MODES:
        print(f"{mode + ' margin ps':<18} " + " ".join(f"{kind:>13}" for kind in kinds))
        for lane in lanes:
            print(f"{lane:<18} " + " ".join(f"{worst[(lane, mode, kind)][0]:>13.1f}" if (lane, mode, kind) in worst
                                             else f"{'-':>13}" for kind in kinds))
    print("worst pins:")
    for mode in MODES:
        for kind in kinds:
            entries = [(worst[(lane, mode, kind)], lane) for lane in lanes if (lane, mode, kind) in worst]
            if entries:
                (margin, where), lane = min(entries)
                print(f"  {mode:<5} {kind:<13} {margin:>8.1f} ps  {lane}/{where}")
                if margin < 0:
                    failures.append(f"{mode} {kind} over budget by {-margin:.1f} ps at {lane}/{where}")
    for lane, port in sorted(seen - constrained):
        failures.append(f"{lane}/{port} unconstrained in every mode")
    if len(lanes) != 8:
        failures.append(f"{len(lanes)} lane contexts, not 8")

    print(f"parasitics: {sessions[('func', 'SS')]['source']}")
    print("rule: at the first cell inside each lane pin, the time the top uses against the lane's own input and "
          "output delays, from the mean clock arrival at the lane's flops; margin under 0 fails")
    if failures:
        shown = failures[:6] + ([f"and {len(failures) - 6} more"] if len(failures) > 6 else [])
        print(f"CHECK port_budgets FAIL: {'; '.join(shown)}")
        return 1
    print("CHECK port_budgets PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
