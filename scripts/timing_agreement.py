#!/usr/bin/env python3
"""The flow's routed setup or hold slack of each endpoint against sign-off's, and for hold the margin it gives."""

import argparse
import math
import statistics
import sys


def read_flow(path):
    """Endpoint: (kind, slack in ps) from scripts/timing_endpoints.tcl."""
    found = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in ("register", "port", "block"):
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            found[fields[0]] = (fields[1], float(fields[2]))
    if not found:
        raise ValueError(f"{path}: no endpoint")
    return found


def read_signoff(path, side):
    """Endpoint: worst slack in ps on one side (min for hold, max for setup), from the slack rows of
    sign-off's timing table."""
    found = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 2 or fields[1] != side:
                continue
            if len(fields) < 6:
                raise ValueError(f"{path}:{number}: unparsed slack line: {line.rstrip()}")
            slack = float(fields[4]) * 1000.0
            found[fields[5]] = min(found.get(fields[5], math.inf), slack)
    if not found:
        raise ValueError(f"{path}: no {side} slack line")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="level and revision")
    parser.add_argument("--check", required=True, choices=("setup", "hold"), help="the side compared")
    parser.add_argument("--flow", required=True, help="report of scripts/timing_endpoints.tcl")
    parser.add_argument("--signoff", required=True,
                        help="sign-off's sta.tsv of the functional mode, at SS for setup and FF for hold")
    parser.add_argument("--bar", type=float, help="hold kept at FF in sign-off, ps (hold only)")
    parser.add_argument("--below", type=float, default=20.0, help="endpoints under this flow slack, ps")
    arguments = parser.parse_args()
    if (arguments.check == "hold") != (arguments.bar is not None):
        parser.error("--bar goes with --check hold, and only with it")
    label = f"{arguments.check} agreement of {arguments.name}"
    try:
        flow = read_flow(arguments.flow)
        signoff = read_signoff(arguments.signoff, "min" if arguments.check == "hold" else "max")
    except (OSError, ValueError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    # Pair the endpoints that the flow reads near the worst
    groups = {}
    missing = []
    for name, (kind, slack) in flow.items():
        if slack >= arguments.below:
            continue
        if name not in signoff:
            missing.append(name)
            continue
        groups.setdefault(kind, []).append((slack - signoff[name], name, slack, signoff[name]))
    if missing:
        print(f"FAIL {label}: {len(missing)} endpoints without a sign-off slack, "
              f"such as {missing[0]}")
        return 1
    if not groups:
        print(f"FAIL {label}: no endpoint under {arguments.below} ps")
        return 1

    # The flow less sign-off, by kind of endpoint, and the margin that covers the worst
    worst = max(difference for rows in groups.values() for difference, *_ in rows)
    for kind in ("register", "port", "block"):
        rows = sorted(groups.get(kind, []))
        if not rows:
            continue
        difference, name, flow_slack, signoff_slack = rows[-1]
        print(f"{arguments.name:8} {kind:8} {len(rows):5} endpoints, flow less sign-off median "
              f"{statistics.median(row[0] for row in rows):+.2f} ps, at most {difference:+.2f} ps "
              f"({name}: flow {flow_slack:.2f}, sign-off {signoff_slack:.2f})")
        if arguments.check == "setup":
            difference, name, flow_slack, signoff_slack = rows[0]
            print(f"{arguments.name:8} {kind:8} {'':5}            at least {difference:+.2f} ps "
                  f"({name}: flow {flow_slack:.2f}, sign-off {signoff_slack:.2f})")
    if arguments.check == "setup":
        print(f"{arguments.name:8} setup: flow less sign-off at most {worst:+.2f} ps, "
              f"at least {min(difference for rows in groups.values() for difference, *_ in rows):+.2f} ps")
        return 0
    margin = math.ceil(arguments.bar + max(worst, 0.0) - 1e-9)
    print(f"{arguments.name:8} margin: bar {arguments.bar} ps and {worst:.2f} ps of agreement make {margin} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
