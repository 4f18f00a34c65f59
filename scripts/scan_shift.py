#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLICE_CHAINS = 4
TOP_CHAINS = 35
SLICES = 8
MARKER_BITS = 16
TAIL_BITS = 64
SIM_SECONDS = 3600

BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")


def fail(message):
    print(f"scan_shift: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text] if text else []


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    """One module of a flat netlist, with the nets read as plain names"""

    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.sinks = {}
        self.ports = {}
        self.text = open(path).read()
        self.read()

    def read(self):
        body = self.text
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;", body, re.M):
            width = int(match.group(3)) + 1 if match.group(2) else 1
            self.ports[match.group(5)] = (match.group(1), width)

        # Read each instance up to its closing parenthesis
        pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
        for match in pattern.finditer(body):
            cell = match.group(1)
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = net_name(match.group(2))
            pins = {}
            for pin in re.finditer(r"\.([\w$]+)\s*\(((?:\\\S+\s|[^()])*)\)", match.group(3)):
                pins[pin.group(1)] = [net_name(net) for net in split_connection(pin.group(2))]
            self.instances[name] = (cell, pins, match.span())
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    self.sinks.setdefault(net, []).append((name, pin, len(nets) - 1 - position))

        # Treat each assign as a buffer
        for match in re.finditer(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*;", body, re.M):
            self.sinks.setdefault(net_name(match.group(2)), []).append(("assign", net_name(match.group(1)), 0))

    def scan_flops(self):
        return [name for name, (cell, _, _) in self.instances.items() if SCAN_FLOP.match(cell)]


def next_stop(netlist, net, blocks):
    """Follow buffers and inverters from a net to the next scan input"""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            stops.append(("port", current, inversions))
        for instance, pin, bit in netlist.sinks.get(current, []):
            if instance == "assign":
                pending.append((pin, inversions))
                continue
            cell, pins, _ = netlist.instances[instance]
            if BUFFER.match(cell) and pin == "A":
                pending.append((pins["Y"][0], inversions))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((pins["Y"][0], inversions + 1))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                stops.append(("flop", instance, inversions))
            elif cell in blocks and pin == "scan_in":
                stops.append(("block", (instance, bit), inversions))
    return stops


def trace(netlist, chains, blocks):
    """Trace each chain from scan_in to scan_out, with its length and inversions"""
    results = {}
    on_chain = set()
    for bit in range(chains):
        net = f"scan_in[{bit}]"
        length = 0
        inversions = 0
        flops = []
        passes = []
        while True:
            stops = next_stop(netlist, net, blocks)
            if len(stops) != 1:
                found = ", ".join(f"{kind} {where}" for kind, where, _ in stops) or "nothing"
                fail(f"{netlist.path}: chain {bit} branches or ends after {length} flops at net {net}: {found}")
            kind, where, path_inversions = stops[0]
            inversions += path_inversions
            if kind == "port":
                if where != f"scan_out[{bit}]":
                    fail(f"{netlist.path}: chain {bit} ends on {where}")
                break
            if kind == "flop":
                if where in on_chain:
                    fail(f"{netlist.path}: flop {where} is reached twice")
                on_chain.add(where)
                flops.append(where)
                length += 1
                inversions += 1
                net = netlist.instances[where][1]["QN"][0]
            else:
                instance, block_bit = where
                block_length, block_inversions = blocks[netlist.instances[instance][0]][block_bit]
                passes.append(f"{instance}.scan_in[{block_bit}]")
                length += block_length
                inversions += block_inversions
                net = netlist.instances[instance][1]["scan_out"][SLICE_CHAINS - 1 - block_bit]
        results[bit] = {"length": length, "inversions": inversions, "flops": flops, "passes": passes}
    missing = set(netlist.scan_flops()) - on_chain
    if missing:
        fail(f"{netlist.path}: {len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
    return results


def marker(chain):
    return "1111" + "0" + format(chain, "06b") + "0" + "1101"


def stream(chain, cycles):
    bits = marker(chain)
    while len(bits) < cycles:
        bits += "0011"
    return bits[:cycles]


def plant_scan_enable(netlist, chain_flops, out_dir):
    """Tie the scan enable of one flop low in a copy of the slice netlist"""
    victim = chain_flops[len(chain_flops) // 2]
    start, end = netlist.instances[victim][2]
    text = netlist.text[start:end]
    faulty, count = re.subn(r"\.SE\(((?:\\\S+\s|[^()])*)\)", ".SE(1'b0)", text)
    if count != 1:
        fail(f"cannot plant the fault in {victim}")
    path = os.path.join(out_dir, "policy_slice_fault.v")
    with open(path, "w") as handle:
        handle.write(netlist.text[:start] + faulty + netlist.text[end:])
    print(f"planted fault: SE of {victim} tied low in {path}")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="netlist of policy_slice")
    parser.add_argument("--top", required=True, help="netlist of policy_mapper")
    parser.add_argument("--cells", required=True, help="cell models generated from the kit's Liberty")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/verify/scan_shift"))
    parser.add_argument("--plant", action="store_true", help="tie one scan enable low in a copy of the slice netlist")
    args = parser.parse_args()
    started = time.time()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    for path in (args.slice, args.top, args.cells):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)

    # Trace the slice chains
    print(f"tracing {args.slice}")
    slice_netlist = Netlist(args.slice)
    slice_chains = trace(slice_netlist, SLICE_CHAINS, {})
    for bit, chain in slice_chains.items():
        print(f"slice chain {bit}: {chain['length']} flops, {chain['inversions']} inversions")
    print(f"slice: {len(slice_netlist.scan_flops())} scan flops, all on a chain")

    # Trace the top chains through the slices
    print(f"tracing {args.top}")
    top_netlist = Netlist(args.top)
    blocks = {"policy_slice": {bit: (chain["length"], chain["inversions"]) for bit, chain in slice_chains.items()}}
    top_chains = trace(top_netlist, TOP_CHAINS, blocks)
    for bit, chain in top_chains.items():
        expected = [f"u_slice{bit // SLICE_CHAINS}.scan_in[{bit % SLICE_CHAINS}]"] if bit < SLICES * SLICE_CHAINS else []
        if chain["passes"] != expected:
            fail(f"top chain {bit} passes {chain['passes'] or 'no slice'}, expected {expected or 'no slice'}")
        print(f"top chain {bit}: {chain['length']} flops ({len(chain['flops'])} in the top), "
              f"{chain['inversions']} inversions{', through ' + chain['passes'][0] if chain['passes'] else ''}")
    print(f"top: {len(top_netlist.scan_flops())} scan flops, all on a chain")
    print(f"traced in {time.time() - started:.0f} s")

    slice_path = args.slice
    if args.plant:
        slice_path = plant_scan_enable(slice_netlist, slice_chains[1]["flops"], args.out)

    # Write the stimulus
    cycles = max(chain["length"] for chain in top_chains.values()) + MARKER_BITS + TAIL_BITS
    streams = [stream(bit, cycles) for bit in range(TOP_CHAINS)]
    stimulus = os.path.join(args.out, "stimulus.txt")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(streams[bit][cycle] for bit in reversed(range(TOP_CHAINS))) + "\n")

    # Build and run the bench
    simulation = os.path.join(args.out, "scan_shift.vvp")
    observed = os.path.join(args.out, "observed.txt")
    sources = [os.path.join(ROOT, "tb/scan_shift_tb.v"), os.path.join(ROOT, "tb/asap7_clock_gates.v"), args.cells]
    sources += sorted(os.path.join(ROOT, "models", name) for name in os.listdir(os.path.join(ROOT, "models"))
                      if name.startswith("fake") and name.endswith(".v"))
    sources += [args.top, slice_path]
    print("compiling with iverilog")
    build_started = time.time()
    build = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", simulation] + sources,
                           capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        fail("iverilog failed")
    print(f"compiled in {time.time() - build_started:.0f} s")
    print(f"shifting {cycles} cycles")
    run_started = time.time()
    log_lines = []
    with subprocess.Popen(["vvp", "-n", simulation, f"+stimulus={stimulus}", f"+observed={observed}",
                           f"+cycles={cycles}"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          text=True) as process:
        for line in process.stdout:
            print(line, end="", flush=True)
            log_lines.append(line)
            if time.time() - run_started > SIM_SECONDS:
                process.kill()
                fail(f"simulation ran past {SIM_SECONDS} s")
        process.wait()
    with open(os.path.join(args.out, "simulation.log"), "w") as handle:
        handle.writelines(log_lines)
    if process.returncode != 0 or "SCAN BENCH DONE" not in "".join(log_lines):
        fail("simulation did not finish")
    print(f"simulated in {time.time() - run_started:.0f} s")

    # Compare every chain
    lines = [line.strip() for line in open(observed)]
    if len(lines) != cycles + 1 or any(len(line) != TOP_CHAINS for line in lines):
        fail(f"{observed} has {len(lines)} lines, expected {cycles + 1} of {TOP_CHAINS} bits")
    failures = 0
    for bit in range(TOP_CHAINS):
        chain = top_chains[bit]
        length = chain["length"]
        flip = chain["inversions"] % 2
        seen = "".join(line[TOP_CHAINS - 1 - bit] for line in lines)
        wanted = "".join(str(int(value) ^ flip) for value in streams[bit][:cycles + 1 - length])
        if seen[length:] == wanted:
            print(f"chain {bit}: pattern and marker out after {length} cycles, "
                  f"{'inverted' if flip else 'not inverted'}")
            continue
        failures += 1
        first = next(index for index, (a, b) in enumerate(zip(seen[length:], wanted)) if a != b)
        print(f"chain {bit}: MISMATCH from cycle {length + first}, "
              f"seen {seen[length + first:length + first + 24]} expected {wanted[first:first + 24]}")

    elapsed = time.time() - started
    print(f"{TOP_CHAINS - failures} of {TOP_CHAINS} chains pass, {cycles} shift cycles, {elapsed:.0f} s")
    if failures:
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
