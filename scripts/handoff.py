#!/usr/bin/env python3
# Hand-off inputs, GDS and manifest

import argparse
import csv
import hashlib
import io
import json
import re
import subprocess
import sys
from pathlib import Path

LEVEL_NAMES = {"policy_slice": "slice", "policy_mapper": "top"}
SLICE_COUNT = 8
RECORDED_FIGURES = ("setup_slack_ns", "hold_slack_ns", "power_mw")


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def require(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise HandoffError(f"{path} is missing or empty")
    return path


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


# Inputs

def check_inputs(arguments):
    missing = []
    for name in arguments.files:
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(name)
    for name in missing:
        print(f"Hand-off: FAIL, input {name} is missing or empty")
    if missing:
        return 1
    print(f"Hand-off: all {len(arguments.files)} inputs are present")
    return 0


# GDS

def cell_summary(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes, cell.child_cells(), cell.dbbox()


def check_gds(arguments):
    import klayout.db as db

    top = db.Layout()
    top.read(str(require(arguments.top)))
    block = db.Layout()
    block.read(str(require(arguments.slice)))
    lines = []

    # Check the slice file
    names = [cell.name for cell in block.top_cells()]
    if names != ["policy_slice"]:
        raise HandoffError(f"{arguments.slice} has the top cells {names}, not policy_slice")
    slice_shapes, slice_children, slice_box = cell_summary(block, block.top_cells()[0])
    if slice_shapes == 0:
        raise HandoffError(f"{arguments.slice}: policy_slice holds no shapes")
    lines.append(f"gds policy_slice: top cell policy_slice, {slice_box.width():.2f} x {slice_box.height():.2f} um, "
                 f"{slice_shapes} shapes, {slice_children} child cells")

    # Check the top file and the slice merged into it
    names = [cell.name for cell in top.top_cells()]
    if names != ["policy_mapper"]:
        raise HandoffError(f"{arguments.top} has the top cells {names}, not policy_mapper")
    top_cell = top.top_cells()[0]
    merged = top.cell("policy_slice")
    if merged is None:
        raise HandoffError(f"{arguments.top} holds no policy_slice cell")
    merged_shapes, merged_children, merged_box = cell_summary(top, merged)
    if (merged_shapes, merged_children, merged_box) != (slice_shapes, slice_children, slice_box):
        raise HandoffError(
            f"{arguments.top}: its policy_slice has {merged_shapes} shapes, {merged_children} child cells and "
            f"the box {merged_box}, against {slice_shapes}, {slice_children} and {slice_box} in {arguments.slice}")
    placed = 0
    for instance in top_cell.each_inst():
        if instance.cell_index == merged.cell_index():
            placed += instance.size() if instance.is_regular_array() else 1
    if placed != SLICE_COUNT:
        raise HandoffError(f"{arguments.top}: policy_mapper places {placed} policy_slice cells, not {SLICE_COUNT}")
    top_box = top_cell.dbbox()
    lines.append(f"gds policy_mapper: top cell policy_mapper, {top_box.width():.2f} x {top_box.height():.2f} um, "
                 f"{placed} policy_slice instances, policy_slice merged with the shapes and child cells "
                 f"of gds/policy_slice.gds")

    # Name the cells that hold no layout
    empty = sorted(cell.name for cell in top.each_cell() if cell.is_empty())
    lines.append(f"gds empty cells: {', '.join(empty) if empty else 'none'}")
    lines.append("result PASS")
    Path(arguments.summary).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"Hand-off: {line}")
    return 0


# Manifest

def latest_run(index, level):
    """The last sign-off row of the level in the run table"""
    rows = []
    for line in Path(index).read_text().splitlines():
        if line.startswith("   * - "):
            rows.append([line[len("   * - "):].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[len("     - "):].strip())
    runs = [row for row in rows if len(row) > 2 and row[1] == LEVEL_NAMES[level] and row[2].startswith("sign-off run")]
    if not runs:
        raise HandoffError(f"{index} has no sign-off run of the {LEVEL_NAMES[level]}")
    return runs[-1][0], runs[-1][2]


def recorded(record, level):
    """The level's figures in the run record, and the commit that last changed them"""
    def rows(text):
        return {(row["name"], row["figure"]): row["value"] for row in csv.DictReader(io.StringIO(text))
                if row["name"] == level}

    current = rows(Path(record).read_text())
    if not current:
        raise HandoffError(f"{record} holds no figure of {level}")
    commit = ""
    for line in git("log", "--format=%h %s", "--", record).splitlines():
        revision, subject = line.split(" ", 1)
        parent = subprocess.run(["git", "show", f"{revision}^:{record}"], capture_output=True, text=True)
        if parent.returncode != 0 or rows(parent.stdout) != rows(git("show", f"{revision}:{record}")):
            commit = f"{revision} ({subject})"
            break
    figures = {figure: current.get((level, figure), "none") for figure in RECORDED_FIGURES}
    return figures, commit


def read_report(folder):
    path = require(Path(folder) / "report.json")
    try:
        report = json.loads(path.read_text())
        return path, report["verdict"], report["version"], set(report["inputs"].values())
    except (ValueError, KeyError) as error:
        raise HandoffError(f"{path} can't be read: {error}")


def write_manifest(arguments):
    folder = Path(arguments.dir)
    problems = []

    # Read each level's sign-off run
    runs = {}
    for level, run_folder in arguments.run:
        path, verdict, version, inputs = read_report(run_folder)
        name, stage = latest_run(arguments.index, level)
        figures, commit = recorded(arguments.record, level)
        runs[level] = {"folder": Path(run_folder).resolve(), "report": path, "verdict": verdict, "version": version,
                       "inputs": inputs, "name": name, "stage": stage, "figures": figures, "commit": commit}

    # Check each view against its sources and find the run that read them
    rows = []
    checksums = {}
    for view, sources, level, kind in arguments.view:
        path = folder / view
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"{view} is missing or empty")
            continue
        sources = sources.split(",")
        for source in sources:
            if not Path(source).is_file():
                problems.append(f"{view}: its source {source} is missing")
        if any(not Path(source).is_file() for source in sources):
            continue
        for source in sources:
            checksums.setdefault(source, sha256(source))
        checksum = sha256(path)
        if kind in ("copy", "extracted") and checksum != checksums[sources[0]]:
            problems.append(f"{view} differs from its source {sources[0]}")
        signed = "none"
        if kind == "extracted":
            if level in runs and Path(sources[0]).resolve().is_relative_to(runs[level]["folder"]):
                signed = level
        elif kind in ("copy", "derived"):
            order = [level] + [other for other in runs if other != level]
            for candidate in order:
                if candidate in runs and all(checksums[source] in runs[candidate]["inputs"] for source in sources):
                    signed = candidate
                    break
        if kind == "report":
            run = "-"
        elif signed == "none":
            problems.append(f"{view}: no sign-off run read {', '.join(sources)}")
            continue
        else:
            run = f"{runs[signed]['name']} {runs[signed]['verdict']}"
        rows.append((checksum, path.stat().st_size, view, ", ".join(sources), run))

    if problems:
        for problem in problems:
            print(f"Hand-off: FAIL, {problem}")
        return 1

    # Name the commit and the sign-off runs
    commit = git("rev-parse", "HEAD").strip()
    state = "with uncommitted changes" if git("status", "--porcelain").strip() else "clean"
    lines = ["Hand-off views of policy_mapper",
             "",
             "Written by scripts/handoff.py (make handoff). View paths are relative to this folder.",
             "",
             f"commit {commit} ({state}), the repository that wrote these views",
             ""]
    for level, run in runs.items():
        figures = ", ".join(f"{key} {value}" for key, value in run["figures"].items())
        lines += [f"sign-off {level}: run {run['name']} ({run['stage']}), SIGNOFF {run['verdict']}",
                  f"  report {run['report']} (signoff {run['version']})",
                  f"  figures in {arguments.record}: {figures}, recorded at {run['commit'] or 'an unknown commit'}"]
    open_levels = [level for level, run in runs.items() if run["verdict"] != "PASS"]
    if open_levels:
        lines.append(f"NOT SIGNED OFF: {', '.join(open_levels)} did not give SIGNOFF PASS, so these views are "
                     "not a release.")
    lines.append("")

    # Add the checks of the views
    for summary in arguments.summary:
        text = require(summary).read_text()
        if "result PASS" not in text.splitlines():
            print(f"Hand-off: FAIL, {summary} does not say result PASS")
            return 1
        lines.append(f"check {Path(summary).name}: " + "; ".join(
            line for line in text.splitlines() if line and line != "result PASS"))
    lines.append("")

    # List the views
    width = max(len(row[2]) for row in rows)
    lines.append(f"{'sha256':64}  {'bytes':>10}  {'view':{width}}  {'run':12}  source")
    for checksum, size, view, sources, run in rows:
        lines.append(f"{checksum}  {size:>10}  {view:{width}}  {run:12}  {sources}")
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"Hand-off: wrote {folder / 'MANIFEST'} with {len(rows)} views")
    for level in open_levels:
        print(f"Hand-off: {level} is not signed off: run {runs[level]['name']} gave SIGNOFF {runs[level]['verdict']}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("inputs", help="fail on a missing input")
    inputs.add_argument("files", nargs="+")
    gds = commands.add_parser("gds", help="check both GDS files")
    gds.add_argument("--top", required=True)
    gds.add_argument("--slice", required=True)
    gds.add_argument("--summary", required=True)
    manifest = commands.add_parser("manifest", help="check the views and list them")
    manifest.add_argument("--dir", required=True)
    manifest.add_argument("--view", nargs=4, action="append", default=[], metavar=("VIEW", "SOURCES", "LEVEL", "KIND"),
                          help="KIND is copy, derived, extracted or report; SOURCES are separated by commas")
    manifest.add_argument("--run", nargs=2, action="append", default=[], metavar=("LEVEL", "FOLDER"))
    manifest.add_argument("--summary", action="append", default=[])
    manifest.add_argument("--index", required=True)
    manifest.add_argument("--record", required=True)
    arguments = parser.parse_args()
    handlers = {"inputs": check_inputs, "gds": check_gds, "manifest": write_manifest}
    try:
        return handlers[arguments.command](arguments)
    except HandoffError as error:
        print(f"Hand-off: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
