#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

PORT_UNITS = [
    ("ingress and ring", ("u_ingress", "u_ring")),
    ("correlator", ("u_correlator",)),
    ("peak picker and list", ("u_picker", "u_list")),
    ("fine timing", ("u_fine_timing", "u_fine_queue")),
    ("control", ("u_control", "u_clock_gate")),
]
TOP_UNITS = [
    ("merge", ("u_merge",)),
    ("pair check", ("u_merge.u_pair_check",)),
    ("report store", ("u_report_store", "u_store_gate", "store_gate_enable_q")),
    ("register bank", ("u_register_bank", "u_bank_gate")),
    ("bridge and AHB slave", ("u_bridge_lclk", "u_ahb_slave", "u_lrst_sync")),
    ("window control", ("gen_window",)),
]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CLOCK_SOURCES = ("lclk", "hclk", "tclk")
TOLERANCE = 0.005


class InputError(Exception):
    pass


def read_instances(path):
    instances = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1 and fields[:2] == ["instance", "cell"]:
                continue
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: not an instance row")
            instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    return instances


def read_activity(path):
    activity = {}
    setting = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    applier = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if applier:
                continue
            match = setting.match(line)
            if match:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise InputError(f"{path}:{number}: bad activity value")
            elif line.startswith("foreach "):
                # the block after the last setting applies them, and is not data
                applier = True
            else:
                raise InputError(f"{path}:{number}: not an activity line")
    return activity


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ValueError(expression)
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    names = []
    for part in parts:
        part = part.strip()
        if not part or re.fullmatch(r"\d+'[bhd][0-9a-fA-FxzXZ_]+", part):
            continue
        names.append(part.lstrip("\\").strip())
    return names


def read_netlist(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    module = None
    ports = {}
    cells = {}
    declaration = re.compile(r"(input|output|inout|wire)\s+(\[\d+:\d+\]\s*)?(\S+)$", re.S)
    instance = re.compile(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module "):
            module = statement.split()[1].split("(")[0]
            continue
        match = declaration.match(statement)
        if match:
            kind, width, name = match.groups()
            name = name.lstrip("\\")
            if kind != "wire":
                low, high = 0, 0
                if width:
                    high, low = sorted(int(bound) for bound in re.findall(r"\d+", width))[::-1]
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]" if width else name] = kind
            continue
        match = instance.match(statement)
        if not match:
            raise InputError(f"{path}: cannot read statement '{statement[:80]}'")
        cell, name, body = match.groups()
        connections = {}
        found = pin.findall(body)
        if len(found) != len(re.findall(r"\.\w+\s*\(", body)):
            raise InputError(f"{path}: cannot read the pins of {name.strip()}")
        for pin_name, expression in found:
            try:
                connections[pin_name] = net_names(expression)
            except ValueError:
                raise InputError(f"{path}: cannot read pin {pin_name} of {name.strip()}")
        cells[name.lstrip("\\").strip()] = (cell, connections)
    if module is None:
        raise InputError(f"{path}: no module")
    return module, ports, cells


def is_flop(cell):
    return "dfrbpq" in cell


def is_sram(cell):
    return cell.startswith("RM_")


def is_macro(cell):
    return not cell.startswith("sg13g2_") and not is_sram(cell)


class Netlist:
    def __init__(self, ports, cells):
        self.ports = ports
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        undriven = []
        for name, (cell, connections) in cells.items():
            for pin_name, nets in connections.items():
                for net in nets:
                    if not is_macro(cell) and pin_name in OUTPUT_PINS:
                        self.driver[net] = (name, pin_name)
                    else:
                        undriven.append((net, name, pin_name))
        for net, name, pin_name in undriven:
            if is_macro(cells[name][0]) and net not in self.driver and ports.get(net) != "input":
                # a partition's output is known from its net having no other driver
                self.driver[net] = (name, pin_name)
            else:
                self.loads[net].append((name, pin_name))

    def outputs(self, name):
        cell, connections = self.cells[name]
        return [net for pin_name, nets in connections.items() for net in nets
                if self.driver.get(net) == (name, pin_name)]

    def inputs(self, name):
        cell, connections = self.cells[name]
        return [net for pin_name, nets in connections.items() for net in nets
                if self.driver.get(net) != (name, pin_name)]


def trace_clocks(netlist):
    clock_cells = {}
    branch = {}
    sinks = {}
    for source in CLOCK_SOURCES:
        if source not in netlist.ports:
            continue
        stack = [(source, None)]
        seen = set()
        while stack:
            net, gate = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin_name in netlist.loads.get(net, []):
                cell = netlist.cells[name][0]
                if is_flop(cell) or is_sram(cell) or is_macro(cell):
                    if pin_name.endswith("CLK") or pin_name == "lclk":
                        sinks.setdefault(name, (source, gate))
                    continue
                buffer = re.match(r"sg13g2_(buf|inv)_\d+$", cell)
                selector = cell.startswith("sg13g2_mux2") and pin_name in ("A0", "A1")
                gating = cell.startswith("sg13g2_slgcp") and pin_name == "CLK"
                if not (buffer or selector or gating):
                    continue
                clock_cells.setdefault(name, set()).add(source)
                branch.setdefault(name, (source, name if gating else gate))
                for out in netlist.outputs(name):
                    stack.append((out, name if gating else gate))
    return clock_cells, branch, sinks


def unit_of(name, units):
    best = None
    for unit, prefixes in units:
        for prefix in prefixes:
            if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "[") \
                    or name.startswith(prefix + "$") or name.startswith(prefix + "_"):
                if best is None or len(prefix) > best[1]:
                    best = (unit, len(prefix))
    return best[0] if best else None


def normalized(weights):
    total = sum(weights.values())
    return {unit: weight / total for unit, weight in weights.items()} if total else {}


def attribute(netlist, units, skip):
    # split each cell over the units its fanout reaches first, branch by branch, or else over those that drive it
    forward = {}
    backward = {}

    def terminal(name):
        cell = netlist.cells[name][0]
        return is_flop(cell) or is_sram(cell) or is_macro(cell) or cell.startswith("sg13g2_slgcp")

    def solve(start, table, step):
        if start in table:
            return
        stack = [[start, step(start), 0]]
        on_path = {start}
        while stack:
            entry = stack[-1]
            net, branches, position = entry
            while position < len(branches):
                kind, value = branches[position]
                position += 1
                if kind == "net" and value not in table and value not in on_path:
                    break
            else:
                value = None
            entry[2] = position
            if value is not None:
                on_path.add(value)
                stack.append([value, step(value), 0])
                continue
            stack.pop()
            on_path.discard(net)
            weights = collections.Counter()
            for kind, value in branches:
                if kind == "unit":
                    weights[value] += 1
                else:
                    for unit, share in table.get(value, {}).items():
                        weights[unit] += share
            table[net] = normalized(weights)

    def fanout(net):
        branches = []
        for name, pin_name in netlist.loads.get(net, []):
            if terminal(name):
                unit = unit_of(name, units)
                if unit:
                    branches.append(("unit", unit))
            elif name not in skip:
                branches.extend(("net", out) for out in netlist.outputs(name))
        return branches

    def fanin(net):
        name, pin_name = netlist.driver.get(net, (None, None))
        if name is None or name in skip:
            return []
        if terminal(name):
            unit = unit_of(name, units)
            return [("unit", unit)] if unit else []
        return [("net", source) for source in netlist.inputs(name)]

    shares = {}
    for name, (cell, connections) in netlist.cells.items():
        if name in skip or terminal(name):
            continue
        weights = collections.Counter()
        for net in netlist.outputs(name):
            solve(net, forward, fanout)
            for unit, share in forward[net].items():
                weights[unit] += share
        if not weights:
            for net in netlist.inputs(name):
                solve(net, backward, fanin)
                for unit, share in backward[net].items():
                    weights[unit] += share
        shares[name] = normalized(weights)
        if not weights and feeds_through(netlist, name, skip):
            shares[name] = {"feed-throughs": 1.0}
    return shares


def feeds_through(netlist, start, skip):
    stack = list(netlist.outputs(start))
    seen = set(stack)
    while stack:
        net = stack.pop()
        if netlist.ports.get(net) == "output":
            return True
        for name, pin_name in netlist.loads.get(net, []):
            if is_macro(netlist.cells[name][0]):
                return True
            if name in skip or is_flop(netlist.cells[name][0]):
                continue
            for out in netlist.outputs(name):
                if out not in seen:
                    seen.add(out)
                    stack.append(out)
    return False


def fit_clock_energy(flops, activity):
    sums = [0.0] * 5
    for name, internal in flops:
        clock = activity.get(name + ".CLK", (0.0, 0.0))[0]
        output = activity.get(name + ".Q", (0.0, 0.0))[0]
        sums[0] += clock * clock
        sums[1] += clock * output
        sums[2] += output * output
        sums[3] += clock * internal
        sums[4] += output * internal
    determinant = sums[0] * sums[2] - sums[1] * sums[1]
    if determinant <= 0:
        raise InputError("flop activity gives no fit")
    per_clock = (sums[3] * sums[2] - sums[4] * sums[1]) / determinant
    per_output = (sums[0] * sums[4] - sums[1] * sums[3]) / determinant
    mean = sum(internal for name, internal in flops) / len(flops)
    residual = total = 0.0
    for name, internal in flops:
        clock = activity.get(name + ".CLK", (0.0, 0.0))[0]
        output = activity.get(name + ".Q", (0.0, 0.0))[0]
        residual += (internal - per_clock * clock - per_output * output) ** 2
        total += (internal - mean) ** 2
    return per_clock, per_output, 1 - residual / total if total else 1.0


def group_name(name):
    if name.startswith("spare_"):
        return "spare flops"
    base = re.sub(r"\$.*", "", name)
    base = re.sub(r"\[\d+\]$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


def read_hold(path):
    hold = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1 and fields[0] == "register":
                continue
            try:
                register, clock = fields[0], fields[1]
                instances, edges, changed = (int(value) for value in fields[2:5])
            except (ValueError, IndexError):
                raise InputError(f"{path}:{number}: not a hold row")
            hold[(register, clock)] = (instances, edges, changed)
    return hold


def report_power(path):
    with open(path) as source:
        figures = json.load(source)["figures"]
    return figures["power_mw"], figures.get("workload_energy_nj"), figures.get("workload_ns")


def main():
    parser = argparse.ArgumentParser(description="power of one level by unit, class and register group")
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="the level's report.json, for power_mw")
    parser.add_argument("--macro", action="append", default=[], metavar="CELL=REPORT",
                        help="report.json whose power_mw each instance of CELL counts with")
    parser.add_argument("--hold", help="register hold counts from hold_share.py")
    arguments = parser.parse_args()

    try:
        instances = read_instances(arguments.instances)
        activity = read_activity(arguments.activity)
        module, ports, cells = read_netlist(arguments.netlist)
        level_mw, energy_nj, workload_ns = report_power(arguments.report)
        macro_mw = {}
        for item in arguments.macro:
            cell, _, path = item.partition("=")
            macro_mw[cell] = report_power(path)[0]
        hold = read_hold(arguments.hold) if arguments.hold else {}
    except (OSError, KeyError, json.JSONDecodeError, InputError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    physical = re.compile(r"sg13g2_(fill|decap|antenna)")
    missing = [name for name, row in instances.items() if name not in cells and not physical.match(row[0])]
    if missing:
        print(f"error: {len(missing)} instances not in the netlist, such as {missing[0]}", file=sys.stderr)
        return 2

    top = module != "drd_port"
    units = TOP_UNITS if top else PORT_UNITS
    netlist = Netlist(ports, cells)
    clock_cells, branch, sinks = trace_clocks(netlist)

    # clock cells
    trunk = set()
    hclk_tree = set()
    for name, sources in clock_cells.items():
        if top and (name.startswith("lclk_") or name.startswith("u_lclk_mux") or sources == {"tclk"}):
            trunk.add(name)
        elif "hclk" in sources:
            hclk_tree.add(name)
    spares = {name for name in cells if name.startswith("spare_")}
    shares = attribute(netlist, units, set(clock_cells) | spares)

    flops = [(name, row[1]) for name, row in instances.items() if is_flop(row[0])]
    per_clock, per_output, r_squared = fit_clock_energy(flops, activity)

    by_unit = collections.Counter()
    by_class = collections.Counter()
    branches = collections.defaultdict(collections.Counter)
    unattributed = 0
    for name, (cell, internal, switching, leakage, total) in instances.items():
        dynamic = internal + switching
        by_class["leakage"] += leakage
        if name not in cells:
            by_class["combinational"] += dynamic
            by_unit["fill and antenna cells"] += total
            continue
        if is_macro(cell):
            if cell not in macro_mw:
                print(f"error: no power for macro {name} ({cell}), give --macro", file=sys.stderr)
                return 2
            by_class["partitions (own runs)"] += macro_mw[cell] / 1e3
            by_unit[f"partition {name}"] += macro_mw[cell] / 1e3
            continue
        if name in clock_cells:
            if name in trunk:
                by_class["clock trunk"] += dynamic
            elif cell.startswith("sg13g2_slgcp"):
                by_class["clock gates"] += dynamic
            else:
                by_class["clock tree buffers and inverters"] += dynamic
            by_unit["trunk" if name in trunk or name in hclk_tree else "clock tree"] += total
            if name not in trunk and not cell.startswith("sg13g2_slgcp"):
                branches[branch[name]]["tree"] += dynamic
            continue
        if is_flop(cell):
            clock_part = per_clock * activity.get(name + ".CLK", (0.0, 0.0))[0]
            branches[sinks.get(name, ("lclk", None))]["flops"] += 1
            branches[sinks.get(name, ("lclk", None))]["pins"] += clock_part
            by_class["flop clock pins"] += clock_part
            by_class["register data"] += dynamic - clock_part
        elif is_sram(cell):
            by_class["SRAMs"] += dynamic
        else:
            by_class["combinational"] += dynamic
        if name in spares:
            by_unit["spare cells"] += total
            continue
        unit = unit_of(name, units)
        if unit:
            by_unit[unit] += total
        elif shares.get(name):
            for share_unit, share in shares[name].items():
                by_unit[share_unit] += total * share
        else:
            unattributed += 1
            by_unit["not reached"] += total

    print(f"level {module}: power_mw {level_mw:.3f}, workload_energy_nj {energy_nj:.2f}, workload_ns {workload_ns:.0f}")
    print()
    print(f"{'unit':<36} {'mW':>9} {'share':>7}")
    order = [unit for unit, prefixes in units]
    order += ["clock tree", "trunk", "spare cells", "feed-throughs", "fill and antenna cells", "not reached"]
    order += sorted(unit for unit in by_unit if unit not in order)
    for unit in order:
        if abs(by_unit.get(unit, 0.0)) >= 5e-7:
            print(f"{unit:<36} {by_unit[unit] * 1e3:9.3f} {by_unit[unit] * 1e3 / level_mw:7.1%}")
    unit_sum = sum(by_unit.values()) * 1e3
    print(f"{'sum':<36} {unit_sum:9.3f}")
    if unattributed:
        print(f"not reached: {unattributed} cells whose outputs reach no register, pin or partition")
    print()

    print(f"{'class':<36} {'mW':>9} {'share':>7}")
    for name in ("clock trunk", "clock tree buffers and inverters", "clock gates", "flop clock pins",
                 "register data", "combinational", "SRAMs", "leakage", "partitions (own runs)"):
        if name in by_class or (name == "clock trunk" and top):
            print(f"{name:<36} {by_class[name] * 1e3:9.3f} {by_class[name] * 1e3 / level_mw:7.1%}")
    class_sum = sum(by_class.values()) * 1e3
    print(f"{'sum':<36} {class_sum:9.3f}")
    print()
    print(f"{'clock branch':<36} {'flops':>6} {'tree mW':>8} {'pins mW':>8}")
    for (source, gate), figures in sorted(branches.items(), key=lambda item: (item[0][0], item[0][1] or "")):
        label = f"{source} behind {gate}" if gate else f"{source} ungated"
        print(f"{label:<36} {figures['flops']:6.0f} {figures['tree'] * 1e3:8.3f} {figures['pins'] * 1e3:8.3f}")
    print()
    print(f"flop internal power fit over {len(flops)} flops: "
          f"{per_clock * 1e15:.2f} fJ per clock transition, {per_output * 1e15:.2f} fJ per Q transition, "
          f"R2 {r_squared:.3f}")
    print()

    reference = {source: activity.get(source, (0.0, 0.0))[0] for source in CLOCK_SOURCES}
    groups = collections.OrderedDict()
    for name, row in sorted(instances.items()):
        if not is_flop(row[0]):
            continue
        group = groups.setdefault(group_name(name), {"flops": 0, "watts": 0.0, "pins": 0.0, "clock": 0.0,
                                                     "gates": collections.Counter()})
        source, gate = sinks.get(name, ("lclk", None))
        group["flops"] += 1
        group["watts"] += row[4]
        group["pins"] += per_clock * activity.get(name + ".CLK", (0.0, 0.0))[0]
        group["clock"] += activity.get(name + ".CLK", (0.0, 0.0))[0] / reference[source] if reference[source] else 0.0
        group["gates"][(source, gate)] += 1

    rows = []
    unmatched = []
    for name, group in groups.items():
        source, gate = group["gates"].most_common(1)[0][0]
        key = name.replace("[*]", "")
        clock = re.sub(r"\.u_cell$", ".gated_clk", gate) if gate else source
        held = clocked = idle_pins = None
        if (key, source) in hold:
            edges, changed = hold[(key, source)][1:]
            held = 1 - changed / edges
            gated_edges = hold[(key, clock)][1]
            clocked = max(gated_edges - changed, 0) / edges
            idle_pins = group["pins"] * 1e3 * clocked * edges / gated_edges if gated_edges else 0.0
        elif hold and name != "spare flops":
            unmatched.append(key)
        rows.append((name, group["flops"], group["watts"] * 1e3, group["clock"] / group["flops"], source, held, clocked,
                     group["pins"] * 1e3, idle_pins))
    if unmatched:
        print(f"error: {len(unmatched)} registers not in the hold counts: {', '.join(unmatched[:8])}", file=sys.stderr)
        return 2
    rows.sort(key=lambda row: (-row[2] * (row[5] or 0.0), -row[2]))
    print(f"{'register group':<52} {'flops':>5} {'mW':>8} {'clock':>6} {'held':>6} {'held clocked':>12} "
          f"{'mW x held':>9} {'pins mW':>8} {'held pins':>9}")
    for name, count, milliwatts, clock_share, source, held, clocked, pins, idle_pins in rows:
        domain = "" if source == "lclk" else f" ({source})"
        line = f"{name + domain:<52} {count:5d} {milliwatts:8.3f} {clock_share:6.1%}"
        if held is None:
            line += f" {'-':>6} {'-':>12} {'-':>9} {pins:8.3f} {'-':>9}"
        else:
            line += f" {held:6.1%} {clocked:12.1%} {milliwatts * held:9.3f} {pins:8.3f} {idle_pins:9.3f}"
        print(line)
    if hold:
        pins_total = sum(row[7] for row in rows)
        idle_total = sum(row[8] or 0.0 for row in rows)
        print(f"flop clock pins {pins_total:.3f} mW, of which {idle_total:.3f} mW in clocked cycles in which the group holds")

    failed = False
    print()
    for label, value in (("units", unit_sum), ("classes", class_sum)):
        verdict = "FAIL" if abs(value - level_mw) > TOLERANCE * level_mw else "ok"
        print(f"{verdict} {label} add up to {value:.3f} mW of the level's {level_mw:.3f} mW")
        failed = failed or verdict == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
