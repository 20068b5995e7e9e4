#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CASES = os.path.join(ROOT, "tests", "cases")
RESULT = re.compile(r"^(\S+) (ok|FAIL)\b(.*)$")
HEX = re.compile(r"0x[0-9a-fA-F]+")


# CASE FILES

class Case:
    def __init__(self, path):
        self.path = path
        self.name = os.path.basename(path)[:-len(".mectl")]
        self.scenario = None
        self.build = "default"
        self.timeout = 900.0
        self.pending = None
        self.knob = None
        self.commands = []
        self.checks = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if text.startswith("#:"):
                    self.directive(text[2:].strip(), number)
                elif text and not text.startswith("#"):
                    self.commands.append(text)
        if self.scenario is None:
            raise ValueError(f"{path}: no '#: scenario' line")
        if not self.commands:
            raise ValueError(f"{path}: no commands")

    def directive(self, text, number):
        key, _, rest = text.partition(" ")
        rest = rest.strip()
        where = f"{self.path}:{number}"
        if key == "scenario":
            self.scenario = os.path.join(CASES, rest)
        elif key == "build":
            self.build = rest
        elif key == "exit":
            self.checks.append(("exit", [int(value) for value in rest.split(",")], where))
        elif key == "timeout":
            self.timeout = float(rest)
        elif key == "knob":
            self.knob = rest
        elif key == "pending":
            self.pending = rest
        elif key in ("expect", "reject"):
            re.compile(rest)
            self.checks.append((key, [rest], where))
        elif key in ("value", "capture", "fields", "trace", "phase", "phase-read", "same", "identical", "differ"):
            self.checks.append((key, rest.split(), where))
        else:
            raise ValueError(f"{where}: unknown directive '{key}'")


# OUTPUT

class Output:
    def __init__(self, directory, commands, exit_status, text):
        self.directory = directory
        self.commands = commands
        self.exit = exit_status
        self.lines = text.splitlines()
        self.results = []
        for index, line in enumerate(self.lines):
            match = RESULT.match(line)
            if match and match.group(1) in COMMAND_NAMES:
                self.results.append((index, match.group(1), match.group(2), match.group(3).strip()))

    def result(self, number):
        """Result line of the command with this 1-based number in the script"""
        if number < 1 or number > len(self.results):
            raise CheckError(f"command {number} has no result line ({len(self.results)} result lines)")
        return self.results[number - 1]


COMMAND_NAMES = {
    "id", "status", "read", "write", "raster", "phase-sweep", "phase-set", "coef-load", "start", "stop",
    "capture", "freeze", "unfreeze", "readback-field", "readback-ring", "trace-arm", "trace-dump", "check",
    "wait", "sim",
}


class CheckError(Exception):
    pass


def last_hex(text, what):
    numbers = HEX.findall(text)
    if not numbers:
        raise CheckError(f"{what}: no hex value in '{text}'")
    return int(numbers[-1], 16)


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


# CHECKS

def check_results(output):
    """Every command gives one result line, in script order"""
    names = [command.split()[0] for command in output.commands]
    got = [result[1] for result in output.results]
    if got != names[:len(got)]:
        raise CheckError(f"result lines {got} do not follow the commands {names}")
    if output.exit == 0 and len(got) != len(names):
        raise CheckError(f"exit 0 with {len(got)} result lines for {len(names)} commands")
    if output.exit == 0 and any(result[2] != "ok" for result in output.results):
        raise CheckError("exit 0 with a FAIL result line")
    if output.exit == 1 and not any(result[2] == "FAIL" for result in output.results):
        raise CheckError("exit 1 without a FAIL result line")


def check_exit(output, arguments):
    if output.exit not in arguments:
        raise CheckError(f"exit status {output.exit}, expected {' or '.join(map(str, arguments))}")


def check_expect(output, arguments, state):
    pattern = re.compile(arguments[0])
    for index in range(state["line"], len(output.lines)):
        if pattern.search(output.lines[index]):
            state["line"] = index
            return
    raise CheckError(f"no line from {state['line'] + 1} on matches '{arguments[0]}'")


def check_reject(output, arguments):
    pattern = re.compile(arguments[0])
    for line in output.lines:
        if pattern.search(line):
            raise CheckError(f"line matches rejected '{arguments[0]}': {line}")


def check_value(output, arguments):
    """value COMMAND MASK VALUE: the last hex number of that command's ok line, masked"""
    number, mask, expected = int(arguments[0]), int(arguments[1], 0), int(arguments[2], 0)
    _, name, verdict, rest = output.result(number)
    if verdict != "ok":
        raise CheckError(f"command {number} ({name}) gave FAIL {rest}")
    value = last_hex(rest, f"command {number}")
    if value & mask != expected:
        raise CheckError(f"command {number} ({name}) read {value:#010x}, masked {value & mask:#x}, expected {expected:#x}")


def check_same(output, arguments):
    """same A B MASK: the values of two commands agree under the mask"""
    first, second, mask = int(arguments[0]), int(arguments[1]), int(arguments[2], 0)
    values = []
    for number in (first, second):
        _, name, verdict, rest = output.result(number)
        if verdict != "ok":
            raise CheckError(f"command {number} ({name}) gave FAIL {rest}")
        values.append(last_hex(rest, f"command {number}"))
    if values[0] & mask != values[1] & mask:
        raise CheckError(f"commands {first} and {second} read {values[0]:#010x} and {values[1]:#010x} under {mask:#x}")


def read_packets(path):
    packets = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                raise CheckError(f"{path}:{number}: empty line")
            try:
                packets.append([int(word, 16) for word in words])
            except ValueError:
                raise CheckError(f"{path}:{number}: not a line of hex words")
    return packets


VERDICT_WORDS = 5
FIELD_COLUMNS = ["seq", "parity", "gen", "valid", "broken", "noref", "decided", "cut", "figure", "s",
                 "previous_cut", "previous_figure", "p", "base_figure", "q", "settings"]


def verdict_columns(packet):
    """The field table's columns as the verdict packet gives them"""
    header, cut, previous, base, settings = packet
    return [header >> 24, (header >> 23) & 1, (header >> 12) & 0xF, (header >> 11) & 1, (header >> 9) & 1,
            (header >> 8) & 1, cut >> 31, (cut >> 30) & 1, (cut >> 29) & 1, cut & 0xFFFFFFF,
            (previous >> 30) & 1, (previous >> 29) & 1, previous & 0xFFFFFFF, (base >> 29) & 1, base & 0xFFFFFFF,
            settings]


def check_fields(output, arguments):
    """fields TABLE CAPTURE: one table line per verdict of the capture, every column decoded from its words"""
    table = os.path.join(output.directory, arguments[0])
    if not os.path.exists(table):
        raise CheckError(f"no field table {arguments[0]}")
    verdicts = [packet for packet in read_packets(os.path.join(output.directory, arguments[1]))
                if (packet[0] >> 16) & 0x7F == 127]
    with open(table) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0][0] != "#" or lines[0][1:] != FIELD_COLUMNS:
        raise CheckError(f"{arguments[0]}: header line {lines[0] if lines else None}, expected # {' '.join(FIELD_COLUMNS)}")
    rows = lines[1:]
    if len(rows) != len(verdicts):
        raise CheckError(f"{len(rows)} table lines for {len(verdicts)} verdicts")
    for number, (row, packet) in enumerate(zip(rows, verdicts), 1):
        if len(packet) != VERDICT_WORDS:
            raise CheckError(f"verdict {number} has {len(packet)} words")
        try:
            values = [int(value, 0) for value in row]
        except ValueError:
            raise CheckError(f"table line {number}: unparsed value in {row}")
        expected = verdict_columns(packet)
        if values != expected:
            wrong = [name for name, got, want in zip(FIELD_COLUMNS, values, expected) if got != want]
            raise CheckError(f"table line {number}: {', '.join(wrong) or 'column count'} differ from the verdict words "
                             f"{' '.join(f'{word:08x}' for word in packet)}")


def check_capture(output, arguments):
    """capture FILE FIELDS ROWS BLOCKS: whole fields in row order, SEQ advancing by one"""
    path = os.path.join(output.directory, arguments[0])
    fields, rows, blocks = (int(value) for value in arguments[1:4])
    if not os.path.exists(path):
        raise CheckError(f"no capture file {arguments[0]}")
    packets = read_packets(path)
    if len(packets) != fields * (rows + 1):
        raise CheckError(f"{len(packets)} packets, expected {fields} fields of {rows} rows and a verdict")
    previous = None
    for field in range(fields):
        group = packets[field * (rows + 1):(field + 1) * (rows + 1)]
        sequence = group[0][0] >> 24
        for index, packet in enumerate(group):
            header = packet[0]
            row = (header >> 16) & 0x7F
            where = f"packet {field * (rows + 1) + index + 1}"
            if header >> 24 != sequence:
                raise CheckError(f"{where}: SEQ {header >> 24} inside field of SEQ {sequence}")
            if index < rows:
                if row != index or len(packet) != blocks + 1:
                    raise CheckError(f"{where}: row {row} of {len(packet)} words, expected row {index} of {blocks + 1}")
                for word in packet[1:]:
                    if word != 0 and not word >> 31:
                        raise CheckError(f"{where}: word {word:08x} neither valid nor zero")
            elif row != 127 or len(packet) != VERDICT_WORDS:
                raise CheckError(f"{where}: expected the verdict (row 127, {VERDICT_WORDS} words), "
                                 f"got row {row} of {len(packet)} words")
        if previous is not None and sequence != (previous + 1) % 256:
            raise CheckError(f"field {field + 1}: SEQ {sequence} after {previous}")
        previous = sequence
    last_verdict = packets[-1][0]
    if not (last_verdict >> 11) & 1:
        raise CheckError(f"last verdict {last_verdict:08x} is not VALID")


TRACE_COLUMNS = {
    "index": ("index", "entry"),
    "time": ("time", "stamp"),
    "group": ("group",),
    "trigger": ("trigger", "trig"),
    "events": ("events", "event"),
}


def read_table(path):
    """Header from the first line (a comment line may hold it), then one entry a line"""
    rows = []
    header = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if text.startswith("#"):
                if header is None and "index" in text.lower():
                    header = [field.lower() for field in text[1:].split()]
                continue
            fields = text.split()
            if header is None:
                header = [field.lower() for field in fields]
            else:
                rows.append(fields)
    if header is None:
        raise CheckError(f"{path}: empty table")
    if header[-1] == "fields":
        header = header[:-1]
    columns = {}
    for key, names in TRACE_COLUMNS.items():
        for position, name in enumerate(header):
            if any(name.startswith(candidate) for candidate in names):
                columns[key] = position
                break
        else:
            raise CheckError(f"{path}: no {key} column in header {header}")
    data = [position for position, name in enumerate(header) if name.startswith(("data", "word"))]
    return header, columns, data, rows


def decoded_fields(row, width):
    """The key=value fields after the positional columns"""
    fields = {}
    for item in row[width:]:
        key, equal, value = item.partition("=")
        if not equal:
            raise CheckError(f"unparsed field '{item}'")
        fields[key] = int(value, 0)
    return fields


GROUP0_FIELDS = [(f"cost{slot}", 14 * slot, 14) for slot in range(8)] + [
    ("winner", 112, 3), ("matched", 115, 1), ("single", 116, 1), ("counter", 117, 4),
    ("block_column", 121, 8), ("block_row", 129, 7), ("sequence", 136, 8), ("vector_word", 144, 32)]


def number(text):
    text = text.strip()
    if text.lower() in ("yes", "y", "true", "t", "*"):
        return 1
    if text.lower() in ("no", "n", "false", "f", "-", ""):
        return 0
    return int(text, 0) if text.lower().startswith(("0x", "-0x")) or not re.search("[a-fA-F]", text) else int(text, 16)


def check_trace(output, arguments):
    """trace TABLE VCD GROUP ENTRIES TRIGGER [CAPTURE]: the decoded dump against the trace packet words"""
    table, vcd, group, entries = arguments[0], arguments[1], int(arguments[2]), int(arguments[3])
    trigger = int(arguments[4])
    path = os.path.join(output.directory, table)
    if not os.path.exists(path):
        raise CheckError(f"no trace table {table}")
    header, columns, data, rows = read_table(path)
    if len(rows) != entries:
        raise CheckError(f"{len(rows)} entries in the table, expected {entries}")
    triggers = []
    previous_time = None
    for index, row in enumerate(rows):
        if len(row) < len(header):
            raise CheckError(f"entry {index}: {len(row)} fields for {len(header)} columns")
        if group == 0 and data:
            sample = int(row[data[0]], 16)
            fields = decoded_fields(row, len(header))
            for name, low, width in GROUP0_FIELDS:
                if name not in fields:
                    raise CheckError(f"entry {index}: no decoded field {name}")
                if fields[name] != (sample >> low) & ((1 << width) - 1):
                    raise CheckError(f"entry {index}: {name}={fields[name]:#x} but data bits {low + width - 1}:{low} "
                                     f"are {(sample >> low) & ((1 << width) - 1):#x}")
        try:
            values = {key: number(row[position]) for key, position in columns.items()}
        except ValueError:
            raise CheckError(f"entry {index}: unparsed field in {row}")
        if values["index"] != index:
            raise CheckError(f"entry {index}: index {values['index']}")
        if values["group"] != group:
            raise CheckError(f"entry {index}: group {values['group']}, armed {group}")
        if values["events"] & 0xE000:
            raise CheckError(f"entry {index}: events {values['events']:#x} has bits 15:13 set")
        if previous_time is not None and values["time"] <= previous_time:
            raise CheckError(f"entry {index}: time stamp {values['time']} not after {previous_time}")
        previous_time = values["time"]
        if values["trigger"]:
            triggers.append(index)
    if triggers != ([] if trigger < 0 else [trigger]):
        raise CheckError(f"trigger entries {triggers}, expected {trigger if trigger >= 0 else 'none'}")
    vcd_path = os.path.join(output.directory, vcd)
    if not os.path.exists(vcd_path):
        raise CheckError(f"no VCD file {vcd}")
    with open(vcd_path) as handle:
        text = handle.read()
    if "$enddefinitions" not in text or not re.search(r"^#\d+", text, re.M):
        raise CheckError(f"{vcd}: no definitions or no time steps")
    if len(arguments) > 5:
        check_trace_vectors(output, path, header, data, rows, arguments[5])


def check_trace_vectors(output, table, header, data, rows, capture):
    """Group 0 entries against the captured vector words of the same field, row and column"""
    if not data:
        raise CheckError(f"{table}: no data columns in header {header}")
    packets = read_packets(os.path.join(output.directory, capture))
    words = {}
    for packet in packets:
        header_word = packet[0]
        row = (header_word >> 16) & 0x7F
        if row != 127:
            words[(header_word >> 24, row)] = packet[1:]
    compared = 0
    for index, row in enumerate(rows):
        text = "".join(row[position].lower().replace("0x", "").rjust(8, "0") for position in data)
        if len(data) == 1:
            sample = int(text, 16)
        else:
            # word 3 holds data bits 31:0, so the columns are in ascending order
            sample = 0
            for shift, position in enumerate(data):
                sample |= int(row[position], 16) << (32 * shift)
        column = (sample >> 121) & 0xFF
        block_row = (sample >> 129) & 0x7F
        sequence = (sample >> 136) & 0xFF
        vector = (sample >> 144) & 0xFFFFFFFF
        key = (sequence, block_row)
        if key not in words:
            continue
        if column >= len(words[key]):
            raise CheckError(f"entry {index}: column {column} outside the captured row")
        if words[key][column] != vector:
            raise CheckError(f"entry {index}: SEQ {sequence} row {block_row} column {column} traced "
                             f"{vector:08x}, captured {words[key][column]:08x}")
        compared += 1
    if compared < 8:
        raise CheckError(f"only {compared} traced blocks found in the capture")


def file_text(output, name):
    path = os.path.join(output.directory, name)
    if not os.path.exists(path):
        raise CheckError(f"no file {name}")
    with open(path, "rb") as handle:
        text = handle.read()
    if not text:
        raise CheckError(f"file {name} is empty")
    return text


def check_files(output, arguments, same):
    """identical A B, differ A B: two read-back files"""
    first, second = file_text(output, arguments[0]), file_text(output, arguments[1])
    if same and first != second:
        raise CheckError(f"{arguments[0]} and {arguments[1]} differ")
    if not same and first == second:
        raise CheckError(f"{arguments[0]} and {arguments[1]} are equal")


def sweep_choice(output, window_number, sweep_number, shift):
    _, _, verdict, text = output.result(window_number)
    match = re.search(r"SDRAM_PHASE ([+-]?\d+)\.\.([+-]?\d+)", text)
    if verdict != "ok" or not match:
        raise CheckError(f"command {window_number}: no SDRAM_PHASE window in '{text}'")
    low, high = int(match.group(1)) + shift, int(match.group(2)) + shift
    _, _, verdict, text = output.result(sweep_number)
    match = re.search(r"(?:chose|chosen|choose|set|offset|phase)\D{0,12}?([+-]?\d+)", text)
    if verdict != "ok" or not match:
        raise CheckError(f"command {sweep_number}: no chosen offset in '{text}'")
    return low, high, int(match.group(1))


def check_phase_read(output, arguments):
    """phase-read SIM SWEEP: the sweep's passing run is the model's read data window, and the choice its middle

    With sdram_sweep on the SDRAM model waives command timing, so the read data
    window is all that a sweep can find in simulation."""
    shift = int(arguments[2]) if len(arguments) > 2 else 0
    _, _, verdict, text = output.result(int(arguments[0]))
    match = re.search(r"read data ([+-]?\d+)\.\.([+-]?\d+)", text)
    if verdict != "ok" or not match:
        raise CheckError(f"command {arguments[0]}: no read data window in '{text}'")
    low, high = int(match.group(1)) + shift, int(match.group(2)) + shift
    _, _, verdict, text = output.result(int(arguments[1]))
    match = re.search(r"window ([+-]?\d+)\.\.([+-]?\d+) chosen ([+-]?\d+)", text)
    if verdict != "ok" or not match:
        raise CheckError(f"command {arguments[1]}: no window and choice in '{text}'")
    first, last, chosen = (int(value) for value in match.groups())
    if (first, last) != (low, high):
        raise CheckError(f"sweep found {first}..{last}, the model's read data window is {low}..{high}")
    if abs(chosen - (low + high) / 2) > 1:
        raise CheckError(f"sweep chose {chosen}, more than 1 step from the middle of {low}..{high}")


def check_phase(output, arguments):
    """phase SIM SWEEP READ: sweep choice inside the window of the sim query, applied as chosen"""
    window_number, sweep_number, read_number = (int(value) for value in arguments[:3])
    shift = int(arguments[3]) if len(arguments) > 3 else 0
    low, high, chosen = sweep_choice(output, window_number, sweep_number, shift)
    if not low <= chosen <= high:
        raise CheckError(f"sweep chose {chosen}, outside the window {low}..{high}")
    _, _, verdict, text = output.result(read_number)
    if verdict != "ok":
        raise CheckError(f"command {read_number}: SDRAM_PHASE read failed: {text}")
    value = last_hex(text, f"command {read_number}")
    if signed8(value) != chosen or signed8(value >> 8) != chosen or value & 0x10000:
        raise CheckError(f"SDRAM_PHASE reads {value:#x}, expected applied and target {chosen}, not stepping")


def evaluate(case, output):
    """Returns the list of failed checks"""
    failures = []
    try:
        check_results(output)
    except CheckError as error:
        failures.append(f"results: {error}")
    state = {"line": 0}
    for kind, arguments, where in case.checks:
        try:
            if kind == "exit":
                check_exit(output, arguments)
            elif kind == "expect":
                check_expect(output, arguments, state)
            elif kind == "reject":
                check_reject(output, arguments)
            elif kind == "value":
                check_value(output, arguments)
            elif kind == "same":
                check_same(output, arguments)
            elif kind == "capture":
                check_capture(output, arguments)
            elif kind == "fields":
                check_fields(output, arguments)
            elif kind == "trace":
                check_trace(output, arguments)
            elif kind == "phase":
                check_phase(output, arguments)
            elif kind == "phase-read":
                check_phase_read(output, arguments)
            elif kind in ("identical", "differ"):
                check_files(output, arguments, kind == "identical")
        except (CheckError, OSError, ValueError, IndexError) as error:
            failures.append(f"{where} {kind}: {error}")
    return failures


# RUNS

def program_for(case, programs):
    if case.build not in programs:
        raise CheckError(f"no program for build '{case.build}' (--program {case.build}=PATH)")
    return programs[case.build]


def run_case(case, programs, out):
    directory = os.path.join(out, case.name)
    shutil.rmtree(directory, ignore_errors=True)
    os.makedirs(directory)
    with open(os.path.join(directory, "script.mectl"), "w") as handle:
        handle.write("\n".join(case.commands) + "\n")
    try:
        program = program_for(case, programs)
    except CheckError as error:
        return case, None, [str(error)], 0.0
    if not os.access(program, os.X_OK):
        return case, None, [f"program {program} is missing"], 0.0
    if not os.path.exists(case.scenario):
        return case, None, [f"scenario {case.scenario} is missing"], 0.0
    if case.knob and subprocess.run(["grep", "-rqw", case.knob, os.path.join(ROOT, "rtl")]).returncode != 0:
        return case, None, [f"the RTL has no knob {case.knob}, so its build is the product"], 0.0
    command = [program, "--cosim", case.scenario, "--log", "mectl.log", "--script", "script.mectl"]
    start = time.time()
    try:
        run = subprocess.run(command, cwd=directory, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             timeout=case.timeout)
        status, text = run.returncode, run.stdout.decode(errors="replace")
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace")
        with open(os.path.join(directory, "output.txt"), "w") as handle:
            handle.write(text)
        return case, None, [f"time-out after {case.timeout:.0f} s"], time.time() - start
    with open(os.path.join(directory, "output.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(directory, "exit"), "w") as handle:
        handle.write(f"{status}\n")
    output = Output(directory, case.commands, status, text)
    return case, output, evaluate(case, output), time.time() - start


def kept_output(case, out):
    directory = os.path.join(out, case.name)
    try:
        with open(os.path.join(directory, "exit")) as handle:
            status = int(handle.read())
        with open(os.path.join(directory, "output.txt")) as handle:
            text = handle.read()
    except OSError:
        return None
    return Output(directory, case.commands, status, text)


# SELF-TEST

def mutate_regex(pattern):
    numbers = list(re.finditer(r"0x[0-9a-fA-F]+", pattern))
    if numbers:
        last = numbers[-1]
        digits = last.group(0)
        changed = digits[:-1] + ("1" if digits[-1] != "1" else "2")
        return pattern[:last.start()] + changed + pattern[last.end():]
    if " ok" in pattern:
        return pattern.replace(" ok", " FAIL", 1)
    if " FAIL" in pattern:
        return pattern.replace(" FAIL", " ok", 1)
    return pattern + "NEVER-PRINTED"


def corrupt_packets(source, target):
    packets = read_packets(source)
    if len(packets) > 2:
        packets[len(packets) // 2][0] ^= 1 << 24
    with open(target, "w") as handle:
        for packet in packets:
            handle.write(" ".join(f"{word:08x}" for word in packet) + "\n")


def write_short(output, capture):
    """The capture without its last verdict, as CAPTURE.short"""
    source = os.path.join(output.directory, capture)
    if not os.path.exists(source):
        return False
    packets = read_packets(source)
    last = max((index for index, packet in enumerate(packets) if (packet[0] >> 16) & 0x7F == 127), default=None)
    if last is None:
        return False
    with open(source + ".short", "w") as handle:
        for packet in packets[:last]:
            handle.write(" ".join(f"{word:08x}" for word in packet) + "\n")
    return True


def corrupt_table(source, target):
    with open(source) as handle:
        lines = handle.readlines()
    body = [index for index, line in enumerate(lines) if line.strip() and not line.startswith("#")]
    if len(body) > 3:
        middle = body[len(body) // 2]
        lines[middle], lines[middle + 1] = lines[middle + 1], lines[middle]
    with open(target, "w") as handle:
        handle.writelines(lines)


def mutations(case, output):
    """Each check with one changed expectation, as (label, kind, arguments)"""
    for position, (kind, arguments, where) in enumerate(case.checks):
        if kind == "exit":
            other = [0] if 0 not in arguments else [1]
            yield position, f"{where} exit {arguments} -> {other}", other
        elif kind == "expect":
            yield position, f"{where} expect changed", [mutate_regex(arguments[0])]
        elif kind == "reject":
            first = output.lines[output.results[0][0]] if output.results else (output.lines or [""])[0]
            yield position, f"{where} reject a printed line", [re.escape(first)]
        elif kind == "value":
            mask = int(arguments[1], 0)
            flip = mask & -mask
            yield position, f"{where} value with bit {flip:#x} flipped", \
                arguments[:2] + [hex(int(arguments[2], 0) ^ flip)]
        elif kind == "same":
            yield position, f"{where} same compared with the next command", \
                [arguments[0], str(int(arguments[1]) + 1), arguments[2]]
        elif kind == "capture":
            yield position, f"{where} capture one field more", \
                [arguments[0], str(int(arguments[1]) + 1)] + arguments[2:]
            source = os.path.join(output.directory, arguments[0])
            if os.path.exists(source):
                corrupt_packets(source, source + ".corrupt")
                yield position, f"{where} capture with one SEQ changed", [arguments[0] + ".corrupt"] + arguments[1:]
        elif kind == "fields":
            source = os.path.join(output.directory, arguments[0])
            if os.path.exists(source):
                with open(source) as handle:
                    lines = handle.readlines()
                if len(lines) > 1:
                    words = lines[-1].split()
                    words[9] = str(int(words[9]) + 1)
                    lines[-1] = " ".join(words) + "\n"
                with open(source + ".corrupt", "w") as handle:
                    handle.writelines(lines)
                yield position, f"{where} fields with S of the last field changed", \
                    [arguments[0] + ".corrupt", arguments[1]]
            yield position, f"{where} fields against a capture without its last field", \
                [arguments[0], arguments[1] + ".short"] if write_short(output, arguments[1]) else arguments
        elif kind == "trace":
            yield position, f"{where} trace with another group", \
                arguments[:2] + [str(int(arguments[2]) + 1)] + arguments[3:]
            yield position, f"{where} trace with another trigger entry", \
                arguments[:4] + [str(int(arguments[4]) + 1)] + arguments[5:]
            source = os.path.join(output.directory, arguments[0])
            if os.path.exists(source):
                with open(source) as handle:
                    lines = handle.readlines()
                for position_line, line in enumerate(lines):
                    match = re.search(r"\bsequence=(\d+)", line)
                    if match and not line.startswith("#"):
                        changed = line[:match.start(1)] + str(int(match.group(1)) + 1) + line[match.end(1):]
                        lines[position_line] = changed
                        break
                with open(source + ".decoded", "w") as handle:
                    handle.writelines(lines)
                yield position, f"{where} trace table with one decoded sequence field changed", \
                    [arguments[0] + ".decoded"] + arguments[1:]
            if len(arguments) > 5 and os.path.exists(os.path.join(output.directory, arguments[5])):
                source = os.path.join(output.directory, arguments[5])
                packets = read_packets(source)
                with open(source + ".corrupt", "w") as handle:
                    for packet in packets:
                        words = packet[:1] + [word ^ 1 for word in packet[1:]]
                        handle.write(" ".join(f"{word:08x}" for word in words) + "\n")
                yield position, f"{where} trace against a capture with bit 0 of every vector word flipped", \
                    arguments[:5] + [arguments[5] + ".corrupt"]
            source = os.path.join(output.directory, arguments[0])
            if os.path.exists(source):
                corrupt_table(source, source + ".corrupt")
                yield position, f"{where} trace table with two entries swapped", [arguments[0] + ".corrupt"] + arguments[1:]
        elif kind == "phase":
            yield position, f"{where} phase window moved by 20 steps", arguments[:3] + ["20"]
        elif kind == "phase-read":
            yield position, f"{where} read data window moved by 1 step", arguments[:2] + ["1"]
        elif kind == "identical":
            source = os.path.join(output.directory, arguments[0])
            if os.path.exists(source):
                with open(source, "rb") as handle:
                    text = bytearray(handle.read())
                text[len(text) // 2] ^= 1
                with open(source + ".corrupt", "wb") as handle:
                    handle.write(bytes(text))
                yield position, f"{where} identical compared with a copy with one bit changed", \
                    [arguments[0] + ".corrupt", arguments[1]]
        elif kind == "differ":
            yield position, f"{where} differ compared with itself", [arguments[0], arguments[0]]


def check_failures(case, output, position, arguments=None):
    """Failures of one check alone, with its arguments changed if given"""
    kind, original, where = case.checks[position]
    single = Case.__new__(Case)
    single.__dict__.update(case.__dict__)
    single.checks = [(kind, original if arguments is None else arguments, where)]
    return [failure for failure in evaluate(single, output) if not failure.startswith("results:")]


def selftest(case, output):
    lines = []
    caught = missed = 0
    for position, label, arguments in mutations(case, output):
        if check_failures(case, output, position):
            lines.append(f"SKIP {case.name}: {label}, the check fails already")
            continue
        failures = check_failures(case, output, position, arguments)
        if failures:
            caught += 1
            lines.append(f"ok   {case.name}: {label} fails ({failures[0]})")
        else:
            missed += 1
            lines.append(f"MISS {case.name}: {label} still passes")
    return lines, caught, missed


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--program", action="append", default=[],
                        help="BUILD=PATH of mectl-cosim; 'default' is build/tb/mectl-cosim")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "hosttests"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--recheck", action="store_true", help="check the kept output without running")
    parser.add_argument("--selftest", action="store_true", help="show every check failing on a changed input")
    parser.add_argument("cases", nargs="*", help="case names (host_*), all but host_full* by default")
    options = parser.parse_args()

    programs = {"default": os.path.join(ROOT, "build", "tb", "mectl-cosim")}
    for entry in options.program:
        build, _, path = entry.partition("=")
        programs[build] = os.path.abspath(path)

    # The full-size cases run outside CI, named on the command line (make host-full)
    names = options.cases or sorted(name[:-len(".mectl")] for name in os.listdir(CASES)
                                    if name.startswith("host_") and name.endswith(".mectl")
                                    and not name.startswith("host_full"))
    cases = [Case(os.path.join(CASES, name + ".mectl")) for name in names]
    os.makedirs(options.out, exist_ok=True)

    if options.selftest:
        caught = missed = 0
        for case in cases:
            output = kept_output(case, options.out)
            if output is None:
                print(f"SKIP {case.name}: no kept output, run the cases first")
                missed += 1
                continue
            lines, good, bad = selftest(case, output)
            print("\n".join(lines))
            caught, missed = caught + good, missed + bad
        print(f"{caught} caught, {missed} missed or skipped")
        return 0 if missed == 0 else 1

    passed = failed = 0
    if options.recheck:
        results = []
        for case in cases:
            output = kept_output(case, options.out)
            failures = evaluate(case, output) if output else ["no kept output"]
            results.append((case, output, failures, 0.0))
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            results = list(pool.map(lambda case: run_case(case, programs, options.out), cases))
    for case, output, failures, seconds in results:
        label = f" (pending: {case.pending})" if case.pending else ""
        if failures:
            failed += 1
            print(f"FAIL {case.name}{label} ({seconds:.0f} s)")
            for failure in failures:
                print(f"     {failure}")
        else:
            passed += 1
            print(f"PASS {case.name}{label} ({seconds:.0f} s)")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
