#!/usr/bin/env python3
"""Read each hand-off SDC in a fresh OpenSTA session at its own corner with
only the hand-off netlist, the Liberty of the cells and macros, and the
hand-off SPEF, and hold its worst slack to sign-off's. Also hold each Liberty
area to its LEF."""
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys

from checksum import file_checksum

parser = argparse.ArgumentParser()
parser.add_argument("handoff", type=pathlib.Path, help="hand-off folder with one folder for each level")
parser.add_argument("--build", type=pathlib.Path, required=True, help="build folder holding each level's final.def")
parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=FOLDER",
                    help="sign-off output folder whose report.json gives the slack to match")
parser.add_argument("--levels", nargs="+", default=["nat_slice", "nat_top"])
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["SS", "FF", "TT"])
parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of an SRAM, one for every corner")
parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL/MODE=FILE",
                    help="constraints to read in place of the hand-off SDC of that level and mode at every corner")
parser.add_argument("--tolerance-ps", type=float, default=1.0)
parser.add_argument("--jobs", type=int, default=6)
parser.add_argument("--work", type=pathlib.Path, required=True, help="folder for the sessions' scripts and logs")
args = parser.parse_args()

failures = []
signoff_dirs = dict(item.split("=", 1) for item in args.signoff)
sdc_override = dict(item.split("=", 1) for item in args.sdc)


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# Liberty area against the LEF footprint
for level in args.levels:
    lef = args.handoff / level / f"{level}.lef"
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.M) if lef.is_file() else None
    if not size:
        fail(f"area/{level}: no SIZE in {lef}")
        continue
    footprint = float(size.group(1)) * float(size.group(2))
    for corner in args.corners:
        lib = args.handoff / level / f"{level}_{corner.lower()}.lib"
        text = lib.read_text() if lib.is_file() else ""
        cell = re.search(r"^\s*cell\s*\(\s*\"?%s\"?\s*\)\s*\{\s*\n\s*area\s*:\s*([\d.]+)" % level, text, re.M)
        if not cell:
            fail(f"area/{level}/{corner}: no area in the cell group of {lib}")
        elif abs(float(cell.group(1)) - footprint) > 0.001:
            fail(f"area/{level}/{corner}: Liberty area {float(cell.group(1)):.3f} um2, LEF footprint {footprint:.3f} um2")
        else:
            print(f"PASS area/{level}/{corner}: {float(cell.group(1)):.3f} um2, equal to the LEF footprint")

# sign-off's slack, from a report of this very layout
expected = {}
for level in args.levels:
    folder = signoff_dirs.get(level)
    report = pathlib.Path(folder, "report.json") if folder else None
    if not report or not report.is_file():
        fail(f"slack/{level}: no sign-off report given or found ({report})")
        continue
    data = json.loads(report.read_text())
    def_name = f"build/{level}/final.def"
    layout = args.build / level / "final.def"
    if data.get("inputs", {}).get(def_name) != (file_checksum(layout, "sha256") if layout.is_file() else None):
        fail(f"slack/{level}: {report} judged another layout than {layout}")
        continue
    expected[level] = data["figures"]


# The kit's clock gates give their clock arc the condition ENA + !ENA SE,
# which OpenSTA takes as false under case analysis, so in shift mode (SE
# held at 1) every gated register would go unclocked. The sessions read a
# copy of those libraries without that condition.
def cell_libs(corner):
    libs = []
    for name in os.environ[f"LIB_FILES_{corner}"].split():
        path = pathlib.Path(name)
        if "_SEQ_" not in path.name:
            libs.append(name)
            continue
        text = path.read_text()
        count = text.count('when : "(ENA) + (!ENA * SE)";')
        if count == 0:
            fail(f"read/{path.name}: no clock gate arc with the condition that the sessions take away")
        copy = args.work / "lib" / path.name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text.replace('when : "(ENA) + (!ENA * SE)";', ""))
        libs.append(str(copy))
    return libs


# ports that a written exception cuts or bounds: those that set_false_path
# -from cuts for both checks, and those that set_max_delay -from bounds
def exception_queries(sdc):
    text = pathlib.Path(sdc).read_text() if pathlib.Path(sdc).is_file() else ""
    cut = re.findall(r"^set_false_path -from (\[get_ports .*\])$", text, re.M)
    bounded = re.findall(r"^set_max_delay .*-from (\[get_ports .*\])$", text, re.M)
    return cut, bounded


def session(level, mode, corner):
    folder = args.handoff / level
    libs = corner_libs[corner] + list(args.macro_lib)
    if level == "nat_top":
        libs.append(str(args.handoff / "nat_slice" / f"nat_slice_{corner.lower()}.lib"))
    sdc = sdc_override.get(f"{level}/{mode}", str(folder / f"{level}_{mode}_{corner.lower()}.sdc"))
    lines = [f"read_liberty {lib}" for lib in libs]
    lines += [
        "puts \"-- netlist --\"",
        f"read_verilog {folder / 'final.v'}",
        f"link_design {level}",
        f"read_spef {folder / 'final.spef'}",
        "puts \"-- constraints --\"",
        "proc source {args} { error \"a hand-off SDC must not source a file: $args\" }",
        f"read_sdc {sdc}",
        "puts \"-- checks --\"",
        "check_setup -verbose",
        "puts \"-- exceptions --\"",
    ]
    # An endpoint that only ports cut by set_false_path -from reach is
    # unconstrained by that written exception; every other one is a fault.
    cut, bounded = exception_queries(sdc)
    lines += [
        f"set cut [concat {' '.join(cut)}]",
        "set cut_names [lmap port $cut {get_full_name $port}]",
        "if {[llength $cut]} {",
        "  foreach end [get_fanout -from $cut -flat -endpoints_only] {",
        "    set starts [lmap start [get_fanin -to $end -flat -startpoints_only] {get_full_name $start}]",
        "    if {[llength $starts] && [llength [lmap start $starts {if {$start in $cut_names} continue; set start}]] == 0} {",
        "      puts \"cut [get_full_name $end]\"",
        "    }",
        "  }",
        "}",
        f"foreach port [concat {' '.join(bounded)}] {{ puts \"bounded [get_full_name $port]\" }}",
        "puts \"-- slack --\"",
        "puts \"setup [expr {[sta::worst_slack_cmd max] * 1e12}]\"",
        "puts \"hold [expr {[sta::worst_slack_cmd min] * 1e12}]\"",
    ]
    name = f"{level}_{mode}_{corner}"
    script = args.work / f"{name}.tcl"
    log = args.work / f"{name}.log"
    script.write_text("\n".join(lines) + "\n")
    with open(log, "w") as stream:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    return level, mode, corner, status, log


args.work.mkdir(parents=True, exist_ok=True)
corner_libs = {corner: cell_libs(corner) for corner in args.corners}
jobs = [(level, mode, corner) for level in args.levels if level in expected
        for mode in args.modes for corner in args.corners]
with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
    results = list(pool.map(lambda job: session(*job), jobs))

for level, mode, corner, status, log in results:
    key = f"{level}/{mode}/{corner}"
    text = log.read_text()
    marks = [text.find(mark) for mark in ("-- netlist --", "-- constraints --", "-- slack --")]
    if marks[0] < 0 or marks[1] < 0:
        fail(f"read/{key}: the session stopped before the constraints, see {log}")
        continue

    # the kit's own Liberty files give warnings of their own (STA 1212, a
    # timing group from an output port), which are counted only
    library = [line for line in text[:marks[0]].splitlines() if re.match(r"\s*(Warning|Error)\b", line)]
    unknown = [line for line in library if not line.strip().startswith("Warning 1212:")]
    for line in unknown:
        fail(f"read/{key}: {line.strip()}")
    if library and not unknown:
        print(f"INFO read/{key}: {len(library)} warnings 1212 from the kit's Liberty files")
    for line in text[marks[0]:marks[1]].splitlines():
        if re.match(r"\s*(Warning|Error)\b", line):
            fail(f"read/{key}: {line.strip()}")

    # every message from the constraints on is a fault (an error, an object
    # that matches nothing, an unconstrained endpoint, an unclocked register),
    # except the listed endpoints that a written exception explains
    checks_at = text.find("-- checks --")
    exceptions_at = text.find("-- exceptions --")
    reading = text[marks[1]:checks_at if checks_at >= 0 else len(text)]
    messages = [line for line in reading.splitlines() if re.match(r"\s*(Warning|Error)\b", line)]
    cut_ends = set(re.findall(r"^cut (\S+)$", text, re.M))
    bounded_ports = set(re.findall(r"^bounded (\S+)$", text, re.M))
    if checks_at >= 0 and exceptions_at > checks_at:
        block = None
        accepted = {}
        for line in text[checks_at:exceptions_at].splitlines()[1:]:
            heading = re.match(r"Warning: There (?:are|is) (\d+) (.+)\.$", line)
            if heading:
                block = heading.group(2)
                allowed = cut_ends if block.startswith("unconstrained endpoint") else \
                    bounded_ports if block.startswith("input port") and "set_input_delay" in block else set()
                continue
            name = line.strip()
            if block and line.startswith("  ") and name:
                if name in allowed:
                    accepted[block] = accepted.get(block, 0) + 1
                else:
                    messages.append(f"{block}: {name}")
            elif name:
                messages.append(name)
        for block, count in accepted.items():
            print(f"INFO sdc/{key}: {count} {block}, each cut or bounded by a written exception")
    if exceptions_at >= 0:
        messages += [line for line in text[exceptions_at:].splitlines() if re.match(r"\s*(Warning|Error)\b", line)]
    for line in messages:
        fail(f"sdc/{key}: {line.strip()}")
    if status != 0 or marks[2] < 0:
        fail(f"sdc/{key}: the session ended with status {status} before its slack, see {log}")
        continue

    found = dict(re.findall(r"^(setup|hold) (\S+)$", text[marks[2]:], re.M))
    for check in ("setup", "hold"):
        figure = f"{check}_slack_{mode}_{corner}_ns"
        if check not in found:
            fail(f"{check}/{key}: no worst slack printed, see {log}")
            continue
        if figure not in expected[level]:
            fail(f"{check}/{key}: sign-off's report has no {figure}")
            continue
        ours = float(found[check])
        theirs = expected[level][figure] * 1000.0
        line = f"{check}/{key}: {ours:.2f} ps against sign-off's {theirs:.2f} ps"
        if abs(ours - theirs) <= args.tolerance_ps:
            print(f"PASS {line}")
        else:
            fail(line)
    if not messages:
        print(f"PASS sdc/{key}: read with no error or warning")

print(f"{'FAIL' if failures else 'PASS'} hand-off views: {len(failures)} faults")
sys.exit(1 if failures else 0)
