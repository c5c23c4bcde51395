import argparse
import gzip
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
BRACES = re.compile(r"[{}]")
CLOCK_PORTS = ["clk", "ring_clk", "tck"]
HELD_HIGH = ["test_mode", "scan_en", "rst_n", "ring_rst_n", "tap_tms"]


# CELL MODELS
# Every kit cell becomes a zero-delay model written from its Liberty
# function, flip-flops with nonblocking assignments, so that a gated clock
# edge sees the values from before the edge.
def liberty_groups(text, kind):
    """Yield (name, body) for each group of one kind, braces matched."""
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*\{{", text):
        depth = 1
        for brace in BRACES.finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                break
        yield match.group(1).strip().strip('"'), text[match.end():brace.start()]


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(function):
    function = function.strip()
    if function in ("0", "1"):
        return f"1'b{function}"
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def edge(condition):
    match = re.fullmatch(r"\(?\s*(!?)\s*(\w+)\s*\)?", condition)
    if not match:
        raise SystemExit(f"asynchronous condition {condition} is not a single pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def cell_model(name, body):
    pins = {}
    for pin, pin_body in liberty_groups(body, "pin"):
        pins[pin] = (attribute(pin_body, "direction"), attribute(pin_body, "function"))
    ports = [pin for pin, (direction, _) in pins.items() if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin][0]} {pin};")
    for state, state_body in liberty_groups(body, "ff"):
        stored, inverse = [item.strip() for item in state.split(",")]
        clocked_on = attribute(state_body, "clocked_on")
        next_state = expression(attribute(state_body, "next_state"))
        clear = attribute(state_body, "clear")
        preset = attribute(state_body, "preset")
        events = [edge(clocked_on)]
        branches = []
        if clear:
            events.append(edge(clear))
            branches.append(f"if ({expression(clear)}) {stored} <= 1'b0;")
        if preset:
            events.append(edge(preset))
            branches.append(f"if ({expression(preset)}) {stored} <= 1'b1;")
        branches.append(f"{stored} <= {next_state};")
        lines.append(f"  reg {stored};")
        lines.append(f"  wire {inverse} = ~{stored};")
        lines.append(f"  always @({' or '.join(events)}) {' else '.join(branches)}")
    for state, state_body in liberty_groups(body, "latch"):
        stored, inverse = [item.strip() for item in state.split(",")]
        enable = expression(attribute(state_body, "enable"))
        data = expression(attribute(state_body, "data_in"))
        lines.append(f"  reg {stored};")
        lines.append(f"  wire {inverse} = ~{stored};")
        lines.append(f"  always @(*) if ({enable}) {stored} = {data};")
    if attribute(body, "clock_gating_integrated_cell") == "latch_posedge_precontrol":
        enables = [pin for pin in ("ENA", "SE") if pin in pins]
        lines.append("  reg IQ;")
        lines.append(f"  always @(*) if (~CLK) IQ = {' | '.join(enables)};")
        lines.append("  assign GCLK = CLK & IQ;")
    else:
        for pin in ports:
            direction, function = pins[pin]
            if direction == "output":
                if function is None:
                    raise SystemExit(f"{name}.{pin} has no function")
                lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_cell_models(path):
    models = {}
    for vt in ("LVT", "RVT", "SLVT"):
        for group in LIBERTY_GROUPS:
            directory = os.path.join(PLATFORM_DIR, "lib", "NLDM")
            names = [name for name in os.listdir(directory)
                     if name.startswith(f"asap7sc7p5t_{group}_{vt}_SS_nldm_")]
            for name in names:
                opener = gzip.open if name.endswith(".gz") else open
                with opener(os.path.join(directory, name), "rt") as handle:
                    text = handle.read()
                for cell, body in liberty_groups(text, "cell"):
                    if cell not in models:
                        models[cell] = cell_model(cell, body)
    with open(path, "w") as output:
        output.write("\n\n".join(models[cell] for cell in sorted(models)) + "\n")
    return len(models)


# NETLISTS AND CHAINS
def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            sys.stdout.write(handle.read()[-3000:])
        raise SystemExit(f"{command[0]} failed, see {log}")


def write_netlist(database, netlist, work):
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-exit", script], netlist + ".log")


def physical_cells(netlists, path):
    """Empty modules for the tap and filler cells that no Liberty holds."""
    names = set()
    for netlist in netlists:
        with open(netlist) as handle:
            names.update(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\);", handle.read(), re.M))
    with open(path, "w") as output:
        for name in sorted(names):
            output.write(f"module {name}();\nendmodule\n")
    return path


def ports(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    body = re.search(rf"module {module}\s*\((.*?)\);(.*?)endmodule", text, re.S)
    declared = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]*);",
                                              body.group(2), re.M):
        for name in names.split(","):
            declared[name.strip()] = (direction, width)
    return declared


# TESTBENCH
# Every chain shifts a random stream together with the others. After L
# rising edges the bit that entered before the first of them leaves, inverted
# once for every inverting stage on the chain.
def write_bench(path, module, declared, chains, cycles):
    chain_count = len(chains)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;",
             "  reg clock;", f"  reg [{chain_count - 1}:0] scan_in;", f"  wire [{chain_count - 1}:0] scan_out;",
             f"  reg stream [0:{chain_count - 1}][0:{cycles - 1}];",
             f"  integer length [0:{chain_count - 1}];", f"  reg inverted [0:{chain_count - 1}];",
             "  integer cycle, chain, errors, checked, first_error;", ""]
    connections = []
    for name, (direction, width) in declared.items():
        if name in CLOCK_PORTS:
            connections.append(f".{name}(clock)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({'1' if name in HELD_HIGH else '0'})")
    lines.append(f"  {module} dut ({', '.join(connections)});")
    lines.append("")
    lines.append("  initial begin")
    for bit, (length, parity) in sorted(chains.items()):
        lines.append(f"    length[{bit}] = {length};")
        lines.append(f"    inverted[{bit}] = {parity};")
    lines += [
        "    clock = 0;",
        "    scan_in = 0;",
        "    errors = 0;",
        "    checked = 0;",
        "    #5;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      for (chain = 0; chain < {chain_count}; chain = chain + 1) begin",
        "        stream[chain][cycle] = $random;",
        "        scan_in[chain] = stream[chain][cycle];",
        "      end",
        "      #5 clock = 1;",
        "      #5 clock = 0;",
        "      #1;",
        f"      for (chain = 0; chain < {chain_count}; chain = chain + 1) begin",
        "        if (cycle >= length[chain] - 1) begin",
        "          checked = checked + 1;",
        "          if (scan_out[chain] !== (stream[chain][cycle - length[chain] + 1] ^ inverted[chain])) begin",
        "            if (errors < 20)",
        "              $display(\"chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain],",
        "                       stream[chain][cycle - length[chain] + 1] ^ inverted[chain]);",
        "            errors = errors + 1;",
        "          end",
        "        end",
        "      end",
        "      #4;",
        "    end",
        "    $display(\"%0d bits checked over %0d chains, %0d errors\", checked, "
        f"{chain_count}, errors);",
        "    if (errors == 0)",
        "      $display(\"SCAN SHIFT PASS\");",
        "    else",
        "      $display(\"SCAN SHIFT FAIL\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", required=True, help="engine database after scan")
    parser.add_argument("--top", help="top database after scan; the engines run as their own netlists")
    parser.add_argument("--work", required=True)
    parser.add_argument("--macro-model", default=os.path.join(SCRIPTS, "..", "tb", "fakeregfile_128x64.sv"))
    parser.add_argument("--extra-cycles", type=int, help="shift cycles after the longest chain is full "
                        "(default: its length, so every chain is loaded and unloaded once)")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)

    models = os.path.join(work, "cells.v")
    print(f"cell models: {write_cell_models(models)}")
    engine_netlist = os.path.join(work, "dve_engine.v")
    write_netlist(os.path.abspath(arguments.engine), engine_netlist, work)
    sources = [models, os.path.abspath(arguments.macro_model), engine_netlist]
    module = "dve_engine"
    if arguments.top:
        top_netlist = os.path.join(work, "dve.v")
        write_netlist(os.path.abspath(arguments.top), top_netlist, work)
        sources.append(top_netlist)
        module = "dve"

    sources.insert(1, physical_cells(sources[2:], os.path.join(work, "physical_cells.v")))

    chain_file = os.path.join(work, "chains.txt")
    trace = ["openroad", "-python", "-no_init", "-exit", os.path.join(SCRIPTS, "check_scan.py"),
             "trace", "--engine", os.path.abspath(arguments.engine), "--output", chain_file]
    if arguments.top:
        trace += ["--top", os.path.abspath(arguments.top)]
    run(trace, chain_file + ".log")
    chains = {}
    with open(chain_file) as handle:
        for line in handle:
            bit, length, parity = line.split()[:3]
            chains[int(bit)] = (int(length), int(parity))
    if sorted(chains) != list(range(len(chains))):
        raise SystemExit(f"chain bits {sorted(chains)} are not 0..{len(chains) - 1}")
    longest = max(length for length, _ in chains.values())
    cycles = longest + (longest if arguments.extra_cycles is None else arguments.extra_cycles)

    bench = os.path.join(work, "scan_shift_tb.v")
    write_bench(bench, module, ports(sources[-1], module), chains, cycles)
    binary = os.path.join(work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench] + sources,
        os.path.join(work, "compile.log"))
    log = os.path.join(work, "simulation.log")
    run(["vvp", "-n", binary], log)
    with open(log) as handle:
        lines = handle.read().splitlines()
    print("\n".join(lines[-25:]))
    lengths = sorted(length for length, _ in chains.values())
    print(f"{module}: {len(chains)} chains of {lengths[0]}..{lengths[-1]} cells, {cycles} shift cycles")
    passed = "SCAN SHIFT PASS" in lines and "SCAN SHIFT FAIL" not in lines
    sys.exit(0 if passed else 1)


main()
