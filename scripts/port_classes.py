#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# port_classes.py : cluster port slack, top views against flat timing
# -----------------------------------------------------------------------------
import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES   = ("func", "shift")
SOURCES = ("top", "flat", "view")
LIMIT   = 5.0

CLASSES = {
    "ingress": "ingress inputs",
    "credit":  "in_credit",
    "egress":  "egress data, handshake",
    "ring":    "ring ports",
    "scan":    "scan ports",
}

# Scan setup is a false path in func mode, so the scan ports are read in both
ROWS = [(name, "func", check) for name in ("ingress", "credit", "egress", "ring") for check in ("setup", "hold")] + \
       [("scan", "func", "hold"), ("scan", "shift", "setup"), ("scan", "shift", "hold")]

SESSION_SECONDS = 3600
VIEW_LIBS = {"func": "digest_cluster_{corner}.lib", "shift": "digest_cluster_shift_{corner}.lib"}
SCRIPT = Path(__file__).resolve().parent / "checks" / "port_classes.tcl"
LAYOUT_MATCH = Path(__file__).resolve().parent.parent / "flow" / "common" / "layout_match.py"


class Failure(Exception):
    pass


def existing(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{what} missing: {path}")
    return path


# =============================================================================
# Inputs
# =============================================================================

def level_files(build, level):
    """Sign-off's netlist and SPEF of each corner, of the level's final layout."""
    signed = existing(build / "signoff" / level / "layout" / "final.v", "sign-off netlist")
    spefs = {corner: existing(build / "signoff" / level / "parasitics" / f"{corner}.spef", "sign-off extraction")
             for corner in CORNERS}
    final = existing(build / level / "final" / f"{level}.def", "final layout")
    match = subprocess.run([sys.executable, str(LAYOUT_MATCH), str(final),
                            str(build / "signoff" / level / "layout" / "final.def")],
                           capture_output=True, text=True)
    if match.returncode != 0:
        raise Failure(f"sign-off's layout of {level} is not the final one: {match.stdout.strip()[-200:]}")
    return signed, spefs, "extracted by sign-off"


def lane_views(build):
    for folder in (build / "digest_lane" / "abstract", build / "digest_lane" / "views"):
        if all((folder / f"digest_lane_{corner}.lib").is_file() for corner in CORNERS):
            return folder
    raise Failure(f"no lane Liberty views under {build / 'digest_lane'}")


def cluster_ports(netlist):
    """Port declarations of digest_cluster, in their order."""
    text = netlist.read_text()
    match = re.search(r"^module\s+digest_cluster\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Failure(f"no module digest_cluster in {netlist}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              match.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    if not ports:
        raise Failure(f"no ports declared in digest_cluster of {netlist}")
    return ports


def write_wrapper(ports, path):
    names = [name for _, _, name in ports]
    lines = [f"module digest_cluster_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append("  digest_cluster u_cluster (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


GATE_CONDITION = re.compile(r'(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n')


def clock_gate_libraries(libraries, folder):
    """Run-time copies of the cell libraries without the clock gates' GCLK condition.

    The timer passes no rising edge through a clock gate whose falling GCLK
    arc has a when condition once SE is held at 1, which stops most registers
    in shift mode. Sign-off times them, so the copies leave the condition out."""
    folder.mkdir(parents=True, exist_ok=True)
    result, changed = [], 0
    for library in libraries.split():
        path = Path(library)
        if path.suffix == ".lib":
            text = path.read_text()
            text, count = GATE_CONDITION.subn(r"\1", text)
            if count:
                copy = folder / path.name
                if not copy.is_file() or copy.read_text() != text:
                    copy.write_text(text)
                result.append(str(copy))
                changed += count
                continue
        result.append(library)
    return " ".join(result), changed


REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]\s*")
ARRIVAL   = re.compile(r"^# reference (\S+) mean early (\S+) late (\S+) over", re.M)
CLOCK     = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")


def view_references(sdc):
    return sorted(set(REFERENCE.findall(sdc.read_text())))


def view_arrivals(sdc):
    """The mean clock arrivals that the views' constraints state, by clock."""
    arrivals = {clock: (float(early), float(late)) for clock, early, late in ARRIVAL.findall(sdc.read_text())}
    if not arrivals:
        raise Failure(f"{sdc} states no mean clock arrival")
    return arrivals


def wrapper_constraints(sdc, arrivals):
    """The views' constraints for the one-cell wrapper.

    A delay that counts from a reference register gets the mean clock arrival
    of its clock, as the constraints state it, added (inputs) or taken off
    (outputs), late for -max and early for -min, as the timer takes a
    reference pin's arrival. Case analysis on pins inside the cluster is left
    out."""
    text = re.sub(r"\\\n\s*", " ", sdc.read_text())
    kept, dropped = [], 0
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        match = REFERENCE.search(line)
        if match:
            words = line.split()
            command = words[0]
            sides = [side for side in ("-max", "-min") if side in words]
            if command not in ("set_input_delay", "set_output_delay") or len(sides) != 1:
                raise Failure(f"{sdc}: unexpected reference in: {line[:100]}")
            clock = CLOCK.search(line)
            if not clock or clock.group(1) not in arrivals:
                raise Failure(f"{sdc}: no mean arrival stated for the clock of: {line[:100]}")
            early, late = arrivals[clock.group(1)]
            arrival = late if sides[0] == "-max" else early
            value = float(words[1]) + (arrival if command == "set_input_delay" else -arrival)
            line = line.replace(match.group(0), "")
            line = re.sub(r"^(\S+)\s+\S+", lambda found: f"{found.group(1)} {value:.4f}", line, count=1)
        elif line.startswith("set_driving_cell"):
            # The views name the slow corner's library, which a fast session lacks
            line = re.sub(r"-library \S+ ", "", line)
        if "get_pins" in line and not match:
            if not line.startswith("set_case_analysis"):
                raise Failure(f"{sdc}: pin inside the cluster in: {line[:100]}")
            dropped += 1
            continue
        elif "get_cells" in line or "get_nets" in line:
            raise Failure(f"{sdc}: object inside the cluster in: {line[:100]}")
        kept.append(line)
    return "\n".join(kept) + "\n", dropped


# =============================================================================
# Sessions
# =============================================================================

def read_session(path):
    if not path.is_file():
        raise Failure(f"missing session data {path}")
    session = {"annotation": None, "references": {}, "means": {}, "stopped": {}, "classes": []}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{number}"
        try:
            if fields[0] == "session":
                session["source"], session["mode"], session["corner"] = fields[1:4]
            elif fields[0] == "annotation":
                session["annotation"] = (int(fields[1]), int(fields[2]), fields[3] if len(fields) > 3 else "")
            elif fields[0] == "reference":
                clock, kind, pin, early, late = fields[1:6]
                session["references"][(clock, kind, pin)] = (float(early), float(late))
            elif fields[0] == "stopped":
                session["stopped"][fields[1]] = int(fields[2])
            elif fields[0] == "mean":
                session["means"][(fields[1], fields[2])] = (int(fields[3]), float(fields[4]))
            elif fields[0] == "class":
                name, direction, check, ports, timed, slack = fields[1:7]
                record = {"class": name, "direction": direction, "check": check, "ports": int(ports),
                          "timed": int(timed), "slack": None if slack == "none" else float(slack),
                          "start": fields[7] if len(fields) > 8 else "", "end": fields[8] if len(fields) > 8 else ""}
                session["classes"].append(record)
            elif fields[0] == "end":
                ended = True
            else:
                raise ValueError("unknown record")
        except (ValueError, IndexError) as error:
            raise Failure(f"{where}: unread line ({error}): {line[:80]}")
    if not ended:
        raise Failure(f"{path}: session data ends early")
    return session


def run_session(timer, variables, log, out):
    environment = dict(os.environ, **variables)
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(timer) + [str(SCRIPT)], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f"session timed out after {SESSION_SECONDS} s, see {log}")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        errors = [line for line in Path(log).read_text(errors="replace").splitlines() if "rror" in line][:3]
        raise Failure(f"session ended with status {result.returncode}, see {log}: {' | '.join(errors)[:300]}")
    session = read_session(out)
    if session["annotation"] is not None and session["annotation"][1] > 0:
        count, loaded, examples = session["annotation"]
        raise Failure(f"{loaded} loaded nets without parasitics ({examples[:120]}), see {out}.unannotated")
    return session, seconds


DIGESTS = {}


def digest(path):
    path = Path(path).resolve()
    if path not in DIGESTS:
        hasher = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
        DIGESTS[path] = hasher.hexdigest()
    return DIGESTS[path]


def stamp(timer, variables):
    """The session's command and settings, with the content of every file it
    reads in place of its path, so that a session in another folder on equal
    inputs is kept."""
    lines = [timer, digest(SCRIPT)]
    for name in sorted(variables):
        if name == "CLASS_OUT":
            continue
        words = [digest(word) if Path(word).is_file() else word for word in variables[name].split()]
        lines.append(f"{name}={' '.join(words)}")
    return "\n".join(lines) + "\n"


def run_all(plans, out, jobs):
    """Sessions side by side, each on one thread. A session whose inputs are
    unchanged since its last complete run is kept."""
    def run(key):
        source, mode, corner = key
        timer, variables = plans[key]
        name = f"{source}_{mode}_{corner}"
        variables = {**variables, "CLASS_SOURCE": source, "CLASS_OUT": str(out / f"{name}.tsv")}
        expected = stamp(timer, variables)
        record = out / f"{name}.stamp"
        if record.is_file() and record.read_text().split("\n", 1)[1:] == [expected]:
            session = read_session(out / f"{name}.tsv")
            seconds = float(record.read_text().split("\n", 1)[0])
            print(f"port classes: {source} {mode} {corner} kept, inputs unchanged", flush=True)
            return session, seconds
        record.unlink(missing_ok=True)
        try:
            session, seconds = run_session(timer, variables, out / f"{name}.log", out / f"{name}.tsv")
        except Failure as error:
            raise Failure(f"{source} {mode} {corner}: {error}")
        record.write_text(f"{seconds:.1f}\n{expected}")
        print(f"port classes: {source} {mode} {corner} done in {seconds:.0f} s", flush=True)
        return session, seconds

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run, key): key for key in plans}
        outcomes = {}
        for future in as_completed(futures):
            try:
                outcomes[futures[future]] = future.result()
            except Failure:
                pool.shutdown(wait=False, cancel_futures=True)
                raise
    return {key: value[0] for key, value in outcomes.items()}, {key: value[1] for key, value in outcomes.items()}


def worst(session, name, mode, check):
    """Worst slack of a class over both directions, its record and the ports timed."""
    records = [record for record in session["classes"] if record["class"] == name and record["check"] == check]
    timed = [record for record in records if record["slack"] is not None]
    if not records:
        raise Failure(f"{session['source']} {mode} {session['corner']}: class {name} not reported")
    if not timed:
        raise Failure(f"{session['source']} {mode} {session['corner']}: no timed {check} path at the {name} ports")
    record = min(timed, key=lambda item: item["slack"])
    return record, sum(item["timed"] for item in records), sum(item["ports"] for item in records)


# =============================================================================
# Report
# =============================================================================

def report(results, seconds, notes):
    lines = []
    lines.append("Worst slack in ps at each class of cluster port. a: the top with the lane Liberty views, "
                 "b: flat timing, c: the cluster Liberty view in a one-cell wrapper.")
    lines.append(f"Rows marked * differ from flat timing by more than {LIMIT:.0f} ps.")
    lines.append("")
    header = f"{'class':<24} {'corner':<6} {'mode':<5} {'check':<5} {'a top':>9} {'b flat':>9} {'c view':>9} " \
             f"{'a-b':>8} {'c-b':>8}"
    lines.append(header)
    lines.append("-" * len(header))
    over = 0
    table = []
    for corner in CORNERS:
        for name, mode, check in ROWS:
            values = {source: results[(source, mode, corner)][(name, check)][0]["slack"] for source in SOURCES}
            top_gap = values["top"] - values["flat"]
            view_gap = values["view"] - values["flat"]
            mark = "*" if abs(top_gap) > LIMIT or abs(view_gap) > LIMIT else ""
            over += bool(mark)
            lines.append(f"{CLASSES[name]:<24} {corner:<6} {mode:<5} {check:<5} {values['top']:>9.1f} "
                         f"{values['flat']:>9.1f} {values['view']:>9.1f} {top_gap:>8.1f} {view_gap:>8.1f} {mark}")
            table.append("\t".join([name, corner, mode, check] + [f"{values[source]:.2f}" for source in SOURCES] +
                                   [f"{top_gap:.2f}", f"{view_gap:.2f}"]))

    lines.append("")
    lines.append("Mean clock arrival in ps of the registers (midway between early and late), and the register "
                 "each port budget counts from:")
    for corner in CORNERS:
        top, flat, view = (results[(source, "func", corner)] for source in SOURCES)
        for clock in ("clk", "ring_clk"):
            top_mean = top["means"][(clock, "top")][1]
            flat_top = flat["means"][(clock, "top")][1]
            flat_lanes = flat["means"][(clock, "lanes")]
            flat_all = flat["means"][(clock, "all")][1]
            lines.append(f"  {corner} {clock:<8} top alone {top_mean:7.1f}   flat: top {flat_top:7.1f}, "
                         f"lanes {flat_lanes[1]:7.1f} ({flat_lanes[0]} registers), all {flat_all:7.1f}")
            for source, session in (("a", top), ("b", flat)):
                for (reference_clock, kind, pin), (early, late) in sorted(session["references"].items()):
                    if reference_clock == clock and kind == "chosen":
                        lines.append(f"  {corner} {clock:<8} {source} counts from {pin} at "
                                     f"{(early + late) / 2:.1f} (early {early:.1f}, late {late:.1f})")
            for (reference_clock, kind, pin), (early, late) in sorted(view["references"].items()):
                if reference_clock == clock:
                    lines.append(f"  {corner} {clock:<8} c counts from the mean arrival that the views' constraints "
                                 f"state, {(early + late) / 2:.1f} (early {early:.1f}, late {late:.1f})")

    stopped = [f"{source} {mode} {corner} {clock}: {count}" for (source, mode, corner), rows in results.items()
               for clock, count in rows["stopped"].items() if count]
    lines.append("Registers that no clock edge reaches: " + (", ".join(stopped) if stopped else "none"))

    lines.append("")
    lines.append("Worst path of each row (a, b, c):")
    for corner in CORNERS:
        for name, mode, check in ROWS:
            for source in SOURCES:
                record = results[(source, mode, corner)][(name, check)][0]
                lines.append(f"  {corner} {mode:<5} {check:<5} {name:<8} {source:<4} {record['slack']:>9.1f}  "
                             f"{record['start']} -> {record['end']}")

    partial = []
    for corner in CORNERS:
        for name, mode, check in ROWS:
            for source in SOURCES:
                _, timed, ports = results[(source, mode, corner)][(name, check)]
                if timed < ports:
                    partial.append(f"  {corner} {mode} {check} {name} {source}: {timed} of {ports} ports timed")
    lines.append("")
    lines.append("Ports without a timed path:" if partial else "Every port of every row has a timed path.")
    lines += partial

    lines.append("")
    lines.append("Sessions:")
    for key, value in seconds.items():
        lines.append(f"  {' '.join(key):<18} {value:7.1f} s")
    lines += [""] + notes
    lines.append(f"port classes: {over} of {len(table)} rows differ from flat timing by more than {LIMIT:.0f} ps")
    return "\n".join(lines) + "\n", table, over


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top-timer", required=True, help="timer of the top and wrapper sessions, script last")
    parser.add_argument("--flat-timer", required=True, help="timer of the flat sessions, script last")
    parser.add_argument("--libs-SS", required=True)
    parser.add_argument("--libs-TT", required=True)
    parser.add_argument("--libs-FF", required=True)
    parser.add_argument("--views", type=Path, help="cluster hand-off views, by default those of the build")
    parser.add_argument("--lefs", required=True, help="technology and cell LEFs")
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=1, help="sessions side by side")
    arguments = parser.parse_args()

    build = arguments.build.resolve()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in (out / "table.txt", out / "table.tsv"):
        stale.unlink(missing_ok=True)
    try:
        for library in arguments.libs_SS.split() + arguments.libs_FF.split() + arguments.lefs.split():
            existing(library, "library")
        sdc = existing(arguments.sdc.resolve(), "cluster constraints")
        lane_netlist, lane_spefs, lane_note = level_files(build, "digest_lane")
        cluster_netlist, cluster_spefs, cluster_note = level_files(build, "digest_cluster")
        lane_folder = lane_views(build)
        lane_lef = existing(lane_folder / "digest_lane.lef", "lane LEF")
        views = (arguments.views or build / "digest_cluster" / "views").resolve()
        cluster_lef = existing(views / "digest_cluster.lef", "cluster LEF")
        view_sdcs = {(mode, corner): existing(views / f"digest_cluster_{mode}_{corner}.sdc", "cluster view constraints")
                     for mode in MODES for corner in CORNERS}
        view_libs = {(mode, corner): existing(views / VIEW_LIBS[mode].format(corner=corner), "cluster Liberty view")
                     for mode in MODES for corner in CORNERS}

        wrapper = out / "digest_cluster_wrapper.v"
        write_wrapper(cluster_ports(cluster_netlist), wrapper)
        notes = [f"parasitics: digest_lane {lane_note} ({lane_spefs['SS'].parent}), "
                 f"digest_cluster {cluster_note} ({cluster_spefs['SS'].parent})",
                 f"lane views: {lane_folder}; cluster views: {views}"]

        gated = 0
        for corner in CORNERS:
            libraries, count = clock_gate_libraries(getattr(arguments, f"libs_{corner}"), out / "liberty")
            setattr(arguments, f"libs_{corner}", libraries)
            gated += count
        if not gated:
            raise Failure("no clock-gate condition found in the cell libraries")
        notes.append(f"cell libraries: run-time copies without the clock gates' GCLK condition ({gated} arcs), "
                     f"so that shift mode clocks the gated registers")

        # Top and flat sessions first, then the wrappers, which take their
        # reference arrivals from the top sessions
        plans = {}
        for corner in CORNERS:
            libraries = getattr(arguments, f"libs_{corner}")
            lane_lib = existing(lane_folder / f"digest_lane_{corner}.lib", "lane Liberty view")
            for mode in MODES:
                references = view_references(view_sdcs[(mode, corner)])
                if not references:
                    raise Failure(f"{view_sdcs[(mode, corner)]} counts from no reference register")
                common = {"MODE": mode, "CLASS_CORNER": corner, "CLASS_DESIGN": "digest_cluster", "CLASS_SDC": str(sdc)}
                plans[("top", mode, corner)] = (arguments.top_timer, {
                    **common, "CLASS_LIBS": f"{libraries} {lane_lib}", "CLASS_LEFS": f"{arguments.lefs} {lane_lef}",
                    "CLASS_REFERENCES": " ".join(references),
                    "CLASS_NETLISTS": str(cluster_netlist), "CLASS_CLUSTER_SPEF": str(cluster_spefs[corner])})
                plans[("flat", mode, corner)] = (arguments.flat_timer, {
                    **common, "CLASS_LIBS": libraries, "CLASS_LEFS": "", "CLASS_REFERENCES": "",
                    "CLASS_NETLISTS": f"{lane_netlist} {cluster_netlist}",
                    "CLASS_CLUSTER_SPEF": str(cluster_spefs[corner]), "CLASS_LANE_SPEF": str(lane_spefs[corner])})
        sessions, seconds = run_all(plans, out, arguments.jobs)

        plans = {}
        stated = {}
        for corner in CORNERS:
            libraries = getattr(arguments, f"libs_{corner}")
            for mode in MODES:
                arrivals = view_arrivals(view_sdcs[(mode, corner)])
                stated[(mode, corner)] = arrivals
                constraints, dropped = wrapper_constraints(view_sdcs[(mode, corner)], arrivals)
                wrapper_sdc = out / f"wrapper_{mode}_{corner}.sdc"
                wrapper_sdc.write_text(constraints)
                plans[("view", mode, corner)] = (arguments.top_timer, {
                    "MODE": mode, "CLASS_CORNER": corner, "CLASS_DESIGN": "digest_cluster_wrapper",
                    "CLASS_SDC": str(wrapper_sdc), "CLASS_REFERENCES": "",
                    "CLASS_LIBS": f"{libraries} {view_libs[(mode, corner)]}",
                    "CLASS_LEFS": f"{arguments.lefs} {cluster_lef}", "CLASS_NETLISTS": str(wrapper)})
        wrapped, wrapper_seconds = run_all(plans, out, arguments.jobs)
        sessions.update(wrapped)
        seconds.update(wrapper_seconds)
        notes.append(f"wrapper constraints: the views' constraints less {dropped} case analyses on pins "
                     f"inside the cluster, the mean clock arrival that the constraints state added to each reference")

        results = {}
        for (source, mode, corner), session in sessions.items():
            rows = {(name, check): worst(session, name, mode, check) for name, row_mode, check in ROWS
                    if row_mode == mode}
            if source == "view":
                rows["references"] = {(clock, "stated", "mean"): times
                                      for clock, times in stated[(mode, corner)].items()}
            else:
                rows["references"] = session["references"]
            rows["means"] = session["means"]
            rows["stopped"] = session["stopped"]
            results[(source, mode, corner)] = rows
        text, table, over = report(results, seconds, notes)
    except Failure as error:
        print(f"port classes FAIL: {error}")
        print(f"CHECK port_classes FAIL: {error}")
        return 1

    (out / "table.txt").write_text(text)
    (out / "table.tsv").write_text("class\tcorner\tmode\tcheck\ttop\tflat\tview\ttop-flat\tview-flat\n" +
                                   "\n".join(table) + "\n")
    print(text, end="")
    if over:
        print(f"CHECK port_classes FAIL: {over} rows differ from flat timing by more than {LIMIT:.0f} ps")
        return 1
    print("CHECK port_classes PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
