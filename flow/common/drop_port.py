#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_port.py : netlist copy with output ports turned into wires
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("ports", nargs="+")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header = re.search(rf"module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_port.py: no module {args.top} in {args.netlist}")

    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.ports:
        if port not in names:
            sys.exit(f"drop_port.py: {args.top} has no port {port}")
    kept = [name for name in names if name not in args.ports]
    body = text[header.end():]
    for port in args.ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        body, found = declaration.subn(rf"\1wire\2{port};", body, count=1)
        if not found:
            sys.exit(f"drop_port.py: no output declaration of {port}")

    module = f"module {args.top} ({', '.join(kept)});"
    Path(args.out).write_text(text[:header.start()] + module + body)


if __name__ == "__main__":
    main()
