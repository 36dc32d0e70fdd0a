#!/usr/bin/env python3
"""Turn the well taps of the narrowest row segment that holds a cell into fillers, for the tap check's own test."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # Read the rows and the placed components
    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        name, site, x, y, count, step = match.groups()
        rows.append((name, int(x), int(y), int(x) + int(count) * int(step)))
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    entries = re.findall(r"^\s*- .*?;\s*$", section.group(2), re.M | re.S)
    placed = []
    for entry in entries:
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            placed.append((entry, match.group(2), int(match.group(3)), int(match.group(4))))

    # Find the narrowest segment that holds a cell other than a tap
    def segment(x, y):
        for row in rows:
            if row[2] == y and row[1] <= x < row[3]:
                return row
        return None

    holding = {segment(x, y) for entry, master, x, y in placed if not master.startswith("TAPCELL")}
    holding.discard(None)
    if not holding:
        sys.exit("break_taps: no row segment holds a cell")
    narrowest = min(holding, key=lambda row: (row[3] - row[1], row[0]))

    # Turn that segment's taps into fillers of the same width, which keep their supply connections
    dropped = {entry for entry, master, x, y in placed if master.startswith("TAPCELL") and segment(x, y) == narrowest}
    if not dropped:
        sys.exit("break_taps: segment %s holds no tap to remove" % narrowest[0])
    body = section.group(2)
    for entry in dropped:
        body = body.replace(entry, re.sub(r"TAPCELL_ASAP7_75t_(\w)", r"FILLER_ASAP7_75t_\1", entry, count=1))
    text = text[:section.start(2)] + body + text[section.end(2):]
    open(target, "w").write(text)
    print("break_taps: replaced %d taps from %s (%.3f um wide)" % (len(dropped), narrowest[0], (narrowest[3] - narrowest[1]) / 1000))


if __name__ == "__main__":
    main()
