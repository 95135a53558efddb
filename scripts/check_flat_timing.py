#!/usr/bin/env python3
"""Flat timing of both levels against the open list"""
import argparse
import fnmatch
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
COPIES = ("u_link0", "u_link1", "u_link2", "u_link3")
INTERFACES = ("phy", "spine", "scan")
DIRECTIONS = ("in", "out")
TOP_INTERFACES = ("phy", "drain", "apb", "scan", "reset")
PLACES = r"port|spine|u_link[0-3]"
SECTIONS = ("inputs", "overall", "groups", "ports", "top_ports", "failing", "paths")
KEY = "flat_timing"

NUMBER = r"-?[0-9]+\.[0-9]+"
FIGURES = (rf"wns (?P<wns>{NUMBER}|none) tns (?P<tns>{NUMBER}) violators (?P<violators>[0-9]+)"
           r"(?: from (?P<start>\S+) to (?P<end>\S+))?")
LINES = {
    "inputs": [
        ("netlist", re.compile(r"netlist (?P<level>suva_tdf|suva_link) (?P<file>\S+)")),
        ("parasitics", re.compile(r"parasitics (?P<scope>suva_tdf|u_link[0-3]) (?P<file>\S+)")),
        ("constraints", re.compile(r"constraints (?P<file>\S+)")),
        ("annotation", re.compile(r"annotation drivers_without_wires_with_loads (?P<bare>[0-9]+) "
                                  r"partial (?P<partial>[0-9]+)")),
        ("clock", re.compile(rf"clock (?P<clock>\S+) mean_arrival (?P<mean>{NUMBER})")),
    ],
    "overall": [("overall", re.compile(rf"overall (?P<check>setup|hold) {FIGURES}"))],
    "groups": [("group", re.compile(rf"group (?P<group>\S+) (?P<check>setup|hold) {FIGURES}"))],
    "ports": [("port", re.compile(rf"port (?P<copy>u_link[0-3]) (?P<interface>phy|spine|scan) "
                                  rf"(?P<direction>in|out) (?P<check>setup|hold) {FIGURES}"))],
    "top_ports": [("top_port", re.compile(rf"top_port (?P<interface>phy|drain|apb|scan|reset) "
                                          rf"(?P<direction>in|out) (?P<check>setup|hold) {FIGURES}"))],
    "failing": [("failing", re.compile(rf"failing (?P<check>setup|hold) (?P<start_place>{PLACES}) to "
                                       rf"(?P<end_place>{PLACES}) {FIGURES}"))],
}


class ReportError(Exception):
    pass


def read_report(path, mode, corner):
    """The parsed rows of one report, by kind"""
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = f"flat timing suva_tdf mode {mode} corner {corner} unit ps"
    if not lines or lines[0] != header:
        raise ReportError(f"{path}:1 is not '{header}'")

    # Parse every line up to the path details
    rows = {kind: [] for section in LINES.values() for kind, _ in section}
    seen = []
    section = None
    paths = 0
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = re.fullmatch(r"section (\S+)", line)
        if match:
            section = match.group(1)
            expected = SECTIONS[len(seen)] if len(seen) < len(SECTIONS) else None
            if section != expected:
                raise ReportError(f"{path}:{number} has section {section} where {expected} belongs")
            seen.append(section)
            continue
        if section == "paths":
            paths += line.startswith("Startpoint:")
            continue
        if section is None:
            raise ReportError(f"{path}:{number} stands before the first section: {line}")
        for kind, pattern in LINES[section]:
            match = pattern.fullmatch(line)
            if match:
                rows[kind].append(match.groupdict())
                break
        else:
            raise ReportError(f"{path}:{number} can't be parsed: {line}")
    missing = [name for name in SECTIONS if name not in seen]
    if missing:
        raise ReportError(f"{path} lacks section {', '.join(missing)}")
    if not paths:
        raise ReportError(f"{path} has no path in section paths")
    return rows


def cut_by_constraints(mode, interface, check):
    """The functional constraints cut setup on the scan ports, whose data no register keeps there"""
    return mode == "func" and interface == "scan" and check == "setup"


def judge_report(mode, rows):
    """Reasons that the report can't stand, and its worst figures by check"""
    problems = []

    # Inputs: both netlists, the top's and every copy's parasitics, drivers all annotated
    levels = {row["level"] for row in rows["netlist"]}
    scopes = {row["scope"] for row in rows["parasitics"]}
    for name in {"suva_tdf", "suva_link"} - levels:
        problems.append(f"no netlist of {name}")
    for name in {"suva_tdf", *COPIES} - scopes:
        problems.append(f"no parasitics for {name}")
    if not any(row["file"].endswith(f"suva_tdf_{mode}.sdc") for row in rows["constraints"]):
        problems.append(f"not timed with the {mode} constraints")
    if len(rows["annotation"]) != 1:
        problems.append("no single annotation line")
    for row in rows["annotation"]:
        if int(row["bare"]) or int(row["partial"]):
            problems.append(f"{row['bare']} loaded drivers without parasitics, {row['partial']} in part")

    # Overall figures, one a check
    overall = {}
    for row in rows["overall"]:
        if row["check"] in overall:
            problems.append(f"overall {row['check']} given twice")
        if row["wns"] == "none":
            problems.append(f"no timed path for overall {row['check']}")
            continue
        overall[row["check"]] = row
    for check in CHECKS:
        if check not in overall:
            problems.append(f"no overall {check} figure")

    # Groups: the worst group is the overall figure
    for check in overall:
        figures = [float(row["wns"]) for row in rows["group"] if row["check"] == check and row["wns"] != "none"]
        if not figures:
            problems.append(f"no path group for {check}")
        elif abs(min(figures) - float(overall[check]["wns"])) > 0.011:
            problems.append(f"worst {check} group {min(figures):.2f} differs from overall {overall[check]['wns']}")

    # Ports: every copy, interface and direction, each timed and no worse than overall
    ports = {}
    for row in rows["port"]:
        key = (row["copy"], row["interface"], row["direction"], row["check"])
        if key in ports:
            problems.append(f"port {' '.join(key)} given twice")
        ports[key] = row
    for copy in COPIES:
        for interface in INTERFACES:
            for direction in DIRECTIONS:
                for check in CHECKS:
                    key = (copy, interface, direction, check)
                    row = ports.get(key)
                    if row is None:
                        problems.append(f"no figure for port {' '.join(key)}")
                    elif cut_by_constraints(mode, interface, check):
                        if row["wns"] != "none":
                            problems.append(f"port {' '.join(key)} is timed, though the constraints cut it")
                    elif row["wns"] == "none":
                        problems.append(f"no timed path through port {' '.join(key)}")
                    elif check in overall and float(row["wns"]) < float(overall[check]["wns"]) - 0.011:
                        problems.append(f"port {' '.join(key)} {row['wns']} is worse than overall")

    # Top ports: each interface that carries data is timed, and none is worse than overall
    # The resets have no hold check, since they are asserted asynchronously.
    top = {}
    for row in rows["top_port"]:
        key = (row["interface"], row["direction"], row["check"])
        if key in top:
            problems.append(f"top port {' '.join(key)} given twice")
        top[key] = row
        if row["wns"] != "none" and row["check"] in overall \
                and float(row["wns"]) < float(overall[row["check"]]["wns"]) - 0.011:
            problems.append(f"top port {' '.join(key)} {row['wns']} is worse than overall")
    for interface in TOP_INTERFACES:
        for direction in DIRECTIONS if interface != "reset" else ("in",):
            for check in CHECKS if interface != "reset" else ("setup",):
                key = (interface, direction, check)
                if cut_by_constraints(mode, interface, check):
                    if key in top and top[key]["wns"] != "none":
                        problems.append(f"top port {' '.join(key)} is timed, though the constraints cut it")
                elif key not in top or top[key]["wns"] == "none":
                    problems.append(f"no timed path through top port {' '.join(key)}")
    # Failing paths by place, for each check that fails and no other
    for row in rows["failing"]:
        if row["wns"] == "none" or float(row["wns"]) > 0:
            problems.append(f"failing {row['check']} {row['start_place']} to {row['end_place']} has no negative slack")
    for check, row in overall.items():
        placed = any(place["check"] == check for place in rows["failing"])
        if float(row["wns"]) < 0 and not placed:
            problems.append(f"no failing {check} path by place, though overall is {row['wns']}")
    return problems, overall, ports, top


def read_pending(path):
    """Rows of the open list under this check's own key"""
    if not os.path.isfile(path):
        raise SystemExit(f"check_flat_timing: open list {path} is missing")
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and ":" not in words[0] and words[0].split("/")[0] == KEY:
                rows.append(line.strip())
    return rows


def covers(row, miss):
    """Whether a row's key names the miss or a leading part of it"""
    parts = row.split()[0].split("/")
    names = miss.split("/")
    return len(parts) <= len(names) and all(fnmatch.fnmatchcase(name, part) for name, part in zip(names, parts))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the four reports, MODE_CORNER.rpt")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()
    pending = read_pending(options.pending)
    passed = True
    used = set()

    print(f"{'mode':6} {'corner':6} {'check':5} {'wns ps':>9} {'tns ps':>11} {'ends':>5}  verdict")
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(options.folder, f"{mode}_{corner}.rpt")

            # Read the report and see that it can stand
            try:
                rows = read_report(path, mode, corner)
            except ReportError as error:
                print(f"{mode:6} {corner:6} {'':5} {'':>9} {'':>11} {'':>5}  FAIL, {error}")
                passed = False
                continue
            problems, overall, ports, top = judge_report(mode, rows)
            for problem in problems:
                print(f"{mode:6} {corner:6} {'':5} {'':>9} {'':>11} {'':>5}  FAIL, {path}: {problem}")
            passed &= not problems

            # Judge each check against the open list
            for check in CHECKS:
                if check not in overall:
                    continue
                row = overall[check]
                wns = float(row["wns"])
                figures = f"{mode:6} {corner:6} {check:5} {wns:9.2f} {float(row['tns']):11.2f} {row['violators']:>5}"
                if wns >= 0:
                    print(f"{figures}  PASS")
                    continue
                miss = f"{KEY}/{mode}/{corner}/{check}"
                listed = [entry for entry in pending if covers(entry, miss)]
                used.update(listed)
                if listed:
                    print(f"{figures}  open, listed as: {listed[0]}")
                else:
                    print(f"{figures}  FAIL, {miss} not listed in {options.pending}")
                    passed = False
                print(f"{'':20} worst from {row['start']} to {row['end']}")
                places = [f"{place['start_place']} to {place['end_place']} {float(place['wns']):.2f} ({place['violators']})"
                          for place in rows["failing"] if place["check"] == check]
                print(f"{'':20} failing by place: {', '.join(places)}")
                failing = [f"{' '.join(key[:3])} {float(port['wns']):.2f}" for key, port in sorted(ports.items())
                           if key[3] == check and port["wns"] != "none" and float(port["wns"]) < 0]
                if failing:
                    print(f"{'':20} partition ports: {', '.join(failing)}")
                failing = [f"{' '.join(key[:2])} {float(port['wns']):.2f}" for key, port in sorted(top.items())
                           if key[2] == check and port["wns"] != "none" and float(port["wns"]) < 0]
                if failing:
                    print(f"{'':20} top ports: {', '.join(failing)}")

    # Rows that cover no miss must go
    for entry in pending:
        if entry not in used:
            print(f"check_flat_timing: FAIL, row lists nothing that fails: {entry}")
            passed = False

    print(f"check_flat_timing: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
