#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TESTBENCH = os.path.join(ROOT, "build", "tb", "obj", "tb")
COEF_TABLE = os.path.join(ROOT, "model", "coef_table.txt")

# REDUCED RASTER
# r64 fields are 30 and 31 lines of 400 samples at 74.25 MHz
FIELD_US = 400 * 30.5 / 74.25
CAPTURE_RESTART_US = 225.0
RECOVERY_US = CAPTURE_RESTART_US + 7 * FIELD_US

RASTERS = [
    "raster r64 samples 400 active 64 lines 24 field0 30 4 field1 31 5",
    "raster r64_50 samples 480 active 64 lines 24 field0 30 4 field1 31 5",
    "raster r64_tall samples 400 active 64 lines 24 field0 34 6 field1 35 7",
    "raster p48 progressive samples 400 active 64 lines 48 frame 61 9",
]
OTHER_RASTERS = ["r64_50", "r64_tall", "p48"]

KINDS = ["video_loss", "raster_change", "core_reset", "sdram_reset", "sdram_reset_verdict", "video_reset", "usb_stop",
         "host_pause"]
SOFT_RESETS = ("core_reset", "sdram_reset", "sdram_reset_verdict", "video_reset")
TRAFFIC = ["registers", "memory", "trace"]

# SCENES
# Drawn with a generator of their own, so that the disturbances of a seed stay as before
SCENES = ["cut", "cut_at_disturbance", "flash", "fade", "fade_black"]

# Rows 3840 to 4000 of bank 3 lie beyond the field and vector rings
MEMORY_BANK = 3
MEMORY_ROWS = (3840, 4000)


class Plan:
    def __init__(self, seed):
        self.seed = seed
        self.disturbances = []   # (kind, begin_us, length_us, commands at begin, commands at end)
        self.traffic = []        # (kind, time_us, commands)
        self.options = []
        self.header = []
        self.scenes = []         # (kind, source field, disturbance kind or None)


# GENERATOR
def draw(seed, count=None):
    rng = random.Random(seed)
    plan = Plan(seed)
    if count is None:
        count = rng.randint(2, 6)
    span = count * 1.5 * FIELD_US

    stalls = rng.random() < 0.3
    if stalls:
        plan.options.append("usb_stalls %d %d" % (rng.randint(20, 80), rng.randint(4, 16)))
    if rng.random() < 0.3:
        plan.options.append("drift video %d %d" % (rng.randint(50, 500), rng.randint(500, 3000)))
    if rng.random() < 0.3:
        plan.options.append("drift usb %d %d" % (rng.randint(50, 500), rng.randint(500, 3000)))
    plan.header.append("pattern pan %d %d %d" % (rng.choice([-3, -2, -1, 1, 2, 3]), rng.choice([-2, -1, 0, 1, 2]),
                                                 rng.randint(1, 9999)))

    video_busy = []
    for _ in range(count):
        kind = rng.choice(KINDS)
        begin = rng.uniform(0, span)
        if kind == "video_loss":
            length = rng.choice([rng.uniform(10, 60), rng.uniform(60, 600)])
            # the source has one clock, so losses never overlap
            if any(begin < b + l + 20 and b < begin + length + 20 for b, l in video_busy):
                kind = "video_reset"
            else:
                video_busy.append((begin, length))
                resume = "video_resume"
                if rng.random() < 0.5:
                    resume += " %d %d" % (rng.randint(0, 1), rng.randint(0, 29))
                plan.disturbances.append((kind, begin, length, ["video_stop"], [resume]))
                continue
        if kind == "raster_change":
            length = rng.uniform(0.6, 3.0) * FIELD_US
            other = rng.choice(OTHER_RASTERS)
            plan.disturbances.append((kind, begin, length, ["switch_raster " + other], ["switch_raster r64"]))
        elif kind == "core_reset":
            # A field that starts before the host has loaded the reduced raster again is
            # captured on the 1080i reset values and holds the estimator for about 12 ms.
            commands = ["sync", "soft_reset core"]
            if not stalls and rng.random() < 0.5:
                commands.append("burst core %d may_miss" % rng.randint(12, 16))
            commands.append("reconfigure")
            plan.disturbances.append((kind, begin, 60.0, commands, []))
        elif kind == "sdram_reset":
            commands = ["soft_reset sdram"]
            if not stalls and rng.random() < 0.5:
                commands.append("burst sdram %d may_miss" % rng.randint(12, 16))
            commands.append("sync")
            plan.disturbances.append((kind, begin, 120.0, commands, []))
        elif kind == "sdram_reset_verdict":
            # The last block row of r64 is done about 4 us before the F edge, and the
            # verdict then waits for the field end. The last line starts 5.4 us before
            # the edge, and the reset reaches the core 0.3 us after the command.
            commands = ["sync", "wait_next_field -1", "wait_us %.1f" % rng.uniform(1.0, 5.0), "soft_reset sdram",
                        "sync"]
            plan.disturbances.append((kind, begin, 120.0, commands, []))
        elif kind == "video_reset":
            plan.disturbances.append((kind, begin, 20.0, ["soft_reset video", "sync"], []))
        elif kind == "usb_stop":
            # The monitor calls the clock lost after 2 us without an edge, up to a toggle
            # period later. The testbench resets its link model when the clock returns,
            # so a stop must end after the loss is seen.
            length = rng.choice([rng.uniform(3, 10), rng.uniform(10, 150)])
            commands = ["usb_stop %.1f" % length]
            if not stalls and rng.random() < 0.5:
                commands.append("burst usb %d" % rng.randint(2, 8))
            # A USB reset clears STREAM_CTRL, so the host enables the stream again
            plan.disturbances.append((kind, begin, length + 10, commands, ["write 0x000C 1"]))
        elif kind == "host_pause":
            length = rng.uniform(20, 800)
            plan.disturbances.append((kind, begin, length, ["host_pause %.1f" % length], []))

    # The host must load the reduced raster within the field of a core reset. A USB
    # clock stop keeps the bridge in reset about 275 us after the clock returns, and a
    # host pause holds every answer, so a core reset waits until both are over.
    held = [(b - 10, b + l + (350 if k == "usb_stop" else 10)) for k, b, l, _, _ in plan.disturbances
            if k in ("usb_stop", "host_pause")]
    # Every soft reset waits until then, because the bridge may take a SOFT_RESET
    # write at any time up to its answer while answers are held, and the testbench
    # needs the time of the reset.
    moved = []
    for kind, begin, length, start, end in plan.disturbances:
        if kind in SOFT_RESETS:
            while any(b < begin < e for b, e in held):
                begin = max(e for b, e in held if b < begin < e) + 20
        moved.append((kind, begin, length, start, end))
    plan.disturbances = moved

    # Bursts across a reset need the reset's answer to come back at once. A
    # vector or trace packet in progress at the reset can still hold that
    # answer past the end of a 64-cycle soft reset, so the testbench notes
    # such a miss (may_miss) instead of failing the seed.
    quiet = [(b, b + l) for k, b, l, _, _ in plan.disturbances if k in ("usb_stop", "host_pause")]
    fixed = []
    for kind, begin, length, start, end in plan.disturbances:
        if any(c.startswith("burst") for c in start) and any(b - 1000 < begin < e + 50 for b, e in quiet):
            start = [c for c in start if not c.startswith("burst")]
        fixed.append((kind, begin, length, start, end))
    plan.disturbances = fixed

    # The SOFT_RESET answer waits for the vector packet in progress, about 2 us at the
    # bridge's 20 MB/s, and the burst behind it can then miss the 1.6 us the SDRAM
    # domain is down. An SDRAM burst therefore waits for line 8 of a field, clear of
    # every row packet and verdict, and is left out around a raster change or video
    # loss, where broken rows leave at any line.
    away = [(b - 50, b + l + CAPTURE_RESTART_US + 2 * FIELD_US) for k, b, l, _, _ in plan.disturbances
            if k in ("video_loss", "raster_change")]
    fixed = []
    for kind, begin, length, start, end in plan.disturbances:
        if kind == "sdram_reset" and any(c.startswith("burst") for c in start):
            if any(b < begin + FIELD_US + 50 and begin < e for b, e in away):
                start = [c for c in start if not c.startswith("burst")]
            else:
                start = ["sync", "wait_next_field 8"] + start
        fixed.append((kind, begin, length, start, end))
    plan.disturbances = fixed

    # MEM_ADDR and MEM_DATA stay clear of core and SDRAM resets and the controller's restart
    resets = [b for k, b, _, _, _ in plan.disturbances if k in ("core_reset", "sdram_reset", "sdram_reset_verdict")]
    # Engine entries need blocks being matched, and a blocking trace capture would
    # hold back the command that brings the video back
    idle = [(b - 50, b + l + CAPTURE_RESTART_US + 2 * FIELD_US) for k, b, l, _, _ in plan.disturbances
            if k in ("video_loss", "raster_change")]
    for _ in range(rng.randint(1, 4)):
        kind = rng.choice(TRAFFIC)
        at = rng.uniform(0, span)
        if kind == "memory" and any(r - 20 < at < r + 400 for r in resets):
            kind = "registers"
        engine = not any(b < at < e for b, e in idle)
        plan.traffic.append((kind, at, traffic_commands(rng, kind, engine)))
    draw_scenes(plan, span)
    return plan


# Cuts, flashes and fades in the source fields. The run waits for field 3 and
# then counts time from there, so a disturbance at t falls in about field
# 3 + t / FIELD_US, and a cut there or in the next field meets its decision.
def draw_scenes(plan, span):
    rng = random.Random("scenes %d" % plan.seed)
    last = 3 + int((span + RECOVERY_US) / FIELD_US)
    for kind, begin, _, _, _ in plan.disturbances:
        if rng.random() < 0.5:
            plan.scenes.append(("cut_at_disturbance", 3 + int(begin / FIELD_US) + rng.randint(0, 1), kind))
    for _ in range(rng.randint(0, 2)):
        plan.scenes.append(("cut", rng.randint(4, last), None))
    if rng.random() < 0.3:
        plan.scenes.append(("flash", rng.randint(4, last), None))
    if rng.random() < 0.3:
        plan.scenes.append(("fade", rng.randint(4, last), None))
    if rng.random() < 0.2:
        plan.scenes.append(("fade_black", rng.randint(4, last), None))
    for kind, field, _ in plan.scenes:
        if kind.startswith("cut"):
            plan.header.append("scene %d pan %d %d %d" % (field, rng.choice([-2, -1, 1, 2]), rng.choice([-1, 0, 1]),
                                                          rng.randint(1, 9999)))
        elif kind == "flash":
            plan.header.append("flash %d %d" % (field, rng.choice([20, 40])))
        elif kind == "fade":
            plan.header.append("fade %d %d %d" % (field, rng.randint(3, 8), rng.choice([-4, 4])))
        else:
            plan.header.append("fade_black %d 4" % field)
    plan.header.append("check_cuts")


def traffic_commands(rng, kind, engine=True):
    if kind == "registers":
        commands = ["read 0x0000 expect 0x4D450000 mask 0xFFFF0000"]
        for address in rng.sample(["0x0008", "0x0010", "0x1004", "0x1060", "0x1064", "0x1068", "0x106C", "0x2008"], 3):
            commands.append("read " + address)
        commands.append("read 0x1000 expect 0x1 mask 0x1")
        commands.append("sync")
        return commands
    if kind == "memory":
        row = rng.randint(*MEMORY_ROWS)
        column = rng.randint(0, 500)
        address = MEMORY_BANK << 21 | row << 9 | column
        first, second = rng.getrandbits(32), rng.getrandbits(32)
        return ["write 0x2000 0x%06X" % address,
                "write 0x2004 0x%08X" % first,
                "write 0x2004 0x%08X" % second,
                "read 0x2000 expect 0x%06X mask 0x7FFFFF" % (address + 2),
                "write 0x2000 0x%06X" % address,
                "read 0x2004 expect 0x%08X" % first,
                "read 0x2004 expect 0x%08X" % second,
                "sync"]
    group = rng.choice([2, 6, 9] if engine else [6, 9])
    pre, post = rng.randint(0, 40), rng.randint(40, 300)
    entries = min(pre, 511 - post) + 1 + post
    return ["trace_arm %d immediate %d %d 1 0" % (group, pre, post),
            "sync",
            "poll 0x1084 0x4 0x4 %d" % (3000 if group == 2 else 1500),
            "trace_dump",
            "trace_wait 3000",
            "trace_expect complete",
            "trace_expect entries %d" % entries,
            "trace_expect group %d" % group]


def overlaps(plan):
    # nominal windows, from the first command to the end of the recovery it needs
    windows = []
    for kind, begin, length, _, _ in plan.disturbances:
        extra = CAPTURE_RESTART_US if kind == "video_loss" else 0.0
        windows.append((kind, begin, begin + length + extra))
    pairs = collections.Counter()
    for i in range(len(windows)):
        for j in range(i + 1, len(windows)):
            a, b = windows[i], windows[j]
            if a[1] < b[2] and b[1] < a[2]:
                pairs[tuple(sorted((a[0], b[0])))] += 1
    return pairs


def scenario_text(plan, watchdog):
    actions = []
    for kind, begin, length, start, end in plan.disturbances:
        actions.append((begin, 0, start))
        if end:
            actions.append((begin + length, 1, end))
    for kind, at, commands in plan.traffic:
        actions.append((at, 2, commands))
    actions.sort(key=lambda a: (a[0], a[1]))

    lines = ["# Generated by tools/soak.py generate --seed %d%s" % (plan.seed, " --watchdog" if watchdog else ""),
             "# " + ", ".join("%s at %.0f us for %.0f us" % (k, b, l) for k, b, l, _, _ in plan.disturbances)]
    lines += RASTERS
    lines += ["reference r64", "source r64"] + plan.header
    blocking = sum(l for k, _, l, _, _ in plan.disturbances if k in ("host_pause", "usb_stop"))
    last = max([a[0] for a in actions] + [0.0])
    limit = 2500 + last + 2 * blocking + 800 * len(actions) + RECOVERY_US + 1000
    lines.append("timeout %d" % limit)
    lines += plan.options
    lines += ["", "power_up", "configure", "video_start 1 12", "wait_field 3"]
    now = 0.0
    for at, _, commands in actions:
        if at > now + 0.05:
            lines.append("wait_us %.1f" % (at - now))
            now = at
        lines += commands
    # host pauses and USB clock stops run on after their command
    ends = [b + l for k, b, l, _, _ in plan.disturbances]
    lines.append("wait_us %.0f" % (max(ends + [now]) - now + RECOVERY_US))
    if watchdog:
        lines.append("watchdog_quiet")
    lines.append("finish 200")
    return "\n".join(lines) + "\n"


def generate(seed, path, watchdog, count=None):
    plan = draw(seed, count)
    text = scenario_text(plan, watchdog)
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    return plan


# RUNNER
def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            seeds += range(int(low), int(high) + 1)
        elif part:
            seeds.append(int(part))
    return seeds


def run_seed(tb, seed, folder, timeout, watchdog):
    name = "soak_%d" % seed
    scenario = os.path.join(folder, "scenarios", name + ".txt")
    log = os.path.join(folder, "logs", name + ".log")
    generate(seed, scenario, watchdog)
    command = [tb, scenario] + (["--coef", COEF_TABLE] if os.path.exists(COEF_TABLE) else [])
    start = time.time()
    with open(log, "w") as out:
        try:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
            hung = False
        except subprocess.TimeoutExpired:
            code, hung = None, True
    seconds = time.time() - start
    with open(log, "a") as out:
        out.write("soak: exit %s after %.1f s%s\n" % (code, seconds, ", wall time-out" if hung else ""))
    return result_of(seed, folder, watchdog)


def result_of(seed, folder, watchdog):
    name = "soak_%d" % seed
    scenario = os.path.join(folder, "scenarios", name + ".txt")
    log = os.path.join(folder, "logs", name + ".log")
    plan = draw(seed)
    with open(log, errors="replace") as f:
        text = f.read()
    ending = re.search(r"^soak: exit (\S+) after ([\d.]+) s(, wall time-out)?$", text, re.M)
    if not ending:
        return None
    code = None if ending.group(1) == "None" else int(ending.group(1))
    seconds = float(ending.group(2))
    hung = ending.group(3) is not None
    passed = not hung and code == 0 and re.search(r"^PASS %s$" % name, text, re.M) is not None
    reset_values = re.search(r"note: source field \d+ starts at .*on the 1080i reset values", text)
    held = re.search(r"note: source field \d+ on the 1080i reset values holds the estimator", text)
    recovery = re.search(r"note: recovery: (.*)", text)
    watchdog_note = re.search(r"note: watchdog: (.*)", text)
    errors = [line.strip() for line in text.splitlines() if line.startswith("    ")][:4]
    missed = len(re.findall(r"note: accesses to \S+ missed their reset", text))
    cuts = re.search(r"note: scene cuts: (\d+) verdicts with cut words checked against the rule, (\d+) decided, (\d+) flagged", text)
    if hung:
        errors.insert(0, "no verdict within the wall time-out")
    elif not passed and not errors:
        errors = [line for line in text.splitlines() if line.strip()][-2:]
    return {
        "seed": seed, "passed": passed, "seconds": seconds, "scenario": scenario, "log": log, "plan": plan,
        "recovery": recovery.group(1) if recovery else "no recovery line",
        "watchdog": watchdog_note.group(1) if watchdog_note else "no watchdog line",
        "errors": errors, "missed": missed, "reset_values": reset_values is not None,
        "cuts": tuple(int(x) for x in cuts.groups()) if cuts else (0, 0, 0),
        "held": held is not None,
    }


def summary(results, watchdog, seconds, jobs):
    kinds = collections.Counter()
    traffic = collections.Counter()
    pairs = collections.Counter()
    per_seed = collections.Counter()
    checked = superseded = 0
    bursts = missed = 0
    for r in results:
        plan = r["plan"]
        bursts += sum(1 for _, _, _, start, _ in plan.disturbances for c in start
                      if c.startswith("burst core") or c.startswith("burst sdram"))
        missed += r["missed"]
        kinds.update(k for k, _, _, _, _ in plan.disturbances)
        traffic.update(k for k, _, _ in plan.traffic)
        pairs.update(overlaps(plan))
        per_seed[len(plan.disturbances)] += 1
        found = re.match(r"(\d+) disturbances, (\d+) recovery fields checked, \d+ not full, (\d+) outlasted", r["recovery"])
        if found:
            checked += int(found.group(2))
            superseded += int(found.group(3))
    scenes = collections.Counter()
    scene_seeds = collections.Counter()
    at_disturbance = collections.Counter()
    verdicts = [0, 0, 0]
    for r in results:
        scenes.update(k for k, _, _ in r["plan"].scenes)
        scene_seeds.update(set(k for k, _, _ in r["plan"].scenes))
        at_disturbance.update(d for k, _, d in r["plan"].scenes if d)
        verdicts = [a + b for a, b in zip(verdicts, r["cuts"])]
    passed = sum(r["passed"] for r in results)
    lines = ["# Soak summary", "",
             "%d seeds, %d passed, %d failed" % (len(results), passed, len(results) - passed) +
             (", %.0f s wall time on %d jobs" % (seconds, jobs) if jobs else ", from the logs of the seeds finished so far"),
             ""]
    drawn = sum(kinds.values()) or 1
    lines += ["| Disturbance | Drawn | Share |", "|---|---|---|"]
    lines += ["| %s | %d | %.1f%% |" % (k, kinds[k], 100.0 * kinds[k] / drawn) for k in KINDS]
    lines += ["", "| Traffic | Drawn |", "|---|---|"]
    lines += ["| %s | %d |" % (k, traffic[k]) for k in TRAFFIC]
    lines += ["", "| Scene effect | Drawn | Seeds |", "|---|---|---|"]
    lines += ["| %s | %d | %d |" % (k, scenes[k], scene_seeds[k]) for k in SCENES]
    lines += ["", "| Cut drawn at a disturbance | Count |", "|---|---|"]
    lines += ["| %s | %d |" % (k, at_disturbance[k]) for k in KINDS]
    lines += ["", "Verdicts with cut words checked against the rule: %d, decided %d, flagged %d." % tuple(verdicts)]
    lines += ["", "| Disturbances per seed | Seeds |", "|---|---|"]
    lines += ["| %d | %d |" % (k, per_seed[k]) for k in sorted(per_seed)]
    lines += ["", "| Overlapping pair (nominal windows) | Count |", "|---|---|"]
    lines += ["| %s + %s | %d |" % (a, b, n) for (a, b), n in sorted(pairs.items(), key=lambda x: -x[1])]
    lines += ["", "Recovery fields checked: %d, disturbances checked through a later one: %d." % (checked, superseded)]
    lines.append("Seeds with a field that may be captured on the 1080i reset values after a core reset: %d, "
                 "of which %d held the estimator to the field's verdict."
                 % (sum(r["reset_values"] for r in results), sum(r["held"] for r in results)))
    lines.append("Bursts across core and SDRAM resets: %d drawn, %d missed their reset because its answer waited "
                 "for a device packet." % (bursts, missed))
    if watchdog:
        lines.append("Watchdog: WATCHDOG_COUNT read at the end of every seed and required to be 0, or the firings "
                     "that the holds of fields on the reset values give.")
    else:
        lines.append("Watchdog: UNCHECKED. The scenarios carry no watchdog_quiet, because WATCHDOG_COUNT is not in "
                     "this RTL; run with --watchdog once it is.")
    lines += ["", "| Seed | Result | Wall s | Recovery | First error |", "|---|---|---|---|---|"]
    for r in results:
        lines.append("| %d | %s | %.0f | %s | %s |" % (r["seed"], "PASS" if r["passed"] else "FAIL", r["seconds"],
                                                    r["recovery"], (r["errors"][0] if r["errors"] else "").replace("|", "/")))
    return "\n".join(lines) + "\n"


def run(args):
    tb = args.tb
    if not os.access(tb, os.X_OK):
        print("testbench %s not built (make -C sim/tb tb)" % tb)
        print("0 passed, 1 failed")
        return 1
    seeds = parse_seeds(args.seeds)
    if not seeds:
        print("no seeds")
        print("0 passed, 1 failed")
        return 1
    folder = os.path.abspath(args.out)
    for sub in ("scenarios", "logs"):
        os.makedirs(os.path.join(folder, sub), exist_ok=True)
    start = time.time()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_seed, tb, seed, folder, args.timeout, args.watchdog) for seed in seeds]
        for future in concurrent.futures.as_completed(futures):
            r = future.result()
            results.append(r)
            if r["passed"]:
                print("PASS soak_%d (%.0f s)" % (r["seed"], r["seconds"]), flush=True)
            else:
                print("FAIL soak_%d (%.0f s), scenario %s, log %s" % (r["seed"], r["seconds"], r["scenario"], r["log"]))
                for line in r["errors"]:
                    print("    " + line)
                sys.stdout.flush()
    results.sort(key=lambda r: r["seed"])
    text = summary(results, args.watchdog, time.time() - start, args.jobs)
    with open(os.path.join(folder, "summary.md"), "w") as out:
        out.write(text)
    passed = sum(r["passed"] for r in results)
    failed = len(results) - passed
    if failed:
        print("failing seeds (keep one as tests/cases/tb_soak_<seed>.txt):")
        for r in results:
            if not r["passed"]:
                print("  %d %s" % (r["seed"], r["scenario"]))
    if not args.watchdog:
        print("watchdog: unchecked (no --watchdog)")
    print("summary in %s" % os.path.join(folder, "summary.md"))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


def summarize(args):
    folder = os.path.abspath(args.out)
    results = []
    for entry in sorted(os.listdir(os.path.join(folder, "logs"))):
        found = re.match(r"soak_(\d+)\.log$", entry)
        if found:
            r = result_of(int(found.group(1)), folder, args.watchdog)
            if r:
                results.append(r)
    results.sort(key=lambda r: r["seed"])
    text = summary(results, args.watchdog, 0, 0)
    with open(os.path.join(folder, "summary.md"), "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Constrained-random top-level soak on the reduced raster")
    commands = parser.add_subparsers(dest="command", required=True)
    g = commands.add_parser("generate")
    g.add_argument("--seed", type=int, required=True)
    g.add_argument("--out")
    g.add_argument("--disturbances", type=int)
    g.add_argument("--watchdog", action="store_true", help="read WATCHDOG_COUNT at the end and require 0")
    r = commands.add_parser("run")
    r.add_argument("--seeds", required=True, help="A-B, or a comma list of seeds and ranges")
    r.add_argument("--jobs", type=int, default=4)
    r.add_argument("--tb", default=TESTBENCH)
    r.add_argument("--out", default=os.path.join(ROOT, "build", "soak"))
    r.add_argument("--timeout", type=int, default=300, help="wall seconds per seed")
    r.add_argument("--watchdog", action="store_true", help="read WATCHDOG_COUNT at the end and require 0")
    m = commands.add_parser("summarize", help="summary of the seeds finished so far in a run folder")
    m.add_argument("--out", default=os.path.join(ROOT, "build", "soak"))
    m.add_argument("--watchdog", action="store_true")
    args = parser.parse_args()
    if args.command == "summarize":
        return summarize(args)
    if args.command == "generate":
        generate(args.seed, args.out, args.watchdog, args.disturbances)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
