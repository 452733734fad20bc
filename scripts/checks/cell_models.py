#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_models.py : LVT and SLVT names for the kit's RVT cell models
# -----------------------------------------------------------------------------
# The kit ships Verilog models of its RVT cells only. The other thresholds
# behave alike, so their modules are the RVT bodies under their own names,
# without the primitives, which the RVT files already define.
import re
import sys
from pathlib import Path

output = Path(sys.argv[1])
models = sys.argv[2:]
if not models:
    sys.exit("cell_models.py: no model files")

text = ""
for model in models:
    text += re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", Path(model).read_text(), flags=re.S)

modules = re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)
if not modules:
    sys.exit("cell_models.py: no RVT modules found")

with output.open("w") as file:
    file.write("`timescale 1ns/10ps\n\n")
    for flavour in ("L", "SL"):
        for module in modules:
            file.write(re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", module, flags=re.M) + "\n\n")
print(f"{len(modules)} cell models renamed for LVT and SLVT")
