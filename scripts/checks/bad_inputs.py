#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bad_inputs.py : corrupted copies of check inputs for the self-test
# -----------------------------------------------------------------------------
import argparse
import re
import shutil
import sys
from pathlib import Path

from layout import PHYSICAL, CheckError


def replace_once(text, old, new, what):
    if text.count(old) < 1:
        raise CheckError(f"{what}: '{old[:60]}' not found")
    return text.replace(old, new, 1)


def components(text, path):
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    return section.start(1), section.end(1)


# =============================================================================
# Layout
# =============================================================================

def small_die(source, target, keep):
    text = Path(source).read_text()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise CheckError(f"{source}: no rectangular DIEAREA")
    left, bottom, right, top = (int(value) for value in die.groups())
    top = bottom + int((top - bottom) * keep)
    text = text[:die.start()] + f"DIEAREA ( {left} {bottom} ) ( {right} {top} ) ;" + text[die.end():]
    rows = [m for m in re.finditer(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", text, re.M)]
    if len(rows) < 10:
        raise CheckError(f"{source}: {len(rows)} rows")
    for match in reversed(rows):
        if int(match.group(1)) >= top - 2000:
            text = text[:match.start()] + text[match.end():]
    Path(target).write_text(text)


def all_slvt(source, target):
    text = Path(source).read_text()
    start, end = components(text, source)
    body, count = re.subn(r"(_ASAP7_75t_)(R|L)\b", r"\1SL", text[start:end])
    if count == 0:
        raise CheckError(f"{source}: no RVT or LVT masters")
    Path(target).write_text(text[:start] + body + text[end:])


def hold_buffers(source, target, log, share):
    text = Path(source).read_text()
    start, end = components(text, source)
    statements = text[start:end].split(";")
    cells = [i for i, s in enumerate(statements)
             if len(s.split()) >= 3 and "_ASAP7_75t_" in s.split()[2] and not PHYSICAL.match(s.split()[2])]
    named = sum(1 for s in statements if len(s.split()) >= 2 and re.match(r"^hold\d+$", s.split()[1]))
    chosen = [i for i in cells if not re.match(r"^hold\d+$", statements[i].split()[1])][:int(len(cells) * share)]
    for number, index in enumerate(chosen):
        words = statements[index].split()
        rest = statements[index].split(words[2], 1)[1]
        statements[index] = f"\n- hold{900000 + number} BUFx16f_ASAP7_75t_R{rest}"
    Path(target).write_text(text[:start] + ";".join(statements) + text[end:])
    Path(log).write_text(f"Inserted {named + len(chosen)} hold buffers.\n")


# =============================================================================
# Flat timing sessions
# =============================================================================

def flat_sessions(source, target):
    source, target = Path(source), Path(target)
    target.mkdir(parents=True, exist_ok=True)
    for name in ("func_SS.tsv", "func_FF.tsv", "shift_SS.tsv", "shift_FF.tsv"):
        if not (source / name).is_file():
            raise CheckError(f"missing session data {source / name}")
        shutil.copy(source / name, target / name)
    (target / "failed.txt").unlink(missing_ok=True)

    # Late SRAM clock, setup miss and early lane input
    path = target / "func_SS.tsv"
    lines = path.read_text().splitlines()
    sram = next(i for i, line in enumerate(lines) if line.startswith("clock_sram\t"))
    fields = lines[sram].split("\t")
    lines[sram] = "\t".join(fields[:2] + [f"{float(fields[2]) + 250.0:.3f}"])
    setup = next(i for i, line in enumerate(lines) if line.startswith("slack\tsetup\t"))
    lines[setup] = "slack\tsetup\t-50.0\t-50.0"
    path.write_text("\n".join(lines) + "\n")

    path = target / "func_FF.tsv"
    lines = path.read_text().splitlines()
    port = next(i for i, line in enumerate(lines)
                if line.startswith("port\t") and "\tinput\t" in line and "\tin_data[" in line and "\tnone" not in line)
    fields = lines[port].split("\t")
    fields[6] = f"{float(fields[6]) - 300.0:.3f}"
    lines[port] = "\t".join(fields)
    path.write_text("\n".join(lines) + "\n")


# =============================================================================
# Lane constraints
# =============================================================================

# The lane takes scan_en only 500 ps after its mean clock arrival, which no
# top can hold in shift mode. The line goes last, where the budget variables
# stand.
def scan_enable_hold(source, target):
    text = Path(source).read_text()
    if "scan_en" not in text or "core_outside" not in text:
        raise CheckError(f"{source}: no scan_en budget against core_outside")
    text += "\nset_input_delay {*}$core_outside -min 500.0 [get_ports scan_en]\n"
    Path(target).write_text(text)


# =============================================================================
# Simulations
# =============================================================================

def late_credit(source, target):
    text = Path(source).read_text()
    text = replace_once(text, ".in_credit   (in_credit),", ".in_credit   (in_credit_early),", source)
    delay = ("\n  logic [LANES-1:0] in_credit_early;\n"
             "  logic [LANES-1:0] credit_delay [3];\n\n"
             "  always_ff @(posedge clk) begin\n"
             "    credit_delay[0] <= in_credit_early;\n"
             "    credit_delay[1] <= credit_delay[0];\n"
             "    credit_delay[2] <= credit_delay[1];\n"
             "  end\n\n"
             "  assign in_credit = credit_delay[2];\n")
    text = replace_once(text, "\n);\n", "\n);\n" + delay, source)
    Path(target).write_text(text)


def or_write(source, target):
    text = Path(source).read_text()
    Path(target).write_text(replace_once(text, "mem[addr_in] <= wd_in;", "mem[addr_in] <= mem[addr_in] | wd_in;", source))


def open_lane_id(source, target):
    text = Path(source).read_text()
    match = re.search(r"\.lane_id\s*\((\{[^}]*\}|[^()]*)\)", text)
    if not match:
        raise CheckError(f"{source}: no lane_id connection")
    Path(target).write_text(text[:match.start()] + ".lane_id(3'bzzz)" + text[match.end():])


def scan_enable_low(source, target):
    text = Path(source).read_text()
    match = re.search(r"(\n\s*SDF\w+\s+\S+\s*\((?:[^;]*?))\.SE\(([^)]*)\)", text)
    if not match:
        raise CheckError(f"{source}: no scan flop with an SE pin")
    Path(target).write_text(text[:match.start(2)] + "1'b0" + text[match.end(2):])


def insert_into_chain(source, target, spare_pattern, what, net, pins):
    """A spare cell put between a scan flop's SI and the net that fed it."""
    text = Path(source).read_text()
    spare = re.search(spare_pattern, text)
    if not spare:
        raise CheckError(f"{source}: no {what} with an open output")
    flop = re.search(r"\n\s*SDF\w+\s+\S+\s*\([^;]*?\.SI\(([^)]*)\)", text)
    if not flop:
        raise CheckError(f"{source}: no scan flop with an SI pin")
    wire = re.search(r"\n\s*wire\s", text)
    if not wire or wire.start() > min(spare.start(), flop.start()):
        raise CheckError(f"{source}: no wire declaration ahead of the cells")

    edits = sorted([(spare.start("pins"), spare.end("pins"), pins(spare, flop.group(1))),
                    (flop.start(1), flop.end(1), net),
                    (wire.start(), wire.start(), f"\n wire {net};")], reverse=True)
    for start, end, new in edits:
        text = text[:start] + new + text[end:]
    Path(target).write_text(text)


def spare_in_chain(source, target):
    insert_into_chain(source, target, r"\n\s*BUF\w+\s+spare_\w+\s*\((?P<pins>\s*\.A\([^)]*\)\s*)\);",
                      "spare buffer", "spare_in_chain",
                      lambda spare, feed: f".A({feed}),\n    .Y(spare_in_chain)")


# With B on the tie-high net the NAND2 inverts, so the chain still shifts and
# only the structural walk can fail it
def gate_in_chain(source, target):
    insert_into_chain(source, target,
                      r"\n\s*NAND2\w+\s+(spare_\w+)_\d+\s*\((?P<pins>\s*\.A\([^)]*\),\s*\.B\([^)]*\)\s*)\);",
                      "spare NAND2", "gate_in_chain",
                      lambda spare, feed: f".A({feed}),\n    .B({spare.group(1)}_high),\n    .Y(gate_in_chain)")


def free_spare_flop(source, target):
    text = Path(source).read_text()
    flop = re.search(r"\n\s*DFFASRHQN\w+\s+(spare_(?!top_0_)\w+)_\d+\s*\([^;]*?\.RESETN\(([^)]*)\)", text)
    if not flop:
        raise CheckError(f"{source}: no spare flop outside group top_0")
    if flop.group(2).strip() != f"{flop.group(1)}_low":
        raise CheckError(f"{source}: RESETN of the first spare flop is on {flop.group(2)}")
    Path(target).write_text(text[:flop.start(2)] + f"{flop.group(1)}_high" + text[flop.end(2):])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("extra", nargs="*")
    arguments = parser.parse_args()

    makers = {
        "small_die":      lambda: small_die(arguments.source, arguments.target, 0.3),
        "all_slvt":       lambda: all_slvt(arguments.source, arguments.target),
        "hold_buffers":   lambda: hold_buffers(arguments.source, arguments.target, arguments.extra[0], 0.3),
        "flat_sessions":  lambda: flat_sessions(arguments.source, arguments.target),
        "scan_enable_hold": lambda: scan_enable_hold(arguments.source, arguments.target),
        "late_credit":    lambda: late_credit(arguments.source, arguments.target),
        "or_write":       lambda: or_write(arguments.source, arguments.target),
        "open_lane_id":   lambda: open_lane_id(arguments.source, arguments.target),
        "scan_enable_low": lambda: scan_enable_low(arguments.source, arguments.target),
        "spare_in_chain": lambda: spare_in_chain(arguments.source, arguments.target),
        "gate_in_chain":  lambda: gate_in_chain(arguments.source, arguments.target),
        "free_spare_flop": lambda: free_spare_flop(arguments.source, arguments.target),
    }
    if arguments.kind not in makers:
        print(f"bad_inputs.py: unknown kind {arguments.kind}")
        return 1
    try:
        Path(arguments.target).parent.mkdir(parents=True, exist_ok=True)
        makers[arguments.kind]()
    except (CheckError, OSError, StopIteration, IndexError, ValueError) as error:
        print(f"bad_inputs.py: {arguments.kind}: {error!r}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
