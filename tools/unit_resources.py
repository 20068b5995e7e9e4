#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# CUSTOMER ESTIMATES
# Row of the requirements table, instance count, LUTs, RAMs and multipliers
# per instance, and the modules synthesized for it. A module may carry
# parameters as name:PARAM=value,PARAM=value.
UNITS = [
    ("Video capture, field writer", 1, 1800, 4, 0,
     ["me_capture", "me_field_writer", "me_async_fifo:WIDTH=36,ADDR=11"]),
    ("SDRAM controller, arbiter", 1, 2500, 4, 0,
     ["me_sdram_ctrl", "me_vector_ring", "me_async_fifo:WIDTH=34,ADDR=9"]),
    ("Line-window fetch, SRAM wrappers", 1, 3000, 96, 0, ["me_window", "me_window_refill"]),
    ("Candidate generator, vector store", 1, 2500, 32, 0, ["me_candgen"]),
    ("Interpolator and matcher", 4, 8000, 1, 24, ["me_engine"]),
    ("Vector selection, output", 1, 1500, 0, 0, ["me_blockpipe"]),
    ("Clock, reset, gate wrappers, register bus", 1, 1200, 0, 0,
     ["me_clock_reset", "me_phase_step", "me_regbus"]),
    ("Trace capture, trigger", 1, 2500, 8, 0,
     ["me_trace", "me_async_fifo:WIDTH=33,ADDR=4,DISTRIBUTED=1", "me_pulse_sync"]),
    ("Host bridge, readout", 1, 1500, 2, 0, ["me_host", "me_async_fifo:WIDTH=36,ADDR=10"]),
]


def sources():
    files = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").rglob("*.v")
                   if "cells/asic" not in str(path))
    return files


def synthesize(entry, build, files):
    name, _, settings = entry.partition(":")
    parameters = ""
    for setting in filter(None, settings.split(",")):
        key, _, value = setting.partition("=")
        parameters += f" -set {key} {value}"
    tag = re.sub(r"[^A-Za-z0-9_]", "_", entry)
    stat = build / f"{tag}.json"
    log = build / f"{tag}.log"
    script = (f"read_verilog -noblackbox -DSYNTHESIS {' '.join(files)}; "
              + (f"chparam{parameters} {name}; " if parameters else "")
              + f"hierarchy -top {name}; "
              + f"tee -q -o {build}/{tag}.hierarchy ls; "
              f"synth_ecp5 -top {name} -nowidelut; "
              f"select -assert-none t:me_*; "
              f"tee -q -o {stat} stat -json")
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=ROOT,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0 or not stat.is_file():
        return entry, None, f"synthesis failed, see {log}"
    text = stat.read_text()
    try:
        data = json.loads(text[text.index("{"):])
    except ValueError:
        return entry, None, f"stat of {name} not parsed"
    cells = data.get("design", {}).get("num_cells_by_type")
    if cells is None:
        return entry, None, f"stat of {name} has no cell counts"
    # LUT4 sites as nextpnr counts them: a carry cell holds two, a
    # distributed RAM six (four RAM and two write LUTs).
    counts = {
        "lut": cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 6 * cells.get("TRELLIS_DPR16X4", 0),
        "ff": cells.get("TRELLIS_FF", 0),
        "ebr": cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0),
        "mult": cells.get("MULT18X18D", 0),
    }
    return entry, counts, None


def main():
    parser = argparse.ArgumentParser(description="Resources per unit against the customer's estimates.")
    parser.add_argument("--build", type=Path, default=ROOT / "build/infra/units")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--units", type=Path, help="JSON list replacing the built-in unit table")
    arguments = parser.parse_args()

    units = UNITS
    if arguments.units:
        units = [tuple(row) for row in json.loads(arguments.units.read_text())]
    arguments.build.mkdir(parents=True, exist_ok=True)
    files = sources()
    known = set()
    for path in files:
        known.update(re.findall(r"^\s*module\s+(\w+)", (ROOT / path).read_text(), re.M))

    entries = sorted({entry for unit in units for entry in unit[5]})
    present = [entry for entry in entries if entry.partition(":")[0] in known]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = {entry: (counts, error) for entry, counts, error in
                   pool.map(lambda entry: synthesize(entry, arguments.build, files), present)}

    problems = []
    for entry in entries:
        if entry not in results:
            problems.append(f"{entry}: module not in rtl/, not built yet")
        elif results[entry][1]:
            problems.append(f"{entry}: {results[entry][1]}")

    # A module listed twice under one row, or inside another listed module,
    # would be counted twice.
    names = {entry.partition(":")[0] for entry in entries}
    for entry in present:
        tag = re.sub(r"[^A-Za-z0-9_]", "_", entry)
        listing = (arguments.build / f"{tag}.hierarchy")
        if listing.is_file():
            inside = set(re.findall(r"^\s+(me_\w+)$", listing.read_text(), re.M))
            own = entry.partition(":")[0]
            for other in (inside & names) - {own}:
                problems.append(f"{entry} contains {other}, which is listed too")

    header = (f"{'Unit':<42} {'n':>2} {'LUT4':>7} {'est.':>7} {'diff':>8} {'FF':>7} "
              f"{'EBR':>5} {'est.':>5} {'MULT':>5} {'est.':>5}")
    lines = [header, "-" * len(header)]
    total = {"lut": 0, "ff": 0, "ebr": 0, "mult": 0}
    estimate = {"lut": 0, "ebr": 0, "mult": 0}
    complete = True
    for title, count, luts, rams, mults, modules in units:
        measured = {"lut": 0, "ff": 0, "ebr": 0, "mult": 0}
        missing = []
        for entry in modules:
            counts = results.get(entry, (None, None))[0]
            if counts is None:
                missing.append(entry.partition(":")[0])
                continue
            for key in measured:
                measured[key] += counts[key] * count
        estimate["lut"] += luts * count
        estimate["ebr"] += rams * count
        estimate["mult"] += mults * count
        for key in total:
            total[key] += measured[key]
        if missing:
            complete = False
        difference = measured["lut"] - luts * count
        lines.append(f"{title:<42} {count:>2} {measured['lut']:>7} {luts * count:>7} {difference:>+8} "
                     f"{measured['ff']:>7} {measured['ebr']:>5} {rams * count:>5} "
                     f"{measured['mult']:>5} {mults * count:>5}"
                     + (f"  missing: {', '.join(missing)}" if missing else ""))
        if count > 1:
            lines.append(f"{'':<42}    ({count} x {measured['lut'] // count} measured, "
                         f"{count} x {luts} estimated)")
    lines.append("-" * len(header))
    lines.append(f"{'Total':<42} {'':>2} {total['lut']:>7} {estimate['lut']:>7} "
                 f"{total['lut'] - estimate['lut']:>+8} {total['ff']:>7} {total['ebr']:>5} "
                 f"{estimate['ebr']:>5} {total['mult']:>5} {estimate['mult']:>5}")
    lines.append(f"Device LFE5U-85F: {total['lut']} of 83,640 LUT4 ({100.0 * total['lut'] / 83640:.1f} %), "
                 f"{total['ebr']} of 208 EBR, {total['mult']} of 156 MULT18X18D")
    lines.append(f"Difference: {total['lut']} - {estimate['lut']} = {total['lut'] - estimate['lut']:+d} LUT4 "
                 f"({100.0 * (total['lut'] - estimate['lut']) / estimate['lut']:+.1f} % of the estimate)")
    print("\n".join(lines))
    for problem in problems:
        print(f"FAIL: {problem}")
    if not complete or problems:
        print("RESULT FAIL: the table is incomplete")
        return 1
    print("RESULT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
