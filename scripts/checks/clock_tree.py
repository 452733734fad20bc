#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_tree.py : insertion delay and skew across both levels
# -----------------------------------------------------------------------------
import argparse
import sys

from flat_data import CORNERS, finite, read_all
from layout import CheckError

INSERTION_LIMIT = 595.0
SKEW_LIMIT      = 100.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True)
    arguments = parser.parse_args()

    try:
        sessions = read_all(arguments.data)
    except CheckError as error:
        print(f"CHECK clock_tree FAIL: {error}")
        return 1

    failures = []
    summary = []
    for corner in CORNERS:
        session = sessions[("func", corner)]
        rows = []
        for group, arrivals in sorted(session["clock_flop"].items()):
            rows.append((f"{group} flops", len(arrivals), min(arrivals), max(arrivals)))
        srams = {}
        for pin, arrival in session["clock_sram"].items():
            srams.setdefault(pin.rsplit("/", 1)[0], []).append(arrival)
        for instance, arrivals in sorted(srams.items()):
            rows.append((instance, len(arrivals), min(arrivals), max(arrivals)))
        if not rows or not any(name.endswith("flops") for name, *_ in rows):
            failures.append(f"{corner}: no clock sinks")
            continue

        if corner == "SS":
            print(f"{'sinks (func, SS)':<58} {'pins':>6} {'min ps':>8} {'max ps':>8}")
            for name, count, low, high in rows:
                print(f"{name:<58} {count:>6} {low:>8.1f} {high:>8.1f}")

        every = [value for _, _, low, high in rows for value in (low, high)]
        if not all(finite(value) for value in every):
            failures.append(f"{corner}: a clock sink has no arrival")
            continue
        insertion = max(every)
        skew = insertion - min(every)
        summary.append((corner, insertion, skew))
        if insertion > INSERTION_LIMIT:
            failures.append(f"{corner} insertion {insertion:.1f} ps over {INSERTION_LIMIT:.0f}")
        if skew > SKEW_LIMIT:
            failures.append(f"{corner} skew {skew:.1f} ps over {SKEW_LIMIT:.0f}")

    print(f"{'corner':<8} {'insertion ps':>12} {'skew ps':>8}")
    for corner, insertion, skew in summary:
        print(f"{corner:<8} {insertion:>12.1f} {skew:>8.1f}")
    print(f"parasitics: {sessions[('func', 'SS')]['source']}")
    print(f"rule: late rising clock arrival from the cluster clk pin at every core flop and SRAM clock pin, "
          f"at most {INSERTION_LIMIT:.0f} ps, spread at most {SKEW_LIMIT:.0f} ps, func mode")
    if failures:
        print(f"CHECK clock_tree FAIL: {'; '.join(failures)}")
        return 1
    print("CHECK clock_tree PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
