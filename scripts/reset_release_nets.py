#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from scan_shift_tb import NetlistError, bit_names, constant_bits, design_arguments, read_design, show

DOMAINS = ("core", "cfg", "smp", "fmt")
CLOCKS = {"core": "clk_core", "cfg": "clk_core", "smp": "clk_smp", "fmt": "clk_fmt"}


class ResetTrace:
    def __init__(self, design):
        self.design = design
        self.sources = {}
        self.connections = {}

    def constant(self, name, driver):
        # value of a constant on a pin, or "?" for a constant assign
        if name not in self.connections:
            self.connections[name] = {instance: pins for _, instance, pins, _ in self.design.modules[name].instances}
        pins = self.connections[name].get(driver[1], {})
        expression = pins.get(re.sub(r"\[\d+\]$", "", driver[2]))
        if expression is None or expression[0] != "const":
            return "?"
        return constant_bits(expression[1], 1)[-1][1]

    def is_reset_cell(self, cell):
        return cell not in self.design.modules and "RESET_B" in self.design.cells[cell].direction

    def trace(self, name, net, path=()):
        # The ports are found backwards from the net, through logic and through the reset
        # pins of the flops that drive it. A flop's data and clock pins are not followed.
        key = (name, net)
        if key in self.sources:
            return self.sources[key]
        label = show(net) if len(net) == 2 else " ".join(net)
        if key in path:
            raise NetlistError(f"{name}: reset path loops at {label}")
        view = self.design.view(name)
        found = set()
        drivers = view["drivers"][net]
        if len(drivers) != 1:
            raise NetlistError(f"{name}: reset net {label} has {len(drivers)} drivers")
        driver = drivers[0]
        if driver[0] == "port":
            found.add(("port", driver[1]))
        elif driver[0] == "constant":
            found.add(("constant", self.constant(name, driver)))
        else:
            instance = driver[1]
            cell = view["cells"][instance]
            if cell in self.design.modules:
                raise NetlistError(f"{name}: reset net {label} comes out of block {instance}")
            ports = self.design.cells[cell]
            if self.is_reset_cell(cell):
                inputs = ["RESET_B"]
            else:
                inputs = [pin for pin in ports.ports if ports.direction[pin] == "input"]
            if not inputs:
                found.add(("constant", self.design.functions.get(cell, {}).get(driver[2], "?")))
            for pin in inputs:
                if (instance, pin) not in view["pins"]:
                    raise NetlistError(f"{name}: {instance}.{pin} is not connected")
                found |= self.trace(name, view["pins"][(instance, pin)], path + (key,))
        self.sources[key] = frozenset(found)
        return self.sources[key]


def reference(path, net):
    name, index = net
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        name = f"\\{name} "
    text = ".".join(path + [name])
    return text if index is None else f"{text}[{index}]"


def main():
    parser = argparse.ArgumentParser()
    design_arguments(parser)
    parser.add_argument("--limit", required=True, type=int, help="own edges from the pin to release")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        design = read_design(arguments)
        tracer = ResetTrace(design)
        top = design.modules[arguments.top]
        domains = [d for d in DOMAINS if f"rst_{d}_n" in top.ports]
        if not domains:
            raise NetlistError(f"{arguments.top} has no reset port")

        # every flop reset pin, by the reset port that its path reaches
        nets = defaultdict(set)
        flops = defaultdict(int)
        tied = 0
        held = []
        mixed = []

        def walk(name, path, port_map):
            nonlocal tied
            view = design.view(name)
            for instance, cell in view["cells"].items():
                if cell in design.modules:
                    inner = {}
                    for port in design.modules[cell].ports:
                        for bit in bit_names(design.modules[cell], port):
                            key = (instance, show(bit))
                            if design.modules[cell].direction[port] == "input" and key in view["pins"]:
                                inner[show(bit)] = port_map(view["pins"][key])
                    walk(cell, path + [instance], lambda net, cell=cell, inner=inner: inner_sources(cell, net, inner))
                    continue
                if not tracer.is_reset_cell(cell):
                    continue
                if (instance, "RESET_B") not in view["pins"]:
                    raise NetlistError(f"{'.'.join(path + [instance])}: RESET_B is not connected")
                net = view["pins"][(instance, "RESET_B")]
                sources = port_map(net)
                ports = {source[1] for source in sources if source[0] != "constant"}
                resets = {port for port in ports if re.fullmatch(r"rst_\w+_n", port)}
                if sources == {("constant", "1")}:
                    tied += 1
                    continue
                if not ports:
                    held.append(f"{'.'.join(path + [instance])}")
                    continue
                if len(resets) != 1:
                    mixed.append(f"{'.'.join(path + [instance])} ({', '.join(sorted(ports)) or 'no port'})")
                    continue
                domain = next(iter(resets))[4:-2]
                nets[domain].add(reference(path, net))
                flops[domain] += 1

        def top_sources(net):
            return tracer.trace(arguments.top, net)

        def inner_sources(cell, net, inner):
            found = set()
            for source in tracer.trace(cell, net):
                if source[0] == "port" and source[1] in inner:
                    found |= inner[source[1]]
                elif source[0] == "port":
                    found.add(("open", f"{cell}.{source[1]}"))
                else:
                    found.add(source)
            return frozenset(found)

        walk(arguments.top, ["dut"], top_sources)
    except (NetlistError, ValueError, OSError, RecursionError) as error:
        print(f"FAIL netlist: {error}")
        return 2

    failed = 0
    for domain in domains:
        if flops[domain]:
            print(f"PASS trace {domain}: {flops[domain]} flop reset pins on {len(nets[domain])} nets reach rst_{domain}_n")
        else:
            print(f"FAIL trace {domain}: no flop reset pin reaches rst_{domain}_n")
            failed = 1
    if held:
        print(f"FAIL trace: {len(held)} flop reset pins are tied low or to no known value, first {held[0]}")
        failed = 1
    if mixed:
        print(f"FAIL trace: {len(mixed)} flop reset pins reach other than exactly one reset port, "
              f"first {mixed[0]}")
        failed = 1
    print(f"{tied} flops have their reset pin tied high and are not checked")

    connections = []
    for port in top.ports:
        if top.direction[port] == "output":
            connections.append(f".{port}()")
        elif port in CLOCKS.values():
            connections.append(f".{port}({port})")
        elif re.fullmatch(r"rst_(\w+)_n", port) and port[4:-2] in DOMAINS:
            connections.append(f".{port}(reset_n[{port[4:-2].upper()}])")
        elif port.startswith("rst") or port.startswith("clk"):
            print(f"FAIL netlist: no rule for input {port}")
            return 2
        elif port == "out_ready":
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")

    with open(f"{arguments.out}/reset_release_dut.svh", "w") as handle:
        handle.write(f"// written by scripts/reset_release_nets.py from {' '.join(arguments.netlists)}\n")
        handle.write(f"localparam int LIMIT = {arguments.limit};\n")
        mask = "".join("1" if d in domains else "0" for d in reversed(DOMAINS))
        handle.write(f"localparam bit [3:0] DOMAINS = 4'b{mask};\n\n")
        handle.write(f"{arguments.top} dut (\n  " + ",\n  ".join(connections) + "\n);\n\n")
        for domain in DOMAINS:
            handle.write(f"wire [{max(len(nets[domain]), 1) - 1}:0] {domain}_nets;\n")
        for domain in DOMAINS:
            if nets[domain]:
                handle.write(f"assign {domain}_nets = {{\n  " + ",\n  ".join(sorted(nets[domain])) + "\n};\n")
            else:
                handle.write(f"assign {domain}_nets = 1'b0;\n")
        cfg = "dut.clk_cfg" if "cfg" in domains else "1'b0"
        handle.write(f"wire cfg_clock = {cfg};\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    sys.exit(main())
