#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
TEMPLATE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv.in")
PERIOD_NS = 10
EXTRA_CYCLES = 64
SIM_TIMEOUT_S = 1800
THREADS = 4


class ScanError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise ScanError(f"missing file {path}")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# SETTINGS
def read_settings():
    settings = {}
    paths = [os.path.join(ROOT, "flow", "settings.tcl")]
    if os.environ.get("FLOW_SETTINGS_EXTRA"):
        paths.append(os.environ["FLOW_SETTINGS_EXTRA"])
    for path in paths:
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r"^set (\w+) +(\{[^}]*\}|\S+)", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}").strip()
    needed = ("scan_chains_core", "scan_chains_fabric", "scan_clock_core", "scan_clock_fabric", "scan_enable_port",
              "scan_in_port", "scan_out_port", "sync_module", "reset_ports", "table_macro", "buffer_macro")
    missing = [name for name in needed if name not in settings]
    if missing:
        raise ScanError(f"flow/settings.tcl does not set {', '.join(missing)}")
    return settings


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocked_on = None
        self.is_flop = False
        self.is_latch = False
        self.is_clock_gate = False
        self.is_macro = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def buffer_kind(self):
        """'buffer' or 'inverter' for a one-input, one-output cell of that function, else None."""
        if self.is_flop or self.is_latch or self.is_clock_gate or self.is_macro:
            return None
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"\s+", "", self.functions.get(outputs[0], ""))
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return "inverter"
        return None


CELL_START = re.compile(r"(?<![\w])cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
PIN_START = re.compile(r"(?<![\w])(pin|bus)\s*\(\s*\"?([^\"()\s]+)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"(?<![\w])direction\s*:\s*\"?(\w+)")
FUNCTION = re.compile(r"(?<![\w])function\s*:\s*\"([^\"]*)\"")
CLOCKED_ON = re.compile(r"(?<![\w])clocked_on\s*:\s*\"([^\"]*)\"")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        starts = list(CELL_START.finditer(text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            block = text[start.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            cell = Cell(name)
            cell.is_flop = re.search(r"(?<![\w])ff\s*\(", block) is not None
            cell.is_latch = re.search(r"(?<![\w])latch\s*\(", block) is not None
            cell.is_clock_gate = "clock_gating_integrated_cell" in block
            clocked = CLOCKED_ON.search(block)
            cell.clocked_on = clocked.group(1).replace(" ", "") if clocked else None
            pins = list(PIN_START.finditer(block))
            for pin_index, pin in enumerate(pins):
                region = block[pin.end():pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(block)]
                direction = DIRECTION.search(region)
                function = FUNCTION.search(region)
                if direction:
                    cell.directions[pin.group(2)] = direction.group(1)
                if function:
                    cell.functions[pin.group(2)] = function.group(1)
            cells[name] = cell
    return cells


def liberty_files(flow_home, settings):
    lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    standard = []
    for flavor in ("LVT", "RVT", "SLVT"):
        found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{flavor}_SS_nldm_2[12]????.lib*")))
        if not found:
            raise ScanError(f"no {flavor} Liberty files under {lib_dir}")
        standard += found
    macros = [os.path.join(lib_dir, f"{settings[key]}.lib") for key in ("table_macro", "buffer_macro")]
    return standard, macros


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.X | re.S)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}          # name: (direction, bit keys)
        self.vectors = {}        # name: (msb, lsb)
        self.instances = {}
        self.assigns = []        # (left bit, right bit)


def plain(token):
    """Identifier as Verilog sees it: an escaped name without its backslash."""
    if token.startswith("\\"):
        body = token[1:]
        return body if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", body) else token
    return token


def display(key):
    return key[1:] if key.startswith("\\") else key


def tokenize(path):
    with open_text(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(kind), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ScanError(f"{path}: line {line} does not parse near '{text[position:position + 40].strip()}'")
    return text, tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.text, self.tokens = tokenize(path)
        self.index = 0
        self.netlist = Netlist()

    def fail(self, message):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, offset) + 1
        raise ScanError(f"{self.path}: line {line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.index += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found '{value}'")
        return plain(value)

    def number(self):
        kind, value = self.take()
        if kind != "number" or "'" in value:
            self.fail(f"expected an index, found '{value}'")
        return int(value)

    def parse(self):
        netlist = self.netlist
        self.take("module")
        netlist.top = self.identifier()
        self.take("(")
        header = []
        while self.peek() != ")":
            header.append(self.identifier())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")

        while True:
            word = self.peek()
            if word is None:
                self.fail("no endmodule")
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assign()
            elif word in ("reg", "module", "parameter", "localparam", "always", "initial", "supply0", "supply1"):
                self.fail(f"'{word}' has no place in a flat gate netlist")
            else:
                self.instance()
        if self.index != len(self.tokens):
            self.fail("text after the top module's endmodule (a hierarchical netlist is not read)")
        missing = [name for name in header if name not in netlist.ports]
        if missing:
            self.fail(f"ports without a direction: {missing[:5]}")
        return netlist

    def declaration(self):
        _, word = self.take()
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.identifier()
            if width:
                self.netlist.vectors[name] = width
            if word != "wire":
                self.netlist.ports[name] = (word, self.bits_of(name))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def bits_of(self, name):
        if name not in self.netlist.vectors:
            return [name]
        msb, lsb = self.netlist.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self):
        """Bit keys of an expression, most significant first."""
        kind, value, _ = self.tokens[self.index]
        if value == "{":
            self.take("{")
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            match = re.fullmatch(r"(\d*)'[bB]([01xXzZ_]+)", value)
            if not match:
                self.fail(f"constant '{value}' is not read")
            digits = match.group(2).replace("_", "").lower()
            width = int(match.group(1)) if match.group(1) else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"'{digit}" for digit in digits]
        name = self.identifier()
        if self.peek() != "[":
            return self.bits_of(name)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def assign(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail("assign of unequal widths")
        self.netlist.assigns += list(zip(left, right))

    def instance(self):
        cell = self.identifier()
        if self.peek() == "#":
            self.fail(f"parameters on {cell} are not read")
        name = display(self.identifier())
        if name in self.netlist.instances:
            self.fail(f"instance {name} appears twice")
        instance = Instance(name, cell)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                self.fail(f"positional or unreadable connection on {name}")
        self.take(")")
        self.take(";")
        self.netlist.instances[name] = instance


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, cells, problems):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        for name, (direction, bits) in netlist.ports.items():
            if direction in ("input", "inout"):
                for bit in bits:
                    self.drive(bit, ("port", bit), problems)
        for instance in netlist.instances.values():
            cell = cells[instance.cell]
            for pin, bits in instance.pins.items():
                if cell.directions.get(pin) == "output":
                    for offset, bit in enumerate(bits):
                        self.drive(bit, ("pin", instance, pin, len(bits) - 1 - offset), problems)
        for left, right in netlist.assigns:
            self.drive(left, ("assign", right), problems)

    def drive(self, bit, driver, problems):
        if bit.startswith("'"):
            return
        if bit in self.drivers:
            problems.append(f"net {display(bit)} has more than one driver")
            return
        self.drivers[bit] = driver

    def trace_back(self, bit):
        """Follow a net back through buffers, inverters and assigns.
        Returns (driver, inversions, buffers passed)."""
        inversions = passed = 0
        seen = set()
        while True:
            if bit.startswith("'"):
                return ("constant", bit[1:]), inversions, passed
            if bit in seen:
                return ("loop", bit), inversions, passed
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                return ("undriven", bit), inversions, passed
            if driver[0] == "assign":
                bit = driver[1]
                continue
            if driver[0] == "port":
                return driver, inversions, passed
            instance = driver[1]
            kind = self.cells[instance.cell].buffer_kind()
            if kind is None:
                return driver, inversions, passed
            inputs = instance.pins.get(self.cells[instance.cell].inputs()[0], [])
            if len(inputs) != 1:
                return ("undriven", bit), inversions, passed
            inversions += kind == "inverter"
            passed += 1
            bit = inputs[0]

    def clock_root(self, bits, memo):
        """(port, inversions) that clocks a pin, through buffers, inverters and clock gates."""
        if len(bits) != 1:
            return None
        key = bits[0]
        if key in memo:
            return memo[key]
        memo[key] = None
        driver, inversions, _ = self.trace_back(key)
        root = None
        if driver[0] == "port":
            root = (driver[1], inversions)
        elif driver[0] == "pin":
            instance = driver[1]
            cell = self.cells[instance.cell]
            if cell.is_clock_gate and "CLK" in instance.pins:
                upstream = self.clock_root(instance.pins["CLK"], memo)
                if upstream is not None:
                    root = (upstream[0], upstream[1] + inversions)
        memo[key] = root
        return root


def describe(driver):
    if driver[0] == "pin":
        return f"{driver[1].name}/{driver[2]} ({driver[1].cell})"
    return f"{driver[0]} {display(driver[1])}"


# CHAIN LIST
def read_chain_list(path):
    chains = {}
    with open_text(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["#", "chain", "clock", "position", "instance", "cell", "edge"]:
        raise ScanError(f"{path}: the first line is not the chain list header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 6 or not fields[0].isdigit() or not fields[2].isdigit() or fields[5] not in ("rise", "fall"):
            raise ScanError(f"{path}: line {number} does not parse: {line.strip()[:80]}")
        chain, clock, position, name, cell, edge = fields
        members = chains.setdefault(int(chain), {"clock": clock, "members": []})
        if members["clock"] != clock:
            raise ScanError(f"{path}: line {number}: chain {chain} changes clock")
        if int(position) != len(members["members"]):
            raise ScanError(f"{path}: line {number}: chain {chain} position {position} out of order")
        members["members"].append((re.sub(r"\\(.)", r"\1", name), cell, edge))
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise ScanError(f"{path}: chains are not numbered from 0 without gaps")
    return [chains[index] for index in range(len(chains))]


# SYNCHRONIZERS
def sync_first_stage_pattern(settings):
    """Regex on instance names that matches the first flop of every synchronizer of the RTL."""
    module = settings["sync_module"]
    with open_text(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    register = None
    names = set()
    for path in files:
        with open_text(os.path.join(ROOT, path)) as handle:
            text = handle.read()
        body = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
        if body:
            shift = re.search(r"(\w+)\s*<=\s*\{[^{}]*,\s*d\s*\}", body.group(1))
            if shift:
                register = f"{shift.group(1)}[0]"
        for match in re.finditer(rf"\b{module}\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", text):
            names.add(match.group(1))
    if register is None or not names:
        raise ScanError(f"the RTL has no {module} first-stage register or no {module} instance")
    alternatives = "|".join(sorted(map(re.escape, names)))
    return re.compile(rf"(^|[/.])({alternatives})/{re.escape(register)}"), len(names), register


def crossing_receivers(graph, flops, clock_of, reset_ports):
    """Flops whose D input sees another clock or a reset port, as the stitcher finds them."""
    memo = {}
    clock_memo = {}

    def sources(bit):
        if bit in memo:
            return memo[bit]
        memo[bit] = frozenset()
        driver = graph.drivers.get(bit)
        found = frozenset()
        if driver is None:
            pass
        elif driver[0] == "assign":
            found = sources(driver[1])
        elif driver[0] == "port":
            if re.sub(r"\[\d+\]$", "", driver[1]) in reset_ports:
                found = frozenset(["asynchronous"])
        else:
            instance = driver[1]
            cell = graph.cells[instance.cell]
            clock_pin = next((pin for pin in ("CLK", "clk") if pin in instance.pins), None)
            if cell.is_flop or cell.is_latch or (cell.is_macro and clock_pin):
                root = graph.clock_root(instance.pins.get(clock_pin, []), clock_memo)
                found = frozenset([root[0] if root else None])
            elif not cell.is_clock_gate:
                for pin in cell.inputs():
                    for source in instance.pins.get(pin, []):
                        found |= sources(source)
        memo[bit] = found
        return found

    receivers = set()
    for flop in flops:
        for bit in flop.pins.get("D", []):
            if any(domain != clock_of[flop.name] for domain in sources(bit)):
                receivers.add(flop.name)
    return receivers


# CHECKS
def check_structure(netlist, graph, cells, chains, settings, report):
    problems = []
    scan_in, scan_out, scan_enable = settings["scan_in_port"], settings["scan_out_port"], settings["scan_enable_port"]
    flops = [instance for instance in netlist.instances.values() if cells[instance.cell].is_flop]
    flop_names = {flop.name for flop in flops}

    # PORTS AND CHAIN COUNT
    expected_count = int(settings["scan_chains_core"]) + int(settings["scan_chains_fabric"])
    for port in (scan_in, scan_out):
        width = len(netlist.ports.get(port, ("", []))[1])
        if width != expected_count:
            problems.append(f"port {port} has {width} bits, the flow stitches {expected_count} chains")
    if len(chains) != expected_count:
        problems.append(f"the chain list has {len(chains)} chains, the flow stitches {expected_count}")
    per_clock = {}
    for chain in chains:
        per_clock[chain["clock"]] = per_clock.get(chain["clock"], 0) + 1
    wanted_clocks = {settings["scan_clock_core"]: int(settings["scan_chains_core"]),
                     settings["scan_clock_fabric"]: int(settings["scan_chains_fabric"])}
    if per_clock != wanted_clocks:
        problems.append(f"chains per clock {per_clock}, expected {wanted_clocks}")

    # EVERY FLOP IN EXACTLY ONE CHAIN
    listed = {}
    for index, chain in enumerate(chains):
        for name, _, _ in chain["members"]:
            listed.setdefault(name, []).append(index)
    twice = [name for name, where in listed.items() if len(where) > 1]
    absent = sorted(flop_names - set(listed))
    unknown = sorted(set(listed) - flop_names)
    if twice:
        problems.append(f"{len(twice)} flops are listed more than once, first {twice[0]}")
    if absent:
        problems.append(f"{len(absent)} flops of the netlist are in no chain, first {absent[0]}")
    if unknown:
        problems.append(f"{len(unknown)} listed instances are not flops of the netlist, first {unknown[0]}")
    report.append(f"flops in the netlist {len(flops)}, in the chain list {sum(len(c['members']) for c in chains)}")

    # SCAN PINS, CLOCKS AND EDGES
    clock_memo = {}
    clock_of = {}
    for flop in flops:
        cell = cells[flop.cell]
        if not {"SI", "SE", "QN", "CLK"} <= set(cell.directions):
            problems.append(f"{flop.name} ({flop.cell}) is not a scan flop with SI, SE, CLK and QN")
            clock_of[flop.name] = None
            continue
        root = graph.clock_root(flop.pins.get("CLK", []), clock_memo)
        clock_of[flop.name] = root[0] if root else None
        enable, inversions, _ = graph.trace_back(flop.pins["SE"][0]) if len(flop.pins.get("SE", [])) == 1 \
            else (("undriven", "SE"), 0, 0)
        if enable != ("port", scan_enable) or inversions % 2:
            problems.append(f"SE of {flop.name} comes from {describe(enable)}, not from {scan_enable} uninverted")

    # STAGE BY STAGE
    port_bits = {bit for _, (_, bits) in netlist.ports.items() for bit in bits}
    inversions_of = []
    latency_of = []
    for index, chain in enumerate(chains):
        previous = f"{scan_in}[{index}]"
        inversions = 0
        edges = []
        for stage in chain["members"] + [None]:
            if stage is None:
                target = f"{scan_out}[{index}]"
                bits = [target] if target in port_bits else []
                where = target
            else:
                name, _, edge = stage
                flop = netlist.instances.get(name)
                if name not in flop_names:
                    previous = None
                    continue
                bits = flop.pins.get("SI", [])
                where = f"SI of {name}"
            if len(bits) != 1:
                problems.append(f"chain {index}: {where} is not connected")
                previous = None
                continue
            driver, passed, _ = graph.trace_back(bits[0])
            inversions += passed
            found = None
            if driver[0] == "port":
                found = driver[1]
            elif driver[0] == "pin" and driver[2] == "QN" and driver[1].name in flop_names:
                found = driver[1].name
            if previous is not None and found != previous:
                problems.append(f"chain {index}: {where} is driven by {describe(driver)}, "
                                f"the chain list has {display(previous)} before it")
            if stage is None:
                break
            inversions += 1
            cell = cells[flop.cell]
            cell_edge = "fall" if cell.clocked_on and cell.clocked_on.startswith("!") else "rise"
            root = graph.clock_root(flop.pins.get("CLK", []), clock_memo)
            if root is None:
                problems.append(f"chain {index}: the clock of {name} does not trace to a port")
            else:
                if root[0] != chain["clock"]:
                    problems.append(f"chain {index}: {name} is clocked by {root[0]}, listed on {chain['clock']}")
                if root[1] % 2:
                    cell_edge = "rise" if cell_edge == "fall" else "fall"
            if cell_edge != edge:
                problems.append(f"chain {index}: {name} samples on the {cell_edge} edge, listed as {edge}")
            edges.append(edge)
            previous = name
        inversions_of.append(inversions)
        latency_of.append(shift_latency(edges))

    # CHAIN ENDS
    pattern, sync_count, register = sync_first_stage_pattern(settings)
    first_stages = {name for name in flop_names if pattern.search(name)}
    if not first_stages:
        problems.append(f"no {register} flop of a {settings['sync_module']} instance found in the netlist")
    receivers = crossing_receivers(graph, flops, clock_of, set(settings["reset_ports"].split()))
    report.append(f"{settings['sync_module']} first stages {len(first_stages)} by name "
                  f"({sync_count} instance names in the RTL), flops capturing another domain {len(receivers)}")
    for index, chain in enumerate(chains):
        if not chain["members"]:
            problems.append(f"chain {index} is empty")
            continue
        last = chain["members"][-1][0]
        if last in first_stages:
            problems.append(f"chain {index} ends on the synchronizer first stage {last}")
        elif last in receivers:
            problems.append(f"chain {index} ends on {last}, which captures another clock domain")
    return problems, inversions_of, latency_of


def shift_latency(edges):
    """Cycles from scan_in to scan_out, with scan_in driven and scan_out sampled a quarter
    period after the rising edge. Time counts quarter periods, rising edges at 4k + 2."""
    time_now = 3
    for edge in edges:
        phase = 2 if edge == "rise" else 0
        time_now += 1
        while time_now % 4 != phase:
            time_now += 1
    return (time_now - 3) // 4 + 1 if edges else 0


# MODELS
# The kit gives the clock gate a statetable, which read_liberty does not turn
# into a model, so the gate is written here as a latch on ENA | SE that is open
# while CLK is low.
ICG_MODEL = """module {name} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable <= ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule
"""


def write_models(build, netlist, cells, standard_libs, macro_names):
    used = sorted({instance.cell for instance in netlist.instances.values()})
    stubs = [name for name in used if not cells[name].directions]
    gates = [name for name in used if cells[name].is_clock_gate]
    from_liberty = [name for name in used if name not in stubs and name not in gates and name not in macro_names]

    # Cells without a usable function are skipped by yosys and caught below.
    script = os.path.join(build, "models.ys")
    with open(script, "w") as handle:
        for path in standard_libs:
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write("select -none\n")
        for name in from_liberty:
            handle.write(f"select -add {name}\n")
        handle.write("opt -purge\n")
        handle.write(f"write_verilog -noattr -selected {os.path.join(build, 'cells.v')}\n")
    run(["yosys", "-q", "-l", os.path.join(build, "models.log"), "-s", script], "yosys", timeout=600)
    with open(os.path.join(build, "cells.v")) as handle:
        written = set(re.findall(r"^module\s+(\S+)\s*\(", handle.read(), re.M))
    lacking = sorted(set(from_liberty) - written)
    if lacking:
        raise ScanError(f"yosys gave no model for {', '.join(lacking[:5])}")

    with open(os.path.join(build, "gates.v"), "w") as handle:
        for name in gates:
            pins = set(cells[name].inputs() + cells[name].outputs())
            if pins != {"CLK", "ENA", "SE", "GCLK"}:
                raise ScanError(f"clock gate {name} has pins {sorted(pins)}")
            handle.write(ICG_MODEL.format(name=name) + "\n")
        for name in stubs:
            handle.write(f"module {name} ();\nendmodule\n\n")
    return [os.path.join(build, "cells.v"), os.path.join(build, "gates.v")], len(from_liberty), gates, stubs


# TESTBENCH
def write_testbench(build, netlist, settings, chains, inversions, latencies, cycles):
    clocks = sorted({chain["clock"] for chain in chains})
    resets = settings["reset_ports"].split()
    scan_in, scan_out, scan_enable = settings["scan_in_port"], settings["scan_out_port"], settings["scan_enable_port"]
    connections = []
    for name, (direction, bits) in sorted(netlist.ports.items()):
        if name in clocks or name in (scan_in, scan_out):
            connections.append(f"    .{name}({name})")
        elif name == scan_enable or name in resets:
            connections.append(f"    .{name}({len(bits)}'b{'1' * len(bits)})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    settings_lines = [f"      latency[{index}] = {latency};\n      inverted[{index}] = 1'b{inversions[index] % 2};"
                      for index, latency in enumerate(latencies)]
    with open_text(TEMPLATE) as handle:
        text = handle.read()
    for key, value in {
        "@TOP@": netlist.top,
        "@CHAINS@": str(len(chains)),
        "@CYCLES@": str(cycles),
        "@HALF_PERIOD@": str(PERIOD_NS / 2),
        "@DRIVE_DELAY@": str(PERIOD_NS * 3 / 4),
        "@PERIOD@": str(PERIOD_NS),
        "@CLOCK_DECLARATIONS@": "\n".join(f"  logic {clock} = 1'b0;" for clock in clocks),
        "@CLOCK_TOGGLES@": "\n".join(f"  always #(HALF_PERIOD) {clock} = ~{clock};" for clock in clocks),
        "@CONNECTIONS@": ",\n".join(connections),
        "@CHAIN_SETTINGS@": "\n".join(settings_lines),
        "@SCAN_IN@": scan_in,
        "@SCAN_OUT@": scan_out,
    }.items():
        text = text.replace(key, value)
    left = re.search(r"@\w+@", text)
    if left:
        raise ScanError(f"placeholder left in the testbench: {left.group(0)}")
    path = os.path.join(build, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


# SIMULATION
def run(command, tool, timeout, log=None):
    if shutil.which(command[0]) is None:
        raise ScanError(f"{tool} is not installed")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ScanError(f"{tool} ran past {timeout} s")
    if log:
        with open(log, "w") as handle:
            handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stderr or result.stdout).strip().splitlines()[-5:]
        raise ScanError(f"{tool} failed with exit code {result.returncode}: {' | '.join(tail)}")
    return result.stdout


def simulate(build, simulator, sources):
    top = "scan_shift_tb"
    if simulator == "icarus":
        image = os.path.join(build, "scan_shift.vvp")
        run(["iverilog", "-g2012", "-o", image, "-s", top] + sources, "iverilog", SIM_TIMEOUT_S,
            os.path.join(build, "compile.log"))
        return run(["vvp", "-n", image], "vvp", SIM_TIMEOUT_S, os.path.join(build, "sim.log"))
    if simulator == "verilator":
        objects = os.path.join(build, "obj_dir")
        run(["verilator", "--binary", "--timing", "--top-module", top, "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
             "-j", str(THREADS), "--Mdir", objects, "-o", top,
             "-CFLAGS", "-O1"] + sources, "verilator", SIM_TIMEOUT_S, os.path.join(build, "compile.log"))
        return run([os.path.join(objects, top)], "the Verilator model", SIM_TIMEOUT_S, os.path.join(build, "sim.log"))
    raise ScanError(f"unknown simulator {simulator}")


def read_results(output, count):
    results = {}
    done = False
    for line in output.splitlines():
        match = re.fullmatch(r"CHAIN (\d+) compared (\d+) mismatches (\d+) first (-?\d+)", line.strip())
        if match:
            chain = int(match.group(1))
            if chain in results:
                raise ScanError(f"chain {chain} reported twice by the simulation")
            results[chain] = tuple(int(value) for value in match.groups()[1:])
        elif line.strip() == "SHIFT DONE":
            done = True
    if not done or sorted(results) != list(range(count)):
        raise ScanError(f"the simulation reported {len(results)} of {count} chains"
                        f"{'' if done else ' and did not finish'}")
    return results


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=os.environ.get("NETLIST"))
    parser.add_argument("--chains", default=os.environ.get("CHAIN_FILE"))
    parser.add_argument("--build", default=os.environ.get("SCAN_BUILD", "build/scan_shift"))
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR", "icarus"),
                        choices=("icarus", "verilator"))
    arguments = parser.parse_args()
    if not arguments.netlist or not arguments.chains:
        raise ScanError("give the netlist (NETLIST or argument) and the chain list (CHAIN_FILE)")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ScanError("FLOW_HOME is not set")
    os.makedirs(arguments.build, exist_ok=True)
    started = time.time()

    # INPUTS
    settings = read_settings()
    chains = read_chain_list(arguments.chains)
    netlist = Parser(arguments.netlist).parse()
    standard_libs, macro_libs = liberty_files(flow_home, settings)
    used = {instance.cell for instance in netlist.instances.values()}
    cells = read_liberty(standard_libs, used)
    macro_names = {settings["table_macro"], settings["buffer_macro"]}
    macros = read_liberty(macro_libs, used & macro_names)
    for cell in macros.values():
        cell.is_macro = True
    cells.update(macros)
    problems = []
    for name in sorted(used - set(cells)):
        connected = [instance.name for instance in netlist.instances.values()
                     if instance.cell == name and any(instance.pins.values())]
        if connected:
            problems.append(f"cell {name} of {connected[0]} is in no Liberty file read")
    for instance in netlist.instances.values():
        if instance.cell in cells:
            extra = set(instance.pins) - set(cells[instance.cell].directions)
            if extra:
                problems.append(f"{instance.name} ({instance.cell}) connects unknown pins {sorted(extra)}")
    if problems:
        raise ScanError("; ".join(problems[:5]))
    for name in used - set(cells):
        cells[name] = Cell(name)
    print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances of {len(used)} cells, "
          f"top {netlist.top}")

    # STRUCTURE
    graph = Graph(netlist, cells, problems)
    report = []
    structure, inversions, latencies = check_structure(netlist, graph, cells, chains, settings, report)
    problems += structure
    for line in report:
        print(line)
    for problem in problems[:20]:
        print(f"FAIL  {problem}")
    if len(problems) > 20:
        print(f"FAIL  and {len(problems) - 20} more")
    print(f"chain list against netlist: {'FAIL' if problems else 'PASS'}")

    # SHIFT
    expected_count = int(settings["scan_chains_core"]) + int(settings["scan_chains_fabric"])
    if len(chains) != expected_count or len(netlist.ports.get(settings["scan_out_port"], ("", []))[1]) != expected_count:
        print("the chain count does not match the scan ports, so the shift is not simulated")
        return False
    model_files, model_count, gates, stubs = write_models(arguments.build, netlist, cells, standard_libs, macro_names)
    print(f"models: {model_count} cells from Liberty, {len(gates)} clock gates, {len(stubs)} physical-only cells")
    sram_models = [os.path.join(ROOT, "sim", f"{name}.sv") for name in sorted(macro_names & used)]
    for path in sram_models:
        if not os.path.isfile(path):
            raise ScanError(f"missing SRAM model {path}")
    cycles = max(latencies) + max(len(chain["members"]) for chain in chains) + EXTRA_CYCLES
    testbench = write_testbench(arguments.build, netlist, settings, chains, inversions, latencies, cycles)
    output = simulate(arguments.build, arguments.simulator,
                      model_files + sram_models + [os.path.abspath(arguments.netlist), testbench])
    results = read_results(output, len(chains))

    passed = not problems
    for index, chain in enumerate(chains):
        compared, mismatches, first = results[index]
        good = mismatches == 0 and compared == cycles - latencies[index] and compared > 0
        passed &= good
        print(f"chain {index:2d}  {chain['clock']:10s}  length {len(chain['members']):5d}  "
              f"cycles {cycles:5d}  mismatches {mismatches:5d}"
              f"{'' if good else f'  FAIL (first at cycle {first}, {compared} compared)'}")
    print(f"{arguments.simulator} shift of {cycles} cycles in {time.time() - started:.0f} s")
    return passed


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    try:
        passed = main()
    except ScanError as error:
        print(f"ERROR {error}")
        passed = False
    except (OSError, RecursionError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR {type(error).__name__}: {error}")
        passed = False
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    sys.exit(0 if passed else 1)
