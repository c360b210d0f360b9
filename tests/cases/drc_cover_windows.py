# ----------------------------------------------------------------------
# drc_cover_windows.py
# Window files of three small DRC runs for the cover self-test
# ----------------------------------------------------------------------
#
# $PYTHON_EXE tests/cases/drc_cover_windows.py OUT_DIR writes, for a die
# of 20 x 10 um in a grid of 2 x 1 windows, run_left (the left window),
# run_right (the right one), run_twice (two files on the left one),
# run_failed (the right one, its drc failed) and run_other (the right
# one, on another GDS), each with the report of its run.

import json
import os
import sys

import klayout.db as db


def window(path, left):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    top.shapes(layout.layer(1, 0)).insert(db.DBox(left + 2, 2, left + 8, 8))
    top.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, 20, 0.5))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    layout.write(path)


def report(run, status, digest):
    with open(os.path.join(run, "report.json"), "w") as handle:
        json.dump({"checks": {"drc": {"status": status}}, "inputs": {"case.gds": digest}}, handle)


out = sys.argv[1]
runs = {
    "run_left": ([0], "pass", "a"),
    "run_right": ([10], "pass", "a"),
    "run_twice": ([0, 0], "pass", "a"),
    "run_failed": ([10], "fail", "a"),
    "run_other": ([10], "pass", "b"),
}
for name, (lefts, status, digest) in runs.items():
    for number, left in enumerate(lefts):
        window(os.path.join(out, name, "drc", f"window{number}.gds"), left)
    report(os.path.join(out, name), status, digest)
