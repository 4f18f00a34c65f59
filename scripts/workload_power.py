#!/usr/bin/env python3
# Workload power and static IR of both levels

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

import ir_sources
import power_check

PROJECT = Path(__file__).resolve().parent.parent
TESTS = ("workload", "idle", "partial")
LEVELS = ("policy_mapper", "policy_slice")
NETS = ("VDD", "VSS")
SLICES = 8
MACROS = 72

# Specification targets: idle and partial standard-cell power against full
# load, and the static drop at 1.25 times full-load power
RATIO_LIMITS = {"idle": 15.0, "partial": 38.0}
OVERLOAD = 1.25
DROP_LIMIT_PCT = 3.0
SUPPLY_VOLTS = 0.7

# Cases of the grid analysis: the workload whose power it takes, and the scale
CASES = {
    "workload": ("workload", 1.0),
    "idle": ("idle", 1.0),
    "partial": ("partial", 1.0),
    "overload": ("workload", OVERLOAD),
}
CASE_NAMES = {
    "workload": "full load",
    "idle": "idle",
    "partial": "partial",
    "overload": "1.25 x full load",
}


class CheckError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return path.read_text(errors="replace")


def read_toml(path):
    try:
        return tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{path}: {error}")


def figure(text, pattern, path):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise CheckError(f"{path} has no line matching {pattern!r}")
    return match.groups()


# Limits of both levels and the SRAM figures of the specification
def read_limits():
    limits = {}
    for level in LEVELS:
        data = read_toml(PROJECT / "signoff" / f"{level}.limits.toml")
        try:
            limits[level] = float(data["limits"]["ir_drop_pct"])
        except KeyError:
            raise CheckError(f"signoff/{level}.limits.toml has no limits.ir_drop_pct")
    data = read_toml(PROJECT / "signoff" / "policy_slice.limits.toml")
    try:
        macro_mw = {name: float(value) for name, value in data["power"]["macro_mw"].items()}
    except KeyError:
        raise CheckError("signoff/policy_slice.limits.toml has no power.macro_mw")
    return limits, macro_mw


# Every cell's power of one workload, grouped by level
def read_workload(power_dir, sim_dir, test, macro_mw):
    report_path = Path(power_dir) / f"power_{test}.log"
    report = read_text(report_path)
    if "power_report: done" not in report:
        raise CheckError(f"{report_path}: the power run did not finish")
    annotated, = figure(report, r"^vcd\s+(\d+)", report_path)
    unannotated, = figure(report, r"^unannotated\s+(\d+)", report_path)
    pins = int(annotated) + int(unannotated)
    if not pins or int(annotated) < power_check.ANNOTATED_MIN * pins:
        raise CheckError(f"{report_path}: activity on {annotated} of {pins} pins")
    cells, = figure(report, r"^POWER cells (\d+)", report_path)
    total_mw = float(figure(report, r"^POWER total_mw (\S+)", report_path)[0])

    sim_path = Path(sim_dir) / f"{test}.log"
    sim_log = read_text(sim_path)
    if "BENCH PASS" not in sim_log:
        raise CheckError(f"{sim_path}: the bench did not pass on the netlist")
    cycles = int(figure(sim_log, r"^POWER window_cycles (\d+)", sim_path)[0])
    selects = power_check.read_selects(sim_path)

    top = {}
    slices = {f"u_slice{index}": {"cells": {}, "macros": {}} for index in range(SLICES)}
    instances_path = Path(power_dir) / f"instances_{test}.txt"
    count = 0
    summed = 0.0
    for line in read_text(instances_path).splitlines():
        fields = line.split()
        if len(fields) != 3:
            raise CheckError(f"{instances_path}: unreadable line {line!r}")
        name, master, watts = fields[0], fields[1], float(fields[2])
        count += 1
        summed += watts
        if "/" not in name:
            top[name] = watts
            continue
        slice_name, local = name.split("/", 1)
        if slice_name not in slices or "/" in local:
            raise CheckError(f"{instances_path}: {name} is in no slice")
        if master.startswith("fake"):
            slices[slice_name]["macros"][local] = (master, watts)
        else:
            slices[slice_name]["cells"][local] = watts
    if count != int(cells):
        raise CheckError(f"{instances_path}: {count} cells, the power run counted {cells}")
    if abs(1e3 * summed - total_mw) > 1e-3 * total_mw:
        raise CheckError(f"{instances_path}: cells sum to {1e3 * summed:.3f} mW, the report to {total_mw:.3f} mW")

    # Count each selected SRAM at its specified figure
    for slice_name, group in slices.items():
        if len(group["macros"]) != MACROS // SLICES:
            raise CheckError(f"{instances_path}: {len(group['macros'])} macros in {slice_name}")
        group["specified"] = {}
        for local, (master, _) in group["macros"].items():
            key = (slice_name, local.removesuffix(".u_ram"))
            if key not in selects:
                raise CheckError(f"{sim_path}: no select count of {slice_name}/{local}")
            if master not in macro_mw:
                raise CheckError(f"no specified power of {master}")
            window_selects = selects[key][1]
            group["specified"][local] = {
                "master": master,
                "selects": window_selects,
                "duty": window_selects / cycles,
                "mw": macro_mw[master] if window_selects > 0 else 0.0,
            }
    return {"top": top, "slices": slices, "cycles": cycles, "total_mw": total_mw}


def level_figures(data):
    slices = {}
    for slice_name, group in data["slices"].items():
        slices[slice_name] = {
            "cells_mw": 1e3 * sum(group["cells"].values()),
            "model_mw": 1e3 * sum(watts for _, watts in group["macros"].values()),
            "specified_mw": sum(entry["mw"] for entry in group["specified"].values()),
            "active": sum(entry["selects"] > 0 for entry in group["specified"].values()),
        }
    top_mw = 1e3 * sum(data["top"].values())
    return {
        "top_cells_mw": top_mw,
        "slices": slices,
        "slice_cells_mw": sum(value["cells_mw"] for value in slices.values()),
        "all_cells_mw": top_mw + sum(value["cells_mw"] for value in slices.values()),
        "model_mw": sum(value["model_mw"] for value in slices.values()),
        "specified_mw": sum(value["specified_mw"] for value in slices.values()),
        "active": sum(value["active"] for value in slices.values()),
        "cycles": data["cycles"],
    }


def write_power_file(path, entries):
    with open(path, "w") as output:
        for name, watts in entries:
            output.write(f"{name} {watts:.6e}\n")


# Feed points of one level, sized by the strap that carries them
def write_sources(ir_dir):
    settings = ir_sources.read_settings(PROJECT)
    for level in LEVELS:
        data = read_toml(PROJECT / "signoff" / f"{level}.power.toml")
        for net in NETS:
            points = data.get("power", {}).get("sources", {}).get(net)
            if not points:
                raise CheckError(f"signoff/{level}.power.toml has no {net} sources")
            lines = []
            for layer, x, y in points:
                if layer not in settings:
                    raise CheckError(f"signoff/{level}.power.toml: no strap width of {layer}")
                lines.append(f"{x:.3f},{y:.3f},{settings[layer]['width']:.3f},"
                             f"{SUPPLY_VOLTS if net == 'VDD' else 0.0}\n")
            (ir_dir / f"{level}_{net}.vsrc").write_text("".join(lines))


def prepare(args):
    limits, macro_mw = read_limits()
    aliases = dict(item.split("=", 1) for item in args.alias)
    scales = {level: 1.0 for level in LEVELS}
    for item in args.scale:
        level, value = item.split("=", 1)
        if level not in scales:
            raise CheckError(f"--scale names no level: {level}")
        scales[level] = float(value)

    workloads = {}
    figures = {}
    for test in TESTS:
        source = aliases.get(test, test)
        print(f"workload_power: reading {test} from {args.power_dir}/power_{source}.log")
        workloads[test] = read_workload(args.power_dir, args.sim_dir, source, macro_mw)
        figures[test] = level_figures(workloads[test])

    out = Path(args.out)
    ir_dir = out / "ir"
    ir_dir.mkdir(parents=True, exist_ok=True)

    # The top takes each slice's cells and its selected SRAMs at one block instance
    # The slice level takes the slice that draws most in the workload.
    for test, data in workloads.items():
        top_entries = list(data["top"].items())
        for slice_name, value in figures[test]["slices"].items():
            top_entries.append((slice_name, 1e-3 * (value["cells_mw"] + value["specified_mw"])))
        write_power_file(ir_dir / f"policy_mapper_{test}.power", top_entries)

        slices = figures[test]["slices"]
        worst = max(slices, key=lambda name: slices[name]["cells_mw"] + slices[name]["specified_mw"])
        group = data["slices"][worst]
        slice_entries = list(group["cells"].items())
        slice_entries += [(local, 1e-3 * entry["mw"]) for local, entry in group["specified"].items()]
        write_power_file(ir_dir / f"policy_slice_{test}.power", slice_entries)
        figures[test]["ir_slice"] = worst

    for level in LEVELS:
        with open(ir_dir / f"{level}.cases", "w") as output:
            for case, (test, scale) in CASES.items():
                output.write(f"{case} {ir_dir / f'{level}_{test}.power'} {scale * scales[level]}\n")
    write_sources(ir_dir)

    summary = {"label": args.label, "limits": limits, "figures": figures}
    (out / "power.json").write_text(json.dumps(summary, indent=1) + "\n")

    power_lines = power_report(args.label, figures)
    (out / "workload_power.rpt").write_text("\n".join(power_lines) + "\n")
    selects_lines = selects_report(args.label, workloads, args.sim_dir, aliases)
    (out / "workload_selects.rpt").write_text("\n".join(selects_lines) + "\n")
    print("\n".join(power_lines))
    print(f"workload_power: wrote the level powers and feed points to {ir_dir}")


def ratio(figures, test, key):
    full = figures["workload"][key]
    if full <= 0:
        raise CheckError(f"full-load {key} is not positive")
    return 100 * figures[test][key] / full


def power_report(label, figures):
    lines = [f"Standard-cell and SRAM power of each workload, typical corner ({label})", ""]
    lines.append(f"{'workload':9} {'top cells':>10} {'slice cells':>12} {'busiest slice':>19} "
                 f"{'all cells':>10} {'SRAM model':>11} {'SRAM spec.':>11} {'active':>7}")
    for test in TESTS:
        value = figures[test]
        busiest = max(value["slices"], key=lambda name: value["slices"][name]["cells_mw"])
        lines.append(f"{test:9} {value['top_cells_mw']:10.3f} {value['slice_cells_mw']:12.3f} "
                     f"{busiest:>9} {value['slices'][busiest]['cells_mw']:9.3f} {value['all_cells_mw']:10.3f} "
                     f"{value['model_mw']:11.3f} {value['specified_mw']:11.3f} {value['active']:4d}/72")
    lines.append("")
    lines.append("Figures in mW over each workload's window of 2,048 cycles. Slice cells are the sum over the")
    lines.append("eight slices, busiest slice the one with the most cell power. SRAM model is the abstract")
    lines.append("macro model's power (fakeram Liberty) and SRAM spec. the specification's figure for each")
    lines.append("SRAM selected in the window. Both SRAM columns are estimates.")
    lines.append("")
    lines.append("Power of each slice (cells, SRAM spec.)")
    lines.append(f"{'workload':9} " + " ".join(f"{name:>13}" for name in figures["workload"]["slices"]))
    for test in TESTS:
        slices = figures[test]["slices"]
        lines.append(f"{test:9} " + " ".join(f"{value['cells_mw']:6.2f} {value['specified_mw']:6.2f}"
                                             for value in slices.values()))
    lines.append("")
    lines.append("Standard-cell power against full load")
    lines.append(f"{'level':16} {'idle':>7} {'partial':>8}")
    for name, key in (("policy_mapper", "top_cells_mw"), ("slices", "slice_cells_mw"), ("both levels", "all_cells_mw")):
        lines.append(f"{name:16} {ratio(figures, 'idle', key):6.1f}% {ratio(figures, 'partial', key):7.1f}%")
    lines.append(f"{'limit':16} {RATIO_LIMITS['idle']:6.0f}% {RATIO_LIMITS['partial']:7.0f}%  (both levels)")
    return lines


def selects_report(label, workloads, sim_dir, aliases):
    lines = [f"SRAM selects of each workload ({label})", ""]

    # Idle: no select after reset
    idle_path = Path(sim_dir) / f"{aliases.get('idle', 'idle')}.log"
    idle = power_check.read_selects(idle_path)
    busy = sorted(key for key, value in idle.items() if value[0] > 0)
    lines.append(f"{'FAIL' if busy else 'PASS'} idle: {len(busy)} of {len(idle)} SRAMs selected after reset")

    # Full load: no select of a bank that the SSID masks disable
    full_path = Path(sim_dir) / f"{aliases.get('workload', 'workload')}.log"
    full = power_check.read_selects(full_path)
    try:
        disabled = power_check.disabled_banks(PROJECT / "tests" / "cases", "workload")
    except power_check.CheckError as error:
        raise CheckError(str(error))
    masked = [(f"u_slice{pipe}", f"tuple_bank[{bank}].u_bank") for pipe, banks in disabled.items() for bank in banks]
    if not masked:
        lines.append("FAIL workload: no bank is disabled in the window, so the check shows nothing")
    else:
        wrong = [key for key in masked if full[key][1] > 0]
        names = ", ".join(f"{slice_name} {bank.split('.')[0]}" for slice_name, bank in masked)
        lines.append(f"{'FAIL' if wrong else 'PASS'} workload: {len(wrong)} of {len(masked)} "
                     f"mask-disabled banks selected in the window ({names})")

    # Selected SRAMs and select cycles in each window
    lines.append("")
    lines.append(f"{'SRAM':24} " + " ".join(f"{test + ' (duty)':>18}" for test in TESTS))
    kinds = sorted({local for group in workloads["workload"]["slices"].values() for local in group["specified"]})
    for local in kinds:
        cells = []
        for test in TESTS:
            entries = [group["specified"][local] for group in workloads[test]["slices"].values()]
            active = sum(entry["selects"] > 0 for entry in entries)
            duty = sum(entry["duty"] for entry in entries) / len(entries)
            cells.append(f"{active}/8 {100 * duty:6.1f}%".rjust(18))
        lines.append(f"{local.removesuffix('.u_ram'):24} " + " ".join(cells))
    lines.append("")
    lines.append("Each column gives the slices whose SRAM was selected in the window and the mean share of")
    lines.append("window cycles with the select asserted.")
    return lines


# One grid solution from the analysis log
def read_solution(text, log_path, level, case, net):
    match = re.search(rf"^workload_ir: solving {level} {case} {net}$(.*?)^workload_ir: solved {level} {case} {net}$",
                      text, re.MULTILINE | re.DOTALL)
    if not match:
        raise CheckError(f"{log_path}: no solution of {level} {case} {net}")
    block = match.group(1)
    total, = figure(block, r"^Total power\s*:\s*(\S+) W", log_path)
    worst, = figure(block, r"^Worstcase IR drop:\s*(\S+) V", log_path)
    percent, = figure(block, r"^Percentage drop\s*:\s*(\S+) %", log_path)
    return {"power_mw": 1e3 * float(total), "drop_mv": 1e3 * float(worst), "drop_pct": float(percent)}


# Instance with the largest drop in a voltage file
def worst_instance(path, net):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    worst = None
    with open(path) as voltages:
        header = voltages.readline()
        if not header.startswith("Instance,"):
            raise CheckError(f"{path}: unreadable header {header.strip()!r}")
        for line in voltages:
            fields = line.rstrip("\n").split(",")
            if len(fields) < 6:
                raise CheckError(f"{path}: unreadable line {line.strip()!r}")
            volts = float(fields[-1])
            drop = SUPPLY_VOLTS - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, fields[0], float(fields[-3]), float(fields[-2]))
    if worst is None:
        raise CheckError(f"{path} holds no instance")
    return worst


def check(args):
    out = Path(args.out)
    summary = json.loads(read_text(out / "power.json"))
    figures = summary["figures"]
    limits = summary["limits"]
    lines = []
    failed = 0

    # Grid solutions of both levels
    ir_dir = Path(args.ir_dir) if args.ir_dir else out / "ir"
    solutions = {}
    for level in LEVELS:
        log_path = ir_dir / f"{level}.log"
        text = read_text(log_path)
        if "workload_ir: done" not in text:
            raise CheckError(f"{log_path}: the analysis did not finish")
        for case in CASES:
            expected = float(figure(text, rf"^workload_ir: {level} {case} power (\S+) mW", log_path)[0])
            for net in NETS:
                solution = read_solution(text, log_path, level, case, net)
                if abs(solution["power_mw"] - expected) > 0.01 * expected + 1e-3:
                    raise CheckError(f"{log_path}: {level} {case} {net} solved for {solution['power_mw']:.2f} mW, "
                                     f"{expected:.2f} mW set")
                drop, instance, x, y = worst_instance(ir_dir / f"{level}_{case}_{net}.voltage.csv", net)
                solution["set_mw"] = expected
                solution["worst"] = f"{instance.replace(chr(92), '')} ({x:.1f}, {y:.1f})"
                solutions[(level, case, net)] = solution

    ir_lines = [f"Static IR drop of each workload, typical corner ({args.label})", ""]
    ir_lines.append(f"{'level':14} {'case':17} {'power mW':>9} {'VDD drop':>16} {'VSS drop':>16}")
    for level in LEVELS:
        for case in CASES:
            vdd = solutions[(level, case, "VDD")]
            vss = solutions[(level, case, "VSS")]
            ir_lines.append(f"{level:14} {CASE_NAMES[case]:17} {vdd['set_mw']:9.3f} "
                            f"{vdd['drop_pct']:6.2f}% {vdd['drop_mv']:6.2f} mV "
                            f"{vss['drop_pct']:6.2f}% {vss['drop_mv']:6.2f} mV")
    ir_lines.append("")
    ir_lines.append("Worst points (instance, x and y in um)")
    for level in LEVELS:
        for case in CASES:
            for net in NETS:
                ir_lines.append(f"{level:14} {CASE_NAMES[case]:17} {net} {solutions[(level, case, net)]['worst']}")
    ir_lines.append("")
    ir_lines.append("Slices analysed at the slice level: " + ", ".join(
        f"{test} {figures[test]['ir_slice']}" for test in TESTS) + " (the slice that draws most).")
    ir_lines.append("Each SRAM selected in the window draws its specified figure, so these drops are estimates.")

    # Sum of the levels against the specification's 3% at 1.25 x full load
    split = OVERLOAD * sum(limits.values())
    ir_lines.append("")
    ir_lines.append(f"Locked split at full load: policy_mapper {limits['policy_mapper']:.2f}%, "
                    f"policy_slice {limits['policy_slice']:.2f}%, sum x {OVERLOAD} = {split:.2f}%")
    if split > DROP_LIMIT_PCT + 1e-9:
        failed += 1
        ir_lines.append(f"FAIL the locked split gives {split:.2f}% at {OVERLOAD} x full load, over {DROP_LIMIT_PCT:.0f}%")
    ir_lines.append("")
    ir_lines.append(f"{'supply':6} {'top':>7} {'slice':>7} {'sum':>7} {'limit':>6}  (1.25 x full load)")
    verdicts = []
    for net in NETS:
        top = solutions[("policy_mapper", "overload", net)]["drop_pct"]
        part = solutions[("policy_slice", "overload", net)]["drop_pct"]
        total = top + part
        ir_lines.append(f"{net:6} {top:6.2f}% {part:6.2f}% {total:6.2f}% {DROP_LIMIT_PCT:5.1f}%")
        verdict = "PASS" if total <= DROP_LIMIT_PCT else "FAIL"
        failed += verdict == "FAIL"
        verdicts.append(f"{verdict} {net} sum of the levels at {OVERLOAD} x full load {total:.2f}%, "
                        f"limit {DROP_LIMIT_PCT:.0f}%")
    ir_lines.append("")
    for level in LEVELS:
        shares = ", ".join(f"{net} {solutions[(level, 'workload', net)]['drop_pct']:.2f}%" for net in NETS)
        ir_lines.append(f"{level} at full load: {shares} against its share of {limits[level]:.2f}%")
    ir_lines.extend([""] + verdicts)
    (out / "workload_ir.rpt").write_text("\n".join(ir_lines) + "\n")

    # Ratios of both levels together against the specification's limits
    ratio_lines = []
    for test, limit in RATIO_LIMITS.items():
        value = ratio(figures, test, "all_cells_mw")
        verdict = "PASS" if value <= limit else "FAIL"
        failed += verdict == "FAIL"
        ratio_lines.append(f"{verdict} {test}/full standard-cell power {value:.1f}%, limit {limit:.0f}%")

    power_text = read_text(out / "workload_power.rpt")
    selects_text = read_text(out / "workload_selects.rpt")
    select_verdicts = [line for line in selects_text.splitlines() if line.startswith(("PASS", "FAIL"))]
    if len(select_verdicts) != 2:
        raise CheckError(f"{out / 'workload_selects.rpt'} has {len(select_verdicts)} verdicts, 2 expected")
    failed += sum(line.startswith("FAIL") for line in select_verdicts)

    lines = [power_text.rstrip(), "", selects_text.rstrip(), "", "\n".join(ir_lines), "",
             "Verdicts", *ratio_lines, *select_verdicts, *verdicts]
    return lines, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "check"))
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--ir-dir", help="folder of the grid analyses, by default the ir folder under --out")
    parser.add_argument("--power-dir")
    parser.add_argument("--sim-dir")
    parser.add_argument("--as", dest="alias", action="append", default=[], metavar="TEST=SOURCE",
                        help="read TEST from the files of SOURCE")
    parser.add_argument("--scale", action="append", default=[], metavar="LEVEL=FACTOR",
                        help="scale the power of every case of LEVEL")
    args = parser.parse_args()

    if args.step == "prepare":
        if not args.power_dir or not args.sim_dir:
            parser.error("prepare needs --power-dir and --sim-dir")
        try:
            prepare(args)
        except (CheckError, power_check.CheckError, ir_sources.SettingError, OSError, ValueError) as error:
            sys.exit(f"workload_power: FAIL prepare could not run: {error}")
        return

    try:
        lines, failed = check(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        lines, failed = [f"FAIL workload check could not run: {error}"], 1
    lines.append("")
    lines.append(f"workloads: {'FAIL' if failed else 'PASS'}")
    summary = Path(args.out) / "workload_summary.rpt"
    summary.parent.mkdir(parents=True, exist_ok=True)
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
