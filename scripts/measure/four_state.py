#!/usr/bin/env python3
# ----------------------------------------------------------------------
# four_state.py
# Icarus four-state reset check of the tile RTL
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
BENCH = "tb/four_state_tb.sv"

# Outputs left out of the check, with the reason
DONT_CARE = [
    ("pc<N>_rd_lane<L>_dq, pc<N>_rd_lane<L>_crc", "read data, valid only with pc<N>_rd_valid"),
    ("pc<N>_tsv_wr_lane<L>, pc<N>_tsv_wr_seq", "TSV write data, valid only with pc<N>_tsv_wr_valid"),
    ("apb_prdata", "checked only in the pclk cycle that ends a read"),
]
CHECKED = [
    ("pc<N>_rdqs, pc<N>_rd_valid, pc<N>_alert, pc<N>_throttle, pc<N>_tsv_wr_valid, scan_out",
     "every falling clk_core edge"),
    ("apb_pready, apb_pslverr", "every falling pclk edge"),
]


def sources(design, replacements):
    files = json.loads(Path(design).read_text())["files"]
    files = [replacements.get(name, name) for name in files]
    cell_model = str(Path(os.environ["FLOW_HOME"]) / CELL_MODEL)
    return files + ["rtl/fakeregfile_64x64.sv", cell_model, BENCH]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/measure_scratch/four_state")
    parser.add_argument("--replace", action="append", default=[],
                        help="RTL=CASE, compile CASE in place of the RTL file")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = ["Four-state reset check of hci_tile (Icarus), control outputs after reset release"]
    failures = 0
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        replacements = dict(item.split("=", 1) for item in arguments.replace)
        files = sources(arguments.design, replacements)
        for name in files:
            if not Path(name).is_file():
                raise FileNotFoundError(f"{name} is missing")
        for original, case in replacements.items():
            lines.append(f"{case} compiled in place of {original}")

        start = time.time()
        compiled = work / "four_state.vvp"
        with open(work / "compile.log", "w") as log:
            status = subprocess.run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(compiled)] + files,
                                    stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or not compiled.is_file():
            raise RuntimeError(f"iverilog failed (exit {status}), see {work / 'compile.log'}")
        with open(work / "run.log", "w") as log:
            subprocess.run(["vvp", "-n", str(compiled)], stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        text = (work / "run.log").read_text()
        lines.append(f"Simulation log {work / 'run.log'}, {time.time() - start:.0f} s")

        figures = dict(re.findall(r"^FIGURE (four_state_\w+) (\d+)\s*$", text, re.M))
        verdicts = re.findall(r"^FOUR-STATE (PASS|FAIL)\s*$", text, re.M)
        if set(figures) != {"four_state_checks", "four_state_unknown"} or len(verdicts) != 1:
            raise ValueError("the simulation did not print its figures and verdict")
        checks = int(figures["four_state_checks"])
        unknown = int(figures["four_state_unknown"])
        if checks == 0:
            raise ValueError("no output was checked")

        lines.append("")
        lines.append("Checked from the release of rst_n and presetn to the end of the run:")
        for names, when in CHECKED:
            lines.append(f"  {names}: {when}")
        lines.append("Left out:")
        for names, reason in DONT_CARE:
            lines.append(f"  {names}: {reason}")
        lines.append("")
        lines.append(f"{'Samples':>10} {'Unknown':>10}  Result")
        result = "pass" if unknown == 0 and verdicts == ["PASS"] else "FAIL"
        lines.append(f"{checks:>10} {unknown:>10}  {result}")
        if result == "FAIL":
            failures += 1
            lines.extend(re.findall(r"^FAIL .*$", text, re.M))
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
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
