"""Netlist copy for the equivalence check."""

import argparse
import re
import sys


def remove_ports(text, names):
    header_end = text.index(";") + 1
    header, body = text[:header_end], text[header_end:]

    # Drop the ports from the module's list
    match = re.match(r"(\s*module\s+\S+\s*\()(.*)(\)\s*;)", header, re.S)
    ports = [port.strip() for port in match.group(2).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"equivalence netlist: no port {', '.join(missing)}")
    kept = [port for port in ports if port not in names]
    header = match.group(1) + ",\n    ".join(kept) + match.group(3)

    # Keep their nets as wires, since the cells that drove them stay
    for name in names:
        body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(name)}\s*;",
                              rf"\1wire\2 {name};", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equivalence netlist: no output declaration of {name}")
    return header + body


def remove_unconnected(text):
    return re.subn(r"^\s*\w+\s+(?:\\\S+\s|\w+)\s*\(\s*\)\s*;\n", "", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--remove-port", action="append", default=[])
    arguments = parser.parse_args()
    with open(arguments.source) as file:
        text = file.read()

    # Take off the scan outputs, and the taps and fillers, which have no signal pins
    text = remove_ports(text, arguments.remove_port)
    text, removed = remove_unconnected(text)
    with open(arguments.target, "w") as file:
        file.write(text)
    print(f"equivalence netlist: {arguments.target}, without {' '.join(arguments.remove_port)} "
          f"and {removed} cells with no signal pins")


if __name__ == "__main__":
    main()
