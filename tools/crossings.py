#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

COLUMNS = ["cell", "sink", "source", "from", "to", "kind", "synchronizer", "bound", "status", "reason"]
KINDS = {"data", "enable", "reset", "ram"}
STATUSES = {"required", "pending"}


class CrossingError(Exception):
    pass


def pattern(text):
    # Only * is a wildcard, because register names carry [] and dots.
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def read_list(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    header = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                raise CrossingError(f"{path}:{number}: header is not {' '.join(COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            raise CrossingError(f"{path}:{number}: {len(fields)} columns, {len(COLUMNS)} expected")
        row = dict(zip(COLUMNS, fields))
        if row["kind"] not in KINDS:
            raise CrossingError(f"{path}:{number}: kind {row['kind']} is not one of {sorted(KINDS)}")
        if row["status"] not in STATUSES:
            raise CrossingError(f"{path}:{number}: status {row['status']} is not one of {sorted(STATUSES)}")
        bound = row["bound"]
        if row["kind"] == "ram":
            if bound != "-":
                raise CrossingError(f"{path}:{number}: a ram row has no delay bound, give -")
        elif not re.fullmatch(r"\d+(\.\d+)?(T)?", bound):
            raise CrossingError(f"{path}:{number}: bound {bound} is neither ns nor a multiple of the period (2T)")
        row["line"] = number
        row["matchers"] = {key: pattern(row[key]) for key in ("sink", "source", "from", "to")}
        rows.append(row)
    if header is None:
        raise CrossingError(f"{path}: no header line")
    if not rows:
        raise CrossingError(f"{path}: no crossing rows")
    return rows


def read_paths(path):
    data = json.loads(Path(path).read_text())
    if "error" in data:
        raise CrossingError(f"{path}: extraction failed: {data['error']}")
    if "crossings" not in data:
        raise CrossingError(f"{path}: no crossings section")
    for item in data["crossings"]:
        for key in ("source", "sink", "from", "to", "kind", "delay_ns"):
            if key not in item:
                raise CrossingError(f"{path}: a crossing has no {key}")
    return data


def bound_ns(row, periods):
    bound = row["bound"]
    if bound == "-":
        return None
    if not bound.endswith("T"):
        return float(bound)
    if row["to"] not in periods:
        raise CrossingError(f"line {row['line']}: bound {bound} needs the period of {row['to']}, "
                            f"give --clock {row['to']}=MHz")
    return float(bound[:-1]) * periods[row["to"]]


def clock_pairs(found):
    short = lambda name: name.replace("clk_", "")
    targets = {}
    for item in found:
        targets.setdefault(short(item["from"]), set()).add(short(item["to"]))
    return " ".join(f"{source}->{'/'.join(sorted(sinks))}" for source, sinks in sorted(targets.items()))


def check(paths_file, list_file, clocks):
    periods = {name: 1000.0 / mhz for name, mhz in clocks.items()}
    rows = read_list(list_file)
    data = read_paths(paths_file)

    for row in rows:
        row["paths"] = []
    # Rows are tried in file order and the first match takes the crossing,
    # so a narrow row must come before a wide one.
    unlisted = []
    for item in data["crossings"]:
        for row in rows:
            matchers = row["matchers"]
            if (row["kind"] == item["kind"] and matchers["sink"].match(item["sink"])
                    and matchers["source"].match(item["source"])
                    and matchers["from"].match(item["from"]) and matchers["to"].match(item["to"])):
                row["paths"].append(item)
                break
        else:
            unlisted.append(item)

    lines = []
    failures = []
    for row in rows:
        found = row["paths"]
        delays = [item["delay_ns"] for item in found if item["delay_ns"] is not None]
        worst = max(delays) if delays else None
        over = []
        for item in found:
            if item["delay_ns"] is None:
                continue
            # A row for several destinations bounds each path by its own clock.
            limit = bound_ns(dict(row, to=item["to"]), periods)
            if item["delay_ns"] > limit:
                over.append((item, limit))
        if not found:
            verdict = "PENDING" if row["status"] == "pending" else "FAIL"
        else:
            verdict = "FAIL" if over else "PASS"
        largest = "-" if worst is None else f"{worst:.2f}"
        lines.append(f"  {row['cell']:<30} {row['kind']:<6} {len(found):5d} {largest:>7} {row['bound']:>5}  "
                     f"{verdict:<7}  {clock_pairs(found) or row['from'] + '->' + row['to']}")
        if not found and row["status"] == "required":
            failures.append(f"stale row {row['cell']} (line {row['line']}): no routed crossing matches it")
        for item, limit in over[:3]:
            failures.append(f"{row['cell']}: {item['source']} -> {item['sink']} {item['delay_ns']:.2f} ns "
                            f"over its bound of {limit:.2f} ns")
        if len(over) > 3:
            failures.append(f"{row['cell']}: {len(over) - 3} more paths over the bound")
    for item in unlisted[:20]:
        delay = "" if item["delay_ns"] is None else f" {item['delay_ns']:.2f} ns"
        failures.append(f"unlisted crossing {item['kind']} {item['source']} ({item['from']}) -> "
                        f"{item['sink']} ({item['to']}){delay}")
    if len(unlisted) > 20:
        failures.append(f"{len(unlisted) - 20} more unlisted crossings")
    header = f"  {'cell':<30} {'kind':<6} {'paths':>5} {'ns':>7} {'bound':>5}  {'verdict':<7}  clocks"
    return [header] + lines, failures, data


def clock_options(items):
    clocks = {}
    for item in items:
        name, _, value = item.partition("=")
        try:
            clocks[name] = float(value)
        except ValueError:
            raise CrossingError(f"--clock {item} is not name=MHz")
    return clocks


def main():
    parser = argparse.ArgumentParser(description="Routed clock crossings against the list of allowed crossings.")
    parser.add_argument("--paths", required=True, type=Path, help="JSON written by tools/crossing_paths.py")
    parser.add_argument("--list", required=True, type=Path, help="allowed crossings, tab separated")
    parser.add_argument("--clock", action="append", default=[], help="name=MHz, for bounds given in periods")
    arguments = parser.parse_args()

    try:
        lines, failures, data = check(arguments.paths, arguments.list, clock_options(arguments.clock))
    except (OSError, ValueError, CrossingError) as error:
        print(f"FAIL: {error}")
        return 1
    print(f"CLOCK CROSSINGS ({data.get('delay_model', 'delay model not given')})")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL: {failure}")
    print("RESULT " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
