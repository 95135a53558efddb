"""Inverted gate in a netlist copy."""

import argparse
import re
import sys

# Inverting twins with the same pins
TWINS = {
    "AND2x2": "NAND2x1", "AND3x1": "NAND3x1", "OR2x2": "NOR2x1", "OR3x1": "NOR3x1",
    "AO21x1": "AOI21x1", "AO22x1": "AOI22x1", "AO32x1": "AOI32xp33", "AO33x2": "AOI33xp33",
    "AO211x2": "AOI211x1", "AO221x1": "AOI221x1", "AO222x2": "AOI222xp33", "AO331x1": "AOI331xp33",
    "AO332x1": "AOI332xp33", "OA21x2": "OAI21x1", "OA22x2": "OAI22x1", "OA33x2": "OAI33xp33",
    "OA211x2": "OAI211xp5", "OA222x2": "OAI222xp33", "OA331x1": "OAI331xp33", "OA332x1": "OAI332xp33",
}
OUTPUTS = ("Y", "QN")
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("register", help="RTL name of the register whose data gate is inverted")
    arguments = parser.parse_args()
    with open(arguments.source) as file:
        text = file.read()

    # Map each net to the instance that drives it
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, pins = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", pins))
        instances[name] = (master, connections, match)
        for pin, net in connections.items():
            if pin in OUTPUTS:
                drivers[net] = name
    # Find the register under its RTL name, which synthesis may extend after a $
    registers = [name for name in instances if name.split("$")[0] == arguments.register]
    if len(registers) != 1:
        sys.exit(f"flip gate: {len(registers)} registers named {arguments.register}")

    # Walk back from the data pin through buffers to the first gate
    net = instances[registers[0]][1]["D"]
    while True:
        name = drivers.get(net)
        if name is None:
            sys.exit(f"flip gate: no gate drives {net}")
        master, connections, match = instances[name]
        if not re.match(r"(BUF|HB)", master):
            break
        net = connections["A"]

    # Swap the gate for its inverting twin
    size, _, corner = master.partition("_ASAP7_75t_")
    if size not in TWINS:
        sys.exit(f"flip gate: {name} is a {master}, which has no twin here")
    twin = f"{TWINS[size]}_ASAP7_75t_{corner}"
    start = match.start(1)
    text = text[:start] + twin + text[start + len(master):]
    with open(arguments.target, "w") as file:
        file.write(text)
    print(f"flip gate: {name} before {arguments.register} turned from {master} into {twin}")


if __name__ == "__main__":
    main()
