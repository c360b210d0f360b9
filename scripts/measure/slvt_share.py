#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slvt_share.py
# SLVT share of the cells of each level
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\(", re.S)
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class NetlistError(Exception):
    pass


def read_modules(path):
    """Instance masters by module, with every statement accounted for."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        statements = body.split(";")
        masters = Counter()
        for number, statement in enumerate(statements[1:], start=2):
            statement = statement.strip()
            if not statement or statement.split()[0] in KEYWORDS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f"{path}: module {name}, statement {number} not parsed: {statement[:60]}")
            masters[instance.group(1)] += 1
        modules[name] = masters
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def flavour_counts(masters, boxes):
    """Cells by flavour; fillers and the named boxes are left out."""
    counts = Counter()
    for master, count in masters.items():
        if master in boxes or master.startswith("FILLER"):
            continue
        cell = CELL.match(master)
        if not cell:
            raise NetlistError(f"cell {master} is neither a kit cell nor a known box")
        counts[FLAVOURS[cell.group(1)]] += count
    return counts


def slvt_limit(path):
    match = re.search(r"^\s*set\s+slvt_max_pct\s+([\d.]+)", Path(path).read_text(), re.M)
    if not match:
        raise NetlistError(f"{path} sets no slvt_max_pct")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pchan", required=True, help="netlist of hci_pchan")
    parser.add_argument("--tile", help="netlist of hci_tile")
    parser.add_argument("--vt", default="flow/common/vt.tcl")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    failures = 0
    rows = []
    limit = None
    try:
        limit = slvt_limit(arguments.vt)
        pchan = read_modules(arguments.pchan)
        if "hci_pchan" not in pchan:
            raise NetlistError(f"{arguments.pchan} has no module hci_pchan")
        rows.append(("hci_pchan", arguments.pchan, flavour_counts(pchan["hci_pchan"], set())))
    except (OSError, NetlistError) as error:
        lines.append(f"FAIL {error}")
        failures += 1

    # The tile's own cells leave out the partitions and the log macros
    if arguments.tile and rows:
        try:
            tile = read_modules(arguments.tile)
            if "hci_tile" not in tile:
                raise NetlistError(f"{arguments.tile} has no module hci_tile")
            own = flavour_counts(tile["hci_tile"], {"hci_pchan", "fakeregfile_64x64"})
            copies = tile["hci_tile"]["hci_pchan"]
            if copies != 8:
                raise NetlistError(f"{arguments.tile} holds {copies} copies of hci_pchan, 8 expected")
            flat = own.copy()
            for flavour, count in rows[0][2].items():
                flat[flavour] += copies * count
            rows.append(("hci_tile (own cells)", arguments.tile, own))
            rows.append(("hci_tile (flat)", "top and 8 partitions", flat))
        except (OSError, NetlistError) as error:
            lines.append(f"FAIL {error}")
            failures += 1

    lines.insert(0, "SLVT share of cells, fillers left out, taps and ties counted")
    if rows:
        lines.insert(1, f"Limit: {limit:.1f}% of the cells of each level")
        lines.append("")
        lines.append(f"{'Level':<22} {'Cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'Share':>8}  Result")
    for label, source, counts in rows:
        total = sum(counts.values())
        if total == 0:
            lines.append(f"{label:<22} no cells in {source}  FAIL")
            failures += 1
            continue
        share = 100.0 * counts["SLVT"] / total
        result = "pass"
        if share > limit:
            result = "FAIL"
            failures += 1
        lines.append(f"{label:<22} {total:>8} {counts['LVT']:>8} {counts['RVT']:>8} "
                     f"{counts['SLVT']:>8} {share:>7.1f}%  {result}")
    if rows:
        lines.append("")
        for label, source, _ in rows[:2]:
            lines.append(f"{label}: {source}")
    lines.append("")
    lines.append(f"RESULT FAIL ({failures} failed)" if failures else "RESULT PASS")

    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
