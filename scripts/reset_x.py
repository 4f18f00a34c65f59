#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIM_SECONDS = 1800


def fail(message):
    print(f"reset_x: {message}")
    print("RESET X FAIL")
    sys.exit(1)


def rtl_files():
    files = []
    for listing in ("rtl/policy_slice.f", "rtl/policy_mapper.f"):
        for line in open(os.path.join(ROOT, listing)):
            path = os.path.join(ROOT, line.strip())
            if line.strip() and path not in files:
                files.append(path)
    return files


def plant(source, pattern, replacement, out_dir, name):
    """Write a copy of a source with one edit, and stop if the edit finds nothing"""
    text = open(source).read()
    faulty, count = re.subn(pattern, replacement, text)
    if count == 0:
        fail(f"cannot plant the fault in {source}")
    path = os.path.join(out_dir, name)
    with open(path, "w") as handle:
        handle.write(faulty)
    print(f"planted fault: {count} edit(s) of {os.path.relpath(source, ROOT)} in {path}")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("rtl", "netlist"))
    parser.add_argument("--top", help="netlist of policy_mapper")
    parser.add_argument("--slice", help="netlist of policy_slice")
    parser.add_argument("--cells", help="cell models generated from the kit's Liberty")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/verify/reset_x"))
    parser.add_argument("--plant", action="store_true", help="run on a copy with a lost reset")
    parser.add_argument("--plant-response", action="store_true",
                        help="run on an RTL copy whose slices keep cfg_rsp_valid in a core reset, from known flops")
    args = parser.parse_args()
    started = time.time()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    sources = [os.path.join(ROOT, "tb/reset_x_tb.v"), os.path.join(ROOT, "tb/asap7_clock_gates.v")]
    sources += sorted(os.path.join(ROOT, "models", name) for name in os.listdir(os.path.join(ROOT, "models"))
                      if name.startswith("fake") and name.endswith(".v"))

    # Collect the design
    if args.plant_response and args.level != "rtl":
        fail("--plant-response is for the rtl")
    if args.level == "rtl":
        design = rtl_files()
        if args.plant_response:
            # Drop the core reset of the slices' response valid, and start it
            # and the core reset register at 0, so that no unknown value shows
            # the fault: only a response held through a core reset can
            config = os.path.join(ROOT, "rtl/slice_config.v")
            design[design.index(config)] = plant(
                config, r"(output reg +cfg_rsp_valid)(,[\s\S]*if \(!rst_n\) begin\s*)cfg_rsp_valid <= 1'b0;",
                r"\1 = 1'b0\2", args.out, "slice_config.v")
            control = os.path.join(ROOT, "rtl/reset_control.v")
            design[design.index(control)] = plant(
                control, r"(output reg +core_reset_n),", r"\1 = 1'b0,", args.out, "reset_control.v")
        if args.plant:
            # Drop the AXI reset of the write response valid, which then holds X
            slave = os.path.join(ROOT, "rtl/axi_slave.v")
            design[design.index(slave)] = plant(
                slave, r"if \(!s_axi_aresetn\) begin(\s*write_response_valid <= 1'b0;)",
                r"if (1'b0) begin\1", args.out, "axi_slave.v")
    else:
        for name, path in (("--top", args.top), ("--slice", args.slice), ("--cells", args.cells)):
            if not path or not os.path.isfile(path):
                fail(f"{name} {path} is missing")
        top = args.top
        if args.plant:
            # Leave the rst_n port unconnected inside the top
            top = plant(top, r"\.(\w+)\(rst_n\)", r".\1()", args.out, "policy_mapper_fault.v")
        design = [args.cells, top, args.slice]
    print(f"reset_x on the {args.level}: {len(design)} design files")

    # Build the bench
    simulation = os.path.join(args.out, "reset_x.vvp")
    build_started = time.time()
    build = subprocess.run(["iverilog", "-g2012", "-s", "reset_x_tb", "-o", simulation] + sources + design,
                           capture_output=True, text=True)
    with open(os.path.join(args.out, "build.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode != 0:
        print((build.stdout + build.stderr)[-3000:])
        fail("iverilog failed")
    print(f"compiled in {time.time() - build_started:.0f} s")

    # Run it, printing its progress
    run_started = time.time()
    log_lines = []
    with subprocess.Popen(["vvp", "-n", simulation], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          text=True) as process:
        try:
            for line in process.stdout:
                print(line, end="")
                log_lines.append(line)
                if time.time() - run_started > SIM_SECONDS:
                    process.kill()
                    fail(f"simulation ran past {SIM_SECONDS} s")
            process.wait()
        except KeyboardInterrupt:
            process.kill()
            raise
    with open(os.path.join(args.out, "simulation.log"), "w") as handle:
        handle.writelines(log_lines)
    print(f"simulated in {time.time() - run_started:.0f} s, {time.time() - started:.0f} s in all")

    # Require the bench's own verdict
    if process.returncode != 0 or "RESET X PASS\n" not in log_lines or any("FAIL" in line for line in log_lines):
        fail(f"the bench did not pass on the {args.level} (exit code {process.returncode})")
    print("RESET X PASS")


if __name__ == "__main__":
    main()
