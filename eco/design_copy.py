#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# design_copy.py : lane design file pointing into the patched copy
# -----------------------------------------------------------------------------

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--tree", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    def moved(paths):
        return [f"{args.tree}/{path}" for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = moved(bench.get(key, []))
    design["flow"]["sdc"] = moved(design["flow"]["sdc"])
    design["model"] = f"{args.tree}/{design['model']}"

    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
