#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py : scan chains and unscanned flops from the netlists
# -----------------------------------------------------------------------------
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

from layout import SPARE, CheckError
from netlist import read_netlist

SCAN_FLOP   = re.compile(r"^SDF")
BUFFER      = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER    = re.compile(r"^(INV|CKINV)")
KIT_CELL    = re.compile(r"_ASAP7_75t_")
CLOCK_GATE  = re.compile(r"^ICG")
REGISTER    = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
TIE_LOW     = re.compile(r"^TIELO")
SPARE_GROUP = re.compile(r"^(spare_\w+)_\d+$")
CELL_OUTPUT = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
STITCH_LINE = re.compile(r"scan_stitch: chain (\d+) on (\w+), (\d+) flops")
STATES      = ("held", "free", "any")
MAX_STEPS   = 200000


class Netlist:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.alias = {}
        for left, right in module.aliases:
            for a, b in zip(left, right):
                self.join(a, b)
        self.drivers = {}
        self.shorted = set()
        self.cells = {}
        for master, name, pins in module.instances:
            self.cells[name] = (master, pins)
            for pin, bits in pins.items():
                for index, bit in enumerate(reversed(bits)):
                    if self.is_output(master, pin):
                        net = self.find(bit)
                        if net in self.drivers:
                            self.shorted.add(net)
                        self.drivers[net] = (master, name, pin, index)
        self.inputs = {self.find(bit): bit
                       for port, direction in module.directions.items() if direction == "input"
                       for bit in module.bits(port)}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[a] = b

    def is_output(self, master, pin):
        if master in self.blocks:
            return self.blocks[master]["directions"].get(pin) == "output"
        return pin in CELL_OUTPUT

    def pin_net(self, name, pin, index=0):
        bits = self.cells[name][1].get(pin)
        if not bits:
            return None
        return self.find(list(reversed(bits))[index])

    # Where a net comes from, past the buffers and inverters in front of it
    def source(self, net):
        for _ in range(64):
            if net is None:
                return "an open pin"
            if net in self.inputs:
                return f"port {self.inputs[net]}"
            driver = self.drivers.get(net)
            if driver is None:
                return f"undriven net {net}"
            master, name, pin, index = driver
            if (BUFFER.match(master) or INVERTER.match(master)) and pin == "Y":
                net = self.pin_net(name, "A")
                continue
            if master in self.blocks:
                return f"{pin}[{index}] of {name}"
            return f"{pin} of {name}"
        return f"net {net}"

    def intruder(self, name, master, net, ahead):
        inputs = [self.source(self.find(bits[0])) for pin, bits in self.cells[name][1].items()
                  if bits and not self.is_output(master, pin)]
        chained = [text for text in inputs if text.startswith(("QN of", "port scan_in", "scan_out["))]
        origin = f"from {chained[0]} " if chained else ""
        kind = "spare cell" if SPARE.match(name) else "cell"
        return CheckError(f"{kind} {name} ({master}) is on the scan path {origin}to {ahead}, at net {net}")

    # The walk goes from scan_out back to scan_in, so only the cells that
    # drive the path are judged. A cell that loads a chain net and leads to
    # no scan input (an ECO gate on a flop output) is never met.
    def trace(self, chain):
        start = self.find(f"scan_in[{chain}]")
        net = self.find(f"scan_out[{chain}]")
        ahead = f"port scan_out[{chain}]"
        length = inversions = 0
        flops = []
        seen = set()
        for _ in range(MAX_STEPS):
            if net == start:
                return length, inversions, flops
            if net in seen:
                raise CheckError(f"the scan path loops at net {net}")
            seen.add(net)
            if net in self.inputs:
                raise CheckError(f"the scan path to {ahead} starts at port {self.inputs[net]}")
            driver = self.drivers.get(net)
            if driver is None:
                raise CheckError(f"net {net} ahead of {ahead} has no driver")
            if net in self.shorted:
                raise CheckError(f"net {net} ahead of {ahead} has more than one driver")
            master, name, pin, index = driver
            if SCAN_FLOP.match(master) and pin == "QN":
                length += 1
                inversions += 1
                flops.append(name)
                net = self.pin_net(name, "SI")
                ahead = f"SI of {name}"
            elif master in self.blocks and pin == "scan_out":
                block = self.blocks[master]["chains"].get(index)
                if block is None:
                    raise CheckError(f"{name} has no traced chain {index}")
                length += block[0]
                inversions += block[1]
                net = self.pin_net(name, "scan_in", index)
                ahead = f"scan_in[{index}] of {name}"
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "Y" and not SPARE.match(name):
                inversions += 1 if INVERTER.match(master) else 0
                net = self.pin_net(name, "A")
            else:
                raise self.intruder(name, master, net, ahead)
            if net is None:
                raise CheckError(f"an input on the scan path to {ahead} is open")
        raise CheckError(f"no end after {MAX_STEPS} steps")

    # A spare flop is held when its RESETN is the output of its own group's
    # tie-low cell, whatever the net is called.
    def reset_state(self, name):
        group = SPARE_GROUP.match(name)
        net = self.pin_net(name, "RESETN")
        driver = self.drivers.get(net) if net else None
        if group and driver and TIE_LOW.match(driver[0]):
            tie = SPARE_GROUP.match(driver[1])
            if tie and tie.group(1) == group.group(1):
                return "held"
        return "free"

    def registers(self):
        return sorted((name, master) for master, name, pins in self.module.instances
                      if KIT_CELL.search(master) and not CLOCK_GATE.match(master)
                      and (REGISTER.match(master) or "CLK" in pins))


# =============================================================================
# Unscanned flop table
# =============================================================================

def read_unscanned(path):
    if not Path(path).is_file():
        raise CheckError(f"missing unscanned flop table {path}")
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 5)
        if len(words) < 6 or words[2] not in STATES or not (words[3] == "-" or words[3].isdigit()):
            raise CheckError(f"{path}:{number}: unparsed row: {line.strip()[:80]}")
        level, pattern, state, limit, name, reason = words
        rows.append({"level": level, "pattern": pattern, "state": state,
                     "limit": None if limit == "-" else int(limit), "class": name, "reason": reason.strip()})
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def account(level, netlist, on_chains, rows, summary):
    unscanned = [(name, master) for name, master in netlist.registers() if name not in on_chains]
    classes = Counter()
    matches = Counter()
    unlisted = []
    print(f"{level}: {'unscanned flop':<28} {'master':<26} {'state':<5} class")
    for name, master in unscanned:
        state = netlist.reset_state(name)
        row = next((index for index, row in enumerate(rows)
                    if row["level"] in ("*", level) and row["state"] in ("any", state)
                    and fnmatch.fnmatchcase(name, row["pattern"])), None)
        label = rows[row]["class"] if row is not None else "unlisted"
        print(f"{'':{len(level)}}  {name:<28} {master:<26} {state:<5} {label}")
        classes[label] += 1
        if row is None:
            unlisted.append(name)
        else:
            matches[row] += 1

    blocks = Counter(master for master, _, _ in netlist.module.instances if master in netlist.blocks)
    inside = "".join(f", {count} {master} instances counted at their own level" for master, count in blocks.items())
    lines = [f"{level}: {len(on_chains)} flops on chains, {len(unscanned)} unscanned{inside}",
             f"{'':{len(level)}}  {'class':<12} {'flops':>5}  reason"]
    names = list(dict.fromkeys(row["class"] for row in rows if row["level"] in ("*", level)))
    for name in names + ["unlisted"]:
        reason = next((row["reason"] for row in rows if row["class"] == name), "not in the table")
        lines.append(f"{'':{len(level)}}  {name:<12} {classes[name]:>5}  {reason}")
    print("\n".join(lines))
    summary.extend(lines)

    for index, row in enumerate(rows):
        if row["limit"] is not None and matches[index] > row["limit"]:
            raise CheckError(f"{level}: {matches[index]} flops match {row['pattern']} ({row['class']}), "
                             f"at most {row['limit']} allowed")
    if unlisted:
        shown = ", ".join(unlisted[:5]) + (", ..." if len(unlisted) > 5 else "")
        raise CheckError(f"{level}: {len(unlisted)} unscanned flops are not in the table ({shown})")


# =============================================================================
# Stitch logs
# =============================================================================

def scan_ports(module):
    width = module.widths.get("scan_in")
    if width is None:
        raise CheckError(f"{module.name} has no scan_in bus")
    return abs(width[0] - width[1]) + 1


def stitched_lengths(folder):
    if not folder:
        return {}
    logs = sorted(Path(folder).glob("*.log"))
    if not logs:
        raise CheckError(f"no flow logs in {folder}")
    return {int(m.group(1)): (m.group(2), int(m.group(3)))
            for log in logs for m in STITCH_LINE.finditer(log.read_text(errors="replace"))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True)
    parser.add_argument("--lane-logs")
    parser.add_argument("--cluster")
    parser.add_argument("--cluster-logs")
    parser.add_argument("--unscanned", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--check", default="scan")
    arguments = parser.parse_args()

    summary = []
    try:
        rows = read_unscanned(arguments.unscanned)
        blocks = {}
        levels = [("digest_lane", arguments.lane, arguments.lane_logs)]
        if arguments.cluster:
            levels.append(("digest_cluster", arguments.cluster, arguments.cluster_logs))
        for name, path, log in levels:
            module = read_netlist(path)[name]
            netlist = Netlist(module, blocks)
            stitched = stitched_lengths(log)
            chains = {}
            owner = {}
            print(f"{name}: {'chain':>5} {'length':>7} {'inversions':>10} {'stitch log':>10}")
            for chain in range(scan_ports(module)):
                try:
                    length, inversions, flops = netlist.trace(chain)
                except CheckError as error:
                    raise CheckError(f"{name} chain {chain}: {error}")
                chains[chain] = (length, inversions)
                logged = stitched.get(chain, (None, None))[1]
                print(f"{'':{len(name)}}  {chain:>5} {length:>7} {inversions:>10} {logged if logged is not None else '-':>10}")
                if length == 0:
                    raise CheckError(f"{name} chain {chain} holds no flop")
                if logged is not None and logged != length:
                    raise CheckError(f"{name} chain {chain}: {length} flops traced, {logged} stitched")
                for flop in flops:
                    if flop in owner:
                        raise CheckError(f"{name}: {flop} is on chains {owner[flop]} and {chain}")
                    owner[flop] = chain
            if log and not stitched:
                raise CheckError(f"no stitch lines in the logs of {log}")
            account(name, netlist, owner, rows, summary)
            blocks[name] = {"directions": module.directions, "chains": chains}
        plusargs = [f"+chains={len(chains)}"]
        for chain, (length, inversions) in chains.items():
            plusargs += [f"+length_{chain}={length}", f"+invert_{chain}={inversions % 2}"]
        Path(arguments.plusargs).write_text(" ".join(plusargs) + "\n")
        Path(arguments.summary).write_text("\n".join(summary) + "\n")
    except CheckError as error:
        print(f"CHECK {arguments.check} FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
