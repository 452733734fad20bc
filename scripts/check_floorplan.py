#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py : placed design held to floorplan and scan targets
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

# =============================================================================
# Targets by level
# =============================================================================
# Orientations are DEF names: N is R0 and FN is MY. A side of "*" covers every
# signal pin that no other entry names.

LEVELS = {
    "lane": {
        "config": "flow/lane/config.mk",
        "utilization": (52.0, 2.0),
        "macros": {"fakeram_256x128": 5, "fakeregfile_128x64": 2},
        "orientations": {"N", "FN"},
        "halo": 2.0,
        "pin_sides": {"*": "W"},
        "pin_layers": {"M4", "M6"},
        "layers": ["M1", "M2", "M3", "M4", "M5", "M6"],
        "chains": {"clk": 3, "ring_clk": 1},
    },
    "cluster": {
        "config": "flow/cluster/config.mk",
        "utilization": None,
        "macros": {"digest_lane": 8},
        "orientations": {"N", "FN"},
        "halo": 2.0,
        "pin_sides": {"out_*": "N", "*": "S"},
        "pin_layers": None,
        "layers": ["M1", "M2", "M3", "M4", "M5", "M6", "M7"],
        "chains": {"clk": 3, "ring_clk": 1},
    },
}

SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Failures(list):
    def check(self, condition, message):
        if not condition:
            self.append(message)


# =============================================================================
# Readers
# =============================================================================

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                name = f"site:{words[1]}"
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def def_sections(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        body = match.group(1) if match else ""
        sections[name] = [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]
    rows = re.findall(
        r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    return units, die, sections, rows


def read_components(statements):
    components = {}
    for statement in statements:
        words = statement.split()
        name, master = words[1], words[2]
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
        components[name] = (master, location)
    return components


def read_nets(statements):
    nets = {}
    for statement in statements:
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    return nets


def read_pins(statements, units):
    pins = {}
    for statement in statements:
        words = statement.split()
        use = re.search(r"\+ USE (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        location = (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None
        pins[words[1]] = {"use": use.group(1) if use else "SIGNAL", "layers": layers,
                          "location": location}
    return pins


# =============================================================================
# Checks
# =============================================================================

def outline_boxes(components, masters, units):
    boxes = {}
    for name, (master, location) in components.items():
        if location is None or master not in masters:
            continue
        x, y, orientation = location
        width, height = masters[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x / units, y / units, x / units + width, y / units + height)
    return boxes


def utilization(components, masters, rows, units):
    if not rows:
        return None
    area = sum(masters[master]["size"][0] * masters[master]["size"][1]
               for master, _ in components.values())
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count, _, step, _ in rows:
        height = masters[f"site:{site}"]["size"][1]
        left = min(left, int(x) / units)
        bottom = min(bottom, int(y) / units)
        right = max(right, (int(x) + int(count) * int(step)) / units)
        top = max(top, int(y) / units + height)

    # Rows stop short of a macro that stands flush with the core's edge
    for name, box in outline_boxes(components, masters, units).items():
        if masters[components[name][0]].get("block"):
            left, bottom = min(left, box[0]), min(bottom, box[1])
            right, top = max(right, box[2]), max(top, box[3])
    return 100.0 * area / ((right - left) * (top - bottom))


def check_macros(failures, rules, components, masters, boxes):
    macros = {name: master for name, (master, _) in components.items()
              if masters.get(master, {}).get("block")}
    counts = {}
    for master in macros.values():
        counts[master] = counts.get(master, 0) + 1
    failures.check(counts == rules["macros"],
                   f"macros: found {counts}, expected {rules['macros']}")

    halo = rules["halo"]
    names = sorted(macros)
    for name in names:
        _, location = components[name]
        if location is None:
            failures.append(f"macro {name} is not placed")
            continue
        failures.check(location[2] in rules["orientations"],
                       f"macro {name} stands in {location[2]}, allowed {sorted(rules['orientations'])}")
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if first not in boxes or second not in boxes:
                continue
            a, b = boxes[first], boxes[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            failures.check(gap >= 2 * halo - 1e-6,
                           f"macros {first} and {second} are {gap:.3f} um apart, under two halos")

    intruders = {}
    for name, box in boxes.items():
        if name in macros:
            continue
        for macro in names:
            m = boxes.get(macro)
            if m and (box[0] < m[2] + halo - 1e-6 and box[2] > m[0] - halo + 1e-6 and
                      box[1] < m[3] + halo - 1e-6 and box[3] > m[1] - halo + 1e-6):
                intruders.setdefault(macro, []).append(name)
    for macro, cells in sorted(intruders.items()):
        failures.append(f"{len(cells)} cells lie within the halo of {macro}, such as {cells[0]}")


def pin_side(location, die, units):
    x, y = location
    left, bottom, right, top = (v / units for v in die)
    distances = {"W": x - left, "E": right - x, "S": y - bottom, "N": top - y}
    return min(distances, key=distances.get)


def check_pins(failures, rules, pins, die, units):
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        wanted = None
        for pattern, side in rules["pin_sides"].items():
            if pattern != "*" and re.fullmatch(pattern.replace("*", ".*"), name.replace("\\", "")):
                wanted = side
                break
        wanted = wanted or rules["pin_sides"]["*"]
        side = pin_side(pin["location"], die, units)
        failures.check(side == wanted, f"pin {name} is on the {side} edge, expected {wanted}")
        if rules["pin_layers"]:
            bad = set(pin["layers"]) - rules["pin_layers"]
            failures.check(not bad, f"pin {name} uses {sorted(bad)}")


def check_layers(failures, rules, settings, sections, pins):
    allowed = set(rules["layers"])
    top = settings.get("MAX_ROUTING_LAYER")
    failures.check(top == rules["layers"][-1],
                   f"MAX_ROUTING_LAYER is {top}, expected {rules['layers'][-1]}")
    used = set()
    for statement in sections["SPECIALNETS"] + sections["NETS"]:
        used.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+)", statement))
    for pin in pins.values():
        used.update(pin["layers"])
    failures.check(used <= allowed, f"layers {sorted(used - allowed)} are used beyond {rules['layers'][-1]}")


def clock_root(net, design, ports):
    for _ in range(64):
        if net is None:
            return None
        for inst, pin in design.nets[net]:
            if inst == "PIN" and pin in ports:
                return pin
        driver = next(((inst, pin) for inst, pin in design.nets[net]
                       if inst != "PIN" and design.direction(inst, pin) == "OUTPUT"), None)
        if driver is None:
            return None
        source = "CLK" if CLOCK_GATE.match(design.master(driver[0])) else "A"
        net = design.net_of.get((driver[0], source))
    return None


class Design:
    def __init__(self, components, nets, masters):
        self.components = components
        self.nets = nets
        self.masters = masters
        self.net_of = {}
        for net, members in nets.items():
            for member in members:
                self.net_of[member] = net

    def master(self, inst):
        return self.components.get(inst, (None, None))[0]

    def direction(self, inst, pin):
        return self.masters.get(self.master(inst), {}).get("pins", {}).get(pin)


# Buffers and inverters that repair put on a scan path are followed, but only
# as far as they lead to a scan input or to the chain's scan output. A flop
# with many readers can sit behind a deep buffer tree, so the search is by
# breadth over the whole tree.
def next_hop(net, design, flops, ending):
    frontier = [net]
    visited = set()
    while frontier:
        following = []
        for current in frontier:
            if current is None or current in visited:
                continue
            visited.add(current)
            members = design.nets.get(current, [])
            if ending & set(members):
                return "end"
            for inst, pin in members:
                if inst in flops and pin == "SI":
                    return inst
            for inst, pin in members:
                if pin == "A" and PASS_THROUGH.match(design.master(inst) or ""):
                    following.append(design.net_of.get((inst, "Y")))
        frontier = following
    return None


def check_chains(failures, rules, settings, design, pins):
    components = design.components
    nets = design.nets
    net_of = design.net_of

    configured = settings.get("SCAN_CHAINS", "")
    counts = {clock: len(indexes.split()) for clock, indexes in
              re.findall(r"(\w+)\s*\{([^}]*)\}", configured)}
    failures.check(counts == rules["chains"],
                   f"SCAN_CHAINS gives {counts or 'nothing'}, expected {rules['chains']}")

    clocks = set(rules["chains"])
    flops = {name for name, (master, _) in components.items() if SCAN_FLOP.match(master)}
    failures.check(bool(flops), "no scan flops")
    domain = {}
    for flop in flops:
        root = clock_root(net_of.get((flop, "CLK")), design, clocks)
        domain[flop] = root
        if root is None:
            failures.append(f"scan flop {flop} has no clock from {sorted(clocks)}")

    found = {}
    seen = set()
    for port in sorted(p for p in pins if p.startswith("scan_in")):
        index = re.search(r"(\d+)", port).group(1)
        net = net_of.get(("PIN", port))
        ending = {("PIN", f"scan_out[{index}]"), ("PIN", f"scan_out\\[{index}\\]")}
        chain = []
        reached = False
        while net is not None and len(chain) <= len(flops):
            hop = next_hop(net, design, flops, ending)
            if hop == "end":
                reached = True
                break
            if hop is None or hop in chain:
                break
            chain.append(hop)
            net = net_of.get((hop, "QN"))
        if not reached:
            net = None
        if net is None:
            failures.append(f"chain {index} from {port} does not reach scan_out[{index}]")
            continue
        chain_domains = {domain.get(flop) for flop in chain}
        failures.check(len(chain_domains) == 1,
                       f"chain {index} mixes clock domains {sorted(map(str, chain_domains))}")
        if chain and "stage1" in chain[-1]:
            failures.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        repeated = seen & set(chain)
        failures.check(not repeated, f"chain {index} repeats flops of another chain")
        seen |= set(chain)
        clock = next(iter(chain_domains)) if chain else None
        found[clock] = found.get(clock, 0) + 1
        print(f"chain {index}: {len(chain)} flops on {clock}")

    failures.check(found == rules["chains"], f"chains per clock {found}, expected {rules['chains']}")
    missing = flops - seen
    failures.check(not missing, f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:1]}")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for utilization")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", help="flow settings, if not the level's own")
    args = parser.parse_args()

    rules = LEVELS[args.level]
    failures = Failures()
    settings = read_settings(args.config or rules["config"])
    masters = read_lefs(args.lef)

    units, die, sections, rows = def_sections(args.placed)
    components = read_components(sections["COMPONENTS"])
    unknown = {master for master, _ in components.values() if master not in masters}
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {sorted(unknown)[:3]}")
    nets = read_nets(sections["NETS"])
    pins = read_pins(sections["PINS"], units)
    boxes = outline_boxes(components, masters, units)

    if rules["utilization"]:
        if not args.floorplan:
            sys.exit("check_floorplan: --floorplan is needed for the utilization of this level")
        f_units, _, f_sections, f_rows = def_sections(args.floorplan)
        value = utilization(read_components(f_sections["COMPONENTS"]), masters, f_rows, f_units)
        target, margin = rules["utilization"]
        if value is None:
            sys.exit(f"check_floorplan: no rows in {args.floorplan}")
        failures.check(abs(value - target) <= margin,
                       f"utilization {value:.1f}% at the floorplan, expected {target} +- {margin}")
        print(f"utilization {value:.1f}% at the floorplan")

    check_macros(failures, rules, components, masters, boxes)
    check_pins(failures, rules, pins, die, units)
    check_layers(failures, rules, settings, sections, pins)
    check_chains(failures, rules, settings, Design(components, nets, masters), pins)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_floorplan: {args.level} FAILED, {len(failures)} findings")
        sys.exit(1)
    print(f"check_floorplan: {args.level} passed")


if __name__ == "__main__":
    main()
