#!/usr/bin/env python3
"""Cell count, threshold and utilization check"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from count_cells import VT_SUFFIX  # noqa: E402
from liberty_models import read_liberty  # noqa: E402
from verdict import Verdict  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")


def read_lef(paths):
    """Size and class of every macro and site in the LEF files."""
    masters = {}
    sites = {}
    name = None
    table = None
    for path in paths:
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if len(words) == 2 and (words[0] == "MACRO" or words[0] == "SITE" and name is None):
                    name = words[1]
                    table = masters if words[0] == "MACRO" else sites
                    table[name] = {"class": "", "size": None}
                elif name and words[:1] == ["CLASS"] and not table[name]["class"]:
                    table[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    table[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    return masters, sites


def read_def(path, sites):
    """Component masters and the rows' extent of one DEF."""
    masters = []
    units = None
    box = None
    inside = False
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("UNITS"):
                units = int(UNITS.match(line).group(1))
            elif line.startswith("ROW"):
                found = ROW.match(line)
                site, x, y, columns, rows, step_x, step_y = found.groups()
                if site not in sites or sites[site]["size"] is None:
                    raise ValueError(f"{path}: no size for site {site}")
                width, height = sites[site]["size"]
                x, y = int(x), int(y)
                right = x + max(int(columns) * int(step_x), round(width * units))
                top = y + max(int(rows) * int(step_y), round(height * units))
                box = [x, y, right, top] if box is None else \
                    [min(box[0], x), min(box[1], y), max(box[2], right), max(box[3], top)]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                found = COMPONENT.match(line)
                if found:
                    masters.append(found.group(2))
    if units is None or box is None or not masters:
        raise ValueError(f"{path}: no units, rows or components")
    area = (box[2] - box[0]) * (box[3] - box[1]) / units / units
    return masters, area


def census(masters, cells, macros, block, lef):
    """Cells, thresholds, macros, blocks and placed area of one level."""
    figures = {"cells": 0, "slvt": 0, "lvt": 0, "rvt": 0, "macros": 0, "blocks": 0, "physical": 0,
               "area": 0.0, "unknown": {}}
    for master in masters:
        size = lef.get(master, {}).get("size")
        if master == block:
            figures["blocks"] += 1
            continue
        if master in macros:
            figures["macros"] += 1
        elif master in cells:
            figures["cells"] += 1
            for suffix, flavour in VT_SUFFIX.items():
                if master.endswith(suffix):
                    figures[flavour] += 1
                    break
        elif master in lef and lef[master]["class"].startswith("CORE"):
            figures["physical"] += 1
            # Fillers and decaps only fill gaps, so they count as free space
            if lef[master]["class"] == "CORE SPACER":
                continue
        else:
            figures["unknown"][master] = figures["unknown"].get(master, 0) + 1
            continue
        if size is None:
            figures["unknown"][master] = figures["unknown"].get(master, 0) + 1
            continue
        figures["area"] += size[0] * size[1]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files")
    parser.add_argument("--macro-liberty", nargs="+", required=True, help="SRAM Liberty files")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--slice", required=True, help="slice DEF")
    parser.add_argument("--top", required=True, help="top DEF")
    parser.add_argument("--block", default="cls_slice", help="the slice's master name in the top")
    parser.add_argument("--slices", type=int, default=6)
    parser.add_argument("--estimates", type=int, nargs=3, required=True, metavar=("SLICE", "TOP", "TOTAL"))
    parser.add_argument("--tolerance", type=float, required=True, help="percent around each estimate")
    parser.add_argument("--srams", type=int, required=True, help="SRAMs in the whole design")
    parser.add_argument("--slvt-max", type=float, required=True, help="percent of cells")
    parser.add_argument("--utilization", type=float, nargs=2, required=True, metavar=("TARGET", "BAND"),
                        help="slice utilization and the band around it, in percent")
    arguments = parser.parse_args()

    verdict = Verdict()
    item = verdict.item

    def near(value, estimate):
        return abs(value - estimate) <= estimate * arguments.tolerance / 100

    # Read the libraries and both levels
    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        macros = {}
        for path in arguments.macro_liberty:
            read_liberty(path, macros)
        lef, sites = read_lef(arguments.lef)
        levels = {}
        for name, path in (("slice", arguments.slice), ("top", arguments.top)):
            print(f"cells: reading {path}")
            masters, core = read_def(path, sites)
            levels[name] = census(masters, set(cells), set(macros), arguments.block, lef)
            levels[name]["core"] = core
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL cell check could not run: {error}")
        return 1
    for name, figures in levels.items():
        for master, count in sorted(figures["unknown"].items()):
            item(False, f"{name}: {count} instances of {master}, which no Liberty or LEF file describes")

    # Compare each level and the whole design with the estimates
    slice_figures = levels["slice"]
    top_figures = levels["top"]
    slice_estimate, top_estimate, total_estimate = arguments.estimates
    for name, figures, estimate in (("slice", slice_figures, slice_estimate), ("top", top_figures, top_estimate)):
        item(near(figures["cells"], estimate),
             f"{name} cells: {figures['cells']}, {figures['cells'] / estimate:.2f} of the plan's {estimate} "
             f"(within {arguments.tolerance:.0f}%), {figures['physical']} taps and fillers besides")
    item(top_figures["blocks"] == arguments.slices, f"slices placed in the top: {top_figures['blocks']} "
                                                    f"({arguments.slices})")
    total = top_figures["cells"] + arguments.slices * slice_figures["cells"]
    item(near(total, total_estimate), f"design cells: {total}, {total / total_estimate:.2f} of the plan's "
                                      f"{total_estimate} (within {arguments.tolerance:.0f}%)")
    srams = top_figures["macros"] + arguments.slices * slice_figures["macros"]
    item(srams == arguments.srams, f"design SRAMs: {srams} ({arguments.srams})")

    # Check the SLVT share of each level and of the whole design
    for name, figures in (("slice", slice_figures), ("top", top_figures)):
        share = 100.0 * figures["slvt"] / max(figures["cells"], 1)
        item(figures["cells"] > 0 and share <= arguments.slvt_max,
             f"{name} SLVT share: {share:.1f}% of cells (at most {arguments.slvt_max:.0f}%), "
             f"LVT {100.0 * figures['lvt'] / max(figures['cells'], 1):.1f}%, "
             f"RVT {100.0 * figures['rvt'] / max(figures['cells'], 1):.1f}%")
    slvt = top_figures["slvt"] + arguments.slices * slice_figures["slvt"]
    item(100.0 * slvt / max(total, 1) <= arguments.slvt_max,
         f"design SLVT share: {100.0 * slvt / max(total, 1):.1f}% of cells (at most {arguments.slvt_max:.0f}%)")

    # Check the slice's utilization: cells, taps and macros over the core
    target, band = arguments.utilization
    utilization = 100.0 * slice_figures["area"] / slice_figures["core"]
    item(abs(utilization - target) <= band,
         f"slice utilization: {utilization:.1f}% of {slice_figures['core']:.0f} um2 ({target:.0f}% within "
         f"{band:.0f} points)")

    print(f"Cell check: {'FAIL' if verdict.failures else 'PASS'}, {total} cells and {srams} SRAMs in the design, "
          f"{verdict.failures} items failed")
    return 1 if verdict.failures else 0


if __name__ == "__main__":
    sys.exit(main())
