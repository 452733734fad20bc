#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_timing.py : setup and hold of the flat cluster
# -----------------------------------------------------------------------------
import argparse
import sys

from flat_data import read_all
from layout import CheckError


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True)
    arguments = parser.parse_args()

    try:
        sessions = read_all(arguments.data)
    except CheckError as error:
        print(f"CHECK flat_timing FAIL: {error}")
        return 1

    failures = []
    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11}  (ps)")
    for (mode, corner), session in sessions.items():
        setup_wns, setup_tns = session["slack"]["setup"]
        hold_wns, hold_tns = session["slack"]["hold"]
        print(f"{mode:<6} {corner:<6} {setup_wns:>10.1f} {setup_tns:>11.1f} {hold_wns:>10.1f} {hold_tns:>11.1f}")
        if setup_wns < 0:
            failures.append(f"setup {mode} {corner} {setup_wns:.1f} ps")
        if hold_wns < 0:
            failures.append(f"hold {mode} {corner} {hold_wns:.1f} ps")

    print(f"{'mode':<6} {'corner':<6} {'unannotated':>11} {'unloaded':>9} {'tie nets':>9} {'loaded':>7} {'partial':>8}")
    for (mode, corner), session in sessions.items():
        annotation = session["annotation"]
        print(f"{mode:<6} {corner:<6} {annotation['drivers']:>11} {annotation['unloaded']:>9} "
              f"{annotation['ties']:>9} {annotation['loaded']:>7} {annotation['partial']:>8}")
        if annotation["loaded"] > 0:
            failures.append(f"{mode} {corner}: {annotation['loaded']} loaded nets without parasitics "
                            f"({annotation['examples'][:120]})")

    print("worst paths:")
    for (mode, corner), session in sessions.items():
        for kind in ("setup", "hold"):
            for check, slack, start, end in [path for path in session["paths"] if path[0] == kind][:3]:
                print(f"  {mode:<5} {corner:<3} {kind:<5} {slack:>8.1f} ps  {start} -> {end}")

    print(f"parasitics: {sessions[('func', 'SS')]['source']}")
    print("rule: cluster and eight lane netlists linked flat, each lane's parasitics read under its instance, "
          "every loaded net but tie nets annotated, no negative slack")
    if failures:
        print(f"CHECK flat_timing FAIL: {'; '.join(failures)}")
        return 1
    print("CHECK flat_timing PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
