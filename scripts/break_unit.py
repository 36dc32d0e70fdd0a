#!/usr/bin/env python3
"""Remove the cells of one unit from a placed DEF, for the cell check's own test"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from size_table import attribute, read_libraries, read_netlist  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
COUNT = re.compile(r"^COMPONENTS\s+(\d+)\s*;")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files")
    parser.add_argument("--macro-liberty", nargs="+", required=True, help="SRAM Liberty files")
    parser.add_argument("--netlist", required=True, help="the DEF's netlist")
    parser.add_argument("--unit", required=True, help="instance name of the unit")
    parser.add_argument("source", help="placed DEF")
    parser.add_argument("target", help="DEF without the unit's cells")
    arguments = parser.parse_args()

    # Find the unit's cells, its logic included; its SRAMs stay
    areas, macros, directions = read_libraries(arguments.liberty, arguments.macro_liberty)
    instances = read_netlist(arguments.netlist)
    owner = attribute(instances, directions, None)
    removed = {name for name, cell in instances.items()
               if owner[name] == arguments.unit and cell["master"] in areas and cell["master"] not in macros}
    if not removed:
        sys.exit(f"break_unit: no cell of {arguments.unit} in {arguments.netlist}")

    # Copy the DEF without them
    with open(arguments.source, errors="replace") as stream:
        lines = stream.readlines()
    kept = []
    dropped = 0
    inside = False
    for line in lines:
        if COUNT.match(line):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        found = COMPONENT.match(line) if inside else None
        if found and found.group(1).replace("\\", "") in removed:
            dropped += 1
            continue
        kept.append(line)
    if dropped != len(removed):
        sys.exit(f"break_unit: {dropped} of the {len(removed)} cells of {arguments.unit} found in {arguments.source}")
    kept = [COUNT.sub(lambda match: f"COMPONENTS {int(match.group(1)) - dropped} ;", line) for line in kept]
    with open(arguments.target, "w") as stream:
        stream.writelines(kept)
    print(f"break_unit: {dropped} cells of {arguments.unit} removed, {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
