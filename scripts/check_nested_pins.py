#!/usr/bin/env python3
"""SRAM pin markers of the top's rule check"""

import argparse
import re
import sys

PLACEMENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
TOLERANCE = 0.002


def read_lefs(paths):
    """Size and pin rectangles on each layer of every macro in the LEF files"""
    macros = {}
    for path in paths:
        name = pin = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                macros[name] = {"size": None, "pins": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "LAYER":
                layer = words[1]
            elif name and pin and words[0] == "RECT":
                x1, y1, x2, y2 = map(float, words[1:5])
                macros[name]["pins"].append((layer, pin, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif name and pin and words[:2] == ["END", pin]:
                pin = layer = None
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def read_placements(path, masters):
    """Placed instances of the given masters: (name, master, x, y, orientation) in microns"""
    units, found = 1000.0, []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = PLACEMENT.match(line)
        if match and match.group(2) in masters:
            name, master, x, y, orientation = match.groups()
            found.append((name, master, int(x) / units, int(y) / units, orientation))
    return found


def to_local(point, placement, size):
    """A point of the level above in the coordinates of a placed macro"""
    x, y = point
    _, _, origin_x, origin_y, orientation = placement
    width, height = size
    local_x = {"N": x - origin_x, "FS": x - origin_x, "S": origin_x + width - x, "FN": origin_x + width - x}
    local_y = {"N": y - origin_y, "FN": y - origin_y, "S": origin_y + height - y, "FS": origin_y + height - y}
    if orientation not in local_x:
        raise ValueError(f"orientation {orientation} of {placement[0]} is not handled")
    return local_x[orientation], local_y[orientation]


def inside(point, box):
    return box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE and box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True, help="the rule check's marker list")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition", default="suva_link")
    parser.add_argument("--lef", nargs="+", required=True, help="the partition's LEF and its SRAMs' LEFs")
    parser.add_argument("--sram", nargs="+", required=True, help="SRAM masters inside the partition")
    parser.add_argument("--rules", nargs="+", required=True)
    arguments = parser.parse_args()

    macros = read_lefs(arguments.lef)
    for master in [arguments.partition, *arguments.sram]:
        if master not in macros or not macros[master]["size"]:
            sys.exit(f"FAIL  no LEF with the size of {master}")
    copies = read_placements(arguments.top_def, {arguments.partition})
    srams = read_placements(arguments.partition_def, set(arguments.sram))
    print(f"read {len(copies)} partition copies and {len(srams)} SRAMs")
    if not copies or not srams:
        sys.exit("FAIL  no placed partition copy or SRAM was found")

    # Read the markers of the named rules
    markers, unread, number = [], 0, 0
    for number, line in enumerate(open(arguments.violations), 1):
        words = line.split()
        if len(words) != 5:
            print(f"FAIL  line {number} of the marker list is not read: {line.rstrip()}")
            unread += 1
            continue
        if words[0] in arguments.rules:
            markers.append((words[0], float(words[1]), float(words[2]), float(words[3]), float(words[4])))
    print(f"read {len(markers)} markers of {', '.join(arguments.rules)}")

    # Place each marker on a pin of the same layer of an SRAM inside a partition copy
    outside, counts = [], {}
    for rule, *box in markers:
        layer = rule.split(".")[0]
        ends = [(box[0], box[1]), (box[2], box[3])]
        on_pin = None
        for copy in copies:
            partition_size = macros[arguments.partition]["size"]
            local = [to_local(end, copy, partition_size) for end in ends]
            if not all(inside(end, (0, 0, *partition_size)) for end in local):
                continue
            for sram in srams:
                sram_size = macros[sram[1]]["size"]
                pin_local = [to_local(end, sram, sram_size) for end in local]
                for pin_layer, pin, *rectangle in macros[sram[1]]["pins"]:
                    if pin_layer == layer and all(inside(end, rectangle) for end in pin_local):
                        on_pin = f"{copy[0]}/{sram[0]}/{pin}"
                        break
                if on_pin:
                    break
            if on_pin:
                break
        if on_pin:
            counts[rule] = counts.get(rule, 0) + 1
        else:
            outside.append(f"{rule} at ({box[0]:.3f}, {box[1]:.3f})")

    for rule in arguments.rules:
        print(f"{rule}: {counts.get(rule, 0)} markers lie on an SRAM pin of their layer")
    for text in outside[:20]:
        print(f"FAIL  {text} lies on no SRAM pin of its layer")
    if len(outside) > 20:
        print(f"FAIL  and {len(outside) - 20} more")
    if number == 0:
        print("FAIL  the marker list is empty")
    if outside or unread or number == 0:
        sys.exit(1)
    print(f"pass  all {len(markers)} markers lie on SRAM pins inside the partition copies")


if __name__ == "__main__":
    main()
