import json
import os
import re
import sys
import time

# CELL DELAYS IN NS
# nextpnr gives no cell timing to Python. These are the speed grade 8 figures
# that nextpnr-ecp5 prints in its own path reports (clock-to-out of the
# source, then one figure per combinational cell). A path delay is the sum of
# the routed net delays, read from the router, and of these figures, without
# the setup or recovery time of the sink. A crossing from a source type not
# listed here stops the extraction rather than use a guessed figure.
CLOCK_TO_OUT = {
    "TRELLIS_FF": 0.40,
    "DP16KD": 4.26,
}
LOGIC_DELAY = {
    "TRELLIS_COMB": 0.18,
    "TRELLIS_RAMW": 0.00,
}

DOMAIN_FREE = "async"

# Carry chains and deep cones go past the default recursion limit.
sys.setrecursionlimit(100000)


class ExtractError(Exception):
    pass


def entries(mapping):
    # The map iterators of the Python binding lack __iter__.
    iterator = mapping.__iter__()
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def clock_name(name):
    return name.replace("$glbnet$", "").split("$")[0]


def connected(cell):
    return {key: port for key, port in entries(cell.ports) if port.net is not None}


def parameter(cell, key, default=""):
    for name, value in entries(cell.params):
        if name == key:
            return str(value).strip()
    return default


# CLOCK OF A CLOCK NET
# Named as in the nextpnr timing report, after the net at the clock pin with
# the prefix and suffix of the global buffer removed.
def clock_root(net):
    return clock_name(net.name)


# CELL MODELS
# Each cell is split into sequential sinks (input pin, clock, kind),
# sequential sources (output pin, clock) and combinational arcs, where every
# listed input reaches every listed output.
class Model:
    def __init__(self):
        self.sinks = []
        self.sources = []
        self.inputs = []
        self.outputs = []


def model_of(cell):
    ports = connected(cell)
    model = Model()
    kind = cell.type

    def clock(port):
        return clock_root(ports[port].net) if port in ports else None

    if kind == "TRELLIS_FF":
        domain = clock("CLK")
        for port in ("DI", "M"):
            if port in ports:
                model.sinks.append((port, domain, "data"))
        if "CE" in ports:
            model.sinks.append(("CE", domain, "enable"))
        if "LSR" in ports:
            reset = "reset" if parameter(cell, "SRMODE") == "ASYNC" else "data"
            model.sinks.append(("LSR", domain, reset))
        if "Q" in ports:
            model.sources.append(("Q", domain))

    elif kind == "TRELLIS_COMB":
        logic = [port for port in ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB") if port in ports]
        outputs = [port for port in ("F", "OFX", "FCO") if port in ports]
        if parameter(cell, "MODE") == "DPRAM" and "WCK" in ports:
            domain = clock("WCK")
            for port in ports:
                if port.startswith("WD") or port.startswith("WAD") or port == "WRE":
                    model.sinks.append((port, domain, "data"))
            for port in outputs:
                model.sources.append((port, domain))
        model.inputs = logic
        model.outputs = outputs

    elif kind == "TRELLIS_RAMW":
        model.inputs = [port for port in ports if re.fullmatch(r"[ABCD][01]", port)]
        model.outputs = [port for port in ports if port.startswith("WDO") or port.startswith("WADO")]

    elif kind == "DP16KD":
        # In the 36-bit shape both data buses belong to one port each, the
        # inputs to the write clock on A and the outputs to the read clock on B.
        wide = int(parameter(cell, "DATA_WIDTH_A", "0"), 2) == 36
        for side in ("A", "B"):
            domain = clock("CLK" + side)
            for port in ports:
                if re.fullmatch(r"(AD|CS)%s\d+|(WE|RST)%s" % (side, side), port):
                    model.sinks.append((port, domain, "data"))
                elif re.fullmatch(r"(CE|OCE)%s" % side, port):
                    model.sinks.append((port, domain, "enable"))
                elif re.fullmatch(r"DI%s\d+" % ("[AB]" if wide else side), port) and (side == "A" or not wide):
                    model.sinks.append((port, domain, "data"))
                elif re.fullmatch(r"DO%s\d+" % ("[AB]" if wide else side), port) and (side == "B" or not wide):
                    model.sources.append((port, domain))

    elif kind == "MULT18X18D":
        registers = [parameter(cell, key, "NONE") for key in
                     ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_INPUTC_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK")]
        used = sorted(set(value for value in registers if value not in ("NONE", "")))
        inputs = [port for port in ports if re.fullmatch(r"[AB]\d+|SIGNED[AB]|SOURCE[AB]", port)]
        outputs = [port for port in ports if re.fullmatch(r"P\d+|SRO[AB]\d+|ROA\d+|ROB\d+", port)]
        if not used:
            model.inputs, model.outputs = inputs, outputs
        else:
            domains = set(clock(name) for name in used if name in ports)
            if len(domains) != 1:
                raise ExtractError(f"{cell.name}: multiplier registers on {sorted(domains)}")
            domain = domains.pop()
            for port in inputs:
                model.sinks.append((port, domain, "data"))
            for port in ports:
                if re.fullmatch(r"CE\d", port):
                    model.sinks.append((port, domain, "enable"))
            for port in outputs:
                model.sources.append((port, domain))

    elif kind in ("IOLOGIC", "SIOLOGIC"):
        domain = clock("CLK")
        for port in ports:
            if port.startswith("TXDATA") or port.startswith("TSDATA"):
                model.sinks.append((port, domain, "data"))
        if "CE" in ports:
            model.sinks.append(("CE", domain, "enable"))
        if "LSR" in ports:
            model.sinks.append(("LSR", domain, "reset" if parameter(cell, "SRMODE") == "ASYNC" else "data"))
        for port in ("INFF", "RXDATA0", "RXDATA1"):
            if port in ports:
                model.sources.append((port, domain))

    elif kind == "TRELLIS_IO":
        if "O" in ports:
            model.sources.append(("O", DOMAIN_FREE))

    elif kind == "EHXPLLL":
        if "LOCK" in ports:
            model.sources.append(("LOCK", DOMAIN_FREE))

    elif kind == "DCCA":
        pass

    else:
        raise ExtractError(f"{cell.name}: cell type {kind} has no model")
    return model


# TRACE BACK TO THE SOURCES
class Design:
    def __init__(self, context):
        self.context = context
        self.cells = {}
        self.models = {}
        for name, cell in entries(context.cells):
            self.cells[name] = cell
            self.models[name] = model_of(cell)
        self.route = {}
        for name, net in entries(context.nets):
            for user in entries(net.users):
                self.route[(name, user.cell.name, user.port)] = context.getDelayNS(
                    context.getNetinfoRouteDelay(net, user))
        self.domains_of = {}
        self.arrivals_of = {}

    def driver(self, net):
        cell = net.driver.cell
        if cell is None:
            return None, None
        return cell.name, net.driver.port

    def source_domain(self, cell_name, port):
        for name, domain in self.models[cell_name].sources:
            if name == port:
                return domain
        return None

    def clock_to_out(self, cell_name, domain):
        cell_type = self.cells[cell_name].type
        if domain == DOMAIN_FREE:
            return 0.0
        if cell_type == "TRELLIS_COMB":
            return None
        if cell_type not in CLOCK_TO_OUT:
            raise ExtractError(f"{cell_name}: no clock-to-out figure for {cell_type}")
        return CLOCK_TO_OUT[cell_type]

    def domains(self, net):
        # Clock domains whose sources reach this net through logic only.
        if net.name in self.domains_of:
            return self.domains_of[net.name]
        self.domains_of[net.name] = set()
        cell_name, port = self.driver(net)
        found = set()
        if cell_name is not None:
            model = self.models[cell_name]
            domain = self.source_domain(cell_name, port)
            if domain is not None:
                found.add(domain)
            if port in model.outputs:
                ports = connected(self.cells[cell_name])
                for name in model.inputs:
                    found |= self.domains(ports[name].net)
        self.domains_of[net.name] = found
        return found

    def arrivals(self, net, domain):
        # Largest delay from each source of one domain to the driver of net.
        key = (net.name, domain)
        if key in self.arrivals_of:
            return self.arrivals_of[key]
        self.arrivals_of[key] = {}
        result = {}
        cell_name, port = self.driver(net)
        model = self.models[cell_name]
        cell_type = self.cells[cell_name].type
        if self.source_domain(cell_name, port) == domain:
            result[(cell_name, port)] = (self.clock_to_out(cell_name, domain), 0)
        if port in model.outputs:
            ports = connected(self.cells[cell_name])
            for name in model.inputs:
                upstream = ports[name].net
                if domain not in self.domains(upstream):
                    continue
                wire = self.route[(upstream.name, cell_name, name)]
                if cell_type not in LOGIC_DELAY:
                    raise ExtractError(f"{cell_name}: no logic delay figure for {cell_type}")
                for source, (delay, levels) in self.arrivals(upstream, domain).items():
                    total = None if delay is None else delay + wire + LOGIC_DELAY[cell_type]
                    if source not in result or (total is not None and total > result[source][0]):
                        result[source] = (total, levels + 1)
        self.arrivals_of[key] = result
        return result


def writes(cell, ports, side):
    # An unconnected EBR pin reads as 1, and its INV setting ties it to 0.
    if "WE" + side in ports:
        return ports["WE" + side].net.name != "$PACKER_GND_NET"
    return parameter(cell, "WE%sMUX" % side) not in ("INV", "0")


def dual_clock_rams(design):
    rams = []
    for name, cell in design.cells.items():
        if cell.type != "DP16KD":
            continue
        ports = connected(cell)
        clocks = {side: clock_root(ports["CLK" + side].net) for side in ("A", "B") if "CLK" + side in ports}
        if len(set(clocks.values())) < 2:
            continue
        # The 36-bit shape is the pseudo dual-port mode, written on A and read on B.
        if int(parameter(cell, "DATA_WIDTH_A", "0"), 2) == 36:
            writers, readers = ["A"], ["B"]
        else:
            writers = [side for side in ("A", "B") if writes(cell, ports, side)]
            readers = [side for side in ("A", "B")
                       if any(re.fullmatch(r"DO%s\d+" % side, port) for port in ports)]
        if len(writers) != 1 or len(readers) != 1:
            raise ExtractError(f"{name}: two clocks, write ports {writers}, read ports {readers}")
        rams.append({"source": name, "source_port": "WE" + writers[0], "sink": name,
                     "sink_port": "DO" + readers[0], "from": clocks[writers[0]],
                     "to": clocks[readers[0]], "kind": "ram", "delay_ns": None, "levels": 0})
    return rams


def extract(context):
    design = Design(context)
    crossings = {}
    for sink_name, model in design.models.items():
        ports = connected(design.cells[sink_name])
        for port, domain, kind in model.sinks:
            net = ports[port].net
            foreign = design.domains(net) - {domain}
            for source_domain in sorted(foreign):
                wire = design.route[(net.name, sink_name, port)]
                for (source, source_port), (delay, levels) in design.arrivals(net, source_domain).items():
                    # A read of distributed RAM written on another clock is a
                    # storage crossing like a block RAM, bounded by its pointers.
                    if delay is None:
                        key = (source, sink_name, "ram")
                        crossings[key] = {"source": source, "source_port": source_port,
                                          "sink": sink_name, "sink_port": port,
                                          "from": source_domain, "to": domain, "kind": "ram",
                                          "delay_ns": None, "levels": levels}
                        continue
                    key = (source, sink_name, kind)
                    total = delay + wire
                    if key not in crossings or total > crossings[key]["delay_ns"]:
                        crossings[key] = {"source": source, "source_port": source_port,
                                          "sink": sink_name, "sink_port": port,
                                          "from": source_domain, "to": domain, "kind": kind,
                                          "delay_ns": round(total, 3), "levels": levels}
    found = sorted(crossings.values(), key=lambda item: (item["sink"], item["source"], item["kind"]))
    return found + dual_clock_rams(design)


# REGISTER NAMES
# Yosys names a flip-flop after one of the nets on its output, which can be
# a port of the instance that reads it. The name kept is the alias declared
# in the module that holds the flip-flop's own source line.
def instance_files(netlist):
    with open(netlist) as handle:
        modules = json.load(handle)["modules"]
    files = {}
    for module in modules.values():
        attributes = module.get("attributes", {})
        if str(attributes.get("top", "0")).strip("0") != "":
            files[""] = attributes.get("src", "").split(":")[0]
        for name, cell in module.get("cells", {}).items():
            if cell["type"] == "$scopeinfo":
                files[name] = cell["attributes"].get("module_src", "").split(":")[0]
    return files


def source_line(cell):
    for key, value in entries(cell.attrs):
        if key == "src":
            location = str(value).split("|")[0]
            return location.split(":")[0], location.split(":")[-1].split(".")[0]
    return "", ""


def owner_of(candidate, files, top_file):
    parts = candidate.split(".")
    for index in range(len(parts) - 1, 0, -1):
        if ".".join(parts[:index]) in files:
            return ".".join(parts[:index]), index
    return "", 0


def register_name(name, outputs, inputs, wanted, line, files, top_file):
    # A flip-flop that yosys made from a memory carries a library source line,
    # and any alias of its output will do.
    known = wanted in files.values() or wanted == top_file
    best = None
    for candidate in outputs:
        owner, depth = owner_of(candidate, files, top_file)
        if known and (files[owner] if depth else top_file) != wanted:
            continue
        rank = (depth, candidate == name, -len(candidate), candidate)
        if best is None or rank > best[0]:
            best = (rank, candidate)
    if best:
        return best[1]

    # No output alias survived (counter bits, or a bit that only keeps the
    # name of its reader), so the flip-flop is named by the instance that
    # drives its inputs and by its source line.
    owners = set()
    for candidate in inputs:
        owner, depth = owner_of(candidate, files, top_file)
        if depth and files[owner] == wanted:
            owners.add(owner)
    if len(owners) != 1:
        owners = [instance for instance, path in files.items() if path == wanted and instance]
    if not owners:
        return name
    owner = max(owners, key=lambda instance: (len(os.path.commonprefix([instance, name])), instance))
    return f"{owner}.@{line}"


def rename(context, crossings, netlist):
    files = instance_files(netlist)
    cells = {name: cell for name, cell in entries(context.cells)}
    outputs = {}
    inputs = {}
    for crossing in crossings:
        for role in ("source", "sink"):
            cell = cells[crossing[role]]
            ports = connected(cell)
            if cell.type == "TRELLIS_FF" and "Q" in ports:
                outputs[crossing[role]] = ports["Q"].net.name
                inputs[crossing[role]] = [ports[port].net.name for port in ("DI", "M", "CE") if port in ports]
    aliases = {net: {net} for net in outputs.values()}
    for nets in inputs.values():
        aliases.update({net: {net} for net in nets})
    for alias, net in entries(context.net_aliases):
        if net in aliases:
            aliases[net].add(alias)

    top_file = files.get("", "")
    names = {}
    for cell_name, net in outputs.items():
        stems = set(re.sub(r"\[\d+\]$", "", alias) for alias in aliases[net])
        stems.add(re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name))
        upstream = set(alias for input_net in inputs[cell_name] for alias in aliases[input_net])
        path, line = source_line(cells[cell_name])
        names[cell_name] = register_name(cell_name, stems, upstream, path, line, files, top_file)
    for crossing in crossings:
        for role in ("source", "sink"):
            crossing[role + "_cell"] = crossing[role]
            crossing[role] = names.get(crossing[role], crossing[role])


# RUN
# nextpnr runs this file after routing (--post-route) or on a routed JSON
# (--run) and passes no arguments, so the output file and the synthesized
# netlist are named in the environment.
started = time.time()
destination = os.environ.get("CROSSING_PATHS")
netlist = os.environ.get("CROSSING_NETLIST")
try:
    if not destination:
        raise ExtractError("CROSSING_PATHS is not set")
    if not netlist or not os.path.isfile(netlist):
        raise ExtractError(f"CROSSING_NETLIST {netlist} is not a synthesized netlist")
    routed = sum(1 for name, net in entries(ctx.nets) if len(net.wires) > 0)
    if routed == 0:
        raise ExtractError("the design has no routed net")
    crossings = extract(ctx)
    rename(ctx, crossings, netlist)
    result = {"delay_model": "routed net delays plus fixed cell delays",
              "cells": sum(1 for item in entries(ctx.cells)), "routed_nets": routed,
              "seconds": round(time.time() - started, 1), "crossings": crossings}
    with open(destination, "w") as handle:
        json.dump(result, handle, indent=1)
except (ExtractError, OSError, ValueError, KeyError) as error:
    print(f"ERROR: crossing extraction: {error}")
    if destination:
        with open(destination, "w") as handle:
            json.dump({"error": str(error)}, handle)
    raise
