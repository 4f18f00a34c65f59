#!/usr/bin/env python3
# Supply feed points for IR analysis

import argparse
import math
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

# Outlines of the current synthesis, as in the specification, section Floorplan.
# They move only when a new synthesis moves the outline; the check against the
# build then fails until they are brought up to date.
TOP_DIE = (595.08, 297.54)
TOP_WEST_STRIP = 46.507
TOP_CHANNEL = 12.0
SLICE_DIE = (250.992, 59.94)

# pdngen starts a pair of straps with the ground net unless told otherwise
DEFAULT_FIRST_NET = "GROUND"


class SettingError(Exception):
    pass


def read_text(root, name):
    path = root / name
    if not path.is_file():
        raise SettingError(f"{name}: missing")
    return name, path.read_text()


def setting(source, pattern):
    name, text = source
    found = re.findall(pattern, text, re.MULTILINE)
    if len(found) != 1:
        raise SettingError(f"{name}: expected one line matching {pattern!r}, found {len(found)}")
    return found[0]


def number(source, variable):
    return float(setting(source, rf"^\s*set {variable} (-?[\d.]+)\s*$"))


def stripe(source, grid, layer):
    line = setting(source, rf"^add_pdn_stripe -grid {grid} -layer {layer} ((?:[^\\\n]|\\\n)*)$")
    options = dict(re.findall(r"-(\w+) (\S+)", line.replace("\\\n", " ")))
    for key in ("width", "pitch", "offset"):
        if key not in options:
            raise SettingError(f"{source[0]}: {layer} stripe has no -{key}")
    return options


def stripe_value(options, key, variables):
    value = options[key]
    if value.startswith("$"):
        return variables[value[1:]]
    return float(value)


def read_settings(root):
    top_outline = read_text(root, "flow/scripts/top_outline.tcl")
    slice_outline = read_text(root, "flow/scripts/slice_outline.tcl")
    top_floorplan = read_text(root, "flow/scripts/top_floorplan.tcl")
    top_pdn = read_text(root, "flow/scripts/top_pdn.tcl")
    slice_pdn = read_text(root, "flow/scripts/slice_pdn.tcl")
    bumps = read_text(root, "flow/scripts/bump_sources.tcl")

    # Outlines and placement grid
    settings = {
        "top_margin": number(top_outline, "margin"),
        "slice_margin": number(slice_outline, "margin"),
        "placement_grid": number(top_floorplan, "grid"),
        "m7_pitch": number(top_floorplan, "m7_pitch"),
        "gcell_low": number(top_floorplan, "gcell_low"),
        "gcell_high": number(top_floorplan, "gcell_high"),
        "gcell": float(setting(read_text(root, "flow/policy_mapper/config.mk"),
                               r"^export TOP_GCELL = ([\d.]+)$")),
    }

    # Top grid: M7 over the slices, M8 and M9 pairs under the bumps
    # The M8 and M9 offsets count from the core edge, the margin inside the die.
    core_edge = settings["top_margin"]
    strap = number(top_pdn, "strap")
    pair_offset = number(top_pdn, "pair_offset")
    variables = {
        "strap": strap,
        "pair_spacing": 2 * pair_offset - strap,
        "m8_offset": float(setting(top_pdn, r"^set m8_offset \[expr \{([\d.]+) - \$pair_offset - \$core_bottom\}\]$"))
        - pair_offset - core_edge,
        "m9_offset": float(setting(top_pdn, r"^set m9_offset \[expr \{([\d.]+) - \$pair_offset - \$core_left\}\]$"))
        - pair_offset - core_edge,
    }
    for layer in ("M7", "M8", "M9"):
        options = stripe(top_pdn, "core", layer)
        settings[layer] = {
            "width": stripe_value(options, "width", variables),
            "spacing": stripe_value(options, "spacing", variables),
            "pitch": stripe_value(options, "pitch", variables),
            "offset": stripe_value(options, "offset", variables),
            "first": options.get("starts_with", DEFAULT_FIRST_NET),
        }

    # The east column stands whole M7 pitches east of the west column
    if abs(settings["M7"]["pitch"] - settings["m7_pitch"]) > 1e-9:
        raise SettingError(f"top floorplan aligns the columns to an M7 pitch of {settings['m7_pitch']} um, "
                           f"the grid's is {settings['M7']['pitch']} um")

    # Slice grid: M6 straps, the slice's supply pins
    options = stripe(slice_pdn, "core", "M6")
    settings["M6"] = {key: float(options[key]) for key in ("width", "spacing", "pitch", "offset")}
    settings["M6"]["first"] = options.get("starts_with", DEFAULT_FIRST_NET)

    # Added M6 pairs, one each, some of them ending at an east end
    offsets = setting(slice_pdn, r"^foreach offset \{([\d. ]+)\} \{$")
    settings["M6_added"] = [float(value) for value in offsets.split()]
    settings["M6_short"] = {
        net: [float(value) for value in
              setting(slice_pdn, rf"^set ::slice_pdn_added_y\({net}\) \{{([\d. ]+)\}}$").split()]
        for net in ("VDD", "VSS")
    }
    settings["M6_short_east"] = float(setting(slice_pdn, r"^set ::slice_pdn_added_east ([\d.]+)$"))

    # Bump lattice and the feed points under each pad
    settings["bump_pitch"] = number(bumps, "pitch")
    settings["pad"] = number(bumps, "pad")
    starts = setting(bumps, r"^foreach \{net_name start\} \{VDD ([\d.]+) VSS ([\d.]+)\} \{$")
    settings["bump_start"] = {"VDD": float(starts[0]), "VSS": float(starts[1])}
    offsets = setting(bumps, r"^\s*foreach offset \{([-\d. ]+)\} \{$")
    settings["feed_offsets"] = [float(value) for value in offsets.split()]
    return settings


def straps(layer, low, high):
    """Centres of each net's straps between low and high, as pdngen places them."""
    first = "VSS" if layer["first"] == "GROUND" else "VDD"
    second = "VDD" if first == "VSS" else "VSS"
    centres = {first: [], second: []}
    half = layer["width"] / 2
    start = low + layer["offset"]
    for net, shift in ((first, 0.0), (second, layer["width"] + layer["spacing"])):
        position = start + shift
        while position + half <= high + 1e-9:
            centres[net].append(position)
            position += layer["pitch"]
    return centres


def top_sources(settings):
    width, height = TOP_DIE
    margin = settings["top_margin"]
    core = (margin, margin, width - margin, height - margin)
    m8 = straps(settings["M8"], core[1], core[3])
    m9 = straps(settings["M9"], core[0], core[2])
    half_pad = settings["pad"] / 2
    pitch = settings["bump_pitch"]
    sources = {}
    for net in ("VDD", "VSS"):

        # Find the M9 extent, which pdngen trims to the outer M8 straps of the net
        bottom = min(m8[net]) - settings["M8"]["width"] / 2
        top = max(m8[net]) + settings["M8"]["width"] / 2

        # Feed every bump on the M9 straps of its net under its pad
        points = []
        x = settings["bump_start"][net]
        while x <= width - half_pad + 1e-9:
            y = settings["bump_start"][net]
            while y <= height - half_pad + 1e-9:
                under = [centre for centre in m9[net] if abs(centre - x) <= half_pad + 1e-9]
                if not under:
                    raise SettingError(f"{net} bump at {x:.3f}, {y:.3f} has no M9 strap under its pad")
                for centre in under:
                    for offset in settings["feed_offsets"]:
                        if bottom - 1e-9 <= y + offset <= top + 1e-9:
                            points.append(("M9", centre, y + offset))
                y += pitch
            x += pitch
        sources[net] = points
    return sources


def column_xs(settings):
    """West edges of both columns, as the top floorplan stands them: the east
    column whole M7 pitches east of the west one, and both stepped west by the
    placement grid until their edges lie in the east half of their gcells."""
    margin = settings["top_margin"]
    grid = settings["placement_grid"]
    pitch = settings["m7_pitch"]
    west = math.ceil((margin + TOP_WEST_STRIP) / grid - 1e-9) * grid
    column_pitch = math.floor((SLICE_DIE[0] + TOP_CHANNEL) / pitch) * pitch
    while abs(column_pitch / grid - round(column_pitch / grid)) > 1e-6:
        column_pitch -= pitch
    east = west + column_pitch

    def phase(x):
        return math.fmod(x + 1e-6, settings["gcell"]) / settings["gcell"]

    steps = 0
    while not all(settings["gcell_low"] <= phase(x) <= settings["gcell_high"] for x in (west, east)):
        west -= grid
        east -= grid
        steps += 1
        if steps > 12:
            raise SettingError("no column position within 12 grid steps puts both slice edges in the east half of a gcell")
    return west, east


def west_column_x(settings):
    return column_xs(settings)[0]


def east_column_x(settings):
    return column_xs(settings)[1]


def landings(settings, origin):
    top_width, top_height = TOP_DIE
    top_margin = settings["top_margin"]
    m7 = straps(settings["M7"], top_margin, top_width - top_margin)
    width, height = SLICE_DIE
    margin = settings["slice_margin"]
    m6 = straps(settings["M6"], margin, height - margin)
    for offset in settings["M6_added"]:
        added = straps(dict(settings["M6"], offset=offset, pitch=height), margin, height - margin)
        for net in ("VDD", "VSS"):
            m6[net].extend(added[net])
    for net in ("VDD", "VSS"):
        for y in settings["M6_short"][net]:
            if not any(abs(y - centre) < 1e-6 for centre in m6[net]):
                raise SettingError(f"shortened {net} M6 strap at {y} um is not one of the grid's straps")
    half = settings["M7"]["width"] / 2
    sources = {}
    for net in ("VDD", "VSS"):

        # Land each top M7 strap of the net where it overlaps the slice's M6 straps
        points = []
        for centre in m7[net]:
            left = max(centre - half - origin, margin)
            right = min(centre + half - origin, width - margin)
            if right - left <= 1e-9:
                continue
            for y in sorted(m6[net]):
                short = any(abs(y - end_y) < 1e-6 for end_y in settings["M6_short"][net])
                if short and right > settings["M6_short_east"] + 1e-9:
                    continue
                points.append(("M6", (left + right) / 2, y))
        sources[net] = points
    return sources


def slice_sources(settings):
    west = landings(settings, west_column_x(settings))
    east = landings(settings, east_column_x(settings))
    for net in ("VDD", "VSS"):
        if point_set(west[net]) != point_set(east[net]):
            raise SettingError(f"{net} M7 landings differ between the west and east columns")
    return west


def render(generator_note, title, sources):
    lines = [generator_note, f"# {title}", "[power]"]
    for net, points in sources.items():
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in points)
        lines.append("]")
    return "\n".join(lines) + "\n"


def generate(root):
    settings = read_settings(root)
    note = "# Generated by scripts/ir_sources.py from the floorplan and power grid settings (make ir-sources)"
    return {
        "policy_mapper.power.toml": render(
            note, "Supply bumps, fed on the M9 straps under each pad", top_sources(settings)),
        "policy_slice.power.toml": render(
            note, "Landings of the top's M7 straps on the slice's M6 straps, the same in both columns",
            slice_sources(settings)),
    }


def point_set(points):
    return {(layer, round(x, 3), round(y, 3)) for layer, x, y in points}


def compare(label, expected, found):
    failures = 0
    for net in ("VDD", "VSS"):
        missing = point_set(expected.get(net, [])) - point_set(found.get(net, []))
        extra = point_set(found.get(net, [])) - point_set(expected.get(net, []))
        print(f"{label} {net}: {len(point_set(found.get(net, [])))} in the build, "
              f"{len(point_set(expected.get(net, [])))} generated, {len(missing)} missing, {len(extra)} extra")
        for point in sorted(missing)[:5]:
            print(f"  generated only: {point}")
        for point in sorted(extra)[:5]:
            print(f"  build only: {point}")
        if missing or extra or not expected.get(net):
            failures += 1
    return failures


LANDING_TCL = """
read_db {odb}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set output [open {output} w]

# Take the lowest slice of the west column
set origin {{}}
foreach inst [$block getInsts] {{
  if {{![[$inst getMaster] isBlock]}} {{
    continue
  }}
  lassign [$inst getLocation] x y
  if {{$origin eq {{}} || $x < [lindex $origin 0] || ($x == [lindex $origin 0] && $y < [lindex $origin 1])}} {{
    set origin [list $x $y [$inst getBBox]]
  }}
}}
lassign $origin origin_x origin_y box

# Write the M6 to M7 vias of each net inside that slice, in its own coordinates
foreach net_name {{VDD VSS}} {{
  foreach swire [[$block findNet $net_name] getSWires] {{
    foreach wire [$swire getWires] {{
      if {{![$wire isVia]}} {{
        continue
      }}
      set via [$wire getTechVia]
      if {{$via eq "NULL"}} {{
        set via [$wire getBlockVia]
      }}
      if {{[[$via getBottomLayer] getName] ne "M6"}} {{
        continue
      }}
      set x [expr {{([$wire xMin] + [$wire xMax]) / 2.0}}]
      set y [expr {{([$wire yMin] + [$wire yMax]) / 2.0}}]
      if {{$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]}} {{
        continue
      }}
      puts $output [format "%s %.3f %.3f" $net_name [expr {{($x - $origin_x) / $micron}}] \\
        [expr {{($y - $origin_y) / $micron}}]]
    }}
  }}
}}
close $output
"""


def build_landings(odb, workspace):
    script = workspace / "landings.tcl"
    output = workspace / "landings.txt"
    script.write_text(LANDING_TCL.format(odb=odb, output=output))
    result = subprocess.run(["openroad", "-no_splash", "-threads", "2", "-exit", str(script)],
                            capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or not output.is_file():
        print(result.stdout[-2000:], result.stderr[-2000:])
        raise SettingError(f"openroad could not read the landings from {odb}")
    landings = {"VDD": [], "VSS": []}
    for line in output.read_text().splitlines():
        net, x, y = line.split()
        landings[net].append(("M6", float(x), float(y)))
    return landings


def check_build(root, bump_file, odb):
    settings = read_settings(root)
    for path in (bump_file, odb):
        if not Path(path).is_file():
            raise SettingError(f"{path}: missing; build the top's floorplan and bump sources first")

    # Compare the bumps with those that the flow found in its database
    with open(bump_file, "rb") as handle:
        built = tomllib.load(handle)["sources"]
    failures = compare("top bumps", top_sources(settings),
                       {net: [tuple(point) for point in points] for net, points in built.items()})

    # Compare the slice landings with the top's M6 to M7 vias
    with tempfile.TemporaryDirectory(dir=PROJECT / "build") as workspace:
        failures += compare("slice landings", slice_sources(settings), build_landings(odb, Path(workspace)))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Writes the IR sources of both levels for signoff.")
    parser.add_argument("--root", type=Path, default=PROJECT, help="project tree to read the flow scripts from")
    parser.add_argument("--out", type=Path, default=PROJECT / "signoff", help="folder of the .power.toml files")
    parser.add_argument("--check", action="store_true", help="compare the files in --out with fresh ones")
    parser.add_argument("--against", nargs=2, metavar=("BUMP_TOML", "TOP_ODB"),
                        help="compare with the flow's bump sources and the top's database")
    arguments = parser.parse_args()

    try:
        if arguments.against:
            print("IR sources: comparing with the build")
            failures = check_build(arguments.root, *arguments.against)
            print("IR sources: " + ("FAIL, the generated points differ from the build" if failures
                                    else "the generated points equal the build's"))
            return 1 if failures else 0

        files = generate(arguments.root)
        failures = 0
        for name, text in files.items():
            path = arguments.out / name
            if arguments.check:
                committed = path.read_text() if path.is_file() else None
                if committed != text:
                    print(f"IR sources: FAIL, {path} differs from a fresh copy; run make ir-sources")
                    failures += 1
                else:
                    print(f"IR sources: {path} equals a fresh copy")
            else:
                path.write_text(text)
                print(f"IR sources: wrote {path}")
        return 1 if failures else 0
    except (SettingError, OSError, subprocess.TimeoutExpired, tomllib.TOMLDecodeError, KeyError) as error:
        print(f"IR sources: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
