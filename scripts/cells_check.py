#!/usr/bin/env python3
# SLVT share, gated flops, utilization and channels

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.28
GATED_MIN = 0.92
START_UTILIZATION = 0.54
START_TOLERANCE = 0.01
CHANNEL_LIMIT_UM = 12.0
SLICES = 8


class CheckError(Exception):
    pass


def read_level(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    text = path.read_text(errors="replace")
    if "cells_report: done" not in text:
        raise CheckError(f"{path}: the cell report did not finish")
    figures = {"ungated": {}, "block_clock": {}, "block_box": {}}
    for line in text.splitlines():
        if not line.startswith("CELLS "):
            continue
        match = re.match(r"CELLS ungated_source \{(.*)\} (\d+)$", line)
        if match:
            figures["ungated"][match.group(1)] = int(match.group(2))
            continue
        match = re.match(r"CELLS block_clock (\S+) \{(.*)\}$", line)
        if match:
            figures["block_clock"][match.group(1)] = match.group(2)
            continue
        match = re.match(r"CELLS block_box (\S+) (\S+) (\S+) (\S+) (\S+)$", line)
        if match:
            figures["block_box"][match.group(1)] = [float(value) for value in match.groups()[1:]]
            continue
        match = re.match(r"CELLS (\w+) (\S+)$", line)
        if not match:
            raise CheckError(f"{path}: unreadable line {line!r}")
        name, value = match.groups()
        figures[name] = value if name == "level" else float(value)
    for name in ("level", "logic_cells", "slvt_cells", "flops", "gated_flops", "core_area_um2",
                 "cell_area_um2", "macro_area_um2"):
        if name not in figures:
            raise CheckError(f"{path}: no {name}")
    return figures


# Channels between each slice and its nearest neighbour east and north
def channels(boxes):
    if len(boxes) != SLICES:
        raise CheckError(f"{len(boxes)} slices at the top, {SLICES} expected")
    east = []
    north = []
    for left in boxes.values():
        beside = [right[0] - left[2] for right in boxes.values()
                  if right[0] >= left[2] and right[1] < left[3] and left[1] < right[3]]
        above = [upper[1] - left[3] for upper in boxes.values()
                 if upper[1] >= left[3] and upper[0] < left[2] and left[0] < upper[2]]
        if beside:
            east.append(min(beside))
        if above:
            north.append(min(above))
    return east, north


def check(args):
    slice_level = read_level(args.slice_report)
    top = read_level(args.top_report)
    if slice_level["level"] != "policy_slice" or top["level"] != "policy_mapper":
        raise CheckError("the reports are not of policy_slice and policy_mapper")
    lines = [f"Cells ({args.label})", ""]
    failed = 0

    def verdict(ok, text):
        nonlocal failed
        failed += not ok
        lines.append(f"{'PASS' if ok else 'FAIL'} {text}")

    # SLVT share of each level
    for name, level in (("policy_slice", slice_level), ("policy_mapper", top)):
        share = level["slvt_cells"] / level["logic_cells"]
        verdict(share <= SLVT_LIMIT, f"{name} SLVT share {100 * share:.1f}% "
                f"({level['slvt_cells']:.0f} of {level['logic_cells']:.0f} cells), limit {100 * SLVT_LIMIT:.0f}%")

    # Gated flops of both levels together
    # A slice flop on the slice's clock pin counts as gated when the top's root
    # gate drives that pin, so every slice clock is traced at the top.
    root_gated = [name for name, source in top["block_clock"].items() if source.startswith("gate ")]
    slice_on_port = slice_level["ungated"].get("port clk", 0)
    slice_other = slice_level["flops"] - slice_level["gated_flops"] - slice_on_port
    if len(top["block_clock"]) != SLICES:
        raise CheckError(f"{len(top['block_clock'])} slice clock pins traced, {SLICES} expected")
    flops = top["flops"] + SLICES * slice_level["flops"]
    gated = top["gated_flops"] + SLICES * slice_level["gated_flops"] + len(root_gated) * slice_on_port
    for name, level in (("policy_slice", slice_level), ("policy_mapper", top)):
        lines.append(f"  {name}: {level['gated_flops']:.0f} of {level['flops']:.0f} flops behind a gate "
                     f"of the level ({100 * level['gated_flops'] / level['flops']:.1f}%), others on "
                     + ", ".join(f"{source} ({count})" for source, count in level["ungated"].items()))
    lines.append(f"  {len(root_gated)} of {SLICES} slice clock pins behind a root gate, "
                 f"{slice_other:.0f} slice flops on another source")
    verdict(gated / flops >= GATED_MIN, f"flops behind clock gates, both levels {100 * gated / flops:.1f}% "
            f"({gated:.0f} of {flops:.0f}), at least {100 * GATED_MIN:.0f}%")

    # Utilization
    for name, level in (("policy_slice", slice_level), ("policy_mapper", top)):
        used = (level["cell_area_um2"] + level["macro_area_um2"]) / level["core_area_um2"]
        lines.append(f"  {name} utilization {100 * used:.1f}% (cells, taps and macros over "
                     f"{level['core_area_um2']:.0f} um2 of core)")
    if "synth_area_um2" not in slice_level:
        raise CheckError("no synthesized netlist beside the slice database")
    start = slice_level["synth_area_um2"] / slice_level["core_area_um2"]
    verdict(abs(start - START_UTILIZATION) <= START_TOLERANCE,
            f"policy_slice starting utilization {100 * start:.1f}% (synthesized cells and macros), "
            f"target {100 * START_UTILIZATION:.0f}%")

    # Channels between slices at the top
    # Two columns of four rows have 4 channels east and 6 north
    east, north = channels(top["block_box"])
    widest = max(east + north) if east and north else 0.0
    verdict(len(east) == 4 and len(north) == 6 and widest <= CHANNEL_LIMIT_UM,
            f"{len(east)} channels between columns (widest {max(east, default=0):.3f} um) and "
            f"{len(north)} between rows (widest {max(north, default=0):.3f} um), limit {CHANNEL_LIMIT_UM:.0f} um")
    return lines, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    try:
        lines, failed = check(args)
    except CheckError as error:
        lines, failed = [f"FAIL cells check could not run: {error}"], 1
    lines.append("")
    lines.append(f"cells: {'FAIL' if failed else 'PASS'}")
    Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
