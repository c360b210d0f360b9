#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift_sim.py
# Scan shift simulation of a stitched netlist
# ----------------------------------------------------------------------

import argparse
import gzip
import os
import re
import subprocess
import sys
import time
from pathlib import Path

LIBERTY_DIR = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lib/NLDM"
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
CLOCK_PERIOD_NS = 5.0
FILL_PATTERN = "0011"
LEAD_CYCLES = 32


def fail(message):
    print(f"scan_shift_sim: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def read_liberty_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:index]
    raise ValueError("unbalanced group")


def liberty_cells(names):
    """Cell groups of the named cells, searched by flavour and family."""
    wanted = {}
    for name in names:
        match = re.match(r"^\w+_ASAP7_75t_(L|R|SL)$", name)
        if not match:
            fail(f"cell {name} is not an ASAP7 standard cell and has no model")
        wanted.setdefault(FLAVOURS[match.group(1)], set()).add(name)

    found = {}
    for flavour, cells in wanted.items():
        for family in FAMILIES:
            paths = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*"))
            if not paths:
                fail(f"no {family} {flavour} Liberty under {LIBERTY_DIR}")
            text = read_liberty_text(paths[0])
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
                if match.group(1) in cells:
                    found[match.group(1)] = group_body(text, match.start())
    missing = set(names) - set(found)
    if missing:
        fail(f"no Liberty for {', '.join(sorted(missing))}")
    return found


def liberty_expression(function):
    if re.search(r"[^A-Za-z0-9_ !*+^()]", function):
        raise ValueError(f"unsupported Liberty function {function}")
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", expression.strip())


def cell_model(name, body):
    pins = []
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
        pin_body = group_body(body, match.start())
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body).group(1)
        function = re.search(r"\n\s*function\s*:\s*\"([^\"]+)\"", pin_body)
        if direction in ("input", "output"):
            pins.append((match.group(1), direction, function.group(1) if function else None))

    lines = [f"module {name} ({', '.join(pin for pin, _, _ in pins)});"]
    for pin, direction, _ in pins:
        lines.append(f"  {direction} {pin};")

    # Integrated clock gate: enable latch open while the clock is low
    gating = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", body)
    if gating:
        if gating.group(1) != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate class {gating.group(1)}")
        lines += ["  reg enable_latched;",
                  "  always @(CLK or ENA or SE)",
                  "    if (!CLK) enable_latched <= ENA | SE;",
                  "  assign GCLK = CLK & enable_latched;",
                  "endmodule"]
        return "\n".join(lines)

    for match in re.finditer(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body):
        kind, state, state_inverted, attributes = match.groups()
        values = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", attributes))
        if set(values) & {"clear", "preset"}:
            raise ValueError(f"{name}: asynchronous clear or preset")
        lines.append(f"  reg {state};")
        if kind == "ff":
            lines.append(f"  always @(posedge {values['clocked_on']}) "
                         f"{state} <= {liberty_expression(values['next_state'])};")
        else:
            enable = liberty_expression(values["enable"])
            data = liberty_expression(values["data_in"])
            inputs = sorted(set(re.findall(r"\w+", values["enable"] + " " + values["data_in"])))
            lines.append(f"  always @({' or '.join(inputs)}) if ({enable}) {state} <= {data};")
        lines.append(f"  wire {state_inverted} = ~{state};")

    for pin, direction, function in pins:
        if direction == "output":
            if function is None:
                raise ValueError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {liberty_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def netlist_modules(paths):
    """Module bodies of the netlists by name."""
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(2)
    return modules


def instantiated_cells(body):
    return re.findall(r"^\s*(\w+)\s+\\?[\w.\[\]$]+\s*\(", body, re.M)


def port_list(body):
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        direction, _, msb, lsb, name = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, name, width, msb, lsb))
    return ports


def read_chain_list(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0].isdigit():
            lengths[int(fields[0])] = int(fields[1])
    if not lengths:
        fail(f"{path} lists no chains")
    return lengths


# ----------------------------------------------------------------------
# Stimulus and testbench
# ----------------------------------------------------------------------

def chain_pattern(chain, chain_count, cycles):
    """0011 fill, a walking one at the chain's own place, then 0011 shifted by chain."""
    bits = []
    for cycle in range(cycles):
        if cycle < LEAD_CYCLES:
            bits.append(int(FILL_PATTERN[cycle % 4]))
        elif cycle < LEAD_CYCLES + chain_count:
            bits.append(int(cycle - LEAD_CYCLES == chain))
        else:
            bits.append(int(FILL_PATTERN[(cycle + chain) % 4]))
    return bits


def testbench(top, ports, scan_width, cycles):
    lines = ["`timescale 1ns/1ps",
             "module scan_shift_tb;"]
    connections = []
    for direction, name, width, msb, lsb in ports:
        vector = f"[{msb}:{lsb}] " if msb else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
        connections.append(f"    .{name}({name})")
    lines += [f"  reg [{scan_width - 1}:0] stimulus [0:{cycles - 1}];",
              "  integer cycle;",
              "  integer handle;",
              f"  {top} dut (",
              ",\n".join(connections),
              "  );",
              "",
              "  initial begin",
              '    $readmemb("stimulus.mem", stimulus);',
              '    handle = $fopen("response.txt", "w");']

    # Shift mode: functional clocks and other inputs held low
    for direction, name, width, _, _ in ports:
        if direction == "input":
            lines.append(f"    {name} = {int(name in ('test_mode', 'scan_en'))};")
    half = CLOCK_PERIOD_NS / 2
    lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = stimulus[cycle];",
              f"      #{half} test_clk = 1;",
              f"      #{half - 0.5} $fwrite(handle, \"%b\\n\", scan_out);",
              "      #0.5 test_clk = 0;",
              "    end",
              "    $fclose(handle);",
              "    $finish;",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="stitched netlist, repeatable")
    parser.add_argument("--chains", required=True, help="chain list of the top's own chains")
    parser.add_argument("--block", action="append", default=[],
                        help="MODULE=CHAIN_LIST of a hardened block whose chains the top threads")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    modules = netlist_modules(args.netlist)
    if args.top not in modules:
        fail(f"module {args.top} is not in {' '.join(args.netlist)}")

    # Expected length of each chain: the top's flops plus those of every
    # block copy that the chain threads
    expected = read_chain_list(args.chains)
    top_cells = instantiated_cells(modules[args.top])
    top_flops = sum(1 for cell in top_cells if cell.startswith("SDFH"))
    listed = sum(expected.values())
    if listed != top_flops:
        fail(f"{args.top} holds {top_flops} scan flops, its chain list {listed}")
    for entry in args.block:
        block, chain_file = entry.split("=", 1)
        if block not in modules:
            fail(f"block {block} is not in the netlists")
        block_lengths = read_chain_list(chain_file)
        block_flops = sum(1 for cell in instantiated_cells(modules[block]) if cell.startswith("SDFH"))
        if sum(block_lengths.values()) != block_flops:
            fail(f"{block} holds {block_flops} scan flops, its chain list {sum(block_lengths.values())}")
        copies = top_cells.count(block)
        for chain, length in block_lengths.items():
            expected[chain] = expected.get(chain, 0) + copies * length
        print(f"{block}: {copies} copies of {block_flops} scan flops")

    ports = port_list(modules[args.top])
    scan_width = next((width for direction, name, width, _, _ in ports if name == "scan_out"), 0)
    if sorted(expected) != list(range(scan_width)):
        fail(f"chains {sorted(expected)} do not match scan_out[{scan_width - 1}:0]")

    # Cell models from the kit's Liberty
    used = set()
    for name, body in modules.items():
        used.update(instantiated_cells(body))
    used -= set(modules)
    model_names = set()
    for path in args.model:
        model_names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))

    # Taps and fill have no Liberty and no signal pins
    physical = set()
    for cell in used - model_names:
        instances = [match for body in modules.values()
                     for match in re.findall(rf"^\s*{cell}\s+\S+\s*\((.*?)\);", body, re.M | re.S)]
        if instances and all(not connections.strip() for connections in instances):
            physical.add(cell)
    cells = liberty_cells(sorted(used - model_names - physical))
    with open(work / "cells.v", "w") as handle:
        handle.write("// Cell models generated by scan_shift_sim.py from the kit's Liberty\n")
        for name in sorted(physical):
            handle.write(f"module {name} ();\nendmodule\n\n")
        for name in sorted(cells):
            handle.write(cell_model(name, cells[name]) + "\n\n")

    # Stimulus: chain k on bit k of scan_in
    cycles = max(expected.values()) + LEAD_CYCLES + scan_width + 16
    patterns = [chain_pattern(chain, scan_width, cycles) for chain in range(scan_width)]
    with open(work / "stimulus.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(scan_width))) + "\n")
    (work / "scan_shift_tb.v").write_text(testbench(args.top, ports, scan_width, cycles))

    # Compile and run
    sources = [str(work / "scan_shift_tb.v"), str(work / "cells.v")]
    sources += [str(Path(path).resolve()) for path in args.netlist + args.model]
    sources = [str(Path(source).resolve()) for source in sources]
    if args.simulator == "verilator":
        commands = [["verilator", "--binary", "--timing", "-O3", "-j", "2", "--threads", "1",
                     "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
                     "--Mdir", "verilated", "-o", "scan_shift", *sources],
                    ["verilated/scan_shift"]]
    else:
        commands = [["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", *sources],
                    ["vvp", "-n", "scan_shift.vvp"]]
    for command in commands:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True)
        (work / f"{Path(command[0]).name}.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            print(result.stdout[-2000:] + result.stderr[-2000:])
            fail(f"{command[0]} exited with {result.returncode}")

    response = (work / "response.txt").read_text().split()
    if len(response) != cycles:
        fail(f"{len(response)} response cycles of {cycles}")

    # After edge e the last flop shows the bit shifted in at edge e - L + 1,
    # inverted once for each flop, since SDFH has only QN
    failures = 0
    rows = []
    for chain in range(scan_width):
        length = expected[chain]
        inversion = length % 2
        mismatches = 0
        first_bad = None
        for cycle in range(length - 1, cycles):
            word = response[cycle]
            seen = word[scan_width - 1 - chain]
            want = str(patterns[chain][cycle - length + 1] ^ inversion)
            if seen != want:
                mismatches += 1
                if first_bad is None:
                    first_bad = cycle
        checked = cycles - length + 1
        verdict = "pass" if mismatches == 0 else f"FAIL, first at cycle {first_bad}"
        rows.append(f"{chain:>5} {length:>7} {'yes' if inversion else 'no':>9} {checked:>8} {mismatches:>11}  {verdict}")
        failures += mismatches != 0

    report = [f"Scan shift of {args.top}, {cycles} cycles of test_clk at {CLOCK_PERIOD_NS} ns",
              "",
              f"{'Chain':>5} {'Length':>7} {'Inverting':>9} {'Checked':>8} {'Mismatches':>11}  Result",
              *rows,
              "",
              f"Runtime {time.time() - start:.0f} s"]
    (work / "scan_shift.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if failures:
        fail(f"{failures} of {scan_width} chains did not shift the pattern")
    print(f"scan_shift_sim: PASS {scan_width} chains of {args.top}")


if __name__ == "__main__":
    main()
