#!/usr/bin/env python3
"""Flat timing summary"""

import argparse
import re
import sys
from datetime import datetime, timezone
from pathlib import Path

CHECKS = ("setup", "hold")
KINDS = ("all", "top_only", "top_to_slice", "inside_slice", "slice_to_top", "slice_to_slice")
KIND_NAMES = {
    "all": "all",
    "top_only": "top only",
    "top_to_slice": "top to slice",
    "inside_slice": "inside a slice",
    "slice_to_top": "slice to top",
    "slice_to_slice": "slice to slice",
}
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
KIND_LINE = re.compile(
    rf"^(setup|hold) (\w+) endpoints ([0-9]+) failing ([0-9]+) wns_ps ({NUMBER}|none) tns_ps ({NUMBER})$")
SDC_LINE = re.compile(rf"^(setup|hold) sdc wns_ps ({NUMBER}) tns_ps ({NUMBER})$")
LIMIT_LINE = re.compile(
    rf"^limit (top|slice) (\S+) (setup|hold) period_ps ({NUMBER}) longest_ps ({NUMBER}) "
    rf"applied_ps ({NUMBER}) least_ps ({NUMBER})$")
RUNTIME_LINE = re.compile(rf"^runtime_s ({NUMBER})$")
STATUS_LINE = re.compile(r"^exit ([0-9]+) wall_s ([0-9]+)$")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", required=True, help="folder that holds one folder a session")
parser.add_argument("--modes", required=True)
parser.add_argument("--corners", required=True)
parser.add_argument("--record", required=True)
parser.add_argument("--title", required=True)
parser.add_argument("--inputs", required=True, help="one paragraph on what was timed")
parser.add_argument("--views", default="", help="pairs NETLIST:DATABASE, each netlist written from its database")
arguments = parser.parse_args()

problems = []

# Name the databases, and refuse figures from one that changed after its netlist was written
databases = []
for pair in arguments.views.split():
    netlist, database = (Path(part) for part in pair.split(":", 1))
    if not netlist.is_file() or not database.is_file():
        problems.append(f"{netlist} or {database} is missing")
        continue
    written = datetime.fromtimestamp(database.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")
    databases.append(f"{database} (written {written})")
    if database.stat().st_mtime > netlist.stat().st_mtime:
        problems.append(f"{database} changed after {netlist} was written from it")


def read_session(folder):
    """Figures of one session, or None with the problems noted"""
    name = folder.name
    status_file = folder / "status"
    figures_file = folder / "figures.txt"
    if not status_file.is_file():
        problems.append(f"{name}: the session left no status")
        return None
    match = STATUS_LINE.match(status_file.read_text().strip())
    if not match:
        problems.append(f"{name}: unparsed status '{status_file.read_text().strip()}'")
        return None
    code, wall = int(match.group(1)), int(match.group(2))
    if code != 0:
        reason = "timed out" if code == 124 else f"exited with {code}"
        log = folder / "sta.log"
        lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
        last = [line for line in lines if "FAIL" in line or line.startswith("Error")]
        problems.append(f"{name}: sta {reason}" + (f" ({last[-1]})" if last else ""))
        return None
    if not figures_file.is_file():
        problems.append(f"{name}: figures.txt is missing")
        return None

    session = {"wall": wall, "kinds": {}, "sdc": {}, "limits": [], "runtime": None}
    for number, line in enumerate(figures_file.read_text().splitlines(), 1):
        if match := KIND_LINE.match(line):
            check, kind = match.group(1), match.group(2)
            if kind not in KINDS:
                problems.append(f"{name}: line {number}, unknown path kind {kind}")
                continue
            count, failing = int(match.group(3)), int(match.group(4))
            worst = None if match.group(5) == "none" else float(match.group(5))
            if (worst is None) != (count == 0):
                problems.append(f"{name}: line {number}, worst slack does not fit {count} endpoints")
                continue
            session["kinds"][(check, kind)] = (count, failing, worst, float(match.group(6)))
        elif match := SDC_LINE.match(line):
            session["sdc"][match.group(1)] = (float(match.group(2)), float(match.group(3)))
        elif match := LIMIT_LINE.match(line):
            session["limits"].append(match.groups())
        elif match := RUNTIME_LINE.match(line):
            session["runtime"] = float(match.group(1))
        else:
            problems.append(f"{name}: line {number} of figures.txt can't be parsed: '{line}'")

    # Require every section
    for check in CHECKS:
        for kind in KINDS:
            if (check, kind) not in session["kinds"]:
                problems.append(f"{name}: the {check} section for {KIND_NAMES[kind]} is missing")
        if check not in session["sdc"]:
            problems.append(f"{name}: the {check} figures of the timer are missing")
        if not any(limit[2] == check for limit in session["limits"]):
            problems.append(f"{name}: no {check} limit was applied")
    if session["runtime"] is None:
        problems.append(f"{name}: the runtime is missing")
    return session


sessions = {}
for mode in arguments.modes.split():
    for corner in arguments.corners.split():
        folder = Path(arguments.out) / f"{mode}_{corner}"
        print(f"Flat summary: reading {folder}")
        sessions[(mode, corner)] = read_session(folder)

# Judge the slack of each session
for (mode, corner), session in sessions.items():
    if session is None:
        continue
    for check in CHECKS:
        entry = session["kinds"].get((check, "all"))
        if entry and entry[2] is not None and entry[2] < 0:
            problems.append(f"{mode} at {corner}: {check} WNS {entry[2]:.1f} ps, TNS {entry[3]:.1f} ps, "
                            f"{entry[1]} of {entry[0]} endpoints failing")


def cell(session, check, kind, field):
    if session is None or (check, kind) not in session["kinds"]:
        return "not run"
    count, failing, worst, total = session["kinds"][(check, kind)]
    if field == "wns":
        return "none" if worst is None else f"{worst:.1f}"
    if field == "tns":
        return f"{total:.1f}"
    return f"{failing} of {count}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return lines + [""]


# Write the record
record = [arguments.title, "=" * len(arguments.title), "", arguments.inputs, ""]
if databases:
    record += ["Databases: " + ", ".join(databases) + ".", ""]
rows = []
for (mode, corner), session in sessions.items():
    runtime = "failed" if session is None else f"{session['runtime']:.0f}"
    rows.append([mode, corner,
                 cell(session, "setup", "all", "wns"), cell(session, "setup", "all", "tns"),
                 cell(session, "setup", "all", "failing"),
                 cell(session, "hold", "all", "wns"), cell(session, "hold", "all", "tns"),
                 cell(session, "hold", "all", "failing"), runtime])
record += table(["Mode", "Corner", "Setup WNS (ps)", "Setup TNS (ps)", "Setup failing",
                 "Hold WNS (ps)", "Hold TNS (ps)", "Hold failing", "Runtime (s)"], rows)
record += ["Slack is measured against the limits of the endpoint's level: a clock uncertainty below the",
           "limits' is charged to every path that it captures. The runtime is that of the sta session.", ""]

# Total the runtime of each corner
for corner in arguments.corners.split():
    runs = [(mode, session["runtime"]) for (mode, session_corner), session in sessions.items()
            if session_corner == corner and session is not None]
    if not runs:
        continue
    parts = ", ".join(f"{mode} {runtime:.0f} s" for mode, runtime in runs)
    line = f"Runtime at the {corner} corner: {sum(runtime for _, runtime in runs):.0f} s ({parts})."
    print(f"Flat summary: {line}")
    record += [line, ""]
for (mode, corner), session in sessions.items():
    if session is None:
        continue
    title = f"{mode}, {corner} corner, by path"
    record += [title, "-" * len(title), ""]
    rows = []
    for kind in KINDS[1:]:
        rows.append([KIND_NAMES[kind]] + [cell(session, check, kind, field)
                                         for check in CHECKS for field in ("wns", "tns", "failing")])
    record += table(["Paths", "Setup WNS (ps)", "Setup TNS (ps)", "Setup failing",
                     "Hold WNS (ps)", "Hold TNS (ps)", "Hold failing"], rows)
    rows = [[level, clock, check, period, longest, applied, least]
            for level, clock, check, period, longest, applied, least in sorted(session["limits"])]
    record += table(["Level", "Clock", "Check", "Period (ps)", "Limit period (ps)",
                     "Uncertainty read (ps)", "Limit uncertainty (ps)"], rows)
if problems:
    record += ["Failures", "-" * 8, ""] + [f"- {problem}" for problem in problems] + [""]
Path(arguments.record).write_text("\n".join(record))
print(f"Flat summary: wrote {arguments.record}")

# Give the verdict
for problem in problems:
    print(f"Flat summary: {problem}")
if problems:
    print("Flat timing: FAIL")
    sys.exit(1)
print("Flat timing: PASS")
