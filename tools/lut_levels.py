#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

DESCRIPTION = "LUT levels of every register input on one clock of a synthesized ECP5 netlist."

EPILOG = """\
The netlist is the yosys JSON of synth_ecp5 -nowidelut (flow/synth.sh writes
<folder>/me_top.json). The clock is a net name (clk_sdram, u_clock_reset.clk_core),
a top-level clock port (usb_clk) or an output of a clock source cell
(u_pll.CLKOS, or CLKOS when there is one PLL). The clock is followed through
I/O buffers and clock buffers, never through LUTs.

End points are the DI, CE, LSR and M inputs of every TRELLIS_FF on the clock,
the inputs of every block RAM port, LUT RAM write port, I/O register and
multiplier register stage on it. A cone stops at flip-flops, block RAM and
multiplier outputs, top-level ports and every other sequential or I/O cell.

Counting: a LUT4, PFUMX or L6MUX21 is one level and a LUT RAM read one level
from its read address. A path entering a CCU2C at its A, B, C or D input
counts one level for the LUT in front of the carry, and the carry chain adds
one more level whatever its length, because the ECP5 ripple costs about
0.06 ns per CCU2C, so a 16-cell chain costs about one LUT with its route.

Exit status 0, 1 when --max is exceeded, 2 on bad input (unparsable netlist,
unmapped or unknown cell, unknown clock, no register on the clock,
combinational loop).

example: tools/lut_levels.py build/x/me_top.json clk_sdram --max 4
"""

# CELL CLASSES
LUT_INPUTS = {"LUT4": ["A", "B", "C", "D"], "PFUMX": ["ALUT", "BLUT", "C0"], "L6MUX21": ["D0", "D1", "SD"]}
CLOCK_BUFFERS = {"DCCA": [("CLKI", "CLKO")], "DCSC": [("CLK0", "DCSOUT"), ("CLK1", "DCSOUT")],
                 "ECLKSYNCB": [("ECLKI", "ECLKO")], "ECLKBRIDGECS": [("CLK0", "ECSOUT"), ("CLK1", "ECSOUT")],
                 "TRELLIS_IO": [("B", "O")]}
CLOCK_SOURCES = {"EHXPLLL", "CLKDIVF", "OSCG", "DCCA", "DCSC", "ECLKSYNCB"}
STOP_CELLS = {"TRELLIS_FF", "DP16KD", "PDPW16KD", "MULT18X18D", "ALU54B", "EHXPLLL", "CLKDIVF", "OSCG",
              "DCCA", "DCSC", "ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_IO", "ODDRX1F", "ODDRX2F", "IDDRX1F",
              "IDDRX2F", "OSHX2A", "ISHX2A", "OFS1P3DX", "OFS1P3BX", "OFS1P3IX", "OFS1P3JX", "IFS1P3DX",
              "IFS1P3BX", "IFS1P3IX", "IFS1P3JX", "DELAYF", "DELAYG", "DQSBUFM", "GSR", "SGSR", "USRMCLK",
              "JTAGG", "DTR", "EXTREFB", "DCUA", "PCSCLKDIV", "BB", "IB", "OB", "OBZ", "BBPU", "BBPD"}
IGNORED_CELLS = {"$scopeinfo"}

# CLOCKED PORTS
PORT_PINS = {
    "TRELLIS_FF": [("CLK", r"DI|CE|LSR|M")],
    "DP16KD": [("CLKA", r"ADA\d+|DIA\d+|CEA|OCEA|WEA|RSTA|CSA\d"), ("CLKB", r"ADB\d+|DIB\d+|CEB|OCEB|WEB|RSTB|CSB\d")],
    "PDPW16KD": [("CLKW", r"ADW\d+|DI\d+|BE\d|CEW|CSW\d"), ("CLKR", r"ADR\d+|CER|OCER|RST|CSR\d")],
    "TRELLIS_DPR16X4": [("WCK", r"DI|WAD|WRE")],
    "ODDRX1F": [("SCLK", r"D0|D1|RST")],
    "IDDRX1F": [("SCLK", r"D|RST")],
    "OFS1P3DX": [("SCLK", r"D|SP|CD")], "OFS1P3BX": [("SCLK", r"D|SP|PD")],
    "OFS1P3IX": [("SCLK", r"D|SP|CD")], "OFS1P3JX": [("SCLK", r"D|SP|PD")],
    "IFS1P3DX": [("SCLK", r"D|SP|CD")], "IFS1P3BX": [("SCLK", r"D|SP|PD")],
    "IFS1P3IX": [("SCLK", r"D|SP|CD")], "IFS1P3JX": [("SCLK", r"D|SP|PD")],
}
MULT_GROUPS = [("A", r"A\d+|SIGNEDA|SOURCEA"), ("B", r"B\d+|SIGNEDB|SOURCEB"), ("C", r"C\d+")]


class NetlistError(Exception):
    pass


def fail(message):
    print(f"lut_levels: error: {message}", file=sys.stderr)
    sys.exit(2)


def load(path, top_name):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise NetlistError(f"{path} is not a yosys JSON netlist: {error}")
    modules = data.get("modules") if isinstance(data, dict) else None
    if not isinstance(modules, dict) or not modules:
        raise NetlistError(f"{path} has no modules section")
    if top_name is None:
        tops = [name for name, module in modules.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            raise NetlistError(f"{path}: cannot tell the top module ({len(tops)} marked top), give --top")
        top_name = tops[0]
    if top_name not in modules:
        raise NetlistError(f"{path}: no module {top_name}")
    module = modules[top_name]
    for key in ("ports", "cells", "netnames"):
        if not isinstance(module.get(key), dict):
            raise NetlistError(f"{path}: module {top_name} has no {key} section")
    return top_name, module


class Netlist:
    def __init__(self, module):
        self.cells = {}
        self.drivers = {}
        self.port_bits = {}
        self.names = {}

        # TOP PORTS
        for name, port in module["ports"].items():
            bits = port.get("bits", [])
            for index, bit in enumerate(bits):
                label = f"{name}[{index}]" if len(bits) > 1 else name
                self.port_bits[bit] = (name, label, port.get("direction"))
                if port.get("direction") == "input":
                    self.drivers[bit] = ("port", label)

        # CELLS AND DRIVERS
        for name, cell in module["cells"].items():
            kind = cell.get("type")
            if kind in IGNORED_CELLS:
                continue
            if not isinstance(kind, str):
                raise NetlistError(f"cell {name} has no type")
            if kind.startswith("$"):
                raise NetlistError(f"cell {name} is an unmapped {kind}, the netlist is not synthesized for ECP5")
            if kind not in LUT_INPUTS and kind not in STOP_CELLS and kind not in ("CCU2C", "TRELLIS_DPR16X4"):
                raise NetlistError(f"cell {name} has unknown type {kind}")
            connections = cell.get("connections")
            directions = cell.get("port_directions")
            if not isinstance(connections, dict) or not isinstance(directions, dict):
                raise NetlistError(f"cell {name} has no connections or port directions")
            self.cells[name] = cell
            for port, bits in connections.items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.drivers[bit] = ("cell", name, port, index)

        # NET NAMES
        for name, net in module["netnames"].items():
            bits = net.get("bits", [])
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                number = offset + (len(bits) - 1 - index if upto else index)
                label = f"{name}[{number}]" if len(bits) > 1 else name
                rank = (net.get("hide_name", 0), "$" in name, name.count("."), len(name))
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, label)
        self.net_index = module["netnames"]

    def bit_name(self, bit):
        return self.names.get(bit, (None, f"net {bit}"))[1]

    def pin(self, cell_name, port, index=0):
        bits = self.cells[cell_name]["connections"].get(port, [])
        return bits[index] if index < len(bits) else None


# CLOCK RESOLUTION
def resolve_clock(netlist, clock):
    if clock in netlist.net_index:
        bits = netlist.net_index[clock]["bits"]
        if len(bits) != 1 or not isinstance(bits[0], int):
            raise NetlistError(f"clock {clock} is not a single-bit net ({len(bits)} bits)")
        return bits[0], f"net {clock}"
    matches = {}
    for name, net in netlist.net_index.items():
        if name.endswith("." + clock) and len(net["bits"]) == 1 and isinstance(net["bits"][0], int):
            matches.setdefault(net["bits"][0], name)
    if len(matches) == 1:
        bit, name = next(iter(matches.items()))
        return bit, f"net {name}"
    if len(matches) > 1:
        listed = ", ".join(sorted(matches.values())[:8])
        raise NetlistError(f"clock {clock} is ambiguous, it names {len(matches)} nets: {listed}")

    cell_name, separator, port = clock.rpartition(":" if ":" in clock else ".")
    sources = [name for name, cell in netlist.cells.items() if cell["type"] in CLOCK_SOURCES]
    if separator:
        candidates = [cell_name] if cell_name in sources else []
    else:
        port = clock
        candidates = [name for name in sources if port in netlist.cells[name]["connections"]]
        if len(candidates) > 1:
            raise NetlistError(f"clock {clock} is a port of {len(candidates)} cells, name the cell ({', '.join(candidates[:8])})")
    for name in candidates:
        cell = netlist.cells[name]
        if cell["port_directions"].get(port) == "output":
            bit = netlist.pin(name, port)
            if not isinstance(bit, int):
                raise NetlistError(f"clock {clock}: {cell['type']} {name} port {port} is not connected")
            return bit, f"{cell['type']} {name} port {port}"
    raise NetlistError(f"unknown clock {clock}: no net, top-level port or clock source output of that name")


def clock_tree(netlist, root):
    tree = {root}
    changed = True
    while changed:
        changed = False
        for name, cell in netlist.cells.items():
            for source, sink in CLOCK_BUFFERS.get(cell["type"], []):
                if netlist.pin(name, source) in tree:
                    bit = netlist.pin(name, sink)
                    if isinstance(bit, int) and bit not in tree:
                        tree.add(bit)
                        changed = True
    return tree


def describe_driver(netlist, bit):
    driver = netlist.drivers.get(bit)
    if driver is None:
        return "no driver"
    if driver[0] == "port":
        return f"top-level port {driver[1]}"
    cell = netlist.cells[driver[1]]
    return f"{cell['type']} {driver[1]} port {driver[2]}"


# END POINTS
def end_points(netlist, tree):
    points = []
    registers = {"flip-flop": 0, "RAM port": 0, "other": 0}
    inverted = 0
    for name, cell in sorted(netlist.cells.items()):
        kind = cell["type"]
        connections = cell["connections"]
        groups = []
        for clock_pin, pattern in PORT_PINS.get(kind, []):
            if netlist.pin(name, clock_pin) in tree:
                groups.append(pattern)
        if kind == "MULT18X18D":
            groups += mult_groups(netlist, name, tree)
        if not groups:
            continue
        if kind == "TRELLIS_FF":
            registers["flip-flop"] += 1
            if cell.get("parameters", {}).get("CLKMUX") == "INV":
                inverted += 1
            label = register_name(netlist, name)
            category = "flip-flop"
            if source_of(cell):
                label += f" ({source_of(cell)})"
        elif kind in ("DP16KD", "PDPW16KD"):
            registers["RAM port"] += len(groups)
            label = name
            category = "RAM"
        else:
            registers["other"] += 1
            label = f"{name} ({kind})"
            category = "other"
        for pattern in groups:
            matcher = re.compile(rf"(?:{pattern})")
            for port, bits in connections.items():
                if cell["port_directions"].get(port) != "input" or not matcher.fullmatch(port):
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        pin = f"{port}[{index}]" if len(bits) > 1 else port
                        points.append((category, label, pin, bit))
    return points, registers, inverted


def mult_groups(netlist, name, tree):
    parameters = netlist.cells[name].get("parameters", {})
    groups = []
    for letter, pattern in MULT_GROUPS:
        stage = "NONE"
        for key in (f"REG_INPUT{letter}_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK"):
            stage = str(parameters.get(key, "NONE"))
            if stage != "NONE":
                break
        if stage.startswith("CLK") and netlist.pin(name, stage) in tree:
            groups.append(pattern)
    return groups


def source_of(cell):
    for item in str(cell.get("attributes", {}).get("src", "")).split("|"):
        match = re.match(r"([^:]+):(\d+)", item)
        if match and "/share/yosys/" not in match.group(1):
            return f"{match.group(1)}:{match.group(2)}"
    return None


def register_name(netlist, name):
    q = netlist.pin(name, "Q")
    match = re.fullmatch(r"(.*)_TRELLIS_FF_Q(?:_\d+)?", name)
    if match and match.group(1) in netlist.net_index:
        net = netlist.net_index[match.group(1)]
        if q in net["bits"]:
            index = net["bits"].index(q)
            number = net.get("offset", 0) + index
            return f"{match.group(1)}[{number}]" if len(net["bits"]) > 1 else match.group(1)
    return netlist.bit_name(q) if isinstance(q, int) else name


# CONE DEPTH
def later(first, second):
    if first[1] is None or (second[1] is not None and second[0] > first[0]):
        return second
    return first


class Depths:
    def __init__(self, netlist, tree):
        self.netlist = netlist
        self.tree = tree
        self.memo = {}

    def start_label(self, driver):
        netlist = self.netlist
        if driver[0] == "port":
            return f"port {driver[1]}"
        _, name, port, index = driver
        cell = netlist.cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            label = register_name(netlist, name)
            if source_of(cell):
                label += f" ({source_of(cell)})"
            clock = netlist.pin(name, "CLK")
            if clock not in self.tree:
                label += f" (clock {netlist.bit_name(clock)})"
            return label
        if kind == "TRELLIS_IO":
            pad = netlist.pin(name, "B")
            return f"port {netlist.port_bits.get(pad, (None, netlist.bit_name(pad)))[1]}"
        parameters = cell.get("parameters", {})
        suffix = ""
        if kind == "DP16KD":
            mode = parameters.get("REGMODE_A" if port.startswith("DOA") else "REGMODE_B", "NOREG")
            suffix = " (no output register)" if mode == "NOREG" else ""
        elif kind == "PDPW16KD":
            suffix = " (no output register)" if parameters.get("REGMODE", "NOREG") == "NOREG" else ""
        width = len(cell["connections"].get(port, []))
        pin = f"{port}[{index}]" if width > 1 else port
        return f"{name}.{pin}{suffix}"

    def inputs(self, name, ports):
        return [bit for port in ports for bit in self.netlist.cells[name]["connections"].get(port, [])
                if isinstance(bit, int)]

    def deepest(self, bits, add, fallback=(0, None)):
        best = fallback
        for bit in bits:
            depth, start = self.memo[bit]
            if start is not None and (best[1] is None or depth + add > best[0]):
                best = (depth + add, start)
        return best

    def dependencies(self, bit):
        driver = self.netlist.drivers.get(bit)
        if driver is None or driver[0] == "port":
            return []
        _, name, port, _ = driver
        kind = self.netlist.cells[name]["type"]
        if kind in LUT_INPUTS:
            return self.inputs(name, LUT_INPUTS[kind])
        if kind == "CCU2C":
            return self.inputs(name, ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"])
        if kind == "TRELLIS_DPR16X4":
            return self.inputs(name, ["RAD"])
        return []

    def evaluate(self, bit):
        driver = self.netlist.drivers.get(bit)
        if driver is None:
            return (0, None)
        if driver[0] == "port":
            return (0, self.start_label(driver))
        _, name, port, _ = driver
        kind = self.netlist.cells[name]["type"]
        if kind in LUT_INPUTS:
            return self.deepest(self.inputs(name, LUT_INPUTS[kind]), 1)
        if kind == "TRELLIS_DPR16X4":
            return self.deepest(self.inputs(name, ["RAD"]), 1, fallback=(1, f"{name} (LUT RAM)"))
        if kind == "CCU2C":
            return self.carry(name, port)
        return (0, self.start_label(driver))

    def carry(self, name, port):
        half0 = self.inputs(name, ["A0", "B0", "C0", "D0"])
        half1 = self.inputs(name, ["A1", "B1", "C1", "D1"])
        carry_in = self.inputs(name, ["CIN"])
        chained = carry_in and self.netlist.drivers.get(carry_in[0], ("",))[0] == "cell" and \
            self.netlist.cells[self.netlist.drivers[carry_in[0]][1]]["type"] == "CCU2C"
        incoming = self.deepest(carry_in, 0 if chained else 1)
        inner = later(self.deepest(half0, 2), incoming)
        if port == "S0":
            return later(self.deepest(half0, 1), incoming)
        if port == "S1":
            return later(self.deepest(half1, 1), inner)
        return later(self.deepest(half1, 2), inner)

    def depth(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        stack = [(bit, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            if expanded:
                active.discard(current)
                self.memo[current] = self.evaluate(current)
                continue
            if current in active:
                continue
            active.add(current)
            stack.append((current, True))
            for dependency in self.dependencies(current):
                if dependency in active:
                    raise NetlistError(f"combinational loop through {self.netlist.bit_name(dependency)}")
                if dependency not in self.memo:
                    stack.append((dependency, False))
        return self.memo[bit]


def unit_of(label):
    match = re.search(r"(?:^register at | \()([^:() ]+):\d+", label)
    return match.group(1) if match else label.split(".g_")[0].split(" ")[0]


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="yosys JSON netlist (me_top.json of flow/synth.sh)")
    parser.add_argument("clock", nargs="?", help="clock net, top-level clock port or clock source output")
    parser.add_argument("--top", help="top module, when the netlist does not mark one")
    parser.add_argument("--threshold", type=int, default=4, help="list every cone deeper than this (default 4)")
    parser.add_argument("--max", type=int, help="fail when any cone is deeper than this")
    parser.add_argument("--units", action="store_true",
                        help="also count the listed cones by the RTL file of their end point")
    parser.add_argument("--registers", action="store_true",
                        help="list one line per register and pin, with the number of bits")
    parser.add_argument("--markdown", action="store_true",
                        help="print the listed cones as one Markdown table per RTL file, one line per register")
    parser.add_argument("--expect", metavar="FILE",
                        help="fail unless every line 'clock levels pin end [start]' of FILE for this clock "
                             "is in the listing and the deepest cone is the deepest expected")
    parser.add_argument("--list-clocks", action="store_true", help="list the nets that drive clock pins")
    arguments = parser.parse_args()

    try:
        top, module = load(arguments.netlist, arguments.top)
        netlist = Netlist(module)
        if arguments.list_clocks:
            list_clocks(netlist)
            return 0
        if arguments.clock is None:
            raise NetlistError("no clock given")
        root, origin = resolve_clock(netlist, arguments.clock)
        tree = clock_tree(netlist, root)
        points, registers, inverted = end_points(netlist, tree)
        if registers["flip-flop"] == 0:
            raise NetlistError(f"no flip-flop is clocked by {arguments.clock} ({origin})")
        depths = Depths(netlist, tree)
        cones = []
        for category, label, pin, bit in points:
            depth, start = depths.depth(bit)
            cones.append((depth, category, label, pin, start or "constant"))
    except NetlistError as error:
        fail(str(error))

    # SUMMARY
    print(f"netlist {arguments.netlist}, top {top}")
    print(f"clock {arguments.clock}: {origin}, net {netlist.bit_name(root)} driven by {describe_driver(netlist, root)}")
    extra = f", {registers['other']} other registers" if registers["other"] else ""
    print(f"end points: {registers['flip-flop']} flip-flops ({inverted} on the falling edge), "
          f"{registers['RAM port']} block RAM ports{extra}, {len(cones)} inputs")

    # HISTOGRAM
    columns = ["flip-flop", "RAM", "other"]
    counts = collections.Counter((depth, category) for depth, category, *_ in cones)
    deepest = max(depth for depth, *_ in cones)
    print()
    print(f"{'levels':>6} {'flip-flop inputs':>16} {'RAM inputs':>10} {'other inputs':>12}")
    for depth in range(deepest + 1):
        print(f"{depth:>6} " + " ".join(f"{counts[(depth, column)]:>{width}}"
                                         for column, width in zip(columns, (16, 10, 12))))

    # DEEP CONES
    listed = sorted((cone for cone in cones if cone[0] > arguments.threshold),
                    key=lambda cone: (-cone[0], cone[2], cone[3]))
    print()
    print(f"cones above {arguments.threshold} levels: {len(listed)}")
    if listed and arguments.markdown:
        print_markdown(listed)
    elif listed and arguments.registers:
        print(f"{'levels':>6}  {'bits':>4}  {'pin':<8} {'register':<60} start point")
        for depth, pin, label, start, bits in by_register(listed):
            print(f"{depth:>6}  {bits:>4}  {pin:<8} {label:<60} {start}")
    elif listed:
        print(f"{'levels':>6}  {'pin':<8} {'end point':<60} start point")
        for depth, category, label, pin, start in listed:
            print(f"{depth:>6}  {pin:<8} {label:<60} {start}")

    if arguments.units and listed:
        print()
        print(f"cones above {arguments.threshold} levels by unit")
        by_unit = collections.defaultdict(list)
        for depth, _, label, *_ in listed:
            by_unit[unit_of(label)].append(depth)
        for unit, values in sorted(by_unit.items(), key=lambda item: (-max(item[1]), item[0])):
            print(f"{len(values):>6}  deepest {max(values):>2}  {unit}")

    status = 0
    if arguments.expect:
        status = check_expected(arguments.expect, arguments.clock, cones)

    if arguments.max is not None:
        over = [cone for cone in cones if cone[0] > arguments.max]
        if over:
            worst = max(over, key=lambda cone: cone[0])
            print(f"FAIL: {len(over)} cones deeper than {arguments.max} levels on {arguments.clock}, "
                  f"deepest {worst[0]} at {worst[2]} {worst[3]}")
            return 1
        print(f"PASS: no cone deeper than {arguments.max} levels on {arguments.clock}")
    return status


def register_of(label):
    # Yosys gives a register whose own wire was removed a name built from its
    # neighbours' cell names, so such registers are shown by their source line.
    name, _, rest = label.partition(" (")
    if re.search(r"_(TRELLIS_FF|LUT4|CCU2C|PFUMX)_", name) and rest:
        source, _, tail = rest.partition(")")
        return "register at " + source + tail
    return re.sub(r"\[\d+\]$", "", name) + (" (" + rest if rest else "")


def by_register(listed):
    # Bits with the same pin, depth, register and start register share a line.
    groups = collections.OrderedDict()
    for depth, _, label, pin, start in listed:
        key = (depth, re.sub(r"\[\d+\]", "", pin), register_of(label), register_of(start))
        groups.setdefault(key, 0)
        groups[key] += 1
    return [(depth, pin, register, start, bits) for (depth, pin, register, start), bits in groups.items()]


def print_markdown(listed):
    by_unit = collections.OrderedDict()
    for row in by_register(listed):
        by_unit.setdefault(unit_of(row[2]), []).append(row)
    for unit in sorted(by_unit, key=lambda name: (-max(row[0] for row in by_unit[name]), name)):
        rows = by_unit[unit]
        print()
        print(f"### {unit}, {sum(row[4] for row in rows)} cones")
        print()
        print("| Levels | Bits | Pin | End point | Start point |")
        print("|---|---|---|---|---|")
        for depth, pin, register, start, bits in rows:
            register = register.replace(f" ({unit}:", " (line ").replace("register at " + unit + ":", "register at line ")
            print(f"| {depth} | {bits} | {pin} | {register} | {start} |")


def check_expected(path, clock, cones):
    try:
        with open(path) as handle:
            lines = [line.split(None, 4) for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    expected = []
    for fields in lines:
        if len(fields) < 4 or not fields[1].isdigit():
            fail(f"{path}: cannot parse line '{' '.join(fields)}', expected 'clock levels pin end [start]'")
        if fields[0] == clock:
            expected.append((int(fields[1]), fields[2], fields[3], fields[4].strip() if len(fields) > 4 else ""))
    if not expected:
        fail(f"{path} has no line for clock {clock}")
    missing = 0
    for depth, pin, end, start in expected:
        found = [cone for cone in cones
                 if cone[3] == pin and cone[2].split(" ")[0] == end and cone[4].startswith(start)]
        if not found:
            print(f"FAIL: expected {depth} {pin} {end} {start}: no such end point".rstrip())
            missing += 1
        elif found[0][0] != depth:
            print(f"FAIL: expected {depth} {pin} {end} {start}: found {found[0][0]} levels from {found[0][4]}")
            missing += 1
    deepest = max(cone[0] for cone in cones)
    if deepest != max(item[0] for item in expected):
        print(f"FAIL: deepest cone on {clock} has {deepest} levels, expected {max(item[0] for item in expected)}")
        missing += 1
    if missing:
        return 1
    print(f"PASS: {len(expected)} expected cones on {clock}")
    return 0


def list_clocks(netlist):
    pins = {kind: [pin for pin, _ in ports] for kind, ports in PORT_PINS.items()}
    counts = collections.Counter()
    for name, cell in netlist.cells.items():
        for pin in pins.get(cell["type"], []):
            bit = netlist.pin(name, pin)
            if isinstance(bit, int):
                counts[bit] += 1
    print(f"{'clock pins':>10}  net, driver")
    for bit, count in counts.most_common():
        print(f"{count:>10}  {netlist.bit_name(bit)}, {describe_driver(netlist, bit)}")


if __name__ == "__main__":
    sys.exit(main())
