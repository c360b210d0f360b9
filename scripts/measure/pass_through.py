#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pass_through.py
# Write pass-through cycles from the workload run
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

PLANNED_CYCLES = 8
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def limit_from(config):
    """The largest pass-through allowed by the tile's sign-off goal."""
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    for goal in data.get("goal", []):
        if goal.get("figure") == "bench_pass_through_cycles" and "max" in goal:
            return int(goal["max"])
    raise ValueError(f"{config} has no goal for bench_pass_through_cycles")


def build_bench(design, work, threads):
    """Verilator build of the tile testbench, returning the binary."""
    description = json.loads(Path(design).read_text())
    bench = description["bench"]
    cell_model = Path(os.environ["FLOW_HOME"]) / CELL_MODEL
    sources = (["rtl/fakeregfile_64x64.sv", str(cell_model)] + description["files"]
               + bench["files"])
    for source in sources:
        if not Path(source).is_file():
            raise FileNotFoundError(f"{source} is missing")
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", bench["top"], "-Mdir", str(work / "obj"), "-o", "bench"] + sources
    with open(work / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    binary = work / "obj" / "bench"
    if status != 0 or not binary.is_file():
        raise RuntimeError(f"bench build failed (exit {status}), see {work / 'build.log'}")
    return binary


def run_bench(binary, log_path):
    command = [str(binary), "+test=workload", "+period_ns=0.8889"]
    with open(log_path, "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return Path(log_path).read_text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="signoff/hci_tile.toml")
    parser.add_argument("--work", default="build/measure_scratch/pass_through")
    parser.add_argument("--log", help="read this bench log instead of running the bench")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = ["Write pass-through, capture FIFO read to TSV output register (core cycles)"]
    failures = 0
    try:
        limit = limit_from(arguments.config)
        start = time.time()
        if arguments.log:
            source = arguments.log
            text = Path(arguments.log).read_text()
        else:
            work = Path(arguments.work)
            binary = build_bench(arguments.design, work, arguments.threads)
            source = str(work / "workload.log")
            text = run_bench(binary, source)
        lines.append(f"Bench log {source}, {time.time() - start:.0f} s")

        figures = re.findall(r"^FIGURE pass_through_cycles (\S+)\s*$", text, re.M)
        verdicts = re.findall(r"^BENCH (PASS|FAIL)\s*$", text, re.M)
        if len(figures) != 1:
            raise ValueError(f"{len(figures)} pass_through_cycles figures in the log, 1 expected")
        if not re.fullmatch(r"\d+", figures[0]):
            raise ValueError(f"pass_through_cycles figure '{figures[0]}' is not a whole number")
        if verdicts != ["PASS"]:
            raise ValueError(f"the workload run did not end in BENCH PASS ({verdicts or 'no verdict'})")
        cycles = int(figures[0])
        if cycles <= 0:
            raise ValueError(f"pass_through_cycles {cycles} is not a measurement")

        result = "pass" if cycles <= limit else "FAIL"
        if result == "FAIL":
            failures += 1
        lines.append("")
        lines.append(f"{'Figure':<22} {'Cycles':>7} {'Planned':>8} {'Limit':>6}  Result")
        lines.append(f"{'pass_through_cycles':<22} {cycles:>7} {PLANNED_CYCLES:>8} {limit:>6}  {result}")
    except (OSError, ValueError, RuntimeError, KeyError, tomllib.TOMLDecodeError) as error:
        lines.append(f"FAIL {error}")
        failures += 1

    lines.append("")
    lines.append(f"RESULT FAIL ({failures} failed)" if failures else "RESULT PASS")
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
