#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import sys

SETTINGS_LINE = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\[.*\]|\S+)\s*(;#.*)?$")
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)")
LEF_SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
LEF_CLASS = re.compile(r"^\s*CLASS\s+(.+?)\s*;")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
PIN_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACED = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROUTE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\(\s*(\S+)\s+(\S+)\s*\))?")
MACRO_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = SETTINGS_LINE.match(text)
            if match and match.group(2).startswith("["):
                settings[match.group(1)] = None
                continue
            if not match:
                sys.exit(f"ERROR {path}:{number}: cannot read '{text}'")
            value = match.group(2)
            if value.startswith("{"):
                value = [item[1:-1] if item.startswith("{") else item
                         for item in re.findall(r"\{[^{}]*\}|\S+", value[1:-1])]
            settings[match.group(1)] = value
    return settings


def setting(settings, name):
    if name not in settings or settings[name] is None:
        sys.exit(f"ERROR settings lack a plain value for {name}")
    return settings[name]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            sys.exit(f"ERROR missing LEF {path}")
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = LEF_MACRO.match(line)
                if match:
                    macro = match.group(1)
                    sizes[macro] = {"class": ""}
                    continue
                if macro is None:
                    continue
                match = LEF_SIZE.match(line)
                if match:
                    sizes[macro]["size"] = (float(match.group(1)), float(match.group(2)))
                match = LEF_CLASS.match(line)
                if match and not sizes[macro]["class"]:
                    sizes[macro]["class"] = match.group(1)
    return sizes


def read_def(path):
    if not os.path.exists(path):
        sys.exit(f"ERROR missing DEF {path}")
    design = {"components": {}, "pins": {}, "rows": [], "special": [], "nets": {}}
    section = None
    record = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(numbers) != 4:
                        sys.exit("ERROR the die is not a rectangle")
                    design["die"] = numbers
                elif text.startswith("ROW "):
                    fields = text.split()
                    x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                    design["rows"].append((x, y, x + count * step))
                else:
                    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                        if text.startswith(name + " "):
                            section = name
                            design.setdefault("sections", []).append(name)
                continue
            if text.startswith("END "):
                section = None
                continue
            record += " " + text
            if not text.endswith(";"):
                continue
            entry, record = record.strip(), ""
            if section == "COMPONENTS":
                match = COMPONENT.match(entry)
                if not match:
                    if "+ PLACED" in entry or "+ FIXED" in entry:
                        sys.exit(f"ERROR cannot read component '{entry[:80]}'")
                    design["components"][unescape(entry.split()[1])] = {"master": entry.split()[2], "status": None}
                    continue
                name, master, status, x, y, orient = match.groups()
                design["components"][unescape(name)] = {"master": master, "status": status,
                                                        "x": int(x), "y": int(y), "orient": orient}
            elif section == "PINS":
                match = PIN_START.match(entry)
                if not match:
                    sys.exit(f"ERROR cannot read pin '{entry[:80]}'")
                layer = PIN_LAYER.search(entry)
                placed = PIN_PLACED.search(entry)
                pin = {"net": match.group(2), "special": "+ SPECIAL" in entry}
                if layer and placed:
                    pin.update(layer=layer.group(1), x=int(placed.group(2)), y=int(placed.group(3)))
                design["pins"][unescape(match.group(1))] = pin
            elif section == "SPECIALNETS":
                net = entry.split()[1]
                for route in ROUTE.finditer(entry):
                    layer, width, shape, x0, y0, _, x1, y1 = route.groups()
                    x1 = x0 if x1 in (None, "*") else x1
                    y1 = y0 if y1 in (None, "*") else y1
                    design["special"].append((net, layer, int(width), shape, int(x0), int(y0), int(x1), int(y1)))
            elif section == "NETS":
                name = unescape(entry.split()[1])
                design["nets"][name] = [(unescape(inst), pin)
                                        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    for key in ("dbu", "die"):
        if key not in design:
            sys.exit(f"ERROR the DEF has no {key}")
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in design.get("sections", []):
            sys.exit(f"ERROR the DEF has no {name} section")
    if not design["rows"]:
        sys.exit("ERROR the DEF has no rows")
    return design


def read_pin_lists(folder):
    lists = {}
    for edge in ("west", "east", "south"):
        path = os.path.join(folder, f"pins_{edge}.txt")
        if not os.path.exists(path):
            sys.exit(f"ERROR missing pin list {path}")
        with open(path) as handle:
            lists[edge] = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    return lists


def tcl_glob(pattern):
    return pattern.replace("\\[", "[[]").replace("\\]", "]")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        sys.exit(f"ERROR unknown layer {name}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True, help="folder of pins_west.txt, pins_east.txt, pins_south.txt")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    vt_tag = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
    lef_dir = os.path.join(arguments.platform, "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt_tag[vt]}_1x_220121a.lef") for vt in setting(settings, "vt_list")]
    lefs += [os.path.join(lef_dir, f"{macro}.lef") for macro in setting(settings, "macro_masters")]
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)
    pin_lists = read_pin_lists(arguments.pins)
    dbu = design["dbu"]

    # OUTLINE AND UTILIZATION
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width, die_height = (die_x1 - die_x0) / dbu, (die_y1 - die_y0) / dbu
    aspect = float(setting(settings, "aspect_ratio"))
    if abs(die_height / die_width - aspect) > 0.02 * aspect:
        fail(f"outline {die_width:.3f} x {die_height:.3f} um is not {aspect} times as high as wide")
    core_x0 = min(row[0] for row in design["rows"]) / dbu
    core_x1 = max(row[2] for row in design["rows"]) / dbu
    core_y0 = min(row[1] for row in design["rows"]) / dbu
    core_y1 = max(row[1] for row in design["rows"]) / dbu + 0.27
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    cell_area = macro_area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            sys.exit(f"ERROR no LEF size for {master} ({name})")
        if component["status"] is None:
            fail(f"{name} is not placed")
            continue
        width, height = sizes[master]["size"]
        if sizes[master]["class"].startswith("BLOCK"):
            macro_area += width * height
        elif "SPACER" not in sizes[master]["class"] and not master.startswith(("FILLER", "DECAP")):
            cell_area += width * height
    utilization = (cell_area + macro_area) / core_area
    target = float(setting(settings, "target_utilization"))
    ceiling = float(setting(settings, "max_placed_utilization"))
    print(f"INFO die {die_width:.3f} x {die_height:.3f} um, core {core_x1 - core_x0:.3f} x {core_y1 - core_y0:.3f} um")
    print(f"INFO cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, utilization {100 * utilization:.1f}%")
    if not target - 0.02 <= utilization <= ceiling:
        fail(f"utilization {100 * utilization:.1f}% outside {100 * (target - 0.02):.0f}% to {100 * ceiling:.0f}%")

    # MACROS
    halo_x, halo_y = (float(value) for value in setting(settings, "macro_halo"))
    macros = {name: component for name, component in design["components"].items()
              if sizes[component["master"]]["class"].startswith("BLOCK")}
    buffer_slices = {}
    join_macros = []
    for name, component in macros.items():
        width, height = sizes[component["master"]]["size"]
        component["box"] = (component["x"] / dbu, component["y"] / dbu,
                            component["x"] / dbu + width, component["y"] / dbu + height)
        if component["status"] not in ("FIXED", "FIRM"):
            fail(f"macro {name} is not fixed")
        if component["y"] % 48 or component["x"] % 54:
            fail(f"macro {name} at ({component['x']}, {component['y']}) is off the site grid or the M4 tracks")
        box = component["box"]
        if box[0] < core_x0 or box[1] < core_y0 - 0.001 or box[2] > core_x1 or box[3] > core_y1 + 0.001:
            fail(f"macro {name} leaves the core")
        if component["master"] == "fakeram7_128x64":
            match = re.search(r"bank\D{0,2}(\d+)\D.*slice\D{0,2}(\d+)", name)
            if not match:
                fail(f"buffer macro {name} has no bank and slice in its name")
                continue
            bank, slice_index = int(match.group(1)), int(match.group(2))
            buffer_slices[(bank, slice_index)] = component
            expected = "FN" if bank == 0 else "N"
            if component["orient"] != expected:
                fail(f"bank {bank} macro {name} is {component['orient']}, not {expected}: its pins miss the channel")
        elif component["master"] == "fakeregfile_64x64":
            join_macros.append((name, component))
            if component["orient"] != "FN":
                fail(f"join macro {name} is {component['orient']}, not FN")
    if sorted(buffer_slices) != [(bank, index) for bank in (0, 1) for index in range(10)]:
        fail(f"buffer macros found for {sorted(buffer_slices)}, not banks 0 and 1 by slices 0 to 9")
    elif len(join_macros) != 4:
        fail(f"{len(join_macros)} join macros, not 4")
    else:
        channel = float(setting(settings, "bank_channel"))
        strip = float(setting(settings, "egress_strip"))
        for index in range(10):
            west, east = buffer_slices[(0, index)]["box"], buffer_slices[(1, index)]["box"]
            if abs(west[1] - east[1]) > 0.001:
                fail(f"slice {index} of the two banks is not side by side")
            if east[0] - west[2] < channel - 0.001:
                fail(f"slice {index}: channel {east[0] - west[2]:.3f} um is under {channel} um")
            if core_x1 - east[2] < strip - 0.001:
                fail(f"slice {index}: egress strip {core_x1 - east[2]:.3f} um is under {strip} um")
            if index and west[1] <= buffer_slices[(0, index - 1)]["box"][1]:
                fail(f"slice {index} is not above slice {index - 1}")

    # KEEP-OUTS
    keep_outs = [(name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
                 for name, box in ((name, component["box"]) for name, component in macros.items())]
    intruders = 0
    for name, component in design["components"].items():
        if name in macros or component["status"] is None:
            continue
        width, height = sizes[component["master"]]["size"]
        x0, y0 = component["x"] / dbu, component["y"] / dbu
        x1, y1 = x0 + width, y0 + height
        for macro, box in keep_outs:
            if x0 < box[2] - 0.001 and x1 > box[0] + 0.001 and y0 < box[3] - 0.001 and y1 > box[1] + 0.001:
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {name} lies in the keep-out of {macro}")
    if intruders > 5:
        fail(f"{intruders} cells in macro keep-outs in all")

    # PINS
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    listed = [pin for edge in pin_lists.values() for pin in edge]
    if len(set(listed)) != len(listed):
        fail("a port appears twice in the pin lists")
    missing = set(signal_pins) - set(listed)
    extra = set(listed) - set(signal_pins)
    if missing:
        fail(f"{len(missing)} ports are in no pin list, such as {sorted(missing)[0]}")
    if extra:
        fail(f"{len(extra)} listed pins are no port, such as {sorted(extra)[0]}")
    layers = {"west": setting(settings, "pin_layer_side"), "east": setting(settings, "pin_layer_side"),
              "south": setting(settings, "pin_layer_south")}
    for edge, pins in pin_lists.items():
        previous = None
        for name in pins:
            pin = signal_pins.get(name)
            if pin is None:
                continue
            if "x" not in pin:
                fail(f"pin {name} is not placed")
                continue
            on_edge = {"west": pin["x"] <= die_x0 + 200, "east": pin["x"] >= die_x1 - 200,
                       "south": pin["y"] <= die_y0 + 200}[edge]
            if not on_edge:
                fail(f"pin {name} is not on the {edge} edge")
            if pin["layer"] != layers[edge]:
                fail(f"pin {name} is on {pin['layer']}, not {layers[edge]}")
            position = pin["x"] if edge == "south" else pin["y"]
            if previous is not None and position <= previous:
                fail(f"pin {name} breaks the {edge} order")
            previous = position
    west = [signal_pins[name] for name in pin_lists["west"] if name in signal_pins and "y" in signal_pins[name]]
    third = core_y0 + (core_y1 - core_y0) / 3
    for name in pin_lists["west"]:
        pin = signal_pins.get(name)
        if pin and "y" in pin and name.startswith("cpl_") != (pin["y"] / dbu < third):
            fail(f"pin {name} is on the wrong third of the west edge")
    clock = signal_pins.get("clk_core")
    reach = float(setting(settings, "clock_corner_reach"))
    if clock is None or "x" not in clock or clock["x"] / dbu > reach or clock["y"] / dbu > 0.2:
        fail(f"clk_core is not on the south edge within {reach} um of the southwest corner")
    if not west:
        fail("no west pins placed")

    # ROUTING LAYERS
    signal_top = layer_number(setting(settings, "signal_layers").split("-")[1])
    clock_top = layer_number(setting(settings, "clock_layers").split("-")[1])
    if signal_top > 7 or clock_top > 7:
        fail(f"signal or clock routing reaches above M7 (M{signal_top}, M{clock_top})")
    for name, pin in signal_pins.items():
        if "layer" in pin and layer_number(pin["layer"]) > 7:
            fail(f"pin {name} is on {pin['layer']}")
    strap = setting(settings, "m9_strap")
    m9_width = float(strap[strap.index("width") + 1])
    if m9_width > 2.0:
        fail(f"M9 straps of {m9_width} um are wider than 2 um")
    stray = 0
    for net, layer, width, shape, x0, y0, x1, y1 in design["special"]:
        number = layer_number(layer)
        length = max(abs(x1 - x0), abs(y1 - y0)) / dbu
        if number == 9 and width / dbu > 2.0:
            fail(f"{net} M9 strap {width / dbu:.3f} um wide")
        elif number == 1 and shape not in ("FOLLOWPIN", "STRIPE") and length > 2.0:
            stray += 1
        elif 2 <= number <= 7 and length > 2.0:
            stray += 1
            if stray <= 5:
                fail(f"{net} has a {length:.2f} um supply strap on {layer}")
    if stray > 5:
        fail(f"{stray} supply straps on M2 to M7 in all")
    if not any(layer == "M8" for _, layer, *_ in design["special"]):
        fail("no M8 supply straps")
    if not any(layer == "M9" for _, layer, *_ in design["special"]):
        fail("no M9 supply straps")

    # SCAN
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                drivers.setdefault(net, ("PIN", pin))
            elif pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                drivers[net] = (inst, pin)
    pin_nets = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_nets[(inst, pin)] = net
    swap = setting(settings, "scan_swap")
    plain_masters = swap[0::2]
    exclude_clocks = setting(settings, "scan_exclude_clocks")
    exclude = setting(settings, "scan_exclude")
    scan_flops = plain_flops = 0
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith("SDFH"):
            scan_flops += 1
            net = pin_nets.get((name, "SE"))
            inversions = 0
            for _ in range(64):
                driver = drivers.get(net)
                if driver is None or driver[0] == "PIN":
                    break
                driver_master = design["components"][driver[0]]["master"]
                if not driver_master.startswith(("BUF", "INV", "HB", "CKINV")):
                    break
                inversions += driver_master.startswith(("INV", "CKINV"))
                net = pin_nets.get((driver[0], "A"))
            if net != "scan_en" or inversions % 2:
                fail(f"scan flop {name} SE is not driven by scan_en")
                break
            if (name, "SI") not in pin_nets:
                fail(f"scan flop {name} has SI unconnected")
                break
        elif any(master.startswith(plain + "_") for plain in plain_masters):
            plain_flops += 1
            clock = pin_nets.get((name, "CLK"))
            if clock not in exclude_clocks and not any(fnmatch.fnmatchcase(name, tcl_glob(pattern)) for pattern in exclude):
                fail(f"flop {name} ({master}) was not swapped for a scan flop")
        elif master.startswith(("DFFHQx", "DFFLQ", "DFFL")):
            fail(f"flop {name} ({master}) has no scan twin")
    print(f"INFO {scan_flops} scan flops, {plain_flops} flops kept off the chains")
    if scan_flops == 0:
        fail("no scan flops")

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
