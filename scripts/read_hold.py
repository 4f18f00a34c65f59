#!/usr/bin/env python3
"""Two-cycle read checks: the top's bench with checkers bound into every
slice_config and into the configuration bridge

The slice's constraints give the path from the configuration request address
to the read data register two cycles. tb/read_hold_check.sv judges, at every
edge where that register loads, that the address did not load on the edge
before. The top's constraints give the path from the slices' response
registers to the bridge's response register two cycles, and
tb/bridge_read_check.sv judges, at every edge where that register takes slice
data, that no answering slice's read data changed on the edge before. This
script builds the bench with Verilator, runs the tests that read registers,
and requires the bench's own verdict and every checker's.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTS = ("registers", "core_reset", "axi_reset")
SLICES = 8
RUN_SECONDS = 600


def fail(message):
    print(f"read_hold: {message}")
    print("READ HOLD CHECK FAIL")
    sys.exit(1)


def rtl_files():
    files = []
    for listing in ("rtl/policy_slice.f", "rtl/policy_mapper.f"):
        for line in open(os.path.join(ROOT, listing)):
            path = os.path.join(ROOT, line.strip())
            if line.strip() and path not in files:
                files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build/verify/read_hold"))
    parser.add_argument("--plant", action="store_true",
                        help="run on a copy whose read data register loads one cycle after the request")
    parser.add_argument("--plant-bridge", action="store_true",
                        help="run on a copy whose bridge takes slice read data at the edge of the answer")
    args = parser.parse_args()
    started = time.time()

    if shutil.which("verilator") is None:
        fail("verilator is not on PATH")
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)

    design = rtl_files()
    if args.plant:
        source = os.path.join(ROOT, "rtl/slice_config.v")
        text, count = re.subn(r"\.enable\(read_wait\)", ".enable(immediate & ~request_write)", open(source).read())
        if count != 1:
            fail(f"cannot plant the fault in {source} ({count} matches)")
        planted = os.path.join(args.out, "slice_config.v")
        open(planted, "w").write(text)
        design[design.index(source)] = planted
        print(f"planted fault: the read data register loads one cycle after the request ({planted})")
    if args.plant_bridge:
        source = os.path.join(ROOT, "rtl/config_bridge.v")
        text = open(source).read()
        for old, new in (("if (answer_select[s]) begin", "if (slice_answer[s]) begin"),
                         ("|| (answer_select != 8'd0);", "|| (slice_answer != 8'd0);")):
            if text.count(old) != 1:
                fail(f"cannot plant the fault in {source} ({text.count(old)} matches of {old!r})")
            text = text.replace(old, new)
        planted = os.path.join(args.out, "config_bridge.v")
        open(planted, "w").write(text)
        design[design.index(source)] = planted
        print(f"planted fault: the bridge takes slice read data at the edge of the answer ({planted})")

    sources = [os.path.join(ROOT, name) for name in
               ("tb/asap7_clock_gates.v", "tb/read_hold_check.sv", "tb/bridge_read_check.sv",
                 "tb/policy_mapper_tb.sv")]
    sources += sorted(os.path.join(ROOT, "models", name) for name in os.listdir(os.path.join(ROOT, "models"))
                      if name.startswith("fake") and name.endswith(".v"))
    for path in sources + design:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    build_dir = os.path.join(args.out, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
               "--top-module", "policy_mapper_tb", "--Mdir", build_dir, "-o", "bench"] + sources + design
    build = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    open(os.path.join(args.out, "build.log"), "w").write(build.stdout + build.stderr)
    if build.returncode != 0:
        print((build.stdout + build.stderr)[-3000:])
        fail("verilator failed")
    print(f"built in {time.time() - started:.0f} s")

    loads = 0
    misses = 0
    bridge_loads = 0
    bridge_misses = 0
    for test in TESTS:
        try:
            run = subprocess.run([os.path.join(build_dir, "bench"), f"+test={test}", "+period_ns=1.111"],
                                 capture_output=True, text=True, cwd=ROOT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            fail(f"test {test} ran past {RUN_SECONDS} s")
        output = run.stdout + run.stderr
        open(os.path.join(args.out, f"{test}.log"), "w").write(output)
        verdicts = re.findall(r"^READ HOLD (PASS|FAIL) (\S+): (\d+) loads checked, (\d+) misses$", output, re.M)
        if len(verdicts) != SLICES:
            fail(f"test {test}: {len(verdicts)} checker verdicts, {SLICES} expected")
        test_loads = sum(int(v[2]) for v in verdicts)
        test_misses = sum(int(v[3]) for v in verdicts)
        bridge = re.findall(r"^BRIDGE READ (PASS|FAIL) (\S+): (\d+) loads checked, (\d+) misses$", output, re.M)
        if len(bridge) != 1:
            fail(f"test {test}: {len(bridge)} bridge checker verdicts, 1 expected")
        bridge_loads += int(bridge[0][2])
        bridge_misses += int(bridge[0][3])
        bench_pass = run.returncode == 0 and re.search(r"^BENCH PASS", output, re.M) and "BENCH FAIL" not in output
        print(f"{test}: bench {'passes' if bench_pass else 'FAILS'}, {test_loads} read loads checked, "
              f"{test_misses} misses; bridge {bridge[0][2]} loads checked, {bridge[0][3]} misses")
        for prefix in ("READ HOLD MISS", "BRIDGE READ MISS"):
            for line in output.splitlines():
                if line.startswith(prefix):
                    print("  " + line)
                    break
        if not bench_pass:
            fail(f"test {test}: the bench did not pass (exit code {run.returncode})")
        loads += test_loads
        misses += test_misses

    print(f"{loads} read loads checked in {len(TESTS)} tests, {misses} misses, {time.time() - started:.0f} s")
    print(f"{bridge_loads} bridge loads of slice data checked, {bridge_misses} misses")
    if loads == 0:
        fail("no read load was checked")
    if bridge_loads == 0:
        fail("no bridge load of slice data was checked")
    if misses:
        fail(f"{misses} read loads took an address that loaded on the edge before")
    if bridge_misses:
        fail(f"{bridge_misses} bridge loads took slice read data that changed on the edge before")
    print("READ HOLD CHECK PASS")


if __name__ == "__main__":
    main()
