#!/usr/bin/env python3
"""Threshold twins of the cell models"""

import argparse
import glob
import os
import re
import sys

MASTER = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S")
HEADER = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);")


def read_models(folder):
    """Ports of each cell model, in order, with their directions."""
    models = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.v"))):
        name = None
        for line in open(path, errors="replace"):
            header = HEADER.match(line)
            if header:
                name = header.group(1)
                order = [port.strip() for port in (header.group(2) or "").split(",") if port.strip()]
                models.setdefault(name, {"order": order, "direction": {}})
                continue
            declaration = DECLARATION.match(line)
            if name and declaration:
                for port in declaration.group(2).split(","):
                    models[name]["direction"][port.strip()] = declaration.group(1)
            if line.startswith("endmodule"):
                name = None
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", help="folder of the kit's cell models")
    parser.add_argument("output", help="Verilog file to write")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    # Collect the masters of every netlist
    masters = set()
    for path in arguments.netlists:
        with open(path) as netlist:
            for line in netlist:
                match = MASTER.match(line)
                if match:
                    masters.add(match.group(1))
    models = read_models(arguments.models)
    print(f"vt models: {len(masters)} masters in {len(arguments.netlists)} netlists, {len(models)} cell models")

    # Wrap the regular-threshold model of each master that has no model of its own
    # The kit models one threshold only, and the thresholds differ in timing alone.
    missing = []
    lines = ["// Threshold twins of the cell models", ""]
    for master in sorted(masters - set(models)):
        twin = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", master)
        if twin not in models:
            missing.append(master)
            continue
        order = models[twin]["order"]
        undeclared = [port for port in order if port not in models[twin]["direction"]]
        if undeclared:
            missing.append(f"{master} ({twin} declares no {undeclared[0]})")
            continue
        lines.append(f"module {master} ({', '.join(order)});" if order else f"module {master};")
        for port in order:
            lines.append(f"  {models[twin]['direction'][port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in order)
        lines.append(f"  {twin} twin ({connections});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        print(f"vt models: no model for {len(missing)} masters, such as {missing[0]}")
        return 1

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"vt models: wrote {sum(line.startswith('module') for line in lines)} twins to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
