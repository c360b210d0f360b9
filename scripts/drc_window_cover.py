# ----------------------------------------------------------------------
# drc_window_cover.py
# Die windows that sign-off's DRC runs have checked
# ----------------------------------------------------------------------
#
# $PYTHON_EXE scripts/drc_window_cover.py --die W H --grid NX NY RUN_DIR ...
# Each RUN_DIR is the out folder of a `signoff run --only drc` (or a whole
# run), whose drc/window*.gds are the windows it drew. A run counts when
# its report gives the drc check a pass on the same GDS as the first run.
# A window is placed on the grid of NX by NY windows over the die by the
# centre of its cells' shapes, since a window file holds every shape that
# touches it. The script fails when a run does not count, a window has
# no cell shape, two windows of one run land in one place, or the runs
# together leave a window unchecked.

import argparse
import glob
import json
import os
import sys

import klayout.db as db

# Front-end layers of the kit's cells, none longer than a cell
CELL_LAYERS = (1, 2, 7, 10, 11, 12, 13, 88)


def window_place(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in CELL_LAYERS:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        shape_box = region.bbox().to_dtype(layout.dbu)
        box = shape_box if box is None else box + shape_box
    if box is None:
        return None
    centre = box.center()
    return int(centre.x // pitch_x), int(centre.y // pitch_y)


# drc status and GDS digests of one run, from its report
def run_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        return None, None
    with open(path) as handle:
        report = json.load(handle)
    status = report.get("checks", {}).get("drc", {}).get("status")
    digests = tuple(sorted((name, value) for name, value in report.get("inputs", {}).items()
                           if name.endswith(".gds")))
    return status, digests or None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--grid", nargs=2, type=int, required=True)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    width, height = args.die
    columns, rows = args.grid
    pitch_x, pitch_y = width / columns, height / rows
    failures = []
    checked = set()
    first_gds = None

    for run in args.runs:
        status, gds = run_report(run)
        if status != "pass" or gds is None:
            failures.append(f"{run}: drc status {status}, GDS {'named' if gds else 'not named'}")
            continue
        first_gds = first_gds or gds
        if gds != first_gds:
            failures.append(f"{run}: another GDS than the first run's")
            continue
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            failures.append(f"{run}: no window files")
            continue
        places = {}
        for path in files:
            place = window_place(path, pitch_x, pitch_y)
            name = os.path.basename(path)
            if place is None:
                failures.append(f"{run}/{name}: no cell shape to place it by")
            elif not (0 <= place[0] < columns and 0 <= place[1] < rows):
                failures.append(f"{run}/{name}: outside the grid at {place}")
            elif place in places:
                failures.append(f"{run}: {name} and {places[place]} land on window {place}")
            else:
                places[place] = name
        new = set(places) - checked
        checked |= set(places)
        print(f"{run}: {len(files)} windows, {len(new)} not in the runs before, "
              f"{len(checked)} of {columns * rows} so far")

    missing = sorted(set((x, y) for x in range(columns) for y in range(rows)) - checked)
    if missing:
        shown = ", ".join(str(place) for place in missing[:20])
        failures.append(f"{len(missing)} windows unchecked: {shown}" + (" ..." if len(missing) > 20 else ""))
    for failure in failures:
        print(failure)
    print(f"windows checked: {len(checked)} of {columns * rows}")
    print("RESULT " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
