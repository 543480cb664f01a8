#!/usr/bin/env python3
import argparse
import glob
import gzip
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBERTY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]
VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# macros are not in any chain, so any model with the right ports will do
MACRO_MODELS = {
    "fakeram_256x128": ["tb/bench_hooks_pkg.sv", "tb/fakeram_256x128_model.v"],
    "core_pll": ["views/core_pll/core_pll_stub.v"],
}

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_enable"
CLOCK_PERIOD = 10


class Failure(Exception):
    pass


# structural netlists

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<word>\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<mark>.)
""", re.VERBOSE | re.DOTALL)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


def read_netlist(path, modules):
    text = Path(path).read_text()
    tokens = [match.group() for match in TOKEN.finditer(text) if match.lastgroup != "space"]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Failure(f"{path}: expected '{expected}', found '{token}'")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def reference(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += reference(module)
                if take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["1'bx"] * int(width)
            value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
            return [f"1'b{(value >> index) & 1}" for index in reversed(range(int(width)))]
        name = name_of(token)
        if token.startswith("\\"):
            return ["\\" + name]
        if peek() == "[":
            take()
            msb = int(take())
            lsb = msb
            if peek() == ":":
                take()
                lsb = int(take())
            take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(name)

    def declaration(module, kind):
        bus = None
        if peek() == "[":
            take()
            msb = int(take())
            take(":")
            lsb = int(take())
            take("]")
            bus = (msb, lsb)
        while True:
            name = name_of(take())
            if bus:
                module.ranges[name] = bus
            if kind != "wire":
                module.direction[name] = kind
            if take() == ";":
                return

    while position < len(tokens):
        take("module")
        module = Module(name_of(take()))
        if peek() == "(":
            take()
            while take() != ")":
                pass
        take(";")
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                declaration(module, token)
                continue
            if token == "assign":
                target = reference(module)
                take("=")
                source = reference(module)
                take(";")
                module.assigns += list(zip(target, source))
                continue
            master = name_of(token)
            if peek() == "#":
                raise Failure(f"{path}: parameters on an instance of {master} are not supported")
            instance_name = name_of(take())
            take("(")
            connections = {}
            while peek() != ")":
                take(".")
                pin = name_of(take())
                take("(")
                connections[pin] = [] if peek() == ")" else reference(module)
                take(")")
                if peek() == ",":
                    take()
            take(")")
            take(";")
            module.instances.append(Instance(master, instance_name, connections))
        module.ports = [name for name in module.direction]
        modules[module.name] = module


# cell functions from the liberty files

class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.tokens):
            raise Failure(f"cannot read the liberty function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def either(self):
        terms = [self.both()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.both())
        return terms[0] if len(terms) == 1 else ("|", terms)

    def both(self):
        factors = [self.differ()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.differ())
        return factors[0] if len(factors) == 1 else ("&", factors)

    def differ(self):
        operands = [self.unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.unary())
        return operands[0] if len(operands) == 1 else ("^", operands)

    def unary(self):
        if self.peek() == "!":
            self.take()
            return ("~", [self.unary()])
        token = self.take()
        if token == "(":
            node = self.either()
            if self.take() != ")":
                raise Failure("unbalanced liberty function")
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*|[01]", token):
            node = token
        else:
            raise Failure(f"unexpected '{token}' in a liberty function")
        while self.peek() == "'":
            self.take()
            node = ("~", [node])
        return node

    def verilog(self, node=None):
        node = self.tree if node is None else node
        if isinstance(node, str):
            return {"0": "1'b0", "1": "1'b1"}.get(node, node)
        operator, operands = node
        if operator == "~":
            return "~" + self.verilog(operands[0])
        return "(" + f" {operator} ".join(self.verilog(operand) for operand in operands) + ")"

    def value(self, inputs, node=None):
        node = self.tree if node is None else node
        if isinstance(node, str):
            return int(node) if node in ("0", "1") else inputs[node]
        operator, operands = node
        values = [self.value(inputs, operand) for operand in operands]
        if operator == "~":
            return 1 - values[0]
        if operator == "&":
            return int(all(values))
        if operator == "|":
            return int(any(values))
        return sum(values) % 2


class Cell:
    def __init__(self, name, text):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.state = None
        self.gating = None
        self.attributes = {}
        starts = [(match.start(), match.group(1), match.end()) for match in
                  re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        ends = [match.start() for match in re.finditer(r"\b(ff|latch|statetable)\s*\(", text)]
        for index, (start, pin, body) in enumerate(starts):
            following = [position for position, _, _ in starts[index + 1:]] + [position for position in ends if position > start]
            segment = text[body:min(following, default=len(text))]
            direction = re.search(r"\bdirection\s*:\s*(\w+)", segment)
            direction = direction.group(1) if direction else "internal"
            if direction == "input":
                self.inputs.append(pin)
            elif direction == "output":
                self.outputs.append(pin)
                function = re.search(r"\b(state_)?function\s*:\s*\"([^\"]*)\"", segment)
                if function:
                    self.functions[pin] = Expression(function.group(2))
            for flag in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if re.search(rf"\b{flag}\s*:\s*true", segment):
                    self.attributes.setdefault(flag, []).append(pin)
        group = re.search(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text)
        if group:
            settings = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", group.group(4)))
            settings.update(re.findall(r"(\w+)\s*:\s*([A-Za-z]\w*)\s*;", group.group(4)))
            self.state = (group.group(1), group.group(2), group.group(3), settings)
        gating = re.search(r"\bclock_gating_integrated_cell\s*:\s*\"?(\w+)", text)
        table = re.search(r"\bstatetable\s*\(\s*\"[^\"]*\"\s*,\s*\"(\w+)\"", text)
        if gating and not table:
            raise Failure(f"liberty cell {name} is a clock gate without a state table")
        if gating:
            self.gating = (gating.group(1), table.group(1))
        if not self.outputs and not self.inputs:
            raise Failure(f"liberty cell {name} has no signal pins")
        for pin in self.outputs:
            if pin not in self.functions:
                raise Failure(f"liberty cell {name} gives no function for {pin}")

    def is_scan_flop(self):
        return self.state is not None and self.state[0] == "ff" and "SI" in self.inputs and "SE" in self.inputs

    def clock_pin(self):
        if self.gating:
            return self.attributes["clock_gate_clock_pin"][0]
        if self.state:
            return re.sub(r"[^\w]", "", self.state[3].get("clocked_on" if self.state[0] == "ff" else "enable", ""))
        return None

    def repeater_inversion(self):
        if self.state or self.gating or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = self.functions[self.outputs[0]]
        low = function.value({self.inputs[0]: 0})
        high = function.value({self.inputs[0]: 1})
        if (low, high) == (0, 1):
            return 0
        if (low, high) == (1, 0):
            return 1
        return None

    def shift_inversion(self):
        kind, variable, complement, settings = self.state
        values = []
        for bit in (0, 1):
            inputs = {pin: 0 for pin in self.inputs}
            inputs.update(SE=1, SI=bit)
            stored = Expression(settings["next_state"]).value(inputs)
            values.append(self.functions[self.outputs[0]].value({variable: stored, complement: 1 - stored}))
        if values == [0, 1]:
            return 0
        if values == [1, 0]:
            return 1
        raise Failure(f"{self.name}: SI does not reach {self.outputs[0]} with SE high")

    def verilog(self):
        pins = self.outputs + self.inputs
        lines = [f"module {self.name} ({', '.join(pins)});"]
        lines += [f"  output {pin};" for pin in self.outputs]
        lines += [f"  input {pin};" for pin in self.inputs]
        if self.state:
            kind, variable, complement, settings = self.state
            lines += [f"  reg {variable};", f"  wire {complement} = ~{variable};"]
            if kind == "ff":
                lines += self.flop(variable, settings)
            else:
                enable = Expression(settings["enable"]).verilog()
                data = Expression(settings["data_in"]).verilog()
                lines += ["  always @*", f"    if ({enable})", f"      {variable} = {data};"]
        elif self.gating:
            kind, variable = self.gating
            if kind != "latch_posedge_precontrol":
                raise Failure(f"{self.name}: clock gate type {kind} has no model")
            clock = self.attributes["clock_gate_clock_pin"][0]
            enables = self.attributes.get("clock_gate_enable_pin", []) + self.attributes.get("clock_gate_test_pin", [])
            lines += [f"  reg {variable};", "  always @*", f"    if (!{clock})", f"      {variable} = {' | '.join(enables)};"]
        for pin in self.outputs:
            lines.append(f"  assign {pin} = {self.functions[pin].verilog()};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    # The state changes by nonblocking assignment, so that every clock edge
    # settles through the zero-delay clock tree before any flop output moves.
    # Otherwise data could race through a chain on buffered clocks.
    def flop(self, variable, settings):
        def edge(expression, name):
            match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", expression)
            if not match:
                raise Failure(f"{self.name}: {name} '{expression}' has no model")
            return ("negedge " if match.group(1) else "posedge ") + match.group(2)

        events = [edge(settings["clocked_on"], "clock")]
        branches = []
        order = ["clear", "preset"]
        if settings.get("clear_preset_var1") == "H":
            order.reverse()
        for control in order:
            if control in settings:
                events.append(edge(settings[control], control))
                value = "1'b0" if control == "clear" else "1'b1"
                branches.append((Expression(settings[control]).verilog(), value))
        lines = [f"  always @({' or '.join(events)})"]
        keyword = "if"
        for condition, value in branches:
            lines += [f"    {keyword} ({condition})", f"      {variable} <= {value};"]
            keyword = "else if"
        next_state = Expression(settings["next_state"]).verilog()
        if branches:
            lines += ["    else", f"      {variable} <= {next_state};"]
        else:
            lines.append(f"    {variable} <= {next_state};")
        return lines


def read_cells(names):
    wanted = {}
    for name in names:
        match = re.fullmatch(r".*_ASAP7_75t_(L|R|SL)", name)
        if match:
            wanted.setdefault(VT_OF_SUFFIX[match.group(1)], set()).add(name)
    cells = {}
    for vt, cell_names in sorted(wanted.items()):
        for group in LIBERTY_GROUPS:
            files = sorted(glob.glob(str(LIBERTY_DIR / f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if not files:
                raise Failure(f"no {group} {vt} liberty file in {LIBERTY_DIR}")
            opener = gzip.open if files[0].endswith(".gz") else open
            with opener(files[0], "rt") as handle:
                text = handle.read()
            marks = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
            for index, (start, name) in enumerate(marks):
                if name in cell_names and name not in cells:
                    end = marks[index + 1][0] if index + 1 < len(marks) else len(text)
                    cells[name] = Cell(name, text[start:end])
            if cell_names <= cells.keys():
                break
    return cells


# chain tracing

class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.flops = 0
        self.inversions = 0
        self.members = []
        self.route = []
        self.problem = None


class Level:
    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.sinks = {}
        self.drivers = {}
        self.outputs = {}
        for instance in module.instances:
            inputs = self.input_pins(instance.master)
            outputs = set(cells[instance.master].outputs) if instance.master in cells else set()
            for pin, bits in instance.connections.items():
                for pin_bit, net in zip(self.pin_bits(instance.master, pin, len(bits)), bits):
                    if pin_bit in inputs:
                        self.sinks.setdefault(net, []).append((instance, pin_bit))
                    elif pin_bit in outputs:
                        self.drivers[net] = (instance, pin_bit)
        for target, source in module.assigns:
            self.sinks.setdefault(source, []).append((None, target))
            self.drivers[target] = (None, source)
        for port in module.ports:
            if module.direction[port] == "output":
                for bit in module.bits(port):
                    self.outputs[bit] = bit
        self.enable_values = self.enable_nets()

    # the nets that carry the scan enable through repeaters and assigns, with
    # their value while the enable port is high
    def enable_nets(self):
        values = {}
        pending = [(SCAN_ENABLE, 1)] if SCAN_ENABLE in self.module.ports else []
        while pending:
            net, value = pending.pop()
            if net in values:
                continue
            values[net] = value
            for instance, pin in self.sinks.get(net, []):
                if instance is None:
                    pending.append((pin, value))
                    continue
                cell = self.cells.get(instance.master)
                if cell is not None and cell.repeater_inversion() is not None:
                    output = self.pin_net(instance, cell.outputs[0])
                    if output is not None:
                        pending.append((output, value ^ cell.repeater_inversion()))
        return values

    # A scan output gate passes the chain while the scan enable is high: a
    # cell of two inputs and one output, without state, whose other input
    # carries the enable and which then passes the chain input or its
    # inverse. Returns that inversion, or None.
    def gate_inversion(self, instance, cell, pin):
        if cell.state or cell.gating or len(cell.inputs) != 2 or len(cell.outputs) != 1:
            return None
        other = [name for name in cell.inputs if name != pin][0]
        enable = self.enable_values.get(self.pin_net(instance, other))
        if enable is None:
            return None
        function = cell.functions[cell.outputs[0]]
        low = function.value({pin: 0, other: enable})
        high = function.value({pin: 1, other: enable})
        if (low, high) == (0, 1):
            return 0
        if (low, high) == (1, 0):
            return 1
        return None

    def input_pins(self, master):
        if master in self.cells:
            return set(self.cells[master].inputs)
        if master in self.modules:
            child = self.modules[master]
            return {bit for port in child.ports if child.direction[port] == "input" for bit in child.bits(port)}
        return set()

    def pin_bits(self, master, pin, width):
        if master in self.modules:
            bits = self.modules[master].bits(pin)
            if len(bits) == width:
                return bits
        return [pin] if width == 1 else [f"{pin}[{index}]" for index in reversed(range(width))]

    def pin_net(self, instance, pin):
        for name, bits in instance.connections.items():
            for pin_bit, net in zip(self.pin_bits(instance.master, name, len(bits)), bits):
                if pin_bit == pin:
                    return net
        return None

    # chain steps that a net feeds, through buffers, inverters and assigns
    def steps(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                match = re.fullmatch(rf"{SCAN_OUT}\[(\d+)\]", net)
                if match:
                    found.append(("port", int(match.group(1)), None, inverted))
            for instance, pin in self.sinks.get(net, []):
                if instance is None:
                    pending.append((pin, inverted))
                    continue
                cell = self.cells.get(instance.master)
                if cell is not None:
                    if pin == "SI" and cell.is_scan_flop():
                        found.append(("flop", instance, cell, inverted))
                    elif cell.repeater_inversion() is not None:
                        output = self.pin_net(instance, cell.outputs[0])
                        if output is not None:
                            pending.append((output, inverted ^ cell.repeater_inversion()))
                    elif self.gate_inversion(instance, cell, pin) is not None:
                        output = self.pin_net(instance, cell.outputs[0])
                        if output is not None:
                            pending.append((output, inverted ^ self.gate_inversion(instance, cell, pin)))
                    continue
                match = re.fullmatch(rf"{SCAN_IN}\[(\d+)\]", pin)
                if instance.master in self.modules and match:
                    found.append(("block", instance, int(match.group(1)), inverted))
        return found

    def trace(self, bit, inner):
        chain = Chain(bit)
        net = f"{SCAN_IN}[{bit}]"
        members = set()
        while True:
            found = self.steps(net)
            if len(found) != 1:
                chain.problem = ("dead end" if not found else f"fork into {len(found)}") + f" after {chain.flops} flops"
                return chain
            kind, target, detail, inverted = found[0]
            chain.inversions += inverted
            if kind == "port":
                if target != bit:
                    chain.problem = f"ends on {SCAN_OUT}[{target}] after {chain.flops} flops"
                return chain
            if kind == "flop":
                if target.name in members:
                    chain.problem = f"loops back to {target.name}"
                    return chain
                members.add(target.name)
                chain.members.append(target.name)
                chain.flops += 1
                chain.inversions += detail.shift_inversion()
                net = self.pin_net(target, detail.outputs[0])
            else:
                child = inner[target.master][detail]
                key = f"{target.name}/{detail}"
                if key in members:
                    chain.problem = f"passes {target.name} chain {detail} twice"
                    return chain
                members.add(key)
                chain.members.append(key)
                chain.route.append(f"{target.name} chain {detail}")
                if child.problem:
                    chain.problem = f"{target.name} chain {detail} {child.problem}"
                    return chain
                chain.flops += child.flops
                chain.inversions += child.inversions
                net = self.pin_net(target, f"{SCAN_OUT}[{detail}]")
            if net is None:
                chain.problem = f"unconnected output after {chain.flops} flops"
                return chain

    # the net that a clock pin comes from, back through buffers and clock gates
    def clock_source(self, net):
        for _ in range(1000):
            if net not in self.drivers:
                return net
            instance, pin = self.drivers[net]
            if instance is None:
                net = pin
                continue
            cell = self.cells[instance.master]
            if cell.repeater_inversion() is not None:
                net = self.pin_net(instance, cell.inputs[0])
            elif cell.gating:
                net = self.pin_net(instance, cell.clock_pin())
            else:
                return net
        return net

    def clocks(self, chain):
        counts = {}
        flops = {instance.name: instance for instance in self.module.instances}
        for member in chain.members:
            if member in flops:
                instance = flops[member]
                source = self.clock_source(self.pin_net(instance, self.cells[instance.master].clock_pin()))
                counts[source] = counts.get(source, 0) + 1
        return counts

    # a scan flop whose enable a tie cell holds low is a plain flop, on no chain
    def scan_flops(self):
        flops = []
        for instance in self.module.instances:
            if instance.master not in self.cells or not self.cells[instance.master].is_scan_flop():
                continue
            driver = self.drivers.get(self.pin_net(instance, "SE"))
            if driver is not None and driver[0] is not None and driver[0].master.startswith("TIELO"):
                continue
            flops.append(instance.name)
        return flops


def trace_level(name, modules, cells, traced):
    if name in traced:
        return traced[name]
    module = modules[name]
    inner = {}
    for instance in module.instances:
        if instance.master in modules and instance.master not in inner:
            inner[instance.master] = trace_level(instance.master, modules, cells, traced)
    level = Level(module, modules, cells)
    bits = module.bits(SCAN_IN) if SCAN_IN in module.ranges else []
    chains = [level.trace(int(bit[len(SCAN_IN) + 1:-1]), inner) for bit in bits]
    traced[name] = {chain.bit: chain for chain in chains}
    traced[name, "level"] = level
    return traced[name]


def unchained(name, modules, traced):
    level = traced[name, "level"]
    used = {member for chain in traced[name].values() for member in chain.members}
    missing = [flop for flop in level.scan_flops() if flop not in used]
    for instance in level.module.instances:
        if instance.master in modules:
            missing += [f"{instance.name}/{bit}" for bit, chain in traced[instance.master].items()
                        if f"{instance.name}/{bit}" not in used]
    return missing


# simulation

def bench(module, clock):
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    connections = []
    for port in module.ports:
        width = f"[{module.ranges[port][0]}:{module.ranges[port][1]}] " if port in module.ranges else ""
        if module.direction[port] == "output":
            lines.append(f"  wire {width}{port};")
        else:
            value = 1 if port in ("test_mode", "scan_enable") or port.endswith("reset_n") else 0
            lines.append(f"  reg {width}{port} = {value};")
        connections.append(f".{port}({port})")
    lines += [
        f"  {module.name} dut ({', '.join(connections)});",
        "",
        "  string pattern_path;",
        "  string record_path;",
        "  integer pattern_file;",
        "  integer record_file;",
        f"  reg [{module.ranges[SCAN_IN][0]}:{module.ranges[SCAN_IN][1]}] pattern;",
        "",
        "  initial begin",
        "    if (!$value$plusargs(\"pattern=%s\", pattern_path) || !$value$plusargs(\"record=%s\", record_path))",
        "      $fatal(1, \"pattern and record files must be given\");",
        "    pattern_file = $fopen(pattern_path, \"r\");",
        "    record_file = $fopen(record_path, \"w\");",
        "    if (pattern_file == 0 || record_file == 0)",
        "      $fatal(1, \"cannot open the pattern or record file\");",
        f"    #{5 * CLOCK_PERIOD};",
        "    while ($fscanf(pattern_file, \"%h\\n\", pattern) == 1) begin",
        f"      $fwrite(record_file, \"%h\\n\", {SCAN_OUT});",
        f"      {SCAN_IN} = pattern;",
        f"      #{CLOCK_PERIOD // 2} {clock} = 1;",
        f"      #{CLOCK_PERIOD // 2} {clock} = 0;",
        "    end",
        "    $fclose(record_file);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def build(sources, out, threads, blocks):
    command = [
        "verilator", "--binary", "--timing", "--threads", "1", "--top-module", "scan_shift_bench",
        "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
        "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-LATCH", "-Wno-COMBDLY",
        "--x-initial", "unique", "--x-assign", "unique",
        "-CFLAGS", "-O1", "--output-split", "20000", "--output-split-cfuncs", "2000",
    ]

    # Each partition is verilated once as a hierarchical block, which halves
    # the build of the top against eight flattened copies.
    if blocks:
        config = out / "blocks.vlt"
        config.write_text("`verilator_config\n" + "".join(f'hier_block -module "{name}"\n' for name in blocks))
        sources = [config, *sources]
        command.append("--hierarchical")

    stamp = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        stamp.update(str(source).encode())
        stamp.update(Path(source).read_bytes())
    binary = out / "obj" / "scan_shift_bench"
    stamp_file = out / "build.stamp"
    if binary.exists() and stamp_file.exists() and stamp_file.read_text() == stamp.hexdigest():
        return binary

    shutil.rmtree(out / "obj", ignore_errors=True)
    stamp_file.unlink(missing_ok=True)
    command += ["-j", str(threads), "-Mdir", str(out / "obj"), "-o", "scan_shift_bench", *map(str, sources)]
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        print("\n".join((out / "build.log").read_text().splitlines()[-15:]))
        raise Failure(f"the bench did not build, see {out / 'build.log'}")
    stamp_file.write_text(stamp.hexdigest())
    return binary


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("netlists", nargs="+", type=Path)
    parser.add_argument("--top", help="top module (default: the one that no other module instantiates)")
    parser.add_argument("--clock", help="shift clock port (default: test_clk, else clk)")
    parser.add_argument("--out", type=Path, help="work folder (default: build/scan_shift/TOP)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-length", type=int, default=300)
    arguments = parser.parse_args()

    top = arguments.top or "netlist"
    try:
        start = time.time()
        modules = {}
        for path in arguments.netlists:
            if not path.is_file():
                raise Failure(f"no netlist {path}")
            read_netlist(path, modules)
        instantiated = {instance.master for module in modules.values() for instance in module.instances}
        if arguments.top:
            if top not in modules:
                raise Failure(f"no module {top} in the netlists")
        else:
            roots = [name for name in modules if name not in instantiated]
            if len(roots) != 1:
                raise Failure(f"the top is not clear among {', '.join(roots)}, give --top")
            top = roots[0]
        module = modules[top]
        clock = arguments.clock or ("test_clk" if "test_clk" in module.direction else "clk")
        for port in (SCAN_IN, SCAN_OUT, clock):
            if port not in module.direction:
                raise Failure(f"{top} has no port {port}")
        if SCAN_IN not in module.ranges:
            raise Failure(f"{top} has no {SCAN_IN} bus")

        # cell models
        out = arguments.out or Path("build/scan_shift") / top
        out.mkdir(parents=True, exist_ok=True)
        masters = instantiated - modules.keys()
        kit = {master for master in masters if re.fullmatch(r".*_ASAP7_75t_(L|R|SL)", master)}
        connected = {instance.master for definition in modules.values() for instance in definition.instances
                     if instance.connections}
        physical = {master for master in kit - connected if re.match(r"(TAPCELL|FILLER|DECAP)", master)}
        cells = read_cells(kit - physical)
        missing = sorted(kit - physical - cells.keys())
        macros = sorted(masters - kit)
        missing += [macro for macro in macros if macro not in MACRO_MODELS]
        if missing:
            raise Failure(f"no model for {', '.join(missing)}")
        library = out / "cells.v"
        library.write_text("".join(cells[name].verilog() for name in sorted(cells)) +
                           "".join(f"module {name};\nendmodule\n" for name in sorted(physical)))
        flops = sum(1 for cell in cells.values() if cell.is_scan_flop())
        print(f"{top}: {len(cells)} cell types modelled from the liberty files, {flops} of them scan flops, "
              f"{len(physical)} physical only, macros {', '.join(macros) or 'none'}")

        # chains
        traced = {}
        chains = trace_level(top, modules, cells, traced)
        orphans = unchained(top, modules, traced)
        for name in modules:
            if name != top and name in traced:
                orphans += [f"{name}: {flop}" for flop in unchained(name, modules, traced)]
        longest = max(chain.flops for chain in chains.values())
        cycles = 2 * longest + 8

        # pattern
        width = len(module.bits(SCAN_IN))
        generator = random.Random(arguments.seed)
        pattern = [generator.getrandbits(width) for _ in range(cycles)]
        digits = (width + 3) // 4
        (out / "pattern.hex").write_text("".join(f"{value:0{digits}x}\n" for value in pattern))

        # simulation
        (out / "scan_shift_bench.sv").write_text(bench(module, clock))
        sources = [ROOT / source for macro in macros for source in MACRO_MODELS[macro]]
        sources += [library, *arguments.netlists, out / "scan_shift_bench.sv"]
        for source in sources:
            if not source.is_file():
                raise Failure(f"no model file {source}")
        build_start = time.time()
        blocks = sorted(name for name in modules if name != top and name in instantiated)
        binary = build(sources, out, arguments.threads, blocks)
        built = time.time() - build_start
        run_start = time.time()
        record = out / "record.hex"
        record.unlink(missing_ok=True)
        with open(out / "simulation.log", "w") as log:
            result = subprocess.run([str(binary), f"+pattern={out / 'pattern.hex'}", f"+record={record}",
                                     "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                                    stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not record.exists():
            raise Failure(f"the simulation failed, see {out / 'simulation.log'}")
        samples = [int(line, 16) for line in record.read_text().split()]
        if len(samples) != cycles:
            raise Failure(f"the simulation recorded {len(samples)} cycles, not {cycles}")
        ran = time.time() - run_start
    except Failure as problem:
        print(f"CHECK FAIL {top} scan shift: {problem}")
        return 1

    # comparison
    level = traced[top, "level"]
    failed = 0
    for bit, chain in sorted(chains.items()):
        route = f" ({', '.join(chain.route)})" if chain.route else ""
        label = f"CHECK %s {top} scan shift chain {bit:3d}{route}"
        if chain.problem:
            print(label % "FAIL" + f": cannot be traced, {chain.problem}")
            failed += 1
            continue
        polarity = chain.inversions % 2
        sent = [(value >> bit) & 1 for value in pattern]
        seen = [(value >> bit) & 1 for value in samples]
        expected = [sent[cycle - chain.flops] ^ polarity for cycle in range(chain.flops, cycles)]
        kind = "inverting" if polarity else "non-inverting"
        if seen[chain.flops:] == expected:
            problem = None
            if chain.flops > arguments.max_length:
                problem = f"longer than {arguments.max_length}"
        elif len(set(seen[chain.flops:])) == 1:
            problem = f"{SCAN_OUT}[{bit}] stuck at {seen[-1]}"
        else:
            first = next(cycle for cycle in range(chain.flops, cycles)
                         if seen[cycle] != sent[cycle - chain.flops] ^ polarity)
            problem = f"{SCAN_OUT}[{bit}] differs from the pattern at cycle {first}"
            for delay in range(0, cycles - 16):
                for inverse in (0, 1):
                    if all(seen[cycle] == sent[cycle - delay] ^ inverse for cycle in range(delay, cycles)):
                        problem += f", it follows {SCAN_IN}[{bit}] after {delay} cycles" + \
                                   (" inverted" if inverse else "")
        if problem:
            clocks = level.clocks(chain)
            if len(clocks) > 1:
                problem += ", clocked from " + ", ".join(f"{net} ({count})" for net, count in
                                                          sorted(clocks.items(), key=lambda item: -item[1]))
            print(label % "FAIL" + f": {chain.flops} flops, {kind}, {problem}")
            failed += 1
        else:
            print(label % "PASS" + f": {chain.flops} flops, {kind}, shifted through")
    for orphan in orphans[:5]:
        print(f"CHECK FAIL {top} scan shift: {orphan} is on no chain")
    if len(orphans) > 5:
        print(f"CHECK FAIL {top} scan shift: {len(orphans) - 5} more on no chain")

    total = sum(chain.flops for chain in chains.values() if not chain.problem)
    timing = f"build {built:.0f} s, simulation {ran:.0f} s, {time.time() - start:.0f} s in all"
    if failed or orphans:
        print(f"CHECK FAIL {top} scan shift: {failed} of {len(chains)} chains failed, "
              f"{len(orphans)} flops or inner chains on no chain ({timing})")
        return 1
    print(f"CHECK PASS {top} scan shift: {len(chains)} chains, {total} flops, longest {longest}, "
          f"{cycles} cycles ({timing})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
