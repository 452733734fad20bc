# -----------------------------------------------------------------------------
# netlist.py : structural Verilog reader for scan tracing
# -----------------------------------------------------------------------------
import re
from pathlib import Path

from layout import CheckError

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT  = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
DECLARED   = re.compile(rf"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
BIT        = re.compile(rf"^({IDENTIFIER})\s*\[(\d+)\]$")
RANGE      = re.compile(rf"^({IDENTIFIER})\s*\[(\d+):(\d+)\]$")
CONSTANT   = re.compile(r"^\d*'[bhd][0-9a-fA-FxzXZ_]+$")


def strip_name(name):
    return name[1:].strip() if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.ports = []
        self.instances = []
        self.aliases = []

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise CheckError(f"{self.name}: unparsed concatenation {expression[:60]}")
            parts = split_top(expression[1:-1])
            return [bit for part in parts for bit in self.bits(part)]
        if CONSTANT.match(expression):
            width = int(expression.split("'")[0] or 1)
            return [f"const:{expression}"] * width
        match = RANGE.match(expression)
        if match:
            name, high, low = strip_name(match.group(1)), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        match = BIT.match(expression)
        if match:
            return [f"{strip_name(match.group(1))}[{match.group(2)}]"]
        name = strip_name(expression)
        if name in self.widths and self.widths[name] is not None:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def read_netlist(path):
    if not Path(path).is_file():
        raise CheckError(f"missing netlist {path}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for body in re.findall(r"\bmodule\s+(.*?)\bendmodule", text, re.S):
        header, _, rest = body.partition(";")
        module = Module(strip_name(header.split("(")[0].strip()))
        module.ports = [strip_name(p.strip()) for p in header.partition("(")[2].rstrip(") \n").split(",") if p.strip()]
        for statement in rest.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = DECLARED.match(statement)
            if declared:
                width = (int(declared.group(2)), int(declared.group(3))) if declared.group(2) else None
                for name in declared.group(4).split(","):
                    module.widths[strip_name(name.strip())] = width
                    if declared.group(1) != "wire":
                        module.directions[strip_name(name.strip())] = declared.group(1)
                continue
            if statement.startswith("assign"):
                left, _, right = statement[6:].partition("=")
                module.aliases.append((module.bits(left), module.bits(right)))
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise CheckError(f"{path}: unparsed statement: {statement[:80]}")
            pins = {pin: module.bits(expression) for pin, expression in CONNECTION.findall(match.group(3))}
            module.instances.append((match.group(1), strip_name(match.group(2)), pins))
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules
