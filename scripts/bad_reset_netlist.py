#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def written(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) else f"\\{name} "


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        for match in INSTANCE.finditer(text):
            pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
            self.instances[plain(match.group(2))] = (match.group(1), pins, match.span())

    def driver(self, net):
        found = [(name, pin) for name, (_, pins, _) in self.instances.items()
                 for pin, connected in pins.items() if connected == net and pin in OUTPUTS]
        if len(found) > 1:
            sys.exit(f"{net} has {len(found)} drivers")
        return found[0] if found else None

    def edit(self, changes):
        # statements are rewritten from the end of the text, so the earlier spans stay valid
        for name, change in sorted(changes, key=lambda item: self.instances[item[0]][2][0], reverse=True):
            start, end = self.instances[name][2]
            self.text = self.text[:start] + change(self.text[start:end]) + self.text[end:]


def tie_reset(netlist, name):
    if name not in netlist.instances or "RESET_B" not in netlist.instances[name][1]:
        sys.exit(f"no flop {name} with a reset pin")

    def change(statement):
        return re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", statement, count=1)

    netlist.edit([(name, change)])
    print(f"{name}: RESET_B tied high")


def unreset_output(netlist, port):
    # back from the port through buffers and inverters to its register
    net = port
    for _ in range(16):
        driver = netlist.driver(net)
        if driver is None:
            sys.exit(f"no cell drives {net}")
        name, _ = driver
        cell, pins, _ = netlist.instances[name]
        if "RESET_B" in pins:
            tie_reset(netlist, name)
            return
        inputs = [pin for pin in pins if pin not in OUTPUTS]
        if inputs != ["A"]:
            sys.exit(f"{port} reaches {cell} {name}, which is neither a buffer nor a flop")
        net = pins["A"]
    sys.exit(f"no flop within 16 cells of {port}")


def extra_stage(netlist, net, clock):
    # every load of the net is moved behind one more flop with the same reset
    driver = netlist.driver(net)
    if driver is not None:
        cell, pins, _ = netlist.instances[driver[0]]
        if "CLK" not in pins:
            sys.exit(f"{net} is driven by {cell} {driver[0]}, which has no clock")
        clock = pins["CLK"]
    elif clock is None:
        sys.exit(f"{net} is a port: give --clock")
    if re.search(rf"^ assign .*{re.escape(written(net))}", netlist.text, re.M):
        sys.exit(f"{net} appears in an assign")
    loads = [(name, pin) for name, (_, pins, _) in netlist.instances.items()
             for pin, connected in pins.items() if connected == net and (name, pin) != driver]
    if not loads:
        sys.exit(f"{net} has no load")

    def change(statement, pins):
        for pin in pins:
            statement = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}(reset_extra_stage)", statement, count=1)
        return statement

    names = sorted({name for name, _ in loads})
    netlist.edit([(name, lambda statement, name=name: change(statement, [p for n, p in loads if n == name]))
                  for name in names])
    stage = (f" sg13g2_dfrbpq_1 reset_extra_stage_reg (.RESET_B({written(net)}),\n"
             f"    .D({written(net)}),\n    .Q(reset_extra_stage),\n    .CLK({written(clock)}));\n")
    position = netlist.text.rindex("endmodule")
    netlist.text = netlist.text[:position] + stage + netlist.text[position:]
    netlist.text = re.sub(r"^( wire )", r" wire reset_extra_stage;\n\1", netlist.text, count=1, flags=re.M)
    print(f"{net}: {len(loads)} loads moved behind reset_extra_stage_reg on {clock}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=("tie_reset", "unreset_output", "extra_stage"))
    parser.add_argument("target", help="flop instance, output port or reset net")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--clock", help="clock net of the added stage when the reset net is a port")
    arguments = parser.parse_args()

    netlist = Netlist(open(arguments.netlist).read())
    if arguments.fault == "tie_reset":
        tie_reset(netlist, arguments.target)
    elif arguments.fault == "unreset_output":
        unreset_output(netlist, arguments.target)
    else:
        extra_stage(netlist, arguments.target, arguments.clock)
    with open(arguments.out, "w") as handle:
        handle.write(netlist.text)


if __name__ == "__main__":
    main()
