#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_map.py : metal-only change mapped onto spare cells
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import random
import re
import sys
import tomllib

from netlist_diff import MASK, OUTPUT_PINS, WIDTH, is_block, read_functions, run_deep

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^(),]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
DEF_UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", re.M)

CHAIN_PASS = ("BUF", "INV", "HB")
CHAIN_LOADS = ("NAND2", "NOR2", "AO22", "XOR2")


# =============================================================================
# Layout netlist
# =============================================================================

def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))


# Output pins of hardened blocks, by module name, from their netlists
BLOCK_OUTPUTS = {}


def is_output(master, pin):
    base = pin.split("[")[0]
    if master in BLOCK_OUTPUTS:
        return base in BLOCK_OUTPUTS[master]
    return base.endswith("_out") if is_block(master) else base in OUTPUT_PINS


def read_block(path):
    with open(path) as file:
        text = file.read()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
    BLOCK_OUTPUTS[module] = {name for direction, _, _, name in PORT.findall(text) if direction == "output"}


def short(master):
    return master.split("_ASAP7_")[0]


def connection_bits(text):
    """{pin or pin bit: net} of one instance, buses split into bits"""
    pins = {}
    for pin, value in CONNECTION.findall(text):
        value = value.strip()
        if value.startswith("{"):
            nets = [unescape(net.strip()) for net in value[1:-1].split(",")]
            for index, net in enumerate(nets):
                if net:
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        elif value:
            pins[pin] = unescape(value)
    return pins


class Netlist:
    def __init__(self, path):
        with open(path) as file:
            text = file.read()
        body = text[text.index(";") + 1:]
        self.inputs, self.outputs = set(), set()
        for direction, high, low, name in PORT.findall(body):
            bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        self.cells = {}
        for master, name, connections in STATEMENT.findall(body):
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            self.cells[unescape(name)] = (master, connection_bits(connections))
        self.aliases = {unescape(left): unescape(right) for left, right in ASSIGN.findall(body)}
        self.index()

    def index(self):
        self.driver, self.loads = {}, {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def register(self, name):
        """The layout register of an RTL register name, which synthesis suffixes."""
        found = [cell for cell in self.cells if cell == name or cell.startswith(name + "$")]
        if len(found) != 1:
            raise SystemExit(f"spare_map: {len(found)} registers named {name} in the netlist")
        return found[0]


# =============================================================================
# Random simulation
# =============================================================================
# Registers, macros and ports are leaves. A register's leaf word is its stored
# value, so Q and QN of one register, and the same register in two netlists,
# agree. Tie cells and constants give 0 and all ones.

def leaf_word(*key):
    return random.Random("|".join(key)).getrandbits(WIDTH)


class Simulation:
    def __init__(self, netlist, functions, renamed=None):
        self.netlist = netlist
        self.functions = functions
        self.renamed = renamed or {}
        self.words = {}

    def state(self, name):
        return leaf_word("register", self.renamed.get(name, name).split("$")[0])

    def word(self, net):
        if net in self.words:
            return self.words[net]
        netlist = self.netlist
        if net in ("1'b0", "1'h0"):
            value = 0
        elif net in ("1'b1", "1'h1"):
            value = MASK
        elif net in netlist.aliases:
            value = self.word(netlist.aliases[net])
        elif net not in netlist.driver:
            value = leaf_word("port", net) if net in netlist.inputs else 0
        else:
            name, out_pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            if is_block(master):
                value = leaf_word("macro", name, out_pin)
            elif is_register(master) and out_pin in ("Q", "QN"):
                value = self.state(name) ^ (MASK if out_pin == "QN" else 0)
            elif is_register(master):
                value = leaf_word("gate", name, out_pin)
            else:
                code = self.functions.get((master, out_pin))
                if code is None:
                    raise SystemExit(f"spare_map: no function for {master}/{out_pin}")
                inputs = {pin: self.word(other) for pin, other in pins.items() if not is_output(master, pin)}
                value = eval(code, {"MASK": MASK}, inputs) & MASK
        self.words[net] = value
        return value

    def expression(self, text):
        """A signal of the recipe, from register states, ports and pins of the frozen layout."""
        netlist = self.netlist
        scope = {
            "q": lambda name: self.state(netlist.register(name)),
            "port": lambda name: self.word(name),
            "pin": lambda name, pin: self.word(netlist.cells[netlist.register(name)][1][pin]),
            "MASK": MASK,
        }
        return eval(text, scope) & MASK


# =============================================================================
# Placement
# =============================================================================

def read_placement(path):
    with open(path) as file:
        text = file.read()
    units = int(DEF_UNITS.search(text).group(1))
    start = text.index("COMPONENTS")
    end = text.index("END COMPONENTS")
    places = {}
    for name, master, x, y in COMPONENT.findall(text[start:end]):
        places[unescape(name).replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


def distance(one, other):
    return abs(one[0] - other[0]) + abs(one[1] - other[1])


# =============================================================================
# Mapping
# =============================================================================

class Mapping:
    def __init__(self, layout, simulation, places, recipe, reach):
        self.layout = layout
        self.simulation = simulation
        self.places = places
        self.recipe = recipe
        self.reach = reach
        self.taken = {}
        self.outputs = {}
        self.connections = []
        self.notes = []
        self.signals = {}
        self.words = {}
        for name, text in recipe.get("signals", {}).items():
            self.words[name] = simulation.expression(text)
        self.by_word = {}
        for net in list(layout.driver) + sorted(layout.inputs):
            if net.startswith("spare_"):
                continue
            self.by_word.setdefault(simulation.word(net), []).append(net)
        self.chain = self.chain_nets()

    def place(self, name):
        if name not in self.places:
            raise SystemExit(f"spare_map: {name} is not placed in the DEF")
        return self.places[name]

    def chain_nets(self):
        """Nets reached from a scan flop's QN through buffers and inverters."""
        layout = self.layout
        nets = [net for net, (name, pin) in layout.driver.items()
                if layout.cells[name][0].startswith("SDF") and pin == "QN"]
        found = set(nets)
        while nets:
            net = nets.pop()
            for name, pin in layout.loads.get(net, []):
                master, pins = layout.cells[name]
                if short(master).startswith(CHAIN_PASS) and not name.startswith("spare_"):
                    for out_pin, out in pins.items():
                        if is_output(master, out_pin) and out not in found:
                            found.add(out)
                            nets.append(out)
        return found

    # Spares
    def free(self, name):
        master, pins = self.layout.cells[name]
        group = name.rsplit("_", 1)[0]
        for pin, net in pins.items():
            if is_output(master, pin):
                if self.layout.loads.get(net):
                    return False
            elif pin != "CLK" and net not in (f"{group}_low", f"{group}_high"):
                return False
        return name not in self.taken

    def spare(self, role, cell, group, near):
        candidates = []
        for name, (master, pins) in self.layout.cells.items():
            if not name.startswith("spare_") or short(master) != cell:
                continue
            if group and name.rsplit("_", 1)[0] != f"spare_{group}":
                continue
            if self.free(name):
                worst = max((distance(self.place(name), point) for point in near), default=0.0)
                candidates.append((worst, name))
        where = f"group {group}" if group else "any group"
        if not candidates:
            raise SystemExit(f"spare_map: {role} needs cell type {cell}, and {where} has none free")
        worst, name = min(candidates)
        if worst > self.reach:
            raise SystemExit(f"spare_map: {role} needs cell type {cell}, and the nearest free one in {where} "
                             f"({name}) lies {worst:.1f} um from a pin that it joins, beyond {self.reach:.0f} um")
        self.taken[name] = role
        return name, worst

    # References
    def net_points(self, net):
        points = []
        layout = self.layout
        if net in layout.driver:
            points.append(self.place(layout.driver[net][0]))
        for name, _ in layout.loads.get(net, []):
            if not name.startswith("spare_"):
                points.append(self.place(name))
        return points

    def signal_net(self, name, near):
        word = self.words.get(name)
        if word is None:
            raise SystemExit(f"spare_map: signal {name} is not in the recipe")
        nets = self.by_word.get(word, [])
        if not nets:
            raise SystemExit(f"spare_map: no net of the layout carries signal {name}")
        return min(nets, key=lambda net: min(distance(near, point) for point in self.net_points(net)))

    def resolve(self, reference, group, near):
        kind, _, name = reference.partition(":")
        if kind == "tie":
            return f"spare_{group}_{name}"
        if kind == "gate":
            return f"eco_{name}"
        if kind == "signal":
            net = self.signal_net(name, near)
            self.signals[name] = net
            return net
        if kind == "pin":
            instance, pin = name.rsplit("/", 1)
            return self.layout.cells[self.layout.register(instance)][1][pin]
        raise SystemExit(f"spare_map: unknown reference {reference}")

    def connect(self, instance, pin, net):
        self.connections.append((instance, pin, net))

    def map_gate(self, entry, register=False):
        role, cell, group = entry["name"], entry["cell"], entry.get("group", "")
        anchor = [self.place(self.layout.register(end.rsplit("/", 1)[0])) for end in entry.get("near", [])]
        if not anchor and not group:
            raise SystemExit(f"spare_map: {role} names neither a group nor a register to stand near")
        if not anchor:
            centre = [self.place(name) for name in self.layout.cells if name.startswith(f"spare_{group}_")]
            if not centre:
                raise SystemExit(f"spare_map: {role} names group {group}, which the layout does not hold")
            anchor = [(sum(x for x, _ in centre) / len(centre), sum(y for _, y in centre) / len(centre))]
        name, worst = self.spare(role, cell, group, anchor)
        group = name.rsplit("_", 1)[0][len("spare_"):]
        point = self.place(name)
        master, pins = self.layout.cells[name]
        reach = worst
        for pin, reference in entry["pins"].items():
            if pin not in pins:
                raise SystemExit(f"spare_map: {cell} has no pin {pin}")
            net = self.resolve(reference, group, point)
            if reference.startswith(("signal:", "pin:")):
                reach = max(reach, min(distance(point, other) for other in self.net_points(net)))
                if net in self.chain and not cell.startswith(CHAIN_LOADS):
                    raise SystemExit(f"spare_map: {role} puts a {cell} on chain net {net}, "
                                     f"which only {', '.join(CHAIN_LOADS)} inputs may load")
            if reach > self.reach:
                raise SystemExit(f"spare_map: {role} joins {net} {reach:.1f} um from {name}, beyond {self.reach:.0f} um")
            if pins[pin] != net:
                self.connect(name, pin, net)
        out_pin = "QN" if register else "Y"
        net = f"eco_{role}"
        self.outputs[role] = net
        self.connect(name, out_pin, net)
        self.notes.append((role, cell, name, group, point, reach))
        return name

    def run(self):
        renamed = {}
        for entry in self.recipe.get("register", []):
            renamed[self.map_gate(entry, register=True)] = entry["rtl"]
        for entry in self.recipe.get("gate", []):
            self.map_gate(entry)
        for entry in self.recipe.get("end", []):
            instance, pin = entry["pin"].rsplit("/", 1)
            instance = self.layout.register(instance)
            net = self.resolve(entry["from"], "", self.place(instance))
            self.connect(instance, pin, net)

        # A gate may read a gate that is mapped after it, so the wires
        # between spares are measured last
        drivers = {net: instance for instance, pin, net in self.connections
                   if is_output(self.layout.cells[instance][0], pin)}
        for instance, pin, net in self.connections:
            if not net.startswith("eco_") or drivers.get(net) == instance:
                continue
            if net not in drivers:
                raise SystemExit(f"spare_map: {instance}/{pin} reads gate {net[4:]}, which the recipe does not map")
            length = distance(self.place(instance), self.place(drivers[net]))
            if length > self.reach:
                raise SystemExit(f"spare_map: {net} runs {length:.1f} um from {drivers[net]} to {instance}, "
                                 f"beyond {self.reach:.0f} um")
        return renamed


# =============================================================================
# Check against the patched netlist
# =============================================================================
# Every register input and output port of the changed layout is simulated and
# compared with the patched netlist on the same leaf words.

def apply(layout, connections):
    for instance, pin, net in connections:
        layout.cells[instance][1][pin] = net
    layout.index()


def unloaded(layout):
    """Gates whose outputs load nothing."""
    found = set()
    for name, (master, pins) in layout.cells.items():
        if name.startswith("spare_") or is_register(master) or is_block(master):
            continue
        outs = [net for pin, net in pins.items() if is_output(master, pin)]
        if outs and all(not layout.loads.get(net) and net not in layout.outputs for net in outs):
            found.add(name)
    return found


def compare(layout, changed, functions, renamed, inserted):
    mine = Simulation(layout, functions, renamed)
    theirs = Simulation(changed, functions)
    names = {cell.split("$")[0]: cell for cell, (master, _) in changed.cells.items() if is_register(master)}
    differ, compared = [], 0
    for name, (master, pins) in layout.cells.items():
        rtl = renamed.get(name, name).split("$")[0]
        if not is_register(master) or rtl not in names or "D" not in pins:
            continue
        other = changed.cells[names[rtl]][1].get("D")
        if other is None:
            continue
        compared += 1
        if mine.word(pins["D"]) != theirs.word(other):
            differ.append(f"{rtl}/D")
    for port in sorted(layout.outputs & changed.outputs):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in inserted):
            continue
        compared += 1
        if mine.word(port) != theirs.word(port):
            differ.append(port)
    return compared, differ


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the frozen final layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the frozen final layout")
    parser.add_argument("--changed", required=True, help="netlist of the patched RTL")
    parser.add_argument("--recipe", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that layout added, not compared")
    parser.add_argument("--block", nargs="*", default=[], help="netlists of hardened blocks, for their pin directions")
    parser.add_argument("--reach", type=float, default=40.0, help="um between a spare and a pin it joins")
    parser.add_argument("--out", required=True, help="change file for the layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.recipe, "rb") as file:
        recipe = tomllib.load(file)
    functions = read_functions(args.lib)
    for path in args.block:
        read_block(path)
    layout = Netlist(args.layout)
    changed = Netlist(args.changed)
    places = read_placement(args.def_file)
    simulation = Simulation(layout, functions)
    mapping = Mapping(layout, simulation, places, recipe, args.reach)
    renamed = mapping.run()

    before = unloaded(layout)
    apply(layout, mapping.connections)
    freed = sorted(unloaded(layout) - before)
    compared, differ = compare(layout, changed, functions, renamed, args.inserted)

    with open(args.report, "w") as file:
        file.write(f"{'role':<22} {'cell':<12} {'spare':<22} {'group':<11} {'x um':>8} {'y um':>8} {'reach um':>9}\n")
        for role, cell, name, group, (x, y), reach in mapping.notes:
            file.write(f"{role:<22} {cell:<12} {name:<22} {group:<11} {x:8.2f} {y:8.2f} {reach:9.1f}\n")
        groups = {}
        for name in mapping.taken:
            groups.setdefault(name.rsplit("_", 1)[0][len("spare_"):], []).append(short(layout.cells[name][0]))
        for group, cells in sorted(groups.items()):
            counts = ", ".join(f"{cells.count(cell)} {cell}" for cell in sorted(set(cells)))
            file.write(f"spares used in {group}: {counts}\n")
        for name, net in sorted(mapping.signals.items()):
            file.write(f"signal {name}: net {net}\n")
        file.write(f"gates freed: {len(freed)} {' '.join(freed)}\n")
        file.write(f"connections: {len(mapping.connections)}\n")
        file.write(f"cone ends compared with the patched netlist: {compared}, differing: {len(differ)}\n")
        for end in differ[:20]:
            file.write(f"  differs: {end}\n")
    with open(args.out, "w") as file:
        for instance, pin, net in mapping.connections:
            file.write(f"connect {{{instance}}} {pin} {{{net}}}\n")
        for name in freed:
            file.write(f"free {{{name}}}\n")
    with open(args.report) as file:
        sys.stdout.write(file.read())
    if differ:
        raise SystemExit(f"spare_map: {len(differ)} cone ends differ from the patched netlist")


if __name__ == "__main__":
    run_deep(main)
