#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# signoff_excerpt.py : short excerpt of one full sign-off run for runs/signoff/
# -----------------------------------------------------------------------------
# Usage: signoff_excerpt.py NAME LOG REPORT OUT HEADER
# Copies the header text, then from the last run of NAME in LOG its verdict
# lines, notes, figures and final verdict, then the worst items of the slack,
# clocks and ir checks from REPORT (the run's report.json). It judges nothing.
import json
import re
import sys

name, log, report, out, header = sys.argv[1:6]
lines = open(log).read().splitlines()
starts = [i for i, line in enumerate(lines) if line.startswith("signoff ") and f": {name} (" in line]
if not starts:
    sys.exit(f"signoff_excerpt.py: no run of {name} in {log}")
keep = []
for line in lines[starts[-1] + 1:]:
    if re.match(r"^(PASS|FAIL|ERROR|N/A |OPEN)", line) or line.startswith("        ") \
            or line.startswith("figures:") or line.startswith("SIGNOFF"):
        keep.append(line)
    if line.startswith("SIGNOFF"):
        break
if not keep or not keep[-1].startswith("SIGNOFF"):
    sys.exit(f"signoff_excerpt.py: the run of {name} in {log} has no verdict")
checks = json.load(open(report))["checks"]
worst = []
for check, pattern in (("slack", r"^(setup|output_setup|hold|output_hold)/func/(SS|FF)$"),
                       ("clocks", r"^port_skew/func/SS/"), ("ir", r"^drop/")):
    for item in checks.get(check, {}).get("items", []):
        if re.match(pattern, item["name"]):
            worst.append(f"  {check:<7} {item['name']:<26} {item['text']}")
with open(out, "w") as f:
    f.write(open(header).read())
    f.write("\n" + "\n".join(keep) + "\n\nWorst items:\n" + "\n".join(worst) + "\n")
