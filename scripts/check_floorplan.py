#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import collections
import glob
import os
import re
import sys

ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
CLOCK_PASS = {"ICG": ("CLK", "GCLK"), "BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "CKINV": ("A", "Y")}


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            self.failures += 1
        return condition


def read_settings(path):
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*set\s+(\w+)\s+", text, re.MULTILINE):
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for end, character in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(character, 0)
                if depth == 0:
                    break
            value = rest[1:end]
        else:
            value = rest.split()[0]
        try:
            settings[match.group(1)] = float(value)
        except ValueError:
            settings[match.group(1)] = value
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def sections(path):
    """Yield (section, statement) pairs of a DEF file, one statement up to each ';'."""
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                yield None, words
                continue
            statement.extend(words)
            if statement[-1] == ";":
                yield section, statement
                statement = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": None, "units": 1000.0}
    for section, words in sections(path):
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = [number / design["units"] for number in numbers[:4]]
        elif section == "COMPONENTS" and words[0] == "-":
            placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
            place = None
            if placed:
                i = placed[0]
                place = (float(words[i + 2]) / design["units"], float(words[i + 3]) / design["units"], words[i + 5])
            design["components"][words[1]] = {"master": words[2], "place": place,
                                              "source": "DIST" if "DIST" in words else "NETLIST"}
        elif section == "PINS" and words[0] == "-":
            pin = {"net": words[words.index("NET") + 1] if "NET" in words else None, "layer": None, "place": None}
            if "LAYER" in words:
                pin["layer"] = words[words.index("LAYER") + 1]
            for key in ("PLACED", "FIXED"):
                if key in words:
                    i = words.index(key)
                    pin["place"] = (float(words[i + 2]) / design["units"], float(words[i + 3]) / design["units"])
            design["pins"][words[1]] = pin
        elif section == "NETS" and words[0] == "-":
            connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
            layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", " ".join(words)))
            design["nets"][words[1]] = {"connections": connections, "layers": layers}
    return design


def layer_number(name):
    return int(name.lstrip("M")) if name and re.fullmatch(r"M\d+", name) else 0


def box(design, sizes, name):
    component = design["components"][name]
    x, y, orientation = component["place"]
    width, height = sizes[component["master"]]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def clearance(a, b):
    """Space between two boxes, negative where they overlap."""
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def check_area(check, design, sizes, settings, level, stage):
    die = design["die"]
    margin = settings["core_margin"]
    core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    macros = cells = 0.0
    for name, component in design["components"].items():
        width, height = sizes[component["master"]]
        if width * height > 20.0:
            macros += width * height
        else:
            cells += width * height
    print(f"      {stage}: core {core:.0f} um2, macros {macros:.0f} um2, cells and taps {cells:.0f} um2")
    free = core - macros
    density = cells / free
    if level == "suva_link" and stage == "floorplan":
        start = (cells + macros) / core
        check.expect(abs(start - settings["start_utilization"]) <= settings["start_tolerance"],
                     f"starting utilization {100 * start:.1f}% within {100 * settings['start_tolerance']:.0f} points "
                     f"of {100 * settings['start_utilization']:.0f}%")
    if stage == "place":
        check.expect(density <= settings["max_utilization"],
                     f"placed cells fill {100 * density:.1f}% of the free core, at most {100 * settings['max_utilization']:.0f}%")


def check_keepouts(check, design, sizes, settings):
    halo = settings.get("macro_halo", settings.get("partition_halo"))
    macros = [name for name, c in design["components"].items() if c["place"] and sizes[c["master"]][0] * sizes[c["master"]][1] > 20.0]
    inside = []
    for name in macros:
        x0, y0, x1, y1 = box(design, sizes, name)
        keepout = (x0 - halo + 1e-3, y0 - halo + 1e-3, x1 + halo - 1e-3, y1 + halo - 1e-3)
        for other, component in design["components"].items():
            if other in macros or not component["place"]:
                continue
            if overlap(keepout, box(design, sizes, other)):
                inside.append(f"{other} at {name}")
    check.expect(not inside, f"no cell within {halo} um of a macro" + (f" ({len(inside)}, such as {inside[0]})" if inside else ""))
    close = [(a, b, space) for i, a in enumerate(macros) for b in macros[i + 1:]
             if (space := clearance(box(design, sizes, a), box(design, sizes, b))) < halo - 1e-3]
    check.expect(not close, f"macros at least {halo} um apart" + (f" ({len(close)}, such as {close[0][0]} and {close[0][1]} at {close[0][2]:.3f})" if close else ""))


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def edge_of(pin, die):
    x, y = pin["place"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins_link(check, design, settings):
    die = design["die"]
    pins = design["pins"]
    unplaced = [name for name, pin in pins.items() if pin["place"] is None]
    check.expect(not unplaced, "every pin is placed" + (f" ({unplaced[0]})" if unplaced else ""))
    if unplaced:
        return
    sides = {"west": ("phy_",), "east": ("xbar_", "bank_", "csr_", "scan_", "core_")}
    for side, prefixes in sides.items():
        names = [name for name in pins if name.startswith(prefixes)]
        wrong = [name for name in names if edge_of(pins[name], die) != side]
        check.expect(names and not wrong, f"{len(names)} {'/'.join(prefixes)} pins on the {side} edge" + (f" ({wrong[0]})" if wrong else ""))
    lanes = sorted((name for name in pins if name.startswith("phy_rx_data[")), key=bit)
    heights = [pins[name]["place"][1] for name in lanes]
    check.expect(len(lanes) == 528 and all(a > b for a, b in zip(heights, heights[1:])),
                 "phy_rx_data in lane order, lane 0 at the north end")
    south = max(pins[name]["place"][1] for name in pins if name.startswith(("xbar_", "bank_", "core_clk")))
    north = min(pins[name]["place"][1] for name in pins if name.startswith(("csr_", "scan_", "core_rst_n")))
    check.expect(south < north, f"bank, crossbar and clock pins at the south end of the east edge (up to {south:.1f} um)")
    layers = {pin["layer"] for pin in pins.values() if pin["net"] not in ("VDD", "VSS")}
    check.expect(layers == {settings["pin_layer"]}, f"pins on {settings['pin_layer']} only ({', '.join(sorted(map(str, layers)))})")


def check_pins_top(check, design, settings):
    die = design["die"]
    pins = design["pins"]
    unplaced = [name for name, pin in pins.items() if pin["place"] is None]
    check.expect(not unplaced, "every pin is placed" + (f" ({unplaced[0]})" if unplaced else ""))
    if unplaced:
        return
    sides = {"west": ("phy0_", "phy2_"), "east": ("phy1_", "phy3_"), "north": ("apb_", "irq", "core_", "scan_"), "south": ("drain_",)}
    for side, prefixes in sides.items():
        names = [name for name in pins if name.startswith(prefixes)]
        wrong = [name for name in names if edge_of(pins[name], die) != side]
        check.expect(names and not wrong, f"{len(names)} {'/'.join(prefixes)} pins on the {side} edge" + (f" ({wrong[0]})" if wrong else ""))
    for link in range(4):
        lanes = sorted((name for name in pins if name.startswith(f"phy{link}_rx_data[")), key=bit)
        heights = [pins[name]["place"][1] for name in lanes]
        steps = {a > b for a, b in zip(heights, heights[1:])}
        check.expect(len(lanes) == 528 and len(steps) == 1, f"phy{link}_rx_data in lane order")


def pins_on_tracks(design, sizes, name, grid):
    """The kit's SRAM pins stand 0.012 over a multiple of the M4 pitch in their own frame, as the core's
    tracks do, so an SRAM stands on the grid, or half a pitch off it where it is turned upside down."""
    x0, y0, x1, y1 = box(design, sizes, name)
    flipped = ORIENTATION[design["components"][name]["place"][2]] in ("R180", "MX")
    steps = (y1 - grid / 2) / grid if flipped else y0 / grid
    return abs(steps - round(steps)) < 1e-3


def check_macros_link(check, design, sizes, settings):
    by_master = collections.defaultdict(list)
    for name, component in design["components"].items():
        by_master[component["master"]].append(name)
    banks = sorted(by_master[settings["bank_sram"]], key=lambda name: design["components"][name]["place"][0])
    orientations = [ORIENTATION[design["components"][name]["place"][2]] for name in banks]
    pair = str(settings["bank_orientations"]).split()
    check.expect(len(banks) == 8 and orientations == pair * 4, f"bank SRAMs in facing pairs ({' '.join(orientations)})")
    channels = [box(design, sizes, right)[0] - box(design, sizes, left)[2] for left, right in zip(banks[0::2], banks[1::2])]
    check.expect(channels and all(abs(width - settings["bank_channel"]) < 0.1 for width in channels),
                 f"bank pin channels {', '.join(f'{width:.2f}' for width in channels)} um")
    bottoms = {round(box(design, sizes, name)[1], 3) for name in banks}
    check.expect(len(bottoms) == 1 and min(bottoms) < settings["core_margin"] + 0.1, "bank SRAMs in one row on the south edge")
    lanes = by_master[settings["deskew_sram"]]
    lane_orientations = collections.Counter(ORIENTATION[design["components"][name]["place"][2]] for name in lanes)
    check.expect(len(lanes) == 8 and lane_orientations == {"MY": 4, "R0": 4}, "deskew SRAMs in facing pairs")
    west = max(box(design, sizes, name)[2] for name in lanes)
    check.expect(west < design["die"][2] / 3, f"deskew block behind the west edge (to {west:.1f} um)")
    retry = by_master[settings["retry_sram"]]
    check.expect(len(retry) == 1 and ORIENTATION[design["components"][retry[0]]["place"][2]] == "MY",
                 "retry SRAM with its pins facing the frame unit")
    off_grid = [name for name in banks + lanes + retry if not pins_on_tracks(design, sizes, name, settings["macro_grid"])]
    check.expect(not off_grid, "SRAM pins on the M4 tracks" + (f" ({off_grid[0]})" if off_grid else ""))


def check_macros_top(check, design, sizes, settings):
    slots = re.findall(r"\{(\w+) (\w+) (\w+)\}", open("flow/suva_tdf.tcl").read())
    names = sorted(name for name, component in design["components"].items() if component["master"] == settings["partition_master"])
    check.expect(len(names) == len(slots), f"{len(names)} partitions")
    for name, (orientation, side, half) in zip(names, slots):
        x0, y0, x1, y1 = box(design, sizes, name)
        placed = ORIENTATION[design["components"][name]["place"][2]]
        middle = (design["die"][0] + design["die"][2]) / 2
        check.expect(placed == orientation and (x1 < middle) == (side == "west") and (y0 > design["die"][3] / 3) == (half == "upper"),
                     f"{name} {placed} on the {half} {side}")
        site = x0 / 0.054
        check.expect(abs(site - round(site)) < 1e-3 and abs(y0 / 0.27 - round(y0 / 0.27)) < 1e-3, f"{name} on the placement grid")
    lower = [box(design, sizes, name) for name in names]
    gaps = sorted({round(b[1] - a[3], 3) for a in lower for b in lower if b[1] > a[3] and abs(a[0] - b[0]) < 1e-3})
    check.expect(gaps and max(gaps) <= 10.0, f"channels between partitions {gaps} um, at most 10")


def trace_scan(check, design, settings):
    nets = design["nets"]
    components = design["components"]
    pin_net = {}
    for net, data in nets.items():
        for inst, pin in data["connections"]:
            pin_net[(inst, pin)] = net
    domains = re.findall(r"(\w+) \{([\d ]+)\}", str(settings["scan_domains"]))
    clock_of = {}
    for clock, _ in domains:
        pin = design["pins"].get(clock)
        todo = [pin["net"]] if pin else []
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen or net not in nets:
                continue
            seen.add(net)
            for inst, pin_name in nets[net]["connections"]:
                if inst == "PIN":
                    continue
                master = components[inst]["master"]
                if master.startswith("SDFH") and pin_name == "CLK":
                    clock_of[inst] = clock
                for prefix, (entry, exit) in CLOCK_PASS.items():
                    if master.startswith(prefix) and pin_name == entry and (inst, exit) in pin_net:
                        todo.append(pin_net[(inst, exit)])
    flops = [name for name, component in components.items() if component["master"].startswith("SDFH")]
    check.expect(flops and all(name in clock_of for name in flops), f"{len(flops)} scan flip-flops, each behind a scan clock")
    drivers = {}
    for net, data in nets.items():
        for inst, pin in data["connections"]:
            if inst != "PIN" and components[inst]["master"].startswith(("SDFH", "DFF")) and pin in ("QN", "Q"):
                drivers[net] = inst
    buffer_input = {}
    for name, component in components.items():
        if component["master"].startswith(("BUF", "HB", "INV", "CKINV")) and (name, "Y") in pin_net and (name, "A") in pin_net:
            buffer_input[pin_net[(name, "Y")]] = pin_net[(name, "A")]
    def flop_driving(net):
        """The flip-flop that drives a net, through buffers and inverters."""
        for _ in range(16):
            if net in drivers:
                return drivers[net]
            net = buffer_input.get(net)
            if net is None:
                return None
        return None
    def reached_from(net):
        """Loads behind a net through buffers and inverters, with the number of inversions."""
        found = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            net, inversions = todo.pop()
            if net in seen or net not in nets:
                continue
            seen.add(net)
            for inst, pin in nets[net]["connections"]:
                if inst != "PIN" and pin == "A" and components[inst]["master"].startswith(("BUF", "HB", "INV", "CKINV")) and (inst, "Y") in pin_net:
                    todo.append((pin_net[(inst, "Y")], inversions + components[inst]["master"].startswith(("INV", "CKINV"))))
                else:
                    found.append((inst, pin, inversions))
        return found

    on_chain = set()
    lengths = []
    for clock, numbers in domains:
        for chain in (int(number) for number in numbers.split()):
            net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
            members = []
            ends = False
            while net and len(members) <= len(flops):
                loads = reached_from(net)
                following = [inst for inst, pin, _ in loads if pin == "SI"]
                ends = any(inst == "PIN" and pin == f"scan_out[{chain}]" for inst, pin, _ in loads)
                if len(following) != 1:
                    break
                members.append(following[0])
                net = pin_net.get((following[0], "QN"))
            mixed = {clock_of.get(member) for member in members} - {clock}
            first = members[-1] if members else None
            source = flop_driving(pin_net.get((first, "D"))) if first else None
            at_sync = source is not None and clock_of.get(source) not in (None, clock)
            check.expect(members and ends and not mixed and not at_sync,
                         f"chain {chain} ({clock}): {len(members)} flip-flops from scan_in to scan_out"
                         + (", mixes clocks" if mixed else "") + (", ends on a synchronizer's first stage" if at_sync else ""))
            on_chain.update(members)
            lengths.append(len(members))
    check.expect(len(on_chain) == len(flops), f"{len(on_chain)} of {len(flops)} scan flip-flops on a chain")
    check.expect(len(lengths) == int(settings.get("scan_chains", len(lengths))) and min(lengths) > 0,
                 f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flip-flops")
    enable = design["pins"].get("scan_en", {}).get("net")
    loads = reached_from(enable) if enable else []
    upright = {inst for inst, pin, inversions in loads if pin == "SE" and inversions % 2 == 0}
    check.expect(set(flops) <= upright, f"scan_en reaches every scan flip-flop through buffers ({len(set(flops) & upright)})")


def check_layers(check, design, settings, level):
    limits = open(f"signoff/{level}.limits.toml").read()
    top = re.search(r'top_layer\s*=\s*"(M\d+)"', limits).group(1)
    supply = re.search(r'top_supply_layer\s*=\s*"(M\d+)"', limits).group(1)
    highest = settings["route_layers"].split("-")[1]
    check.expect(layer_number(highest) <= layer_number(top), f"signal routing up to {highest}, the limit is {top}")
    check.expect(layer_number(settings["supply_pin_layer"]) <= layer_number(supply), f"supply pins on {settings['supply_pin_layer']}, the limit is {supply}")
    high_pins = [name for name, pin in design["pins"].items() if pin["net"] not in ("VDD", "VSS") and layer_number(pin["layer"]) > layer_number(top)]
    check.expect(not high_pins, f"signal pins at or below {top}" + (f" ({high_pins[0]})" if high_pins else ""))
    high_wires = [net for net, data in design["nets"].items() if any(layer_number(layer) > layer_number(top) for layer in data["layers"])]
    check.expect(not high_wires, f"signal wires at or below {top}" + (f" ({high_wires[0]})" if high_wires else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["suva_link", "suva_tdf"])
    parser.add_argument("build", help="the level's build folder")
    parser.add_argument("--placed", help="placed DEF, by default the folder's 6_place.def")
    arguments = parser.parse_args()

    settings = read_settings(f"flow/{arguments.level}.tcl")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "*.lef"))
    if arguments.level == "suva_tdf":
        lefs += glob.glob(os.path.join(os.path.dirname(arguments.build.rstrip("/")), "suva_link", "views", "*.lef"))
    sizes = read_sizes(lefs)
    placed_path = arguments.placed or os.path.join(arguments.build, "6_place.def")
    check = Check()
    for stage, path in (("floorplan", os.path.join(arguments.build, "1_floorplan.def")), ("place", placed_path)):
        if not check.expect(os.path.exists(path), f"{stage} DEF {path}"):
            return 1
    print(f"reading {placed_path}")
    placed = read_def(placed_path)
    floorplan = read_def(os.path.join(arguments.build, "1_floorplan.def"))
    unknown = sorted({c["master"] for c in placed["components"].values() if c["master"] not in sizes})
    if not check.expect(not unknown, "every master has a LEF size" + (f" ({unknown[0]})" if unknown else "")):
        return 1
    unplaced = [name for name, c in placed["components"].items() if c["place"] is None]
    check.expect(not unplaced, f"{len(placed['components'])} instances placed" + (f" ({unplaced[0]} is not)" if unplaced else ""))
    check_area(check, floorplan, sizes, settings, arguments.level, "floorplan")
    check_area(check, placed, sizes, settings, arguments.level, "place")
    check_keepouts(check, placed, sizes, settings)
    if arguments.level == "suva_link":
        check_pins_link(check, placed, settings)
        check_macros_link(check, placed, sizes, settings)
    else:
        check_pins_top(check, placed, settings)
        check_macros_top(check, placed, sizes, settings)
    trace_scan(check, placed, settings)
    check_layers(check, placed, settings, arguments.level)
    print(f"{arguments.level}: {'FLOORPLAN PASS' if check.failures == 0 else f'FLOORPLAN FAIL ({check.failures})'}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
