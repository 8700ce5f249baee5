#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path} cannot be read: {error}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def identifiers(expression):
    expression = re.sub(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ]", "", expression)
    return re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", expression))


# pin roles from the liberty
class LibertyCell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.directions = {}
        self.clock_pins = set()
        self.reset_pins = set()
        self.register = False
        self.clock_gate = False

    def outputs(self):
        return {pin for pin, direction in self.directions.items() if direction == "output"}


def read_liberty(path, macro=False):
    cells = {}
    stack = []
    group_pattern = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute_pattern = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for line in read_text(path).splitlines():
        bare = re.sub(r'"[^"]*"', '""', line)
        group = group_pattern.match(line)
        if group:
            kind, name = group.groups()
            if kind == "cell":
                cells[name] = LibertyCell(name, macro)
            stack.append((kind, re.sub(r"\[.*$", "", name.strip())))
        else:
            attribute = attribute_pattern.match(line)
            cell = next((cells[name] for kind, name in reversed(stack) if kind == "cell"), None)
            if attribute and cell:
                key, value = attribute.group(1), attribute.group(2).strip()
                pin = next((name for kind, name in reversed(stack) if kind in ("pin", "bus")), None)
                owner = stack[-1][0]
                if key == "direction" and owner in ("pin", "bus"):
                    cell.directions[pin] = value
                elif key == "clock" and value == "true" and pin:
                    cell.clock_pins.add(pin)
                elif key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif owner in ("ff", "latch") and key in ("clear", "preset"):
                    cell.reset_pins.update(re.findall(r"[A-Za-z_]\w*", value))
                elif owner in ("ff", "latch") and key in ("clocked_on", "enable"):
                    cell.clock_pins.update(re.findall(r"[A-Za-z_]\w*", value))
        stack.extend([("", "")] * (bare.count("{") - (1 if group else 0)))
        for _ in range(bare.count("}")):
            if not stack:
                raise InputError(f"{path}: unbalanced braces")
            kind, _name = stack.pop()
            if kind in ("ff", "latch"):
                next(cells[name] for kind, name in reversed(stack) if kind == "cell").register = True
    if stack:
        raise InputError(f"{path}: unbalanced braces")
    if not cells:
        raise InputError(f"{path} holds no cell")
    return cells


# ports, instances and net drivers from the RTL
class Design:
    def __init__(self, rtl_dir, level):
        self.modules = {}
        files = sorted(Path(rtl_dir).glob("*.sv"))
        if not files:
            raise InputError(f"{rtl_dir} holds no .sv file")
        module_pattern = re.compile(r"\bmodule\s+(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;(.*?)\bendmodule\b", re.S)
        for path in files:
            for name, header, body in module_pattern.findall(strip_comments(read_text(path))):
                ports = {}
                direction = None
                for item in header.split(","):
                    declared = re.match(r"\s*(input|output|inout)\b", item)
                    if declared:
                        direction = declared.group(1)
                    port = re.search(r"(\w+)\s*(?:\[[^\]]*\]\s*)*$", item.strip())
                    if port and direction:
                        ports[port.group(1)] = direction
                self.modules[name] = {"ports": ports, "body": body}
        if level not in self.modules:
            raise InputError(f"the RTL in {rtl_dir} has no module {level}")
        self.level = level
        self.cache = {}
        self.instances = self.instances_of(level)
        if not self.instances:
            raise InputError(f"module {level} instantiates no RTL module")
        self.drivers = collections.defaultdict(set)
        for data in self.instances.values():
            for port, expression in data["connections"].items():
                if self.direction(data["module"], port) == "output":
                    for name in identifiers(expression):
                        self.drivers[name].add(data["module"])

    def instances_of(self, module):
        if module in self.cache:
            return self.cache[module]
        instances = self.cache[module] = {}
        pattern = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(((?:[^;])*?)\)\s*;", re.S)
        for kind, instance, connections in pattern.findall(self.modules[module]["body"]):
            if kind in self.modules or kind.startswith("RM_"):
                ports = dict(re.findall(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", connections))
                instances[instance] = {"module": kind, "connections": ports}
        return instances

    def direction(self, module, port):
        return self.modules.get(module, {}).get("ports", {}).get(port)

    def driven_by(self, expression, what):
        units = set()
        for name in identifiers(expression):
            units |= self.drivers.get(name, set())
        if len(units) != 1:
            raise InputError(f"{what}: {expression.strip()} is driven by {', '.join(sorted(units)) or 'no unit'}")
        return next(iter(units))

    def instance(self, name, what):
        first = re.sub(r"\[\d+\]$", "", name.split(".")[0])
        if first not in self.instances:
            raise InputError(f"{what}: {first} is no instance of {self.level}")
        return first, self.instances[first]

    # instances along a hierarchical name
    def chain(self, name, what):
        first, data = self.instance(name, what)
        chain = [data]
        for part in name.split(".")[1:]:
            inner = self.instances_of(chain[-1]["module"]).get(re.sub(r"\[\d+\]$", "", part))
            if inner is None:
                break
            chain.append(inner)
        return chain

    # An input port is followed up the hierarchy to the unit that drives it. A net made inside
    # an instance on the way belongs to the instance at the start of the name.
    def port_driver(self, chain, port, what):
        for depth in range(len(chain) - 1, -1, -1):
            if self.direction(chain[depth]["module"], port) != "input":
                return chain[0]["module"]
            connection = chain[depth]["connections"].get(port, "")
            if depth == 0:
                return self.driven_by(connection, what)
            names = identifiers(connection)
            if len(names) != 1:
                return chain[0]["module"]
            port = names[0]
        return chain[0]["module"]

    # Yosys names a register after the net that it drives, which in a flat netlist can be an
    # input port of the unit that it feeds (u_port0.desc_two).
    def named_unit(self, name):
        base = re.sub(r"(\[\d+\])*_reg$", "", name)
        if "." not in base:
            return self.driven_by(base, f"register {name}")
        path, port = base.rsplit(".", 1)
        chain = self.chain(path, f"register {name}")
        if len(chain) != path.count(".") + 1:
            return chain[0]["module"]
        return self.port_driver(chain, port, f"register {name}")

    # A memory pin counts for the unit that drives it through the wrappers. A pin that a
    # wrapper ties off is a constant, so the tie cell behind it is shared.
    def memory_pin(self, name, pin):
        chain = self.chain(name, f"memory {name}")
        if len(chain) != name.count(".") + 1:
            raise InputError(f"memory {name}: not found in the RTL")
        connection = chain[-1]["connections"].get(pin)
        if connection is None:
            raise InputError(f"memory {name}: pin {pin} is not connected in the RTL")
        names = identifiers(connection)
        if not names:
            return "constant"
        if len(names) != 1 or len(chain) == 1:
            return chain[0]["module"]
        return self.port_driver(chain[:-1], names[0], f"memory {name} pin {pin}")

    def partition_pin(self, name, pin):
        if pin.startswith("clk_"):
            return "clock"
        if pin.startswith("rst_"):
            return "reset"
        if pin.startswith("scan_") or pin == "test_mode":
            return "scan"
        _first, data = self.instance(name, f"partition {name}")
        if pin not in data["connections"]:
            raise InputError(f"partition {name}: pin {pin} is not connected in the RTL of {self.level}")
        return self.driven_by(data["connections"][pin], f"partition {name} pin {pin}")


# flat netlist as yosys writes it
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S))", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.widths = {}
        self.cells = []
        self.aliases = {}
        self.tokens = []
        text = strip_comments(read_text(path))
        position = 0
        end = len(text.rstrip())
        while position < end:
            match = TOKEN.match(text, position)
            escaped, word, constant, number, symbol = match.groups()
            position = match.end()
            if escaped or word:
                self.tokens.append(("name", escaped[1:] if escaped else word))
            elif constant:
                self.tokens.append(("constant", constant))
            elif number:
                self.tokens.append(("number", int(number)))
            else:
                self.tokens.append(("symbol", symbol))
        self.position = 0
        while self.peek()[0] != "end":
            self.module_body()
        if not self.module:
            raise InputError(f"{path} holds no module")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", None)

    def take(self, kind, value=None):
        token = self.peek()
        if token[0] != kind or (value is not None and token[1] != value):
            raise InputError(f"{self.path}: expected {value or kind}, found {token[1]!r} in module {self.module}")
        self.position += 1
        return token[1]

    def module_body(self):
        self.take("name", "module")
        if self.module:
            raise InputError(f"{self.path}: a second module after {self.module}")
        self.module = self.take("name")
        self.take("symbol", "(")
        while self.peek() != ("symbol", ")"):
            self.position += 1
        self.take("symbol", ")")
        self.take("symbol", ";")
        while self.peek() != ("name", "endmodule"):
            self.statement()
        self.take("name", "endmodule")

    def statement(self):
        word = self.take("name")
        if word in ("input", "output", "inout", "wire"):
            width = self.range()
            while True:
                name = self.take("name")
                self.widths[name] = width
                if word != "wire":
                    self.ports[name] = word
                if self.peek() != ("symbol", ","):
                    break
                self.take("symbol", ",")
            self.take("symbol", ";")
        elif word == "assign":
            left = self.expression()
            self.take("symbol", "=")
            right = self.expression()
            self.take("symbol", ";")
            if len(left) != len(right):
                raise InputError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
            self.aliases.update(zip(left, right))
        else:
            name = self.take("name")
            self.take("symbol", "(")
            pins = {}
            while self.peek() != ("symbol", ")"):
                self.take("symbol", ".")
                pin = self.take("name")
                self.take("symbol", "(")
                pins[pin] = self.expression() if self.peek() != ("symbol", ")") else []
                self.take("symbol", ")")
                if self.peek() == ("symbol", ","):
                    self.take("symbol", ",")
            self.take("symbol", ")")
            self.take("symbol", ";")
            self.cells.append((word, name, pins))

    def range(self):
        if self.peek() != ("symbol", "["):
            return None
        self.take("symbol", "[")
        high = self.take("number")
        self.take("symbol", ":")
        low = self.take("number")
        self.take("symbol", "]")
        return high, low

    def bits(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        if self.peek() == ("symbol", "{"):
            self.take("symbol", "{")
            if self.peek()[0] == "number":
                count = self.take("number")
                inner = self.expression()
                self.take("symbol", "}")
                return inner * count
            bits = self.expression()
            while self.peek() == ("symbol", ","):
                self.take("symbol", ",")
                bits += self.expression()
            self.take("symbol", "}")
            return bits
        if self.peek()[0] == "constant":
            return [None] * int(self.take("constant").split("'")[0])
        name = self.take("name")
        if self.peek() == ("symbol", "["):
            self.take("symbol", "[")
            high = low = self.take("number")
            if self.peek() == ("symbol", ":"):
                self.take("symbol", ":")
                low = self.take("number")
            self.take("symbol", "]")
            return self.bits(name, high, low)
        width = self.widths.get(name)
        return self.bits(name, *width) if width else [name]

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


class Attribution:
    def __init__(self, netlist, library, design):
        self.netlist = netlist
        self.library = library
        self.design = design
        unknown = sorted({kind for kind, _name, _pins in netlist.cells
                          if kind not in library and kind not in design.modules})
        if unknown:
            raise InputError(f"no liberty cell or RTL module for {', '.join(unknown)}")
        self.connect()
        self.name_units()
        self.gate_units()
        self.trace()

    def outputs(self, kind):
        if kind in self.library:
            return self.library[kind].outputs()
        return {port for port, direction in self.design.modules[kind]["ports"].items() if direction == "output"}

    def connect(self):
        netlist = self.netlist
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in netlist.ports.items():
            width = netlist.widths.get(port)
            for bit in netlist.bits(port, *width) if width else [port]:
                if direction == "input":
                    self.driver[bit] = None
                else:
                    self.loads[netlist.resolve(bit)].append((None, port))
        for index, (kind, name, pins) in enumerate(netlist.cells):
            outputs = self.outputs(kind)
            known = self.library[kind].directions if kind in self.library else self.design.modules[kind]["ports"]
            for pin, bits in pins.items():
                if pin not in known:
                    raise InputError(f"{name} ({kind}) has no pin {pin}")
                for bit in filter(None, bits):
                    bit = netlist.resolve(bit)
                    if pin in outputs:
                        if bit in self.driver:
                            raise InputError(f"net {bit} has two drivers")
                        self.driver[bit] = index
                    else:
                        self.loads[bit].append((index, pin))

    def name_units(self):
        self.unit_of = {}
        self.register_names = collections.defaultdict(list)
        for index, (kind, name, _pins) in enumerate(self.netlist.cells):
            cell = self.library.get(kind)
            if cell and cell.register:
                self.unit_of[index] = self.design.named_unit(name)
                self.register_names[self.unit_of[index]].append(name)
        self.standard = [index for index, (kind, _name, _pins) in enumerate(self.netlist.cells)
                         if kind in self.library and not self.library[kind].macro]
        self.combinational = {index for index in self.standard
                              if not self.library[self.netlist.cells[index][0]].register
                              and not self.library[self.netlist.cells[index][0]].clock_gate}

    def endpoint(self, index, pin):
        kind, name, _pins = self.netlist.cells[index]
        cell = self.library.get(kind)
        if cell is None:
            return self.design.partition_pin(name, pin)
        if pin in cell.clock_pins:
            return "clock"
        if cell.clock_gate:
            units = self.gate_unit.get(index, set())
            return next(iter(units)) if len(units) == 1 else "clock"
        if cell.register:
            return "reset" if pin in cell.reset_pins else self.unit_of[index]
        if cell.macro:
            return self.design.memory_pin(name, pin)
        return None

    # endpoint labels back through combinational cells
    def trace(self):
        self.reach = collections.defaultdict(set)
        stack = []
        for net, pins in self.loads.items():
            source = self.driver.get(net)
            if source not in self.combinational:
                continue
            for index, pin in pins:
                label = "output" if index is None else self.endpoint(index, pin)
                if label and label not in self.reach[source]:
                    self.reach[source].add(label)
                    stack.append((source, label))
        while stack:
            index, label = stack.pop()
            kind, _name, pins = self.netlist.cells[index]
            outputs = self.outputs(kind)
            for pin, bits in pins.items():
                if pin in outputs:
                    continue
                for bit in filter(None, bits):
                    source = self.driver.get(self.netlist.resolve(bit))
                    if source in self.combinational and label not in self.reach[source]:
                        self.reach[source].add(label)
                        stack.append((source, label))

    def clocked_units(self, index, seen):
        units = set()
        kind, _name, pins = self.netlist.cells[index]
        for pin in self.outputs(kind):
            for bit in filter(None, pins.get(pin, [])):
                for target, target_pin in self.loads.get(self.netlist.resolve(bit), []):
                    if target in self.unit_of and target_pin in self.library[self.netlist.cells[target][0]].clock_pins:
                        units.add(self.unit_of[target])
                    elif target in self.combinational and target not in seen:
                        seen.add(target)
                        units |= self.clocked_units(target, seen)
        return units

    # clock gates by the registers they clock
    def gate_units(self):
        self.gate_unit = {}
        for index in self.standard:
            kind, name, _pins = self.netlist.cells[index]
            if self.library[kind].clock_gate:
                self.gate_unit[index] = {self.design.named_unit(name)} if "." in name else self.clocked_units(index, set())

    def count(self):
        special = {"clock", "reset", "scan", "output", "constant"}
        rows = collections.Counter()
        registers = collections.Counter()
        shared = collections.Counter()
        unattributed = []
        for index in self.standard:
            kind, name, _pins = self.netlist.cells[index]
            if index in self.unit_of:
                rows[self.unit_of[index]] += 1
                registers[self.unit_of[index]] += 1
            elif self.library[kind].clock_gate:
                units = set(self.gate_unit[index])
                if len(units) == 1:
                    rows[units.pop()] += 1
                elif units:
                    rows["shared"] += 1
                    shared["clock gate of " + " + ".join(sorted(units))] += 1
                else:
                    unattributed.append(f"{name} ({kind}) clocks no register")
            else:
                labels = self.reach.get(index, set())
                units = labels - special
                if len(units) == 1:
                    rows[units.pop()] += 1
                elif units:
                    rows["shared"] += 1
                    shared[" + ".join(sorted(units))] += 1
                elif labels:
                    rows["shared"] += 1
                    shared["only " + ", ".join(sorted(labels))] += 1
                else:
                    unattributed.append(f"{name} ({kind}) reaches no register, memory, partition pin, "
                                        f"clock, reset or output")
        return rows, registers, shared, unattributed


# cell counts of the first statistics section
def read_stat(path, module):
    text = read_text(path)
    section = re.search(rf"^=== {re.escape(module)} ===\n(.*?)(?:^\s*Chip area|^=== )", text, re.M | re.S)
    if not section:
        raise InputError(f"{path} has no statistics of {module}")
    total = re.search(r"^\s*(\d+)\s+\S+\s+cells\s*$", section.group(1), re.M)
    if not total:
        raise InputError(f"{path}: no cell total for {module}")
    counts = {kind: int(count) for count, kind in
              re.findall(r"^\s*(\d+)\s+\S+\s+([A-Za-z]\w*)\s*$", section.group(1)[total.end():], re.M)}
    if sum(counts.values()) != int(total.group(1)):
        raise InputError(f"{path}: the cell types of {module} add up to {sum(counts.values())}, "
                         f"not to its {total.group(1)} cells")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--stat", required=True)
    parser.add_argument("--groups", metavar="UNIT")
    arguments = parser.parse_args()

    try:
        library = read_liberty(arguments.liberty)
        for path in arguments.macro:
            library.update(read_liberty(path, macro=True))
        netlist = Netlist(arguments.netlist)
        design = Design(arguments.rtl, netlist.module)
        attribution = Attribution(netlist, library, design)
        rows, registers, shared, unattributed = attribution.count()
        stat = read_stat(arguments.stat, netlist.module)
    except InputError as error:
        print(f"FAIL inputs: {error}")
        return 2

    level = netlist.module
    print(f"{level}: standard cells by unit, macros and partitions aside")
    print(f"{'unit':24} {'cells':>7} {'registers':>10}")
    for unit, count in sorted(rows.items(), key=lambda item: (item[0] == "shared", -item[1])):
        print(f"{level + ', shared' if unit == 'shared' else unit:24} {count:7d} {registers[unit] or '':>10}")
    total = sum(rows.values())
    print(f"{level:24} {total:7d} {sum(registers.values()):10d}")
    print("shared cells by what they reach:")
    for reason, count in shared.most_common():
        print(f"  {count:6d} {reason}")

    if arguments.groups:
        groups = collections.Counter(re.sub(r"_reg$", "", re.sub(r"\[\d+\]", "", name))
                                     for name in attribution.register_names.get(arguments.groups, []))
        print(f"largest register groups of {arguments.groups}:")
        for group, count in groups.most_common(9):
            print(f"  {count:4d} {group}")

    failed = False
    if unattributed:
        print(f"FAIL unattributed: {len(unattributed)} cell{'s' if len(unattributed) > 1 else ''}")
        for line in unattributed[:20]:
            print(f"  {line}")
        failed = True
    parsed = collections.Counter(kind for kind, _name, _pins in netlist.cells)
    for kind in sorted(set(parsed) | set(stat)):
        if parsed[kind] != stat.get(kind, 0):
            print(f"FAIL totals: {parsed[kind]} {kind} in the netlist, {stat.get(kind, 0)} in the synthesis statistics")
            failed = True
    cells = len(attribution.standard)
    if total + len(unattributed) != cells:
        print(f"FAIL totals: {cells} standard cells, {total} attributed and {len(unattributed)} not")
        failed = True
    if failed:
        return 1
    print(f"PASS unit cells: {total} standard cells of {level} in {len(rows)} rows, "
          f"as many as the synthesis statistics give")
    return 0


if __name__ == "__main__":
    sys.exit(main())
