#!/usr/bin/env python3
# Power ratios and SRAM selects

import argparse
import re
import sys
from pathlib import Path

IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.38
ANNOTATED_MIN = 0.95
BANKS = 6

D_DESC = 1
D_BARRIER = 5
D_MARK = 7
A_WRITE = 1
A_BARRIER = 6
A_WRITE_READ = 8
TOP_SSID_PROFILE = 0x0100
SSID_COUNT = 32


class CheckError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return path.read_text(errors="replace")


def figure(text, pattern, path):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise CheckError(f"{path} has no line matching {pattern!r}")
    return match.groups()


# Standard-cell power of one workload from its report
def workload_power(report_path, sim_log_path):
    sim_log = read_text(sim_log_path)
    if "BENCH PASS" not in sim_log:
        raise CheckError(f"{sim_log_path}: the bench did not pass on the netlist")
    errors, = figure(sim_log, r"^POWER window_errors (\d+)", sim_log_path)
    if int(errors) != 0:
        raise CheckError(f"{sim_log_path}: {errors} bench errors in the window")
    start, = figure(sim_log, r"^POWER window_start_ns ([0-9.]+)", sim_log_path)
    end, = figure(sim_log, r"^POWER window_end_ns ([0-9.]+)", sim_log_path)
    cycles, = figure(sim_log, r"^POWER window_cycles (\d+)", sim_log_path)
    if int(cycles) <= 0:
        raise CheckError(f"{sim_log_path}: the window holds no cycle")

    report = read_text(report_path)
    if "power_report: done" not in report:
        raise CheckError(f"{report_path}: the power run did not finish")
    annotated, = figure(report, r"^vcd\s+(\d+)", report_path)
    unannotated, = figure(report, r"^unannotated\s+(\d+)", report_path)
    total = [float(value) for value in figure(report, r"^POWER total_mw (\S+) (\S+) (\S+) (\S+)", report_path)]
    macro = [float(value) for value in figure(report, r"^POWER macro_mw (\S+) (\S+) (\S+) (\S+)", report_path)]
    pins = int(annotated) + int(unannotated)
    share = int(annotated) / pins if pins else 0.0
    if share < ANNOTATED_MIN:
        raise CheckError(f"{report_path}: activity on {100 * share:.1f}% of pins, "
                         f"at least {100 * ANNOTATED_MIN:.0f}% needed")
    return {
        "window": (float(start), float(end)),
        "cycles": int(cycles),
        "annotated": share,
        "cells_mw": total[0] - macro[0],
        "leakage_mw": total[3] - macro[3],
        "macro_mw": macro[0],
        "total_mw": total[0],
    }


def check_power(args):
    lines = [f"Power at the typical corner ({args.label})", ""]
    figures = {}
    for name, report, log in (("workload", args.workload_report, args.workload_log),
                              ("idle", args.idle_report, args.idle_log),
                              ("partial", args.partial_report, args.partial_log)):
        print(f"power_check: reading {name} from {report}")
        figures[name] = workload_power(report, log)
    lines.append(f"{'workload':10} {'window (ns)':>20} {'cycles':>6} {'pins':>7} {'cells mW':>9} {'leakage':>8} "
                 f"{'SRAM mW (est.)':>15} {'total mW':>9}")
    for name, value in figures.items():
        start, end = value["window"]
        lines.append(f"{name:10} {start:9.1f}-{end:<10.1f} {value['cycles']:6d} {100 * value['annotated']:6.1f}% "
                     f"{value['cells_mw']:9.3f} {value['leakage_mw']:8.3f} {value['macro_mw']:15.3f} "
                     f"{value['total_mw']:9.3f}")
    lines.append("")
    lines.append("Cells exclude the 72 macros. The SRAM column rests on the abstract macro models "
                 "(fakeram Liberty and behavioural Verilog), so it is an estimate.")
    full = figures["workload"]["cells_mw"]
    if full <= 0:
        raise CheckError("full-load standard-cell power is not positive")
    failed = 0
    lines.append("")
    for name, limit in (("idle", IDLE_LIMIT), ("partial", PARTIAL_LIMIT)):
        ratio = figures[name]["cells_mw"] / full
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"{verdict} {name}/full standard-cell power {100 * ratio:.1f}%, limit {100 * limit:.0f}%")
    return lines, failed


# Slice and macro named by one select line
def select_key(line, log_path):
    fields = line.rsplit(None, 5)
    if len(fields) != 6:
        raise CheckError(f"{log_path}: unreadable line {line!r}")
    path = fields[0][len("POWER select "):].replace("\\", "").replace(" ", "")
    match = re.search(r"(u_slice\d+)\.(.*)\.u_ram\.power_selects$", path)
    if not match:
        raise CheckError(f"{log_path}: no slice macro in {path}")
    return match.group(1), match.group(2)


# Selects printed by the harness for every macro
def read_selects(log_path):
    text = read_text(log_path)
    if "BENCH PASS" not in text:
        raise CheckError(f"{log_path}: the bench did not pass on the netlist")
    selects = {}
    for line in text.splitlines():
        if not line.startswith("POWER select "):
            continue
        key = select_key(line, log_path)
        if key in selects:
            raise CheckError(f"{log_path}: two select lines of {key}")
        selects[key] = [int(value) for value in line.split()[-4:]]
    if len(selects) != 72:
        raise CheckError(f"{log_path}: {len(selects)} macros counted, 72 expected")
    return selects


def read_records(path, width):
    records = []
    for line in read_text(path).splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if len(line) != width // 4:
            raise CheckError(f"{path}: unreadable record {line!r}")
        records.append(int(line, 16))
    return records


# Banks that each pipe's SSIDs disable over the steady window of a run
def disabled_banks(cases, run):
    descriptors = read_records(Path(cases) / f"{run}_desc.hex", 192)
    accesses = read_records(Path(cases) / f"{run}_axi.hex", 160)

    phase = 0
    window_phase = None
    in_window = False
    ssids = {}
    for record in descriptors[1:]:
        kind = record >> 188
        if kind == D_BARRIER:
            phase += 1
        elif kind == D_MARK:
            in_window = (record & 0xF) == 1
            window_phase = phase
        elif kind == D_DESC and in_window:
            pipe = (record >> 185) & 0x7
            ssids.setdefault(pipe, set()).add(record & 0x1F)
    if window_phase is None or not ssids:
        raise CheckError(f"{run}: no descriptors inside a window")

    phase = 0
    enables = {}
    for record in accesses[1:]:
        kind = record >> 156
        if kind == A_BARRIER:
            phase += 1
        elif kind in (A_WRITE, A_WRITE_READ):
            address = (record >> 116) & 0xFFFFF
            if address >> 16 == 0 and TOP_SSID_PROFILE <= address < TOP_SSID_PROFILE + 4 * SSID_COUNT:
                if phase >= window_phase:
                    raise CheckError(f"{run}: an SSID profile is written in the window's phase")
                enables[(address - TOP_SSID_PROFILE) // 4] = (record >> 8) & 0x3F

    disabled = {}
    for pipe, used in sorted(ssids.items()):
        missing = [ssid for ssid in used if ssid not in enables]
        if missing:
            raise CheckError(f"{run}: pipe {pipe} uses SSIDs {missing} that are never configured")
        enabled = 0
        for ssid in used:
            enabled |= enables[ssid]
        disabled[pipe] = [bank for bank in range(BANKS) if not enabled >> bank & 1]
    return disabled


def check_selects(args):
    lines = [f"SRAM selects ({args.label})", ""]
    failed = 0

    # Idle: no select after reset
    print(f"power_check: reading idle selects from {args.idle_log}")
    idle = read_selects(args.idle_log)
    busy = {key: value for key, value in idle.items() if value[0] > 0}
    verdict = "FAIL" if busy else "PASS"
    failed += bool(busy)
    lines.append(f"{verdict} idle: {len(busy)} of {len(idle)} macros selected after reset, "
                 f"{sum(value[0] for value in busy.values())} select cycles")
    for (slice_name, macro), value in sorted(busy.items())[:8]:
        lines.append(f"  {slice_name} {macro}: {value[0]} cycles")

    # Full load: no select of a disabled bank in the window
    print(f"power_check: reading workload selects from {args.workload_log}")
    workload = read_selects(args.workload_log)
    disabled = disabled_banks(args.cases, "workload")
    masked = [(pipe, bank) for pipe, banks in disabled.items() for bank in banks]
    if not masked:
        failed += 1
        lines.append("FAIL workload: no bank is disabled in the window, so the check shows nothing")
    else:
        wrong = []
        for pipe, bank in masked:
            key = (f"u_slice{pipe}", f"tuple_bank[{bank}].u_bank")
            if key not in workload:
                raise CheckError(f"no select count for {key}")
            if workload[key][1] > 0:
                wrong.append((key, workload[key][1]))
        verdict = "FAIL" if wrong else "PASS"
        failed += bool(wrong)
        names = ", ".join(f"slice {pipe} bank {bank}" for pipe, bank in masked)
        lines.append(f"{verdict} workload: {len(wrong)} of {len(masked)} disabled banks selected in the window, "
                     f"{sum(count for _, count in wrong)} select cycles ({names})")
        for (slice_name, macro), count in wrong:
            lines.append(f"  {slice_name} {macro}: {count} cycles")

    # Select cycles in the window of every run
    lines.append("")
    lines.append("Select cycles in the window, summed over the slices")
    kinds = sorted({macro for _, macro in workload})
    lines.append(f"{'macro':24} {'workload':>9} {'idle':>9}")
    for macro in kinds:
        lines.append(f"{macro:24} {sum(v[1] for (s, m), v in workload.items() if m == macro):9d} "
                     f"{sum(v[1] for (s, m), v in idle.items() if m == macro):9d}")
    return lines, failed


# Copy a full-load log with one disabled bank selected in the window
def plant(args):
    disabled = disabled_banks(args.cases, "workload")
    masked = [(pipe, bank) for pipe, banks in sorted(disabled.items()) for bank in banks]
    if not masked:
        raise CheckError("no bank is disabled in the full-load window, so there is nothing to plant")
    pipe, bank = masked[0]
    target = (f"u_slice{pipe}", f"tuple_bank[{bank}].u_bank")
    lines = []
    planted = 0
    for line in read_text(args.workload_log).splitlines():
        if line.startswith("POWER select ") and select_key(line, args.workload_log) == target:
            fields = line.rsplit(None, 4)
            fields[2] = str(int(fields[2]) + 5)
            line = " ".join(fields)
            planted += 1
        lines.append(line)
    if planted != 1:
        raise CheckError(f"{args.workload_log}: {planted} select lines of {target}, 1 expected")
    Path(args.plant_log).parent.mkdir(parents=True, exist_ok=True)
    Path(args.plant_log).write_text("\n".join(lines) + "\n")
    print(f"power_check: planted 5 window selects of slice {pipe} bank {bank} in {args.plant_log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("power", "selects", "plant"))
    parser.add_argument("--label")
    parser.add_argument("--summary")
    parser.add_argument("--workload-log")
    parser.add_argument("--idle-log")
    parser.add_argument("--partial-log")
    parser.add_argument("--workload-report")
    parser.add_argument("--idle-report")
    parser.add_argument("--partial-report")
    parser.add_argument("--plant-log")
    parser.add_argument("--cases", default="tests/cases")
    args = parser.parse_args()

    if args.check == "plant":
        try:
            plant(args)
        except CheckError as error:
            sys.exit(f"power_check: FAIL plant: {error}")
        return
    if not args.label or not args.summary:
        parser.error("--label and --summary are needed")

    try:
        lines, failed = check_power(args) if args.check == "power" else check_selects(args)
    except CheckError as error:
        lines, failed = [f"FAIL {args.check} check could not run: {error}"], 1
    lines.append("")
    lines.append(f"{args.check}: {'FAIL' if failed else 'PASS'}")
    Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
