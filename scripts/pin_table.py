#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

EDGES = ("west", "east", "south")
BUFFER_MACRO = "fakeram7_128x64"
SLICES = 10


def fail(messages):
    for message in messages:
        print(f"pin_table: {message}", file=sys.stderr)
    sys.exit(1)


# INPUTS
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def setting(settings, name, path):
    if name not in settings:
        fail([f"{path}: no setting {name}"])
    return settings[name]


def read_track_grid(path):
    # pins.tcl passes the track offset and pitch of M4 rows and M5 columns to track_positions
    match = re.search(r"track_positions \[llength \$pins\] \$low \$high ([0-9.]+) ([0-9.]+)", Path(path).read_text())
    if not match:
        fail([f"{path}: no call of track_positions with a track offset and pitch"])
    return float(match.group(1)), float(match.group(2))


def read_macro_height(path, master):
    inside = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", master]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            return float(words[3])
    fail([f"{path}: no SIZE of macro {master}"])


def read_pin_list(path):
    pins = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        text = line.strip()
        if text and not text.startswith("#"):
            pins.append((text, number))
    return pins


# PLACEMENT RULES OF flow/pins.tcl
def track_positions(count, low, high, offset, pitch):
    first = int(math.ceil((low - offset) / pitch))
    last = int(math.floor((high - offset) / pitch))
    tracks = last - first + 1
    if tracks < count:
        raise ValueError(f"{count} pins do not fit on {tracks} tracks between {low} and {high}")
    return [offset + (first + int((index + 0.5) * tracks / count)) * pitch for index in range(count)]


def line_slice(pin):
    match = re.match(r"^fab_dat_data\[(\d+)\]$", pin)
    if match:
        bit = int(match.group(1))
        return (80 * (bit // 64) + bit % 64) // 64
    match = re.match(r"^fab_dat_mask\[(\d+)\]$", pin)
    if match:
        bit = int(match.group(1))
        return (80 * (bit // 8) + 64 + bit % 8) // 64
    return -1


def place(lists, geometry, grid):
    die_width, die_height, core_margin, ram_height, slice_gap, corner_reach = geometry
    offset, pitch = grid
    core_y0 = core_margin
    core_y1 = die_height - core_margin
    segments = []   # (edge, group, pins, low, high)
    errors = []

    west = [pin for pin, _ in lists["west"]]
    completion = [pin for pin in west if pin.startswith("cpl_")]
    ingress = [pin for pin in west if pin.startswith("in_")]
    if len(completion) + len(ingress) != len(west):
        errors.append("west pins other than cpl_ and in_")
    third = core_y0 + (core_y1 - core_y0) / 3.0
    segments.append(("west", "completion", completion, core_y0 + 1, third - 1))
    segments.append(("west", "ingress", ingress, third + 1, core_y1 - 1))

    slice_pitch = ram_height + slice_gap
    column_bottom = core_y1 - 10 * ram_height - 9 * slice_gap
    by_slice = {}
    for pin, _ in lists["east"]:
        by_slice.setdefault(line_slice(pin), []).append(pin)
    segments.append(("east", "control", by_slice.get(-1, []), core_y0 + 1, column_bottom - 1))
    for index in range(SLICES):
        low = column_bottom + index * slice_pitch
        segments.append(("east", f"buffer slice {index}", by_slice.get(index, []), low + 0.5, low + ram_height - 0.5))

    south = [pin for pin, _ in lists["south"]]
    if not south or south[0] != "clk_core":
        errors.append("clk_core must come first in the south pin list")
    segments.append(("south", "clocks and resets", south[0:4], 2.0, 2.0 + corner_reach))
    segments.append(("south", "register port and test", south[4:], 10.0, die_width - 10.0))

    placed = {}
    summary = []
    for edge, group, pins, low, high in segments:
        if not pins:
            continue
        try:
            positions = track_positions(len(pins), low, high, offset, pitch)
        except ValueError as error:
            errors.append(f"{edge} {group}: {error}")
            continue
        for pin, position in zip(pins, positions):
            placed[pin] = (edge, position)
        summary.append((edge, group, len(pins), positions[0], positions[-1]))
    if errors:
        fail(errors)
    return placed, summary


# DEF PINS SECTION
def read_def_pins(path):
    units = None
    die = None
    pins = {}
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", text)][:4]
            elif text.startswith("PINS "):
                inside = True
            elif text.startswith("END PINS"):
                break
            elif inside:
                match = re.match(r"- (\S+)", text)
                if match:
                    name = match.group(1).replace("\\", "")
                    pins[name] = {"ports": []}
                    continue
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match and name:
                    pins[name]["ports"].append({"layer": match.group(1),
                                                "box": [int(value) for value in match.groups()[1:]]})
                match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match and name and pins[name]["ports"]:
                    pins[name]["ports"][-1]["at"] = (int(match.group(1)), int(match.group(2)), match.group(3))
    if units is None or die is None:
        fail([f"{path}: no UNITS or DIEAREA line"])
    return units, die, pins


def check_def_names(path, lists, paths):
    units, die, def_pins = read_def_pins(path)
    errors = []
    listed = set()
    for edge in EDGES:
        for pin, number in lists[edge]:
            listed.add(pin)
            if pin not in def_pins:
                errors.append(f"{paths[edge]}:{number}: {pin} is not a pin of {path}")
    unlisted = [pin for pin in def_pins if pin not in listed and pin not in ("VDD", "VSS")]
    if unlisted:
        errors.append(f"{len(unlisted)} pins of {path} are in no list ({', '.join(unlisted[:3])}, ...)")
    return units, die, def_pins, errors


def check_def_positions(path, units, die, def_pins, lists, placed, layers, die_width, die_height):
    errors = []
    if die != [0, 0, round(die_width * units), round(die_height * units)]:
        errors.append(f"{path}: die area {die} is not the 0 0 {die_width} {die_height} of the settings")
    for pin, entry in def_pins.items():
        if pin in ("VDD", "VSS") and any(port["layer"] != "M9" for port in entry["ports"]):
            errors.append(f"{pin}: a supply pin off M9 in {path}")
    count = 0
    for edge in EDGES:
        for pin, _ in lists[edge]:
            ports = def_pins[pin]["ports"]
            if len(ports) != 1 or "at" not in ports[0]:
                errors.append(f"{pin}: {len(ports)} placed shapes in {path}, expected one")
                continue
            x, y, orientation = ports[0]["at"]
            xl, yl, xh, yh = ports[0]["box"]
            if orientation != "N":
                errors.append(f"{pin}: orientation {orientation} in {path}")
                continue
            along = round(placed[pin][1] * units)
            if ports[0]["layer"] != layers[edge]:
                errors.append(f"{pin}: layer {ports[0]['layer']} in {path}, computed {layers[edge]}")
            if edge == "west":
                matches = y == along and x + xl == 0
            elif edge == "east":
                matches = y == along and x + xh == round(die_width * units)
            else:
                matches = x == along and y + yl == 0
            if not matches:
                errors.append(f"{pin}: centre ({x}, {y}) in {path}, computed {along} along the {edge} edge")
            count += 1
    return errors, count


# TABLES
def write_tables(path, sources, lists, placed, summary, layers, die_width):
    coordinate = {"west": ("y", "x = 0"), "east": ("y", f"x = {die_width:.3f}"), "south": ("x", "y = 0")}
    direction = {"west": "south to north", "east": "south to north", "south": "west to east"}
    origin = {"west": "southwest", "east": "southeast", "south": "southwest"}
    lines = [f".. Generated by scripts/pin_table.py from {', '.join(sources)}; do not edit.", ""]

    lines += [".. list-table:: Pin segments, with the offsets of their first and last pins", "   :header-rows: 1", "",
              "   * - Edge", "     - Group", "     - Pins", "     - Layer", "     - First (um)", "     - Last (um)"]
    for edge, group, count, first, last in summary:
        lines += [f"   * - {edge.capitalize()}", f"     - {group.capitalize()}", f"     - {count:,}",
                  f"     - {layers[edge]}", f"     - {first:.3f}", f"     - {last:.3f}"]
    lines.append("")

    for edge in EDGES:
        axis, fixed = coordinate[edge]
        pins = [pin for pin, _ in lists[edge]]
        title = f"{edge.capitalize()} edge"
        lines += [title, "-" * len(title), ""]
        lines += [f"{len(pins):,} pins on {layers[edge]} at {fixed}, from {direction[edge]}. The offset of",
                  f"a pin is the distance of its centre from the {origin[edge]} corner along the edge,",
                  f"which is its {axis} coordinate.", ""]
        lines += [f".. csv-table:: {title}, {direction[edge]}",
                  f'   :header: "No.", "Pin", "Layer", "{axis} (um)"',
                  "   :widths: 10 50 15 25", ""]
        for index, pin in enumerate(pins, start=1):
            lines.append(f"   {index}, {pin}, {layers[edge]}, {placed[pin][1]:.3f}")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Pin order tables from the committed pin lists and pin rules.")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--flow", default="flow", help="folder of settings.tcl, pins.tcl and the pin lists")
    parser.add_argument("--pins", action="append", default=[], metavar="EDGE=FILE", help="another list for one edge")
    parser.add_argument("--lef", help=f"LEF of {BUFFER_MACRO}; default the ASAP7 platform under $FLOW_HOME")
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF whose PINS section must agree")
    arguments = parser.parse_args()

    flow = Path(arguments.flow)
    settings_path = flow / "settings.tcl"
    rules_path = flow / "pins.tcl"
    settings = read_settings(settings_path)
    grid = read_track_grid(rules_path)

    lef = arguments.lef
    if lef is None:
        if "FLOW_HOME" not in os.environ:
            fail(["FLOW_HOME is not set and no --lef is given"])
        lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", f"{BUFFER_MACRO}.lef")
    if BUFFER_MACRO not in setting(settings, "macro_masters", settings_path):
        fail([f"{settings_path}: {BUFFER_MACRO} is not among the macro masters"])

    die_size = setting(settings, "die_size", settings_path)
    if len(die_size) != 2:
        fail([f"{settings_path}: die_size is not frozen as width and height"])
    geometry = (float(die_size[0]), float(die_size[1]),
                float(setting(settings, "core_margin", settings_path)[0]),
                read_macro_height(lef, BUFFER_MACRO),
                float(setting(settings, "slice_gap", settings_path)[0]),
                float(setting(settings, "clock_corner_reach", settings_path)[0]))
    side_layer = setting(settings, "pin_layer_side", settings_path)[0]
    layers = {"west": side_layer, "east": side_layer,
              "south": setting(settings, "pin_layer_south", settings_path)[0]}

    # pin lists
    paths = {edge: flow / f"pins_{edge}.txt" for edge in EDGES}
    for choice in arguments.pins:
        edge, _, path = choice.partition("=")
        if edge not in EDGES or not path:
            fail([f"--pins {choice}: expected EDGE=FILE with EDGE one of {', '.join(EDGES)}"])
        paths[edge] = Path(path)
    lists = {edge: read_pin_list(paths[edge]) for edge in EDGES}

    errors = []
    seen = {}
    for edge in EDGES:
        for pin, number in lists[edge]:
            if pin in seen:
                errors.append(f"{paths[edge]}:{number}: {pin} repeats {seen[pin]}")
            else:
                seen[pin] = f"{paths[edge]}:{number}"
    if arguments.def_file:
        units, die, def_pins, name_errors = check_def_names(arguments.def_file, lists, paths)
        errors += name_errors
    if errors:
        fail(errors)

    placed, summary = place(lists, geometry, grid)

    if arguments.def_file:
        errors, count = check_def_positions(arguments.def_file, units, die, def_pins, lists, placed, layers,
                                            geometry[0], geometry[1])
        if errors:
            fail(errors + [f"{len(errors)} differences from {arguments.def_file}"])
        print(f"pin_table: {count} pins agree with {arguments.def_file} in layer and position")

    sources = [str(paths[edge]) for edge in EDGES] + [str(settings_path), str(rules_path),
                                                     f"the {BUFFER_MACRO} LEF of the ASAP7 platform"]
    write_tables(arguments.out, sources, lists, placed, summary, layers, geometry[0])
    print(f"pin_table: {arguments.out}: {len(placed)} pins on {len(EDGES)} edges")


if __name__ == "__main__":
    main()
