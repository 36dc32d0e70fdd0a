#!/usr/bin/env python3
"""Count the DRC windows that sign-off runs and their further draws covered, by each window's extent.

Each run's drc folder holds one GDS a window, which keeps every shape that touches the window. A
window is known by its layers' extents, which the same window drawn again repeats and another
window does not, so a window drawn twice counts once. Prints the windows of each folder and the
union.
"""

import argparse
import pathlib
import sys

import klayout.db as kdb


def windows(folder):
    """Return the set of window extents (in database units) in a drc folder."""
    found = set()
    files = sorted(pathlib.Path(folder).glob("window*.gds"))
    if not files:
        raise RuntimeError(f"no window GDS in {folder}")
    for path in files:
        layout = kdb.Layout()
        layout.read(str(path))
        tops = layout.top_cells()
        if len(tops) != 1:
            raise RuntimeError(f"{path} has {len(tops)} top cells")
        extents = []
        for layer in layout.layer_indexes():
            box = tops[0].bbox_per_layer(layer)
            if not box.empty():
                extents.append((str(layout.get_info(layer)), box.left, box.bottom, box.right, box.top))
        if not extents:
            raise RuntimeError(f"{path} holds no shape")
        found.add(tuple(sorted(extents)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs of one level")
    arguments = parser.parse_args()
    union = set()
    try:
        for folder in arguments.folders:
            found = windows(folder)
            print(f"{folder}: {len(found)} windows, {len(found - union)} not seen before")
            union |= found
    except (RuntimeError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"covered: {len(union)} windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
