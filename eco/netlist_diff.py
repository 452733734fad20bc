#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# netlist_diff.py : logic that an ECO netlist changes
# -----------------------------------------------------------------------------

import argparse
import gzip
import random
import re
import sys
import threading

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "L", "H"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
WIDTH = 65536
MASK = (1 << WIDTH) - 1

INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
LAYOUT_INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\(")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\),?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)")
LIBERTY_FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")


# =============================================================================
# Netlists and cell functions
# =============================================================================

def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text[1:-1].split(",")]
    return [text] if text else []


def bit_names(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    width = len(nets)
    return [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(nets)]


def is_block(master):
    return "_ASAP7_" not in master


def is_boundary(master):
    return is_block(master) or master.startswith(("DFF", "SDF", "ICG"))


def is_output(master, pin):
    base = pin.split("[")[0]
    return base.endswith("_out") if is_block(master) else base in OUTPUT_PINS


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        current = None
        with open(path) as file:
            for line in file:
                if current is not None:
                    match = CONNECTION.match(line)
                    if match:
                        current[1].extend(bit_names(match.group(1), split_nets(match.group(2))))
                    elif line.strip().startswith(");"):
                        current = None
                    continue
                match = PORT.match(line)
                if match:
                    direction, high, low, name = match.groups()
                    bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                    (self.inputs if direction == "input" else self.outputs).update(bits)
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = (match.group(1), [])
                    self.cells[match.group(2).lstrip("\\")] = current
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins:
                if is_output(master, pin):
                    self.driver[net] = (name, pin)

    def endpoints(self):
        """Each end of a cone: an input bit of a register, clock gate or macro, or an output port."""
        for name, (master, pins) in self.cells.items():
            if is_boundary(master):
                for pin, net in pins:
                    if not is_output(master, pin):
                        yield (name, pin), net
        for port in self.outputs:
            yield ("", port), port


def read_functions(paths):
    """{(cell, output pin): Python expression over the input pins}"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = LIBERTY_PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = LIBERTY_FUNCTION.match(line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b1\b", "MASK", text)
                    functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


# =============================================================================
# Random simulation
# =============================================================================
# Both netlists are simulated on the same random words at the register,
# macro and port leaves, which keep their names. Equal words stand for equal
# functions. A false match can only hide a difference, which the equivalence
# checks of sign-off then find.

def leaf_word(key):
    return random.Random("|".join(key)).getrandbits(WIDTH)


class Simulation:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.words = {}

    def word(self, net):
        if net in self.words:
            return self.words[net]
        netlist = self.netlist
        if net in ("1'b0", "1'h0"):
            value = 0
        elif net in ("1'b1", "1'h1"):
            value = MASK
        elif net not in netlist.driver:
            value = leaf_word(("port", net)) if net in netlist.inputs else 0
        else:
            name, out_pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            if is_boundary(master):
                value = leaf_word(("leaf", name, out_pin))
            else:
                code = self.functions.get((master, out_pin))
                if code is None:
                    raise SystemExit(f"netlist_diff: no function for {master}/{out_pin}")
                inputs = {pin: self.word(other) for pin, other in pins if not is_output(master, pin)}
                value = eval(code, {"MASK": MASK}, inputs) & MASK
        self.words[net] = value
        return value


# =============================================================================
# Change file
# =============================================================================
# One Tcl list a line: cell NAME MASTER {PIN NET ...}, or end KIND NAME PIN
# NET. A net is {new NAME}, {leaf INSTANCE PIN} (a register, macro or gate of
# the layout), {port NAME} or {undriven}.

def braced(text):
    return "{" + text + "}"


class Change:
    def __init__(self, frozen, changed, old, new, layout):
        self.frozen = frozen
        self.changed = changed
        self.new = new
        self.layout = layout
        self.reuse = {}
        for net in frozen.driver:
            value = old.word(net)
            name = frozen.driver[net][0]
            if value not in (0, MASK) and name in layout:
                self.reuse.setdefault(value, frozen.driver[net])
        for net in frozen.inputs:
            value = old.word(net)
            if value not in (0, MASK):
                self.reuse.setdefault(value, ("", net))
        self.cells = {}
        self.nets = {}

    def reference(self, net):
        """The layout net that carries the new net's function, copying gates where none does."""
        if net in self.nets:
            return self.nets[net]
        changed = self.changed
        value = self.new.word(net)
        if net in changed.driver and is_boundary(changed.cells[changed.driver[net][0]][0]):
            name, pin = changed.driver[net]
            found = f"{{leaf {braced(name)} {braced(pin)}}}"
        elif net in changed.inputs and net not in changed.driver:
            found = f"{{port {braced(net)}}}"
        elif value in self.reuse:
            name, pin = self.reuse[value]
            found = f"{{port {braced(pin)}}}" if not name else f"{{leaf {braced(name)} {braced(pin)}}}"
        elif net not in changed.driver:
            found = "{undriven}"
        else:
            name, out_pin = changed.driver[net]
            master, pins = changed.cells[name]
            cell = f"eco_cell_{len(self.cells)}"
            self.cells[cell] = None
            for pin, other in pins:
                if is_output(master, pin):
                    self.nets[other] = f"{{new {braced(cell + '_' + pin)}}}"
            found = self.nets[net]
            connections = " ".join(f"{pin} {self.nets[other] if is_output(master, pin) else self.reference(other)}"
                                   for pin, other in pins)
            self.cells[cell] = f"cell {cell} {master} {{{connections}}}"
        self.nets[net] = found
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist the layout was built from")
    parser.add_argument("--changed", required=True, help="netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the frozen layout")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--out", required=True, help="change file for the layout")
    args = parser.parse_args()

    functions = read_functions(args.lib)
    frozen = Netlist(args.frozen)
    changed = Netlist(args.changed)
    with open(args.layout) as file:
        layout = {match.group(2).lstrip("\\") for match in map(LAYOUT_INSTANCE.match, file) if match}
    old = Simulation(frozen, functions)
    new = Simulation(changed, functions)
    old_ends = dict(frozen.endpoints())
    new_ends = dict(changed.endpoints())

    added = sorted(set(new_ends) - set(old_ends))
    removed = sorted(set(old_ends) - set(new_ends))
    moved = sorted(end for end in set(old_ends) & set(new_ends)
                   if old.word(old_ends[end]) != new.word(new_ends[end]))
    clocks = [end for end in moved if end[1] in CLOCK_PINS]

    # Registers, macros and ports must stay as they are, because the layout
    # keeps its scan chains, clock tree and pins.
    if added or removed or clocks:
        for label, ends in (("added", added), ("removed", removed), ("clock changed", clocks)):
            for name, pin in ends[:10]:
                print(f"netlist_diff: {label}: {name or 'port'} {pin}")
        raise SystemExit("netlist_diff: the change adds or removes registers, macros or ports, or moves a clock, "
                         "so it needs a new layout")

    change = Change(frozen, changed, old, new, layout)
    ends = [(name, pin, change.reference(new_ends[(name, pin)])) for name, pin in moved]
    with open(args.out, "w") as file:
        for line in change.cells.values():
            file.write(line + "\n")
        for name, pin, reference in ends:
            kind = "port" if not name else "pin"
            file.write(f"end {kind} {braced(name)} {braced(pin)} {reference}\n")
    print(f"netlist_diff: {len(frozen.cells)} and {len(changed.cells)} cells, "
          f"{len(moved)} cone ends changed, {len(change.cells)} gates to add")


def run_deep(main):
    """Runs main in a thread of its own and passes its exit on.

    Deep adder cones need a deep recursion, which only a thread's own stack
    can hold. An exit inside the thread is passed on by hand.
    """
    sys.setrecursionlimit(1_000_000)
    threading.stack_size(512 * 1024 * 1024)
    status = []

    def target():
        try:
            main()
        except SystemExit as stop:
            status.append(stop.code)

    worker = threading.Thread(target=target)
    worker.start()
    worker.join()
    if status and status[0]:
        print(status[0], file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    run_deep(main)
