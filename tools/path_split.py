#!/usr/bin/env python3
"""Splits the last critical path of each clock in a nextpnr log into LUT levels, logic and routing."""
import argparse
import re
import sys

HEADER = re.compile(r"^Info: Critical path report for clock '(?:\$glbnet\$)?([\w\.\[\]]+)' \(posedge -> posedge\):")
STEP = re.compile(r"^Info:\s+(clk-to-q|routing|logic|setup)\s+([\d.]+)\s+([\d.]+)\s+(Source|Net)\s+(\S+)")
TOTAL = re.compile(r"^Info: ([\d.]+) ns logic, ([\d.]+) ns routing")


def parse(lines):
    paths = {}
    clock = None
    path = None
    for line in lines:
        match = HEADER.match(line)
        if match:
            clock = match.group(1)
            path = dict(levels=0, start=None, end=None, clock_to_q=0.0, hops=[])
            continue
        if path is None:
            continue
        match = STEP.match(line)
        if match:
            kind, delay, name = match.group(1), float(match.group(2)), match.group(5)
            if kind == "clk-to-q":
                path["start"] = name
                path["clock_to_q"] = delay
            elif kind == "logic":
                path["levels"] += 1
            elif kind == "routing":
                path["hops"].append(delay)
            elif kind == "setup":
                path["end"] = name
            continue
        match = TOTAL.match(line)
        if match:
            path["logic"] = float(match.group(1))
            path["routing"] = float(match.group(2))
            if path["start"] is None or path["end"] is None:
                raise ValueError("critical path of %s has no start or end" % clock)
            # A later report of the same clock replaces an earlier one, so the
            # routed report wins over the placer's estimate.
            paths[clock] = path
            clock = None
            path = None
    if path is not None:
        raise ValueError("critical path of %s is cut off" % clock)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--clock", action="append", required=True)
    args = parser.parse_args()
    try:
        with open(args.log) as handle:
            paths = parse(handle)
    except (OSError, ValueError) as error:
        print("FAIL: %s" % error)
        return 1
    status = 0
    for clock in args.clock:
        path = paths.get(clock)
        if path is None:
            print("FAIL: no critical path for %s in %s" % (clock, args.log))
            status = 1
            continue
        total = path["logic"] + path["routing"]
        print("%s levels %d logic %.2f ns routing %.2f ns (%.0f%% routing) longest hop %.2f ns" %
              (clock, path["levels"], path["logic"], path["routing"],
               100.0 * path["routing"] / total if total else 0.0, max(path["hops"] or [0.0])))
        print("  from %s" % path["start"])
        print("  to   %s" % path["end"])
    return status


if __name__ == "__main__":
    sys.exit(main())
