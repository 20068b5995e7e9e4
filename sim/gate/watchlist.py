#!/usr/bin/env python3
# usage: watchlist.py DESIGN.vvp OUT.vh --root tb.u_top --models DIR... [--outputs NAME...] [--extra REGEX...]
#        [--core REGEX...] [--unset REGEX...] [--data REGEX...]

import argparse
import pathlib
import re
import sys

SCOPE = re.compile(r'^(S_0x[0-9a-f]+) \.scope (\w+)[^,]*, "((?:[^"\\]|\\.)*)" "((?:[^"\\]|\\.)*)"[^;]*?(?:, (S_0x[0-9a-f]+))?;')
SIGNAL = re.compile(r'^v0x[0-9a-f]+_\d+ \.(var|net)(?:/[\w]+)? "((?:[^"\\]|\\.)*)", (-?\d+) (-?\d+)')

# Names are split at underscores, and a name is taken as a control signal
# when a word of it is in CONTROL and none is in DATA. Buses wider than
# CONTROL_BITS are taken as request words or addresses and left out.
CONTROL_BITS = 8
CONTROL = {
    "valid", "ready", "enable", "en", "wen", "ren", "we", "re", "ce", "gce", "dce",
    "cke", "rst", "reset", "req", "request", "ack", "acknowledge", "full", "empty",
    "start", "done", "busy", "strobe", "push", "pop", "take", "fetch", "write",
    "read", "wr", "rd", "load", "clear", "commit", "stall", "wait", "grant", "state",
    "present", "locked", "lost", "pending", "active", "armed", "triggered", "issue",
    "accept", "oe", "cs", "ras", "cas", "go", "run", "idle", "refresh", "init",
}
DATA = {"data", "address", "addr", "word", "words", "pixel", "pixels", "value", "values",
        "coef", "cost", "sum", "vector", "level", "count", "pointer", "ptr", "bin", "gray",
        "samples", "lines", "offset", "padded", "held"}


def control_name(name):
    words = set(name.lower().split("_"))
    return bool(words & CONTROL) and not (words & DATA)


def parse(vvp):
    scopes = {}
    signals = []
    current = None
    for line in vvp.read_text(errors="replace").splitlines():
        scope = SCOPE.match(line)
        if scope:
            label, kind, name, module, parent = scope.groups()
            scopes[label] = (kind, name, module, parent)
            current = label
            continue
        if line.startswith("S_0x") and " .scope " in line:
            raise SystemExit(f"unparsed scope line: {line}")
        signal = SIGNAL.match(line)
        if signal and current:
            signals.append((current, signal.group(2), int(signal.group(3)), int(signal.group(4)), signal.group(1)))
    return scopes, signals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vvp", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--root", required=True)
    parser.add_argument("--models", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--extra", nargs="*", default=[])
    parser.add_argument("--core", nargs="*", default=[])
    parser.add_argument("--unset", nargs="*", default=[])
    parser.add_argument("--data", nargs="*", default=[])
    parser.add_argument("--list", type=pathlib.Path)
    args = parser.parse_args()

    primitives = {path.stem for folder in args.models for path in folder.glob("*.v")}
    if not primitives:
        print("FAIL no cell models found")
        return 1

    scopes, signals = parse(args.vvp)
    if not scopes or not signals:
        print(f"FAIL nothing parsed from {args.vvp}")
        return 1

    # Paths of module, generate and named-block scopes, none inside a cell model.
    paths = {}

    def path_of(label):
        if label in paths:
            return paths[label]
        kind, name, module, parent = scopes[label]
        if kind not in ("module", "generate", "begin"):
            result = None
        elif parent is None:
            result = name
        else:
            above = path_of(parent)
            inside_cell = above is None or (kind == "module" and module in primitives)
            result = None if inside_cell else f"{above}.{name}"
        paths[label] = result
        return result

    top = None
    watched = []
    extras = [re.compile(pattern) for pattern in args.extra]
    cores = [re.compile(pattern) for pattern in args.core]
    unsets = [re.compile(pattern) for pattern in args.unset]
    datas = [re.compile(pattern) for pattern in args.data]
    core_found = {pattern.pattern: 0 for pattern in cores}
    data_found = {pattern.pattern: 0 for pattern in datas}
    unset = []
    for label, name, msb, lsb, kind in signals:
        path = path_of(label)
        if path is None:
            continue
        root = args.root.split(".")[0]
        if path == root and name in args.outputs:
            watched.append((f"{path}.{name}", "output"))
            continue
        if not (path == args.root or path.startswith(args.root + ".")):
            continue
        if path == args.root:
            top = label
        full = f"{path}.{name}"
        narrow = abs(msb - lsb) < CONTROL_BITS
        core = [pattern for pattern in cores if pattern.fullmatch(full)]
        for pattern in core:
            core_found[pattern.pattern] += 1
        if any(pattern.fullmatch(full) for pattern in unsets):
            if kind != "var" or not core:
                print(f"FAIL {full} can be unset only as a register watched from the core reset")
                return 1
            unset.append(full)
        data = [pattern for pattern in datas if pattern.fullmatch(full)]
        for pattern in data:
            data_found[pattern.pattern] += 1
        if core:
            watched.append((full, "core"))
        elif data:
            continue
        elif (control_name(name) and narrow) or any(pattern.fullmatch(full) for pattern in extras):
            watched.append((full, "control"))

    missing = set(args.outputs) - {full.rsplit(".", 1)[1] for full, kind in watched if kind == "output"}
    if top is None or missing:
        print(f"FAIL root {args.root} not found or outputs missing: {sorted(missing)}")
        return 1
    absent = [pattern for pattern, count in {**core_found, **data_found}.items() if count == 0]
    if absent:
        print(f"FAIL no signal of the design matches {', '.join(absent)}")
        return 1
    unset_absent = [pattern.pattern for pattern in unsets if not any(pattern.fullmatch(full) for full in unset)]
    if unset_absent:
        print(f"FAIL no register of the design matches {', '.join(unset_absent)}")
        return 1

    watched = sorted(set(watched))
    lines = ["// Generated by sim/gate/watchlist.py from the elaborated design.", ""]
    count = len(watched)
    lines += [f"localparam WATCHED = {count};", f"reg  [WATCHED-1:0] unknown_seen = {{WATCHED{{1'b0}}}};",
              "real unknown_first [0:WATCHED-1];", ""]

    # The initial value in the RTL would hide a missing reset, so these
    # registers are made unknown again before the first clock edge.
    for full in unset:
        lines += [f"initial #0.001 {full.split('.', 1)[1]} = 'bx;"]
    lines += [""]

    for index, (full, kind) in enumerate(watched):
        local = full.split(".", 1)[1] if "." in full else full
        flag = "watching_core" if kind == "core" else "watching"
        lines += [
            f"always @({local})",
            f"  if ({flag} && ^({local}) === 1'bx) begin",
            "    #0.001;",
            f"    if (^({local}) === 1'bx && !unknown_seen[{index}]) begin",
            f"      unknown_seen[{index}] = 1'b1;",
            f"      unknown_first[{index}] = $realtime;",
            "    end",
            "  end",
            "",
        ]
    lines += ["task check_core_now;", "  begin"]
    for index, (full, kind) in enumerate(watched):
        if kind != "core":
            continue
        local = full.split(".", 1)[1]
        lines += [f"    if (^({local}) === 1'bx && !unknown_seen[{index}]) begin "
                  f"unknown_seen[{index}] = 1'b1; unknown_first[{index}] = $realtime; end"]
    lines += ["  end", "endtask", ""]
    lines += ["task check_all_now;", "  begin"]
    for index, (full, kind) in enumerate(watched):
        local = full.split(".", 1)[1] if "." in full else full
        lines += [f"    if (^({local}) === 1'bx && !unknown_seen[{index}]) begin "
                  f"unknown_seen[{index}] = 1'b1; unknown_first[{index}] = $realtime; end"]
    lines += ["  end", "endtask", "", "task check_all_end;", "  begin",
              f"    watched_count = {count};"]
    for index, (full, kind) in enumerate(watched):
        local = full.split(".", 1)[1] if "." in full else full
        lines += [
            f"    if (unknown_seen[{index}]) begin",
            "      unknown_count = unknown_count + 1;",
            f"      if (^({local}) === 1'bx) still_unknown = still_unknown + 1;",
            f'      $fdisplay(report, "FAIL {full} ({kind}) unknown from %0.1f ns, %0s", unknown_first[{index}],',
            f'                (^({local}) === 1\'bx) ? "still unknown at the end" : "known at the end");',
            "    end",
        ]
        if kind == "core":
            lines += [
                "    else",
                f'      $fdisplay(report, "known {full} from the core reset release at %0.1f ns", core_start);',
            ]
    lines += ["  end", "endtask", ""]
    args.out.write_text("\n".join(lines))

    if args.list:
        args.list.write_text("".join(f"{kind:<8} {full}\n" for full, kind in watched))
    print(f"{count} signals watched ({sum(kind == 'output' for _, kind in watched)} outputs, "
          f"{sum(kind == 'core' for _, kind in watched)} from the core reset release, {len(unset)} unset)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
