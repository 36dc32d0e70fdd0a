#!/usr/bin/env python3
"""Cell counts of gate netlists"""

import argparse
import gzip
import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
AREA = re.compile(r'^\s*area\s*:\s*([0-9.eE+-]+)')
FLIP_FLOP = re.compile(r'^\s*ff\s*\(')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(')
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
VT_SUFFIX = {"_SL": "slvt", "_L": "lvt", "_R": "rvt"}


def read_liberty(paths):
    """Area and flip-flop flag of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        with opener(path, "rt", errors="replace") as stream:
            for line in stream:
                found = CELL.match(line)
                if found:
                    name = found.group(1)
                    cells.setdefault(name, {"area": 0.0, "flip_flop": False, "macro": path})
                    continue
                if name is None:
                    continue
                found = AREA.match(line)
                if found and not cells[name]["area"]:
                    cells[name]["area"] = float(found.group(1))
                elif FLIP_FLOP.match(line):
                    cells[name]["flip_flop"] = True
    return cells


def instances(path, top):
    """Master names of the instances in the top module of a flat netlist."""
    masters = []
    inside = False
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["module"]:
                inside = re.match(r"module\s+\\?([\w$]+)", line.strip()).group(1) == top
                continue
            if words[:1] == ["endmodule"]:
                inside = False
                continue
            if not inside:
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                masters.append(found.group(1))
    return masters


def count(path, top, library, macros):
    """Cells, area, flip-flops, Vt shares, macros and blocks of one netlist."""
    figures = {"cells": 0, "area": 0.0, "flip_flops": 0, "macros": 0, "macro_area": 0.0,
               "lvt": 0, "rvt": 0, "slvt": 0, "other": {}}
    for master in instances(path, top):
        cell = library.get(master)
        if cell is None:
            figures["other"][master] = figures["other"].get(master, 0) + 1
            continue
        if master in macros:
            figures["macros"] += 1
            figures["macro_area"] += cell["area"]
            continue
        figures["cells"] += 1
        figures["area"] += cell["area"]
        figures["flip_flops"] += cell["flip_flop"]
        for suffix, flavour in VT_SUFFIX.items():
            if master.endswith(suffix):
                figures[flavour] += 1
                break
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="macro Liberty files")
    parser.add_argument("--level", action="append", required=True, help="NAME:TOP:NETLIST:TARGET, once a level")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    macro_library = read_liberty(arguments.macro_liberty)
    library.update(macro_library)

    # Print one row a level
    header = f"{'level':<20} {'cells':>7} {'target':>7} {'of target':>9} {'area um2':>10} {'flip-flops':>10} " \
             f"{'LVT %':>6} {'RVT %':>6} {'SLVT %':>6} {'macros':>6} {'macro um2':>10}"
    print(header)
    failed = False
    for entry in arguments.level:
        try:
            name, top, path, target = entry.split(":")
            figures = count(path, top, library, set(macro_library))
        except (ValueError, OSError) as error:
            print(f"{entry}: {error}", file=sys.stderr)
            failed = True
            continue
        if not figures["cells"]:
            print(f"{name}: no library cell found in {path}", file=sys.stderr)
            failed = True
            continue
        share = {flavour: 100.0 * figures[flavour] / figures["cells"] for flavour in ("lvt", "rvt", "slvt")}
        print(f"{name:<20} {figures['cells']:>7} {int(target):>7} {figures['cells'] / int(target):>9.2f} "
              f"{figures['area']:>10.1f} {figures['flip_flops']:>10} {share['lvt']:>6.1f} {share['rvt']:>6.1f} "
              f"{share['slvt']:>6.1f} {figures['macros']:>6} {figures['macro_area']:>10.1f}")
        for master, number in sorted(figures["other"].items()):
            print(f"{'':<20} {number} instances of {master}, which no Liberty file holds")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
