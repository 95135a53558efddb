#!/usr/bin/env python3
"""Idle to full-load power ratio"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

# Levels and their place in the testbench
# The top's run has the spine's netlist, and the partition's run has u_link0's netlist among RTL copies.
LEVELS = ("suva_tdf", "suva_link")
SCOPES = {"suva_tdf": "power_trace/bench/dut", "suva_link": "power_trace/bench/dut/u_link0"}
COPIES = 4
RUNS = ("idle", "workload")

# Limits
RATIO_LIMIT = 0.15
SHARE_LIMIT = 0.95
PERIOD_PS = 640.0
PERIOD_TOLERANCE = 0.005
MIN_WINDOW_CYCLES = 1000

# The workload's first 1,000 cycles fill the links, staging and drain, so the window starts after them.
# Rows drained per 1,000 cycles are steady from there to the end of the traffic.
WARMUP_CYCLES = 1000

# Window figures that each run prints
WINDOW_FIGURES = {"idle": ("idle_start_ns", "idle_end_ns"), "workload": ("workload_start_ns", "workload_end_ns")}

# Power groups of the report
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class Problem(Exception):
    pass


def progress(message):
    print(f"power_ratio: {message}", flush=True)


def read_design(path):
    with open(path) as handle:
        return json.load(handle)


def write_if_changed(path, text):
    """Write a file unless it already holds the text, so that make sees no change."""
    if os.path.isfile(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise Problem(f"{where}: '{old.strip()}' found {count} times, expected once")
    return text.replace(old, new)


HARNESS = """// Activity dump around the testbench

`timescale 1ns / 1ps

module power_trace;

  suva_tdf_tb bench ();

  // Dump the design when a file is named
  string file;
  initial begin
    if ($value$plusargs("activity_file=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
"""


def write_sources(options):
    """File list of one level's run: that level's netlist, the rest as RTL."""
    top = read_design("designs/suva_tdf.json")
    partition = read_design("designs/suva_link.json")
    root = os.getcwd()
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)
    bench = top["bench"]

    # Write the harness that names the dump
    harness = os.path.join(out, "power_trace.sv")
    write_if_changed(harness, HARNESS)

    # Take the top's netlist with the partition's RTL
    if options.level == "suva_tdf":
        netlist = os.path.join(options.build, "suva_tdf", "final.v")
        if not os.path.isfile(netlist):
            raise Problem(f"no netlist {netlist}")
        design = [os.path.join(root, name) for name in partition["files"]] + [os.path.abspath(netlist)]

    # Take the RTL top with u_link0 as the partition's netlist, renamed apart from the RTL copies
    else:
        netlist = os.path.join(options.build, "suva_link", "final.v")
        if not os.path.isfile(netlist):
            raise Problem(f"no netlist {netlist}")
        routed = os.path.join(out, "suva_link_routed.v")
        with open(netlist) as handle:
            header = handle.readline()
            text = handle.read()
        header = replace_once(header, "module suva_link (", "module suva_link_routed (", netlist)
        write_if_changed(routed, header + text)
        top_rtl = os.path.join(out, "suva_tdf.sv")
        with open("rtl/suva_tdf.sv") as handle:
            text = handle.read()
        text = replace_once(text, "  suva_link u_link0 (", "  suva_link_routed u_link0 (", "rtl/suva_tdf.sv")
        write_if_changed(top_rtl, text)
        design = [top_rtl if name == "rtl/suva_tdf.sv" else os.path.join(root, name) for name in top["files"]]
        design.append(routed)

    # List models, design, bench and harness
    lines = [f"+incdir+{os.path.join(root, folder)}" for folder in bench["inc"]]
    lines += [os.path.abspath(model) for model in options.models]
    lines += design
    lines += [os.path.join(root, name) for name in bench["files"]]
    lines.append(harness)
    for line in lines:
        if not line.startswith("+incdir+") and not os.path.isfile(line):
            raise Problem(f"missing source {line}")
    write_if_changed(os.path.join(out, "files.f"), "\n".join(lines) + "\n")
    progress(f"{options.level}: {len(lines)} sources listed in {out}/files.f")


def read_log(path):
    """Figures, clock period and verdict of one testbench run."""
    if not os.path.isfile(path):
        raise Problem(f"no run log {path}")
    figures = {}
    period = None
    last = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.match(r"FIGURE (\w+) (-?[0-9.]+)$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
            match = re.search(r": start, seed \d+, core clock ([0-9.]+) ns$", line)
            if match:
                period = float(match.group(1)) * 1000.0
            if line.startswith("BENCH "):
                last = line
    if period is None:
        raise Problem(f"{path}: no core clock line")
    if last != "BENCH PASS":
        raise Problem(f"{path}: the run did not pass ({last or 'no verdict'})")
    return figures, period


def run_window(run, path):
    """Window of a run in ps, from the figures that it printed."""
    figures, period = read_log(path)
    start_name, end_name = WINDOW_FIGURES[run]
    for name in (start_name, end_name):
        if name not in figures:
            raise Problem(f"{path}: no FIGURE {name}")
    start = figures[start_name] * 1000.0
    end = figures[end_name] * 1000.0
    if run == "workload":
        start += WARMUP_CYCLES * period
    if end - start < MIN_WINDOW_CYCLES * period:
        raise Problem(f"{path}: window {start:.0f} to {end:.0f} ps is under {MIN_WINDOW_CYCLES} cycles")
    return int(round(start)), int(round(end)), period, figures


def print_window(options):
    start, end, _, _ = run_window(options.run, options.log)
    print(f"POWER_SCOPE={SCOPES[options.level]} POWER_FROM_PS={start} POWER_TO_PS={end}")


def measure(options):
    """Run a command and keep its wall time and peak memory."""
    command = options.words[1:] if options.words[:1] == ["--"] else options.words
    if not command:
        raise Problem("measure: no command")
    start = time.monotonic()
    process = subprocess.Popen(command)
    _, status, usage = os.wait4(process.pid, 0)
    process.returncode = os.waitstatus_to_exitcode(status)
    wall = time.monotonic() - start

    # Keep the usage of a step that succeeded, so that make runs a failed one again
    if os.path.exists(options.usage):
        os.remove(options.usage)
    if process.returncode == 0:
        with open(options.usage, "w") as handle:
            handle.write(f"wall_s {wall:.1f}\nmax_rss_mb {usage.ru_maxrss / 1024.0:.0f}\nexit 0\n")
    print(f"power_ratio: {os.path.basename(options.usage)}: {wall:.1f} s, {usage.ru_maxrss / 1024.0:.0f} MB, "
          f"exit {process.returncode}", flush=True)
    return process.returncode


def count_clock(dump, scope, start, end):
    """Transitions of core_clk in one scope of a dump, within a window in the dump's steps."""
    path = scope.split("/")
    stack = []
    code = None
    timescale = None
    with open(dump, "rb") as handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            if words[0] == b"$timescale":
                timescale = b"".join(words[1:-1]) if words[-1] == b"$end" else handle.readline().strip()
            elif words[0] == b"$scope":
                stack.append(words[2].decode())
            elif words[0] == b"$upscope":
                stack.pop()
            elif words[0] == b"$var" and stack == path and words[4] == b"core_clk" and words[2] == b"1":
                code = words[3]
            elif words[0] == b"$enddefinitions":
                break
        if timescale != b"1ps":
            raise Problem(f"{dump}: time scale {timescale}, expected 1ps")
        if code is None:
            raise Problem(f"{dump}: no core_clk in {scope}")
        low = b"0" + code + b"\n"
        high = b"1" + code + b"\n"
        now = 0
        transitions = 0
        for raw in handle:
            if raw[0] == 35:
                now = int(raw[1:])
                if now > end:
                    break
            elif start < now <= end and (raw == low or raw == high):
                transitions += 1
    if now < end:
        raise Problem(f"{dump}: ends at {now} ps, before the window's end at {end} ps")
    return transitions


def measure_clock(options):
    start, end, _, _ = run_window(options.run, options.log)
    transitions = count_clock(options.dump, SCOPES[options.level], start, end)
    period = 2.0 * (end - start) / transitions if transitions else 0.0
    with open(options.out, "w") as handle:
        handle.write(f"window_ps {start} {end}\ntransitions {transitions}\nperiod_ps {period:.2f}\n")
    progress(f"{options.level} {options.run}: core_clk made {transitions} transitions in {start} to {end} ps, "
             f"a period of {period:.2f} ps")


def read_keyed(path):
    """Lines of a word followed by values."""
    if not os.path.isfile(path):
        raise Problem(f"missing {path}")
    values = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if words:
                values.setdefault(words[0], words[1:])
    return values


def read_power_report(path, level, window):
    """Window, clock, annotation and power groups of one report of the power script."""
    keyed = read_keyed(path)
    if keyed.get("level") != [level]:
        raise Problem(f"{path}: level {keyed.get('level')}, expected {level}")
    if keyed.get("window_ps") != [str(window[0]), str(window[1])]:
        raise Problem(f"{path}: window {keyed.get('window_ps')}, expected {window[0]} {window[1]}")
    clock = keyed.get("clock", [])
    if len(clock) != 3 or clock[:2] != ["core_clk", "period_ps"]:
        raise Problem(f"{path}: no clock line")
    if abs(float(clock[2]) - PERIOD_PS) > PERIOD_PS * PERIOD_TOLERANCE:
        raise Problem(f"{path}: core_clk constrained at {clock[2]} ps, not {PERIOD_PS:.0f}")
    try:
        pins = int(keyed["pins"][0])
        annotated = int(keyed["vcd"][0])
        unannotated = int(keyed["unannotated"][0])
    except (KeyError, IndexError, ValueError):
        raise Problem(f"{path}: pin count or activity annotation missing or unparsed")
    groups = {}
    for name in GROUPS:
        row = keyed.get(name)
        try:
            if row is None or len(row) < 4:
                raise ValueError
            groups[name] = [float(value) for value in row[:4]]
        except ValueError:
            raise Problem(f"{path}: power row {name} missing or unparsed")
    total = sum(groups[name][3] for name in GROUPS[:-1])
    if abs(total - groups["Total"][3]) > 1e-3 * max(groups["Total"][3], 1e-9):
        raise Problem(f"{path}: groups add up to {total:.6e} W, the total row says {groups['Total'][3]:.6e} W")
    if pins <= 0:
        raise Problem(f"{path}: no pins")
    result = {
        "pins": pins,
        "annotated": annotated,
        "unannotated": unannotated,
        "share": annotated / pins,
        "total_w": groups["Total"][3],
        "sram_w": 0.0,
        "copy_wires_w": 0.0,
    }

    # Take the SRAMs off the partition
    # At the top the macros are the partition copies, whose views carry no power of their own, so
    # their group holds only the wires that cells inside the copies drive, and it stays in.
    if level == "suva_link":
        result["sram_w"] = groups["Macro"][3]
    elif groups["Macro"][0] != 0.0 or groups["Macro"][2] != 0.0:
        raise Problem(f"{path}: the partition copies carry internal or leakage power, which their own runs count")
    else:
        result["copy_wires_w"] = groups["Macro"][3]
    result["cells_w"] = groups["Total"][3] - result["sram_w"] - groups["Pad"][3]
    return result


def read_usage(path):
    keyed = read_keyed(path)
    try:
        return float(keyed["wall_s"][0]), float(keyed["max_rss_mb"][0]), int(keyed["exit"][0])
    except (KeyError, IndexError, ValueError):
        raise Problem(f"{path}: usage missing or unparsed")


def check(options):
    """Power of both levels in both runs, the ratio and the report."""
    folder = options.dir
    reports = options.reports or options.dir
    problems = []
    results = {}
    windows = {}
    usage_rows = []

    # Read each level's runs, clock counts and power reports
    for level in LEVELS:
        for run in RUNS:
            log = os.path.join(folder, level, f"{run}.log")
            try:
                start, end, period, figures = run_window(run, log)
                if abs(period - PERIOD_PS) > PERIOD_PS * PERIOD_TOLERANCE:
                    raise Problem(f"{log}: core clock {period:.1f} ps, not {PERIOD_PS:.0f}")
                windows.setdefault(run, {})[level] = (start, end, figures)
                clock = read_keyed(os.path.join(folder, level, f"{run}.clock"))
                if clock.get("window_ps") != [str(start), str(end)]:
                    raise Problem(f"{level} {run}: clock count over {clock.get('window_ps')}, not {start} {end}")
                measured = float(clock["period_ps"][0])
                if abs(measured - PERIOD_PS) > PERIOD_PS * PERIOD_TOLERANCE:
                    raise Problem(f"{level} {run}: core_clk ran at {measured:.2f} ps in the dump, not {PERIOD_PS:.0f}")
                result = read_power_report(os.path.join(reports, f"{level}_{run}.rpt"), level, (start, end))
                result["clock_ps"] = measured
                if result["share"] < SHARE_LIMIT:
                    raise Problem(f"{level} {run}: activity on {result['share']:.1%} of pins, under {SHARE_LIMIT:.0%}")
                results[(level, run)] = result
                progress(f"{level} {run}: {result['cells_w'] * 1e3:.3f} mW of cells over {start} to {end} ps, "
                         f"{result['share']:.1%} of pins annotated")
            except (Problem, OSError, KeyError, IndexError, ValueError) as error:
                problems.append(f"{level} {run}: {error}")

    # Take each run's time and memory
    for level in LEVELS:
        steps = [("build", os.path.join(folder, level, "build.usage"))]
        steps += [(f"{run} run", os.path.join(folder, level, f"{run}.usage")) for run in RUNS]
        steps += [(f"{run} power", os.path.join(reports, f"{level}_{run}.usage")) for run in RUNS]
        for step, path in steps:
            try:
                wall, memory, status = read_usage(path)
                if status != 0:
                    raise Problem(f"{path}: exit {status}")
                usage_rows.append((level, step, wall, memory))
            except Problem as error:
                problems.append(str(error))

    # Both levels must see the same stretch of each run
    for run, by_level in windows.items():
        seen = {level: window[:2] for level, window in by_level.items()}
        if len(set(seen.values())) > 1:
            problems.append(f"{run}: the levels' runs give different windows {seen}")

    # Add the levels
    totals = {}
    if len(results) == len(LEVELS) * len(RUNS):
        for run in RUNS:
            spine = results[("suva_tdf", run)]["cells_w"]
            copy = results[("suva_link", run)]["cells_w"]
            totals[run] = (spine, copy, spine + COPIES * copy)
        if totals[options.full][2] <= 0.0:
            problems.append(f"full-load power from the {options.full} run is {totals[options.full][2]} W")

    # Tabulate
    lines = []
    lines.append("Idle to full-load standard-cell power, typical corner, extracted parasitics")
    lines.append(f"idle power from the {options.idle} run, full-load power from the {options.full} run")
    lines.append("")
    lines.append(f"{'level':<26}{'idle mW':>12}{'full mW':>12}{'ratio':>10}")
    ratio = None
    if totals:
        idle = totals[options.idle]
        full = totals[options.full]
        rows = [("spine (suva_tdf)", idle[0], full[0]), ("partition copy (suva_link)", idle[1], full[1]),
                (f"{COPIES} partition copies", COPIES * idle[1], COPIES * full[1]), ("total", idle[2], full[2])]
        for name, idle_w, full_w in rows:
            share = f"{idle_w / full_w:.1%}" if full_w > 0 else "-"
            lines.append(f"{name:<26}{idle_w * 1e3:>12.3f}{full_w * 1e3:>12.3f}{share:>10}")
        ratio = idle[2] / full[2] if full[2] > 0 else None
    lines.append("")
    lines.append(f"Each of the {COPIES} copies counts with u_link0's activity, since the partition's run keeps only "
                 "u_link0 as a netlist.")
    lines.append("Standard-cell power is each level's total less its SRAMs. At the top it keeps the wires that the "
                 "partition copies drive (column copy wires).")
    lines.append("")
    lines.append(f"{'level':<12}{'run':<10}{'window ps':>20}{'total mW':>11}{'SRAMs mW':>11}{'copy wires':>12}"
                 f"{'cells mW':>11}{'pins':>9}{'annotated':>12}{'clock ps':>10}")
    for (level, run), result in sorted(results.items()):
        window = windows[run][level]
        lines.append(f"{level:<12}{run:<10}{f'{window[0]}-{window[1]}':>20}{result['total_w'] * 1e3:>11.3f}"
                     f"{result['sram_w'] * 1e3:>11.3f}{result['copy_wires_w'] * 1e3:>12.3f}"
                     f"{result['cells_w'] * 1e3:>11.3f}{result['pins']:>9}{result['share']:>12.3%}"
                     f"{result['clock_ps']:>10.2f}")
    lines.append("")
    lines.append(f"{'level':<12}{'step':<16}{'wall s':>10}{'peak MB':>10}")
    for level, step, wall, memory in usage_rows:
        lines.append(f"{level:<12}{step:<16}{wall:>10.1f}{memory:>10.0f}")
    lines.append("")

    # Judge the ratio
    if ratio is not None and ratio > RATIO_LIMIT:
        problems.append(f"idle power is {ratio:.1%} of full-load power, over {RATIO_LIMIT:.0%}")
    if ratio is None and not problems:
        problems.append("no ratio")
    for problem in problems:
        lines.append(f"problem: {problem}")
    verdict = "PASS" if not problems else "FAIL"
    ratio_text = f"{ratio:.2%}" if ratio is not None else "none"
    lines.append(f"power ratio {ratio_text} against at most {RATIO_LIMIT:.0%}: {verdict}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(options.report, "w") as handle:
        handle.write(text)
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="step", required=True)

    sources = commands.add_parser("sources", help="list the sources of one level's run")
    sources.add_argument("level", choices=LEVELS)
    sources.add_argument("--build", required=True, help="build folder with each level's final.v")
    sources.add_argument("--out", required=True)
    sources.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")

    window = commands.add_parser("window", help="print the scope and window of a run for the power script")
    window.add_argument("level", choices=LEVELS)
    window.add_argument("run", choices=RUNS)
    window.add_argument("log")

    usage = commands.add_parser("measure", help="run a command and keep its time and memory")
    usage.add_argument("usage")
    usage.add_argument("words", nargs=argparse.REMAINDER, help="-- and the command")

    clock = commands.add_parser("clock", help="count core_clk in a run's dump over its window")
    clock.add_argument("level", choices=LEVELS)
    clock.add_argument("run", choices=RUNS)
    clock.add_argument("log")
    clock.add_argument("dump")
    clock.add_argument("out")

    ratio = commands.add_parser("check", help="add the levels, judge the ratio and write the report")
    ratio.add_argument("--dir", required=True, help="folder of the runs and power reports")
    ratio.add_argument("--reports", help="folder of the power reports, if not that of the runs")
    ratio.add_argument("--report", required=True)
    ratio.add_argument("--idle", default="idle", choices=RUNS, help="run that gives the idle power")
    ratio.add_argument("--full", default="workload", choices=RUNS, help="run that gives the full-load power")

    options = parser.parse_args()
    try:
        if options.step == "sources":
            write_sources(options)
        elif options.step == "window":
            print_window(options)
        elif options.step == "measure":
            return measure(options)
        elif options.step == "clock":
            measure_clock(options)
        else:
            return check(options)
    except (Problem, OSError) as error:
        print(f"power_ratio: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
