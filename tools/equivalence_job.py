"""Equivalence job of one level."""

import argparse
import json
import os
import sys

# Hold shift off
# Scan is compared in functional mode alone. scan_mode stays free, so the reset bypass of test mode
# is compared too.
CONSTANTS = {"scan_en": 0}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# Resolve every path, since the checker refuses one through a link
def real_paths(paths):
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        sys.exit(f"equivalence job: {missing[0]} is missing")
    return [os.path.realpath(path) for path in paths]


def job(design, arguments):
    clocks = [clock["port"] for clock in design["clocks"]]
    constants = ", ".join(f"{name}: {value}" for name, value in CONSTANTS.items())
    lines = [
        "input_paths:",
        "  - 'inputs/reference.v'",
        "  - 'inputs/netlist.v'",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        "liberty_files: " + quoted(real_paths(arguments.library)),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "no_guess: true",
        "clock: " + quoted(clocks),
        f"constants: {{{constants}}}",
    ]

    # Drop the control rule with several clocks
    # The check then looks for no glitch on a clock, clear or preset, and does not judge the
    # crossings between core_clk and apb_pclk. Sign-off's crossing check judges those.
    if len(clocks) > 1:
        lines.append("control_rule: off")

    lines += [
        "hints: " + quoted(real_paths([arguments.stages])),
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--library", action="append", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True)
    arguments = parser.parse_args()
    with open(f"designs/{arguments.level}.json") as file:
        design = json.load(file)
    sys.stdout.write(job(design, arguments))


if __name__ == "__main__":
    main()
