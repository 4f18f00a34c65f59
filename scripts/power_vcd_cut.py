#!/usr/bin/env python3
# Cut a dump at the end of the power window

import os
import re
import sys

CHUNK = 1 << 24


def window_end_ps(log_path):
    with open(log_path) as log:
        for line in log:
            match = re.match(r"POWER window_end_ns ([0-9.]+)", line)
            if match:
                return round(float(match.group(1)) * 1000)
    sys.exit(f"power_vcd_cut: FAIL no window end in {log_path}")


def timescale_ps(vcd_path):
    with open(vcd_path, "rb") as vcd:
        header = vcd.read(1 << 20).decode(errors="replace")
    match = re.search(r"\$timescale\s+(\d+)\s*(ps|ns|fs)\s+\$end", header)
    if not match:
        sys.exit(f"power_vcd_cut: FAIL no timescale in {vcd_path}")
    factor = {"fs": 0.001, "ps": 1, "ns": 1000}[match.group(2)]
    return int(match.group(1)) * factor


# Find the first time stamp after the window, searching back from the end
def cut_offset(vcd_path, end_time):
    size = os.path.getsize(vcd_path)
    stamp = re.compile(rb"\n#(\d+)")
    position = size
    with open(vcd_path, "rb") as vcd:
        while position > 0:
            start = max(0, position - CHUNK)
            vcd.seek(start)
            data = vcd.read(min(size, position + 64) - start)
            stamps = [(start + match.start() + 1, int(match.group(1))) for match in stamp.finditer(data)]
            before = [time for _, time in stamps if time <= end_time]
            if before:
                after = [offset for offset, time in stamps if time > end_time]
                return (after[0] if after else size), before[-1]
            position = start
    sys.exit(f"power_vcd_cut: FAIL no time stamp before {end_time} in {vcd_path}")


def main():
    vcd_path, log_path = sys.argv[1], sys.argv[2]
    if not os.path.exists(vcd_path):
        sys.exit(f"power_vcd_cut: FAIL {vcd_path} was not written")
    end_time = round(window_end_ps(log_path) / timescale_ps(vcd_path))
    offset, last_time = cut_offset(vcd_path, end_time)
    with open(vcd_path, "r+b") as vcd:
        vcd.truncate(offset)
        if last_time < end_time:
            vcd.seek(offset)
            vcd.write(f"#{end_time}\n".encode())
    print(f"power_vcd_cut: {vcd_path} ends at {end_time} ({os.path.getsize(vcd_path) >> 20} MiB)")


if __name__ == "__main__":
    main()
