#!/usr/bin/env python3
"""Size of each unit as placed and routed"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_cells import read_def, read_lef  # noqa: E402
from count_cells import read_liberty as read_areas  # noqa: E402
from liberty_models import read_liberty  # noqa: E402

HEADER = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
SYNTHESIZED = re.compile(r"^_\d+_$")
TIE = re.compile(r"^TIE(HI|LO)")

# Cells that layout added, by instance name
LAYOUT_KINDS = (
    ("clock tree", re.compile(r"^(clkbuf_|slice_clock_|register_clock_delay_|port_register_delay_)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|remap|max_length|split|wire)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("scan port buffers", re.compile(r"^scan_(in|out)_buffer_\d+$")),
)
LAYOUT_ORDER = [kind for kind, _ in LAYOUT_KINDS] + ["tie cells", "registers outside the units"]
SHARED = "logic feeding several units"
PORTS = "logic feeding ports only"

# Buffers that repair and hold fixing put into synthesized nets are looked through
TRANSPARENT = {None, "repair buffers", "hold buffers"}


def read_libraries(liberty, macro_liberty):
    """Cell areas, SRAM names and pin directions of the Liberty files."""
    areas = read_areas(liberty)
    macros = set(read_areas(macro_liberty))
    cells = {}
    for path in liberty + macro_liberty:
        read_liberty(path, cells)
    directions = {name: {pin: values.get("direction") for pin, values in cell.pins.items()}
                  for name, cell in cells.items()}
    return areas, macros, directions


def read_netlist(path):
    """Master and pin connections of every instance of a flat netlist."""
    instances = {}
    name = None
    with open(path, errors="replace") as stream:
        for line in stream:
            if name is None:
                found = HEADER.match(line)
                if not found or found.group(1) in KEYWORDS:
                    continue
                master, name = found.groups()
                name = name.lstrip("\\")
                instances[name] = {"master": master, "pins": {}}
                line = line[found.end():]
            for pin, net in PIN.findall(line):
                instances[name]["pins"][pin] = net.strip()
            if ";" in line:
                name = None
    if not instances:
        raise ValueError(f"{path}: no instances")
    return instances


def classify(name, master, block):
    """Unit or layout kind of one instance by its name, None for synthesized logic."""
    if master == block:
        return "blocks"
    if TIE.match(master):
        return "tie cells"
    if "." in name:
        return name.split(".")[0]
    for kind, pattern in LAYOUT_KINDS:
        if pattern.match(name):
            return kind
    if SYNTHESIZED.match(name):
        return None
    return "registers outside the units"


def attribute(instances, directions, block):
    """Unit or kind of every instance, synthesized logic with the units that its outputs reach."""
    owner = {name: classify(name, cell["master"], block) for name, cell in instances.items()}
    outputs = {}
    loads = {}
    for name, cell in instances.items():
        pins = directions.get(cell["master"], {})
        outputs[name] = [net for pin, net in cell["pins"].items() if pins.get(pin) == "output"]
        for pin, net in cell["pins"].items():
            if pins.get(pin) != "output":
                loads.setdefault(net, []).append(name)
    reached = {}

    def units_fed(name):
        if name not in reached:
            reached[name] = set()
            units = set()
            for net in outputs[name]:
                for load in loads.get(net, []):
                    if owner[load] in TRANSPARENT:
                        units |= units_fed(load)
                    elif owner[load].startswith("u_"):
                        units.add(owner[load])
            reached[name] = units
        return reached[name]

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 4 * len(instances)))
    for name in instances:
        if owner[name] is None:
            units = units_fed(name)
            owner[name] = min(units) if len(units) == 1 else SHARED if units else PORTS
    return owner


def census(path, areas, macros, directions, lef, block):
    """Cells, flip-flops, area and macros of each unit or kind in one netlist."""
    print(f"size: reading {path}")
    instances = read_netlist(path)
    owner = attribute(instances, directions, block)
    rows = {}
    for name, cell in instances.items():
        master = cell["master"]
        if lef.get(master, {}).get("class") == "CORE WELLTAP":
            continue
        row = rows.setdefault(owner[name], {"cells": 0, "flip_flops": 0, "area": 0.0, "macros": 0})
        if master == block or master in macros:
            row["macros"] += 1
        elif master in areas:
            row["cells"] += 1
            row["flip_flops"] += areas[master]["flip_flop"]
            row["area"] += areas[master]["area"]
        else:
            raise ValueError(f"{path}: no Liberty cell {master}")
    return rows


def physical(path, lef, sites):
    """Tap and fill cells of a DEF, by the LEF class of their masters."""
    print(f"size: reading {path}")
    masters, _ = read_def(path, sites)
    counts = {"tap cells": 0, "fill cells": 0}
    for master in masters:
        kind = lef.get(master, {}).get("class", "")
        if kind == "CORE WELLTAP":
            counts["tap cells"] += 1
        elif kind == "CORE SPACER":
            counts["fill cells"] += 1
    return counts


def rst_table(columns, rows):
    """A simple RST table, text left and figures right."""
    text = [[str(value) for value in row] for row in [columns] + rows]
    widths = [max(len(row[index]) for row in text) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(text):
        cells = [value.ljust(width) if index == 0 or number == 0 else value.rjust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def level_table(placed, routed, taps_placed, physical_routed):
    """Rows of one level: units, layout kinds, total, and the physical cells apart."""
    units = sorted(name for name in set(placed) | set(routed) if name.startswith("u_") and name != PORTS)
    kinds = [name for name in [SHARED, PORTS] + LAYOUT_ORDER if name in placed or name in routed]
    rows = []
    empty = {"cells": 0, "flip_flops": 0, "area": 0.0, "macros": 0}
    for name in units + kinds:
        before = placed.get(name, empty)
        after = routed.get(name, empty)
        label = f"``{name}``" if name in units else name
        rows.append([label, f"{before['cells']:,}", f"{after['cells']:,}", f"{after['flip_flops']:,}",
                     f"{after['area']:,.1f}", after["macros"] or ""])
    total = {key: sum(row[key] for name, row in routed.items() if name != "blocks")
             for key in ("flip_flops", "area", "macros")}
    cells_placed = sum(row["cells"] for row in placed.values())
    cells_routed = sum(row["cells"] for row in routed.values())
    rows.append(["total", f"{cells_placed:,}", f"{cells_routed:,}", f"{total['flip_flops']:,}",
                 f"{total['area']:,.1f}", total["macros"]])
    rows.append(["tap cells, apart", f"{taps_placed:,}", f"{physical_routed['tap cells']:,}", "", "", ""])
    rows.append(["fill cells, apart", "0", f"{physical_routed['fill cells']:,}", "", "", ""])
    return rows, {"placed": cells_placed, "routed": cells_routed, "macros": total["macros"]}


HOLD_CLASS_ROW = re.compile(r"^(\S.*?)\s{2,}(\d+)\s+\d+\s+\d+\s")
HOLD_LAYOUTS = ("slice A", "slice B", "top A", "top B")


def read_hold_classes(path):
    """Buffers by class from a report of make hold-classes, the total last."""
    counts = {}
    in_table = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("class "):
                in_table = True
                continue
            if not in_table or not line.strip():
                continue
            if line.startswith("total"):
                counts["total"] = int(line.split()[1])
                break
            found = HOLD_CLASS_ROW.match(line)
            if not found:
                raise ValueError(f"{path}: unparsed line in the class table: {line.rstrip()}")
            counts[found.group(1)] = int(found.group(2))
    if "total" not in counts:
        raise ValueError(f"{path}: no class table with a total")
    if sum(value for name, value in counts.items() if name != "total") != counts["total"]:
        raise ValueError(f"{path}: the classes do not add up to the total")
    return counts


def read_hold_before(path):
    """Buffers by class and layout of the earlier release: rows of class, then one count a layout."""
    counts = {layout: {} for layout in HOLD_LAYOUTS}
    with open(path) as stream:
        lines = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    header = lines[0].split(",")
    if header[1:] != list(HOLD_LAYOUTS):
        raise ValueError(f"{path}: the columns must be class, {', '.join(HOLD_LAYOUTS)}")
    for line in lines[1:]:
        fields = line.split(",")
        for layout, value in zip(HOLD_LAYOUTS, fields[1:]):
            counts[layout][fields[0]] = int(value)
    return counts


def hold_table(before, after):
    """Rows of hold buffers by class, each layout before and after."""
    classes = []
    for counts in list(before.values()) + list(after.values()):
        classes += [name for name in counts if name not in classes and name != "total"]
    rows = []
    for name in classes + ["total"]:
        row = [name]
        for layout in HOLD_LAYOUTS:
            row += [f"{before[layout].get(name, 0):,}", f"{after[layout].get(name, 0):,}"]
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files")
    parser.add_argument("--macro-liberty", nargs="+", required=True, help="SRAM Liberty files")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--slice", nargs=3, required=True, metavar=("PLACED", "ROUTED", "DEF"),
                        help="the slice's placed and routed netlists and routed DEF")
    parser.add_argument("--top", nargs=3, required=True, metavar=("PLACED", "ROUTED", "DEF"))
    parser.add_argument("--block", default="cls_slice", help="the slice's master name in the top")
    parser.add_argument("--slices", type=int, default=6)
    parser.add_argument("--hold-classes", nargs=4, metavar=("SLICE_A", "SLICE_B", "TOP_A", "TOP_B"),
                        help="reports of make hold-classes of both levels and revisions")
    parser.add_argument("--hold-before", help="the earlier release's hold buffers by class, as CSV")
    parser.add_argument("--hold-release", default="before", help="the earlier release's name")
    parser.add_argument("--hold-now", default="now", help="this build's name")
    parser.add_argument("--target", default="make size-table")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    # Read the libraries
    try:
        areas, macros, directions = read_libraries(arguments.liberty, arguments.macro_liberty)
        lef, sites = read_lef(arguments.lef)

        # Count both levels as placed and as routed
        levels = {}
        for name, (placed, routed, layout) in (("slice", arguments.slice), ("top", arguments.top)):
            rows = [census(path, areas, macros, directions, lef, arguments.block) for path in (placed, routed)]
            taps = sum(1 for master in read_netlist(placed).values()
                       if lef.get(master["master"], {}).get("class") == "CORE WELLTAP")
            levels[name] = level_table(*rows, taps, physical(layout, lef, sites))
        hold = None
        if arguments.hold_classes:
            if not arguments.hold_before:
                raise ValueError("--hold-classes needs --hold-before")
            after = {layout: read_hold_classes(path) for layout, path in zip(HOLD_LAYOUTS, arguments.hold_classes)}
            hold = hold_table(read_hold_before(arguments.hold_before), after)
    except (OSError, ValueError) as error:
        print(f"FAIL size table could not be written: {error}")
        return 1

    # Write the tables
    columns = ["unit or kind", "cells placed", "cells routed", "flip-flops", "area um2, routed", "SRAMs"]
    lines = [f".. Generated by scripts/size_table.py ({arguments.target}) from the placed and routed netlists.", ""]
    for name, (rows, _) in levels.items():
        lines += [f".. table:: Cells of the {name} (``cls_{name}``)", ""]
        lines += ["   " + line if line else line for line in rst_table(columns, rows)] + [""]
    slice_total = levels["slice"][1]
    top_total = levels["top"][1]
    design = {key: arguments.slices * slice_total[key] + top_total[key] for key in slice_total}
    rows = [[f"{arguments.slices} slices and the top", f"{design['placed']:,}", f"{design['routed']:,}",
             design["macros"]]]
    lines += [".. table:: Cells of the classifier", ""]
    lines += ["   " + line for line in rst_table(["design", "cells placed", "cells routed", "SRAMs"], rows)]
    if hold:
        columns = ["class"] + [f"{layout}, {when}" for layout in HOLD_LAYOUTS
                               for when in (arguments.hold_release, arguments.hold_now)]
        lines += ["", ".. table:: Routed hold buffers by class, both revisions", ""]
        lines += ["   " + line for line in rst_table(columns, hold)]
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"size: slice {slice_total['placed']} cells placed, top {top_total['placed']}, design {design['placed']} "
          f"and {design['macros']} SRAMs, table in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
