#!/usr/bin/env python3
"""Copy the fan-in cones of changed registers from a new netlist into a layout's netlist.

usage: eco_cones.py LAYOUT.v NEW.v REGISTERS PATCH REPORT [LEF ...]

LAYOUT.v is the netlist written from the routed layout, NEW.v the synthesized
netlist of the changed RTL, and REGISTERS a file of register name patterns,
one a line, in which only * is a wildcard. The LEF files give the pin
directions of macros and partitions. Each matching register of the layout keeps its cell,
clock, reset and scan pins, and its D input is driven by a copy of the new
netlist's cone. A cone ends at registers, macros, partitions, ports and
constants, which are found in the layout by the name of their cell and pin.
PATCH lists, a line each and parted by tabs, the cells to create (with
the register that each was copied for), their connections, each register's
new and old D net, and the old cones' gates that then drive nothing.
"""

import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PREFIX = "eco_"


def fail(text):
    print(f"FAIL eco_cones: {text}")
    sys.exit(1)


def statements(text):
    body = re.sub(r"//[^\n]*", "", text)
    body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
    # escaped names end at white space and may hold any other character
    parts = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    return parts


NAME = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.order = []
        self.assigns = {}
        self.inputs = set()
        self.outputs = set()
        self.module = None
        with open(path) as source:
            text = source.read()
        for statement in statements(text):
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head == "module":
                self.module = statement.split()[1].split("(")[0]
            elif head in ("input", "output", "inout"):
                self.ports(head, statement)
            elif head in ("wire", "endmodule"):
                continue
            elif head == "assign":
                match = re.match(r"assign\s+" + NAME + r"\s*=\s*(.+)$", statement, re.S)
                if not match:
                    fail(f"{path}: unread assign: {statement[:80]}")
                self.assigns[clean(match.group(1))] = match.group(2).strip()
            else:
                self.cell(path, statement)

    def ports(self, direction, statement):
        words = statement.replace(",", " ").split()[1:]
        width = None
        if words and words[0].startswith("["):
            width = words.pop(0)
        for word in words:
            name = clean(word)
            if width:
                high, low = [int(v) for v in width.strip("[]").split(":")]
                names = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                names = [name]
            (self.inputs if direction == "input" else self.outputs).update(names)

    def cell(self, path, statement):
        match = re.match(r"(\S+)\s+" + NAME + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unread statement: {statement[:80]}")
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", body, re.S):
            pins[pin] = clean(net)
        self.cells[name] = (master, pins)
        self.order.append(name)

    def drivers(self):
        driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net and is_output(master, pin):
                    driver[net] = (name, pin)
        return driver


MACRO_OUTPUTS = {}


def read_lef(path):
    macro = None
    pin = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                MACRO_OUTPUTS.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                MACRO_OUTPUTS[macro].add(pin.split("[")[0])
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None


def is_output(master, pin):
    if master.startswith("sg13g2_"):
        return pin in OUTPUT_PINS
    if master not in MACRO_OUTPUTS:
        fail(f"no LEF gives the pins of {master}")
    return pin in MACRO_OUTPUTS[master]


def boundary(master):
    return not master.startswith("sg13g2_") or re.match(r"sg13g2_(s?dfr|dfrbp|dfbb|dlh|dll|sdf|lgcp|slgcp)", master)


def glob(pattern):
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in pattern) + r"\Z")


def main():
    if len(sys.argv) < 6:
        fail("usage: eco_cones.py LAYOUT.v NEW.v REGISTERS PATCH REPORT [LEF ...]")
    layout_path, new_path, registers_path, out_path, report_path = sys.argv[1:6]
    for lef in sys.argv[6:]:
        read_lef(lef)
    layout = Netlist(layout_path)
    new = Netlist(new_path)
    with open(registers_path) as source:
        patterns = [glob(line.strip()) for line in source if line.strip() and not line.startswith("#")]
    if not patterns:
        fail(f"{registers_path} names no register")

    registers = [name for name in new.order if boundary(new.cells[name][0]) and new.cells[name][0].startswith("sg13g2_")
                 and any(pattern.match(name) for pattern in patterns)]
    for pattern in patterns:
        if not any(pattern.match(name) for name in registers):
            fail(f"pattern {pattern.pattern} matches no register of the new netlist")

    new_driver = new.drivers()
    layout_driver = layout.drivers()
    layout_pin_net = {}
    for name, (master, pins) in layout.cells.items():
        for pin, net in pins.items():
            layout_pin_net[(name, pin)] = net

    copied = []
    copied_set = set()
    net_map = {}
    leaves = {}

    def constant(text):
        return re.fullmatch(r"1'b[01]", text.strip()) is not None

    def map_net(net):
        # the layout's net that carries a new netlist's net, or a copy of it
        if net in net_map:
            return net_map[net]
        if constant(net):
            net_map[net] = net
            return net
        if net in new.assigns:
            source = new.assigns[net]
            mapped = map_net(clean(source)) if not constant(source) else source
            net_map[net] = mapped
            return mapped
        if net in new.inputs:
            if net not in layout.inputs:
                fail(f"input {net} is not a port of the layout")
            net_map[net] = net
            leaves[net] = "port"
            return net
        if net not in new_driver:
            fail(f"net {net} of the new netlist has no driver")
        cell, pin = new_driver[net]
        master = new.cells[cell][0]
        if boundary(master):
            if (cell, pin) not in layout_pin_net:
                fail(f"{cell}/{pin} of the new netlist is not in the layout")
            mapped = layout_pin_net[(cell, pin)]
            net_map[net] = mapped
            leaves[mapped] = f"{cell}/{pin}"
            return mapped
        mapped = PREFIX + net
        net_map[net] = mapped
        if cell not in copied_set:
            copied_set.add(cell)
            for input_pin, input_net in new.cells[cell][1].items():
                if input_net and not is_output(master, input_pin):
                    map_net(input_net)
            copied.append(cell)
        return mapped

    rewired = {}
    for register in registers:
        if register not in layout.cells:
            fail(f"register {register} of the new netlist is not in the layout")
        new_pins = new.cells[register][1]
        layout_master, layout_pins = layout.cells[register]
        for pin, net in new_pins.items():
            if is_output(new.cells[register][0], pin) or pin in ("CLK", "RESET_B", "SET_B"):
                continue
            if pin != "D":
                fail(f"register {register} has a data pin {pin} that the copy does not handle")
            rewired[register] = map_net(net)
        if "D" not in layout_pins:
            fail(f"register {register} has no D pin in the layout")

    # loads of each layout net once the registers take their new cones
    loads = {}
    for name, (master, pins) in layout.cells.items():
        for pin, net in pins.items():
            if net and not is_output(master, pin):
                loads.setdefault(net, set()).add((name, pin))
    for port in layout.outputs:
        loads.setdefault(port, set()).add(("port", port))
    old_nets = {}
    for register in rewired:
        old_net = layout.cells[register][1]["D"]
        old_nets[register] = old_net
        loads[old_net].discard((register, "D"))

    # the old cones, and the gates of them that then drive nothing
    old_cone = set()
    stack = list(old_nets.values())
    while stack:
        net = stack.pop()
        if net not in layout_driver:
            continue
        cell, pin = layout_driver[net]
        master, pins = layout.cells[cell]
        if boundary(master) or cell in old_cone:
            continue
        old_cone.add(cell)
        stack.extend(n for p, n in pins.items() if n and not is_output(master, p))
    removed = []
    changed = True
    while changed:
        changed = False
        for cell in sorted(old_cone - set(removed)):
            master, pins = layout.cells[cell]
            outputs = [n for p, n in pins.items() if n and is_output(master, p)]
            if any(loads.get(net) for net in outputs):
                continue
            removed.append(cell)
            changed = True
            for pin, net in pins.items():
                if net and not is_output(master, pin):
                    loads[net].discard((cell, pin))

    # the patch: new cells with the register they were copied for, their
    # pins, the registers' D pins and the gates that go
    owner = {}
    for register in registers:
        for cell in cone_cells(new, new_driver, new.cells[register][1]["D"]):
            owner.setdefault(cell, register)
    with open(out_path, "w") as patch:
        for cell in copied:
            master, pins = new.cells[cell]
            patch.write(f"cell\t{PREFIX + cell}\t{master}\t{owner[cell]}\n")
            for pin, net in pins.items():
                if not net:
                    continue
                mapped = PREFIX + net if is_output(master, pin) else map_net(net)
                if constant(mapped):
                    fail(f"{cell}/{pin} is tied to {mapped}; the patch has no tie cells")
                patch.write(f"connect\t{PREFIX + cell}\t{pin}\t{mapped}\n")
        for register, net in rewired.items():
            patch.write(f"register\t{register}\t{net}\t{old_nets[register]}\n")
        for cell in removed:
            patch.write(f"remove\t{cell}\t{layout.cells[cell][0]}\n")

    with open(report_path, "w") as report:
        report.write(f"registers {len(rewired)}\n")
        report.write(f"cells_copied {len(copied)}\n")
        report.write(f"old_cone_cells {len(old_cone)}\n")
        report.write(f"cells_swept {len(removed)}\n")
        report.write(f"cone_leaves {len(leaves)}\n")
        kinds = {}
        for leaf in leaves.values():
            kind = "port" if leaf == "port" else leaf.split("/")[1]
            kinds[kind] = kinds.get(kind, 0) + 1
        for kind, count in sorted(kinds.items()):
            report.write(f"leaf_pin {kind} {count}\n")
    print(f"eco_cones: {len(rewired)} registers, {len(copied)} cells copied, {len(removed)} of {len(old_cone)} old cone cells swept, {len(leaves)} leaves")


def cone_cells(netlist, driver, net, seen=None):
    seen = set() if seen is None else seen
    order = []
    stack = [net]
    while stack:
        current = stack.pop()
        current = clean(netlist.assigns.get(current, current))
        if current not in driver:
            continue
        cell, pin = driver[current]
        master, pins = netlist.cells[cell]
        if boundary(master) or cell in seen:
            continue
        seen.add(cell)
        order.append(cell)
        stack.extend(n for p, n in pins.items() if n and not is_output(master, p))
    return order


if __name__ == "__main__":
    main()
