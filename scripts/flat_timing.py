#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import statistics
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
MODES = ["func", "scan_shift", "scan_capture", "mbist"]
CORNERS = ["slow", "fast"]
CORNER_TAGS = {"slow": "SS", "fast": "FF"}
ENGINE_MODULE = "dve_engine"
ENGINE_COUNT = 8

# The kit's own Liberty warns that some timing groups start at an output
# port, tap and filler cells have no Liberty at all, and the asynchronous
# clocks have no common period (their paths are bounded by set_max_delay).
# Every other warning stops the check.
ACCEPTED_WARNINGS = {"1212", "1010"}
PHYSICAL_CELL = re.compile(r"module (TAPCELL|FILLER)\w* not found")


class NotRead(Exception):
    pass


# DESIGN
def engine_instances(netlist):
    with open(netlist) as handle:
        text = handle.read()
    return sorted(re.findall(rf"^\s*{ENGINE_MODULE}\s+(\S+)\s*\(", text, re.M))


def require(path, what):
    if not path or not os.path.isfile(path):
        raise NotRead(f"missing {what}: {path}")
    return os.path.abspath(path)


def design_inputs(arguments):
    """Design name, netlists, SPEF pairs and block views, by level."""
    engine = require(arguments.engine, "engine netlist") if arguments.engine else None
    if arguments.top is None:
        if engine is None:
            raise NotRead("give --engine, --top or both")
        spef = require(arguments.engine_spef, "engine SPEF")
        return ENGINE_MODULE, "dve_engine", [engine], [".", spef], {}
    top = require(arguments.top, "top netlist")
    top_spef = require(arguments.top_spef, "top SPEF")
    instances = engine_instances(top)
    if len(instances) != ENGINE_COUNT:
        raise NotRead(f"{top} has {len(instances)} engine instances, not {ENGINE_COUNT}")
    if engine is None:
        views = {corner: [require(arguments.engine_lib.format(corner=corner), f"engine {corner} Liberty")]
                 for corner in CORNERS}
        return "dve", "dve", [top], [".", top_spef], views
    engine_spef = require(arguments.engine_spef, "engine SPEF")
    spefs = [".", top_spef]
    for instance in instances:
        spefs += [instance, engine_spef]
    return "dve", "dve", [engine, top], spefs, {}


def sdc_path(arguments, level, mode):
    return require(os.path.join(arguments.constraints, f"{level}_{mode}.sdc"), f"{mode} SDC")


# SESSIONS
def session(arguments, inputs, script, mode, corner):
    design, level, netlists, spefs, views = inputs
    stem = os.path.join(arguments.work, f"{mode}_{corner}_")
    environment = dict(os.environ)
    environment.update({
        "DESIGN": design,
        "OUT_DIR": os.path.abspath(arguments.work),
        "CORNER": corner,
        "MODE": mode,
        "SDC": sdc_path(arguments, level, mode),
        "NETLISTS": " ".join(netlists),
        "SPEFS": " ".join(spefs),
        "BLOCK_LIBS": " ".join(views.get(corner, [])),
        "REPORT_PREFIX": stem,
        "ENGINE_CELLS": "*" if design == ENGINE_MODULE else "u_engine_*/*",
    })
    log = stem + "sta.log"
    command = ["sta", "-no_init", "-exit", os.path.join(SCRIPTS, script)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        return mode, corner, None, [f"timed out after {arguments.timeout} s, see {log}"]
    except OSError as error:
        return mode, corner, None, [f"sta did not start: {error}"]
    with open(log) as handle:
        lines = handle.read().splitlines()
    faults = []
    if status != 0:
        faults.append(f"sta exited with {status}")
    for line in lines:
        if re.match(r"^(Error|\[ERROR)", line) or line.startswith("READ FAIL"):
            faults.append(line)
        if line.startswith(("Warning", "[WARNING")):
            number = re.match(r"^\[?Warning\D{0,5}(\d+)", line, re.I)
            accepted = number is not None and number.group(1) in ACCEPTED_WARNINGS
            if not accepted and not PHYSICAL_CELL.search(line):
                faults.append(line)
    if "READ unannotated_loaded_drivers 0" not in lines:
        faults.append("parasitics were not read for every loaded net")
    return mode, corner, lines, [f"{fault} (see {log})" for fault in faults[:10]]


def run_sessions(arguments, inputs, script, pairs):
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(session, arguments, inputs, script, mode, corner) for mode, corner in pairs]
        for future in concurrent.futures.as_completed(futures):
            mode, corner, lines, faults = future.result()
            results[(mode, corner)] = (lines, faults)
    return results


# TIMING
def reference_figures(path):
    """The level's own slack in ns by mode and corner, from sign-off or a stage summary."""
    if not path or not os.path.isfile(path):
        print(f"FAIL timing: missing the level's own figures {path}")
        return None
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".json"):
        return json.loads(text).get("figures", {}), False
    # A stage summary holds the functional mode only: setup at the slow
    # corner and hold at the fast one, in ps.
    words = text.split()
    values = {words[index]: words[index + 1] for index in range(len(words) - 1)}
    figures = {}
    setup = values.get("setup_wns_ps", values.get("wns_ps"))
    if setup is not None:
        figures["setup_slack_func_SS_ns"] = float(setup) / 1000
    if "hold_wns_ps" in values:
        figures["hold_slack_func_FF_ns"] = float(values["hold_wns_ps"]) / 1000
    if not figures:
        print(f"FAIL timing: no slack in {path}")
        return None
    return figures, True


def timing(arguments, inputs):
    reference = reference_figures(arguments.reference)
    pairs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    results = run_sessions(arguments, inputs, "flat_timing.tcl", pairs)
    failed = reference is None
    figures, summary = reference or ({}, False)
    rows = []
    for mode, corner in pairs:
        lines, faults = results[(mode, corner)]
        for fault in faults:
            print(f"FAIL {mode} {corner}: {fault}")
        found = [line for line in lines or [] if line.startswith("FLAT setup_worst_ps")]
        if faults or len(found) != 1 or "FLAT DONE" not in (lines or []):
            failed = True
            if not faults:
                print(f"FAIL {mode} {corner}: no figures in the log")
            rows.append((mode, corner, None, None))
            continue
        words = found[0].split()
        values = {words[index]: float(words[index + 1]) for index in range(1, len(words), 2)}
        tag = CORNER_TAGS[corner]
        own = (figures.get(f"setup_slack_{mode}_{tag}_ns"), figures.get(f"hold_slack_{mode}_{tag}_ns"))
        if None in own and not summary:
            failed = True
            print(f"FAIL {mode} {corner}: {arguments.reference} has no {mode} {tag} slack")
        if values["setup_worst_ps"] < 0 or values["hold_worst_ps"] < 0:
            failed = True
        rows.append((mode, corner, values, own))

    table = ["| mode | corner | setup WNS ps | setup TNS ps | hold WNS ps | hold TNS ps | "
             "worst setup / hold ps | level's own setup / hold ps | verdict |",
             "|---|---|---|---|---|---|---|---|---|"]
    for mode, corner, values, own in rows:
        if values is None:
            table.append(f"| {mode} | {corner} | not measured | | | | | | FAIL |")
            continue
        own_text = " / ".join("-" if value is None else f"{1000 * value:.1f}" for value in own)
        verdict = "FAIL" if values["setup_worst_ps"] < 0 or values["hold_worst_ps"] < 0 else "PASS"
        table.append(f"| {mode} | {corner} | {values['setup_wns_ps']:.1f} | {values['setup_tns_ps']:.1f} | "
                     f"{values['hold_wns_ps']:.1f} | {values['hold_tns_ps']:.1f} | "
                     f"{values['setup_worst_ps']:.1f} / {values['hold_worst_ps']:.1f} | {own_text} | {verdict} |")
    write_table(arguments, "flat_timing.md", table)
    print(f"{'FAIL' if failed else 'PASS'} flat timing of {inputs[0]} ({describe(inputs)})")
    return failed


# CLOCKS
def partition(name):
    head = name.split("/")[0]
    return head if "/" in name and head.startswith("u_engine_") else "own"


def sink_kind(name, cell):
    if cell == "fakeregfile_128x64":
        return "SRAM pins"
    if cell == ENGINE_MODULE:
        return "engine pins"
    return "registers" if partition(name) == "own" else "engine registers"


def clocks(arguments, inputs):
    expected = ["clk", "ring_clk"] + (["tck"] if inputs[1] == "dve" else [])
    pairs = [("func", corner) for corner in arguments.corners]
    results = run_sessions(arguments, inputs, "clock_report.tcl", pairs)
    failed = False
    table = ["Latency is the late arrival of the clock's rising edge at each sink, derates included, "
             "and skew is its spread.", "",
             "| corner | clock | sinks | count | min ps | mean ps | max ps | skew ps |",
             "|---|---|---|---|---|---|---|---|"]
    for mode, corner in pairs:
        lines, faults = results[(mode, corner)]
        for fault in faults:
            print(f"FAIL {corner}: {fault}")
        path = os.path.join(arguments.work, f"{mode}_{corner}_sinks.txt")
        if faults or not os.path.isfile(path) or not any(line.startswith("CLOCKS DONE") for line in lines or []):
            failed = True
            table.append(f"| {corner} | | not measured | | | | | |")
            continue
        groups = {}
        unclocked = 0
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 5:
                    failed = True
                    print(f"FAIL {corner}: unparsed line {number} of {path}: {line.strip()}")
                    continue
                name, cell, clock_names, late, _ = words
                if clock_names == "-":
                    unclocked += 1
                    continue
                for clock in clock_names.split(","):
                    groups.setdefault((clock, sink_kind(name, cell)), []).append(float(late))
        for clock in expected:
            if not groups.get((clock, "registers")) and not groups.get((clock, "engine registers")):
                failed = True
                print(f"FAIL {corner}: clock {clock} reaches no register")
        for clock, kind in sorted(groups):
            latencies = groups[(clock, kind)]
            table.append(f"| {corner} | {clock} | {kind} | {len(latencies)} | {min(latencies):.1f} | "
                         f"{statistics.mean(latencies):.1f} | {max(latencies):.1f} | "
                         f"{max(latencies) - min(latencies):.1f} |")
        for clock in expected:
            everything = [latency for (name, _), values in groups.items() if name == clock for latency in values]
            if everything:
                table.append(f"| {corner} | {clock} | all | {len(everything)} | {min(everything):.1f} | "
                             f"{statistics.mean(everything):.1f} | {max(everything):.1f} | "
                             f"{max(everything) - min(everything):.1f} |")
        if unclocked:
            print(f"INFO {corner}: {unclocked} register clock pins carry no clock in func mode")
    write_table(arguments, "clock_report.md", table)
    print(f"{'FAIL' if failed else 'PASS'} clock report of {inputs[0]} ({describe(inputs)})")
    return failed


# OUTPUT
def describe(inputs):
    design, _, netlists, spefs, views = inputs
    if design == ENGINE_MODULE:
        return "engine alone"
    if views:
        return "engines as their Liberty views"
    return f"flat, {len(spefs) // 2 - 1} engine copies"


def write_table(arguments, name, table):
    print("\n".join(table))
    with open(os.path.join(arguments.work, name), "w") as handle:
        handle.write("\n".join(table) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["timing", "clocks"])
    parser.add_argument("--top", help="top netlist; with --engine the engines are read flat")
    parser.add_argument("--top-spef")
    parser.add_argument("--engine", help="engine netlist")
    parser.add_argument("--engine-spef")
    parser.add_argument("--engine-lib", default="build/dve_engine/dve_engine_{corner}.lib",
                        help="engine Liberty by corner, for a top read without --engine")
    parser.add_argument("--reference", help="report.json of the level's own sign-off run (timing)")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"))
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    for variable in ("PLATFORM_DIR", "LIB_CACHE", "MACRO_LIB_SLOW", "MACRO_LIB_FAST"):
        if variable not in os.environ:
            print(f"FAIL {arguments.check}: {variable} is not set (run from make)")
            return 1
    try:
        inputs = design_inputs(arguments)
        failed = (timing if arguments.check == "timing" else clocks)(arguments, inputs)
    except (NotRead, OSError, ValueError) as error:
        print(f"FAIL {arguments.check}: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
