#!/usr/bin/env python3
"""Flat timing clock limits"""

import argparse
import sys
import tomllib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("mode")
parser.add_argument("--top", required=True)
parser.add_argument("--slice", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"Flat limits: FAIL, {message}")
    sys.exit(1)


# Write one line a key, in the files' order, since the first matching entry binds
lines = []
for level, path in (("top", arguments.top), ("slice", arguments.slice)):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path} can't be read: {error}")
    entries = limits.get("timing", {}).get("clock", [])
    for entry in entries:
        if arguments.mode not in entry.get("modes", [arguments.mode]):
            continue
        name = entry.get("name")
        if not isinstance(name, str) or " " in name:
            fail(f"{path} has a clock entry without a plain name")
        if "uncertainty_ns" in entry:
            try:
                hold, setup = (float(value) for value in entry["uncertainty_ns"])
            except (TypeError, ValueError):
                fail(f"{path}: uncertainty_ns of {name} is not two numbers")
            lines.append(f"{level} {name} hold_uncertainty_ns {hold}")
            lines.append(f"{level} {name} setup_uncertainty_ns {setup}")
        if "period_ns" in entry:
            try:
                period = float(entry["period_ns"])
            except (TypeError, ValueError):
                fail(f"{path}: period_ns of {name} is not a number")
            lines.append(f"{level} {name} period_ns {period}")
    if not any(line.startswith(f"{level} ") for line in lines):
        fail(f"{path} has no clock limits for mode {arguments.mode}")

print("\n".join(lines))
