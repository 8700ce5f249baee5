#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        kind, value, line = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][2]

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise NetlistError(f"{self.path}:{self.line()}: unparsed construct {self.peek()!r}")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.take("assign")
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right, self.line()))
            elif keyword in ("reg", "always", "initial", "function", "generate", "parameter", "localparam",
                             "specify", "supply0", "supply1", "tri", "defparam") or keyword is None:
                raise NetlistError(f"{self.path}:{self.line()}: unparsed construct {keyword!r}")
            else:
                self.instance(module)
        self.take("endmodule")
        for port in module.ports:
            if port not in module.direction:
                raise NetlistError(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def declaration(self, module):
        keyword = self.take()
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bits = (high, low)
        while True:
            name = self.take()
            if keyword != "wire":
                module.direction[name] = keyword
            if bits is not None:
                if name in module.ranges and module.ranges[name] != bits:
                    raise NetlistError(f"{self.path}:{self.line()}: {name} declared with two ranges")
                module.ranges[name] = bits
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        kind, value, line = self.tokens[self.index]
        self.index += 1
        if kind == "number":
            return ("const", value)
        if kind != "name":
            raise NetlistError(f"{self.path}:{line}: unparsed expression {value!r}")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return ("select", value, high, low)
        return ("name", value)

    def instance(self, module):
        line = self.line()
        cell = self.take()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = None if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins, line))


def parse(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(text, path), path).modules()


def constant_bits(text, width):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])(.+)", text)
    if not match:
        value = bin(int(text))[2:]
    else:
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower()
        if base == "b":
            value = digits
        elif base == "h":
            value = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b")
                            for d in digits)
        elif base == "o":
            value = "".join(format(int(d, 8), "03b") for d in digits)
        else:
            value = bin(int(digits))[2:]
        if match.group(1):
            width = int(match.group(1))
    value = value[-width:].rjust(width, "0")
    return [("const", bit) for bit in value]


def bit_names(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]
    return [(name, None)]


def expand(module, expression, width=1):
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in expand(module, part)]
    if kind == "const":
        return constant_bits(expression[1], width)
    if kind == "name":
        return bit_names(module, expression[1])
    name, high, low = expression[1:]
    if name not in module.ranges:
        raise NetlistError(f"{module.name}: bit select on undeclared bus {name}")
    step = -1 if high >= low else 1
    return [(name, index) for index in range(high, low + step, step)]


def show(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def liberty_functions(paths):
    functions = defaultdict(dict)
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1).replace(" ", "")
    return functions


class Design:
    def __init__(self, modules, cells, functions):
        self.modules = modules
        self.cells = cells
        self.functions = functions
        self.views = {}
        self.chains = {}

    def ports_of(self, cell):
        if cell in self.modules:
            return self.modules[cell]
        if cell in self.cells:
            return self.cells[cell]
        raise NetlistError(f"no model or port list for {cell}")

    def is_scan_flop(self, cell):
        ports = self.ports_of(cell)
        return cell not in self.modules and "SCD" in ports.direction and "SCE" in ports.direction

    def single_input(self, cell):
        if cell in self.modules:
            return None
        ports = self.cells[cell]
        inputs = [p for p in ports.ports if ports.direction[p] == "input"]
        outputs = [p for p in ports.ports if ports.direction[p] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(cell, {}).get(outputs[0], "")
        if function in (inputs[0], f"({inputs[0]})"):
            return inputs[0], outputs[0], 0
        if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'", f"{inputs[0]}'"):
            return inputs[0], outputs[0], 1
        return None

    def flop_outputs(self, cell):
        result = []
        for pin, function in self.functions.get(cell, {}).items():
            if function in ("IQ", "IQN"):
                result.append((pin, int(function == "IQN")))
        if not result:
            raise NetlistError(f"scan flop {cell} has no Q or Q_N in the Liberty")
        return result

    def view(self, name):
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                parent[bit] = parent.get(parent[bit], parent[bit])
                bit = parent[bit]
            return bit

        drivers = defaultdict(list)
        constants = []
        for left, right, line in module.assigns:
            left_bits = expand(module, left)
            right_bits = expand(module, right, len(left_bits))
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{name}:{line}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                if target[0] == "const":
                    raise NetlistError(f"{name}:{line}: assign to a constant")
                if source[0] == "const":
                    source = ("constant", f"assign at line {line}", show(target))
                    constants.append(source)
                parent[find(target)] = find(source)
        for source in constants:
            drivers[find(source)].append(source)

        loads = defaultdict(list)
        pins = {}
        for port in module.ports:
            for bit in bit_names(module, port):
                if module.direction[port] == "input":
                    drivers[find(bit)].append(("port", show(bit)))
                elif module.direction[port] == "output":
                    loads[find(bit)].append(("port", show(bit)))
                else:
                    raise NetlistError(f"{name}: inout port {port} is not modelled")
        for cell, instance, connections, line in module.instances:
            ports = self.ports_of(cell)
            for pin, expression in connections.items():
                if pin not in ports.direction:
                    raise NetlistError(f"{name}:{line}: {cell} has no pin {pin}")
                width = len(bit_names(ports, pin))
                if expression is None:
                    continue
                bits = expand(module, expression, width)
                if len(bits) != width:
                    raise NetlistError(f"{name}:{line}: {instance}.{pin} takes {width} bits, given {len(bits)}")
                for pin_bit, net_bit in zip(bit_names(ports, pin), bits):
                    if net_bit[0] == "const":
                        net_bit = ("constant", instance, show(pin_bit))
                        drivers[net_bit].append(net_bit)
                    net = find(net_bit)
                    pins[(instance, show(pin_bit))] = net
                    if ports.direction[pin] == "output":
                        drivers[net].append(("pin", instance, show(pin_bit)))
                    elif ports.direction[pin] == "input":
                        loads[net].append(("pin", instance, show(pin_bit)))
                    else:
                        raise NetlistError(f"{name}:{line}: inout pin {cell}.{pin} is not modelled")
        cells = {instance: cell for cell, instance, _, _ in module.instances}
        view = {"find": find, "drivers": drivers, "loads": loads, "pins": pins, "cells": cells}
        self.views[name] = view
        return view

    def scan_flops(self, name):
        view = self.view(name)
        count = 0
        for instance, cell in view["cells"].items():
            if cell in self.modules:
                count += self.scan_flops(cell)
            elif self.is_scan_flop(cell):
                count += 1
        return count

    def follow(self, name, starts):
        # scan inputs reached through buffers and inverters
        view = self.view(name)
        sinks = []
        seen = set()
        pending = list(starts)
        while pending:
            net, parity = pending.pop()
            if (net, parity) in seen:
                continue
            seen.add((net, parity))
            if len(view["drivers"][net]) != 1:
                found = ", ".join(" ".join(d[1:]) for d in view["drivers"][net]) or "none"
                raise NetlistError(f"net {show(net) if len(net) == 2 else net} has "
                                   f"{len(view['drivers'][net])} drivers ({found})")
            for load in view["loads"][net]:
                if load[0] == "port":
                    match = re.fullmatch(r"scan_out\[(\d+)\]", load[1])
                    if match:
                        sinks.append(("out", int(match.group(1)), parity))
                    continue
                instance, pin = load[1], load[2]
                cell = view["cells"][instance]
                if cell in self.modules:
                    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if match:
                        sinks.append(("block", instance, int(match.group(1)), parity))
                    continue
                if self.is_scan_flop(cell):
                    if pin == "SCD":
                        sinks.append(("flop", instance, parity))
                    continue
                hop = self.single_input(cell)
                if hop and pin == hop[0] and (instance, hop[1]) in view["pins"]:
                    pending.append((view["pins"][(instance, hop[1])], parity ^ hop[2]))
        return sinks

    def chain(self, name, index):
        key = (name, index)
        if key in self.chains:
            return self.chains[key]
        view = self.view(name)
        module = self.modules[name]
        if ("scan_in", index) not in bit_names(module, "scan_in"):
            raise NetlistError(f"{name} has no port scan_in[{index}]")
        net = view["find"](("scan_in", index))
        starts = [(net, 0)]
        flops = []
        parity = 0
        last = f"scan_in[{index}]"
        visited = set()
        while True:
            try:
                sinks = self.follow(name, starts)
            except NetlistError as error:
                raise NetlistError(f"after {last}: {error}")
            if not sinks:
                raise NetlistError(f"breaks after {last}, which reaches no scan input")
            if len(sinks) > 1:
                names = ", ".join(str(s[1]) if s[0] != "block" else f"{s[1]}/scan_in[{s[2]}]" for s in sinks[:4])
                raise NetlistError(f"forks after {last} into {len(sinks)} scan inputs ({names})")
            sink = sinks[0]
            parity ^= sink[-1]
            if sink[0] == "out":
                if sink[1] != index:
                    raise NetlistError(f"ends at scan_out[{sink[1]}]")
                break
            if sink[0] == "flop":
                instance = sink[1]
                if instance in visited:
                    raise NetlistError(f"loops back to {instance}")
                visited.add(instance)
                flops.append(instance)
                last = instance
                cell = view["cells"][instance]
                starts = [(view["pins"][(instance, pin)], inverted)
                          for pin, inverted in self.flop_outputs(cell) if (instance, pin) in view["pins"]]
                continue
            instance, port = sink[1], sink[2]
            if instance in visited:
                raise NetlistError(f"enters {instance} twice")
            visited.add(instance)
            try:
                inner, inner_parity = self.chain(view["cells"][instance], port)
            except NetlistError as error:
                raise NetlistError(f"inside {instance} from scan_in[{port}]: {error}")
            flops.extend(f"{instance}/{flop}" for flop in inner)
            parity ^= inner_parity
            last = f"{instance}/scan_out[{port}]"
            if (instance, f"scan_out[{port}]") not in view["pins"]:
                raise NetlistError(f"{last} is not connected")
            starts = [(view["pins"][(instance, f"scan_out[{port}]")], 0)]
        self.chains[key] = (flops, parity)
        return self.chains[key]


def design_arguments(parser):
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", required=True, help="port list of the cells and macros")
    parser.add_argument("--liberty", required=True, nargs="+")


def read_design(arguments):
    modules = {}
    for path in arguments.netlists:
        for name, module in parse(path).items():
            if name in modules:
                raise NetlistError(f"module {name} defined twice")
            modules[name] = module
    cells = parse(arguments.ports)
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
    return Design(modules, cells, liberty_functions(arguments.liberty))


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser()
    design_arguments(parser)
    parser.add_argument("--chain-clocks", required=True, help="planned clock of each chain, in order")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        design = read_design(arguments)
        for name in design.modules:
            design.view(name)
    except (NetlistError, ValueError, OSError) as error:
        print(f"FAIL netlist: {error}")
        return 2

    top = design.modules[arguments.top]
    planned = arguments.chain_clocks.split()
    clocks = list(dict.fromkeys(planned))
    if "scan_in" not in top.ranges or len(bit_names(top, "scan_in")) != len(planned):
        print(f"FAIL netlist: {arguments.top} has not the {len(planned)} scan_in ports of its chain plan")
        return 2

    failed = 0
    lengths, inverted, notes, clean = [], [], [], []
    traced = set()
    shared = 0
    order = open(f"{arguments.out}/scan_chains.txt", "w")
    for index in range(len(planned)):
        try:
            flops, parity = design.chain(arguments.top, index)
            order.write(f"chain {index}: {' '.join(flops)}\n")
            length = len(flops)
            shared += len(traced.intersection(flops))
            traced.update(flops)
            if length == 0:
                notes.append("traced with no flop")
            elif parity:
                notes.append(f"traced {length} flops, inverting")
            else:
                notes.append(f"traced {length} flops")
            lengths.append(length)
            inverted.append(parity)
            clean.append(int(length > 0 and not parity))
        except NetlistError as error:
            notes.append(f"trace {error}")
            lengths.append(0)
            inverted.append(0)
            clean.append(0)
        failed += 1 - clean[-1]
        print(f"chain {index} {planned[index]}: {notes[-1]}")
    order.close()

    # flops left out can be counted only once every chain is traced
    total = design.scan_flops(arguments.top)
    if shared:
        print(f"FAIL coverage: {shared} scan flops are on two chains")
        failed += 1
    elif len(traced) != total and not failed:
        print(f"FAIL coverage: {total - len(traced)} of {total} scan flops are on no chain")
        failed += 1
    elif not failed:
        print(f"PASS coverage: all {total} scan flops are on the chains")

    missing = [clock for clock in clocks if clock not in top.ports]
    if missing:
        print(f"FAIL netlist: {arguments.top} has no clock port {' '.join(missing)}")
        return 2

    with open(f"{arguments.out}/scan_shift_chains.svh", "w") as handle:
        handle.write(f"// written by scripts/scan_shift_tb.py from {' '.join(arguments.netlists)}\n")
        handle.write(f"localparam int CHAINS = {len(planned)};\n")
        handle.write(f"localparam int CLOCKS = {len(clocks)};\n")
        handle.write(f"localparam int LONGEST = {max(lengths + [1])};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n")
        handle.write(f"localparam bit CHAIN_TRACE_PASSED [CHAINS] = '{{{', '.join(map(str, clean))}}};\n")
        handle.write("localparam int CHAIN_CLOCK [CHAINS] = "
                     f"'{{{', '.join(str(clocks.index(c)) for c in planned)}}};\n")
        handle.write("\nfunction automatic string clock_name(int clock);\n  case (clock)\n")
        for number, clock in enumerate(clocks):
            handle.write(f"    {number}: return {sv_string(clock)};\n")
        handle.write("    default: return \"?\";\n  endcase\nendfunction\n")
        handle.write("\nfunction automatic string trace_note(int chain);\n  case (chain)\n")
        for number, note in enumerate(notes):
            handle.write(f"    {number}: return {sv_string(note)};\n")
        handle.write("    default: return \"?\";\n  endcase\nendfunction\n")

    connections = []
    for port in top.ports:
        if top.direction[port] == "output":
            connections.append(f".{port}({'scan_out' if port == 'scan_out' else ''})")
        elif port in clocks:
            connections.append(f".{port}(clock[{clocks.index(port)}])")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port in ("scan_en", "test_mode") or re.fullmatch(r"rst_\w+_n", port):
            connections.append(f".{port}(1'b1)")
        elif port.startswith("rst") or port.startswith("clk"):
            print(f"FAIL netlist: no rule for input {port}")
            return 2
        else:
            connections.append(f".{port}('0)")
    with open(f"{arguments.out}/scan_shift_dut.svh", "w") as handle:
        handle.write(f"// written by scripts/scan_shift_tb.py from {' '.join(arguments.netlists)}\n")
        handle.write(f"{arguments.top} dut (\n  " + ",\n  ".join(connections) + "\n);\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
