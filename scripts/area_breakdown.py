#!/usr/bin/env python3
"""Cell area of a routed level by kind, for the specification's section
"Area".

Reads the list that scripts/area_cells.tcl writes (every standard cell with
master, area, place, worst setup slack at the slow corner in func, and for a
repeater the net at the root of its chain), its repeater trees, the
instances of each saved stage (scripts/stage_cells.tcl), the level's routed
netlist and the kit's cell LEF, and prints:

- the area by kind: logic from synthesis by unit, repair buffers by the step
  that inserted them and the net that they serve, port buffers, clock tree
  and balance buffers, hold buffers by step and endpoint group, clock gates,
  spares, ties and antenna diodes;
- the repeater trees of the widest nets against a tree of fanout 8;
- the area above the smallest drive of each cell's kind on paths whose slack
  exceeds what the sizing needs (the larger of the setup floor and the
  unit's patch delay);
- the ties by kind, and the ties that remain if each tie serves up to eight
  loads within a given distance.

Usage: area_breakdown.py LEVEL CELLS STAGES_DIR NETLIST LEF FLOOR
The patch delays and control units are the level's spare settings
(SPARE_PATCH, SPARE_CONTROL in flow/LEVEL/config.mk). Fails (exit 1) when an
input is missing, a cell of the list has no stage or a line cannot be read.
"""
import argparse
import collections
import math
import os
import re
import sys

STAGES = [
    ("1_synth", "synthesis"),
    ("2_1_floorplan", "floorplan (tie split, scan flops, timing repair)"),
    ("3_1_place_gp_skip_io", "placement without pins (scan stitch)"),
    ("3_3_place_gp", "global placement (port buffers, timing-driven repair, spares)"),
    ("3_4_place_resized", "placement repair (electrical repair, setup)"),
    ("4_1_cts", "clock tree (tree, balance, hold)"),
    ("5_1_grt", "global route (repair, antennas, hold)"),
    ("5_2_route_unrepaired", "detailed route (antennas)"),
    ("5_2_route", "routed repair (hold, setup)"),
    ("6_final", "final"),
]
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def fail(message):
    print(f"FAIL area_breakdown: {message}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


def unit_of(name):
    name = clean(name)
    if "." not in name:
        return None
    parts = name.split(".")
    if parts[0].startswith("gen_") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def read_lef_areas(path):
    areas = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                areas[macro] = float(words[1]) * float(words[3])
    if not areas:
        fail(f"no cell sizes in {path}")
    return areas


def family(master):
    return re.sub(r"_\d+$", "", master)


def read_netlist(path):
    """instance -> (master, {pin: net}); net -> driver instance; net -> loads"""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|drd_port)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            net = net.strip()
            if net.startswith("{"):
                bits = [clean(b.strip()) for b in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = clean(net)
        instances[name] = (master, pins)
    if not instances:
        fail(f"no instances in {path}")
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if master.startswith("sg13g2_") and pin in OUTPUT_PINS or net.startswith(("1'", "0'")):
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return instances, drivers, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("cells")
    parser.add_argument("stages")
    parser.add_argument("netlist")
    parser.add_argument("lef")
    parser.add_argument("floor", type=float)
    args = parser.parse_args()
    config = f"flow/{args.level}/config.mk"
    if not os.path.exists(config):
        fail(f"{config} is missing")
    settings = {}
    for line in open(config):
        match = re.match(r"^export (SPARE_PATCH|SPARE_CONTROL)\s*=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split()
    if set(settings) != {"SPARE_PATCH", "SPARE_CONTROL"}:
        fail(f"{config} lacks SPARE_PATCH or SPARE_CONTROL")
    patch = dict(zip(settings["SPARE_PATCH"][0::2], settings["SPARE_PATCH"][1::2]))
    args.control_patch = float(patch["control"])
    args.basic_patch = float(patch["basic"])
    args.control_units = settings["SPARE_CONTROL"][0::2]

    for path in (args.cells, args.cells + ".trees", args.netlist, args.lef):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    areas = read_lef_areas(args.lef)
    smallest = {}
    for master, area in areas.items():
        key = family(master)
        smallest[key] = min(smallest.get(key, math.inf), area)

    first_stage = {}
    masters_at = {}
    for stage, _ in STAGES:
        path = os.path.join(args.stages, f"{args.level}.{stage}.txt")
        if not os.path.exists(path):
            fail(f"{path} is missing")
        masters_at[stage] = {}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 2:
                    fail(f"{path}: cannot read '{line.strip()}'")
                name = clean(words[0])
                masters_at[stage][name] = words[1]
                first_stage.setdefault(name, stage)

    cells = []
    with open(args.cells) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                fail(f"{args.cells}: cannot read '{line.strip()}'")
            name, master, area, x, y, slack, root, sink = fields
            name = clean(name)
            if name not in first_stage:
                fail(f"{name} is in no saved stage")
            cells.append({
                "name": name, "master": master, "area": float(area),
                "x": float(x), "y": float(y),
                "slack": math.inf if slack == "inf" else float(slack),
                "root": clean(root), "sink": clean(sink),
                "stage": first_stage[name],
            })
    if not cells:
        fail(f"no cells in {args.cells}")
    instances, drivers, loads = read_netlist(args.netlist)

    # named unit of anonymous logic: the first named cell that it feeds
    unit_cache = {}

    def unit_by_fanout(name):
        if name in unit_cache:
            return unit_cache[name]
        seen = {name}
        queue = collections.deque([name])
        found = "glue"
        while queue:
            current = queue.popleft()
            unit = unit_of(current)
            if unit:
                found = unit
                break
            master, pins = instances.get(current, ("", {}))
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    for load, _ in loads.get(net, []):
                        if load not in seen:
                            seen.add(load)
                            queue.append(load)
        unit_cache[name] = found
        return found

    resets = set()
    for net in loads:
        for load, pin in loads[net]:
            if pin == "RESET_B":
                resets.add(net)
    reset_roots = set()
    trees = []
    with open(args.cells + ".trees") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{args.cells}.trees: cannot read '{line.strip()}'")
            net, driver, count, area, sinks = fields
            trees.append((clean(net), driver, int(count), float(area), int(sinks)))

    def reaches_reset(root):
        """whether the tree of root reaches a register's reset pin"""
        todo = [root]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if pin == "RESET_B":
                    return True
                master, pins = instances.get(load, ("", {}))
                if REPEATER.match(master):
                    todo.extend(n for p, n in pins.items() if p in OUTPUT_PINS)
        return False

    for net, _, count, _, sinks in trees:
        if count and reaches_reset(net):
            reset_roots.add(net)

    def served(root):
        if root == "scan_en":
            return "scan_en"
        if root in reset_roots:
            return "reset"
        return "other"

    kinds = collections.OrderedDict()

    def add(kind, cell):
        entry = kinds.setdefault(kind, [0, 0.0])
        entry[0] += 1
        entry[1] += cell["area"]

    stage_names = dict(STAGES)
    control = [u.rstrip(".") for u in args.control_units]
    oversized = collections.defaultdict(lambda: [0, 0.0])
    oversized_total = [0, 0.0, 0.0]
    for cell in cells:
        name, master = cell["name"], cell["master"]
        leaf = name.split(".")[-1]
        base = re.sub(r"[_\d]+$", "", leaf)
        stage = stage_names[cell["stage"]]
        if name.startswith("spare_"):
            kind = "spares"
        elif re.match(r"sg13g2_tie(hi|lo)", master):
            kind = "ties (design)"
        elif master.startswith("sg13g2_antenna"):
            kind = "antenna diodes"
        elif re.match(r"sg13g2_(slgcp|lgcp)", master):
            kind = "clock gates (regional and leaf)"
        elif name.startswith(("clkbuf", "clkload", "lclk_", "hclk_")) or "balance" in name:
            kind = "clock tree and balance buffers"
        elif base == "hold":
            sink = cell["sink"]
            if sink.startswith("port:"):
                group = "ports"
            else:
                group = unit_by_fanout(sink.split("/")[0])
                pin = sink.split("/")[-1]
                group += " scan input" if pin == "SCD" else (" scan enable" if pin == "SCE" else "")
            kind = f"hold buffers, {stage}, endpoint {group}"
        elif base in ("input", "output"):
            kind = "port buffers"
        elif cell["stage"] != "1_synth" and (REPEATER.match(master) or base in ("rebuffer", "fanout", "load_slew", "max_cap", "wire", "split", "remap")):
            if REPEATER.match(master):
                kind = f"repair buffers, {stage}, {served(cell['root'])}"
            else:
                kind = f"repair logic ({base}), {stage}"
        else:
            unit = unit_of(name) or unit_by_fanout(name)
            kind = f"logic from synthesis, {unit}"
        add(kind, cell)
        # drive above the kind's smallest on paths with room to spare
        if kind.startswith(("logic", "repair")) and cell["slack"] != math.inf:
            unit = unit_of(name) or unit_by_fanout(name)
            patch = args.control_patch if unit in control else args.basic_patch
            need = max(args.floor, patch)
            excess = cell["area"] - smallest.get(family(master), cell["area"])
            if excess > 1e-6 and cell["slack"] > need:
                label = "logic from synthesis" if kind.startswith("logic") else "repair"
                oversized[label][0] += 1
                oversized[label][1] += excess
                oversized_total[0] += 1
                oversized_total[1] += excess

    total = sum(cell["area"] for cell in cells)
    print(f"area_breakdown {args.level}: {len(cells)} cells, {total:.1f} um2")
    for kind in sorted(kinds, key=lambda k: -kinds[k][1]):
        count, area = kinds[kind]
        print(f"kind {args.level} | {kind} | {count} | {area:.1f}")
    groups = collections.defaultdict(lambda: [0, 0.0])
    for kind, (count, area) in kinds.items():
        head = kind.split(",")[0]
        groups[head][0] += count
        groups[head][1] += area
    for head in sorted(groups, key=lambda k: -groups[k][1]):
        count, area = groups[head]
        print(f"group {args.level} | {head} | {count} | {area:.1f} | {100 * area / total:.1f}%")

    # repeater trees against fanout 8: a tree of n sinks needs at least
    # ceil((n - 8) / 7) buffers
    buf1 = areas.get("sg13g2_buf_1", 0.0)
    print("trees: net | driver | repeaters | area um2 | sinks | fanout-8 minimum | its area (buf_1) um2")
    for net, driver, count, area, sinks in sorted(trees, key=lambda t: -t[3])[:12]:
        least = max(0, math.ceil((sinks - 8) / 7))
        print(f"tree {args.level} | {net} | {driver} | {count} | {area:.1f} | {sinks} | {least} | {least * buf1:.1f}")

    print(f"oversized {args.level}: cells above their kind's smallest drive with slack above "
          f"max({args.floor}, patch delay {args.control_patch} control units / {args.basic_patch} others)")
    for label, (count, excess) in oversized.items():
        print(f"oversized {args.level} | {label} | {count} | {excess:.1f}")
    print(f"oversized {args.level} | total | {oversized_total[0]} | {oversized_total[1]:.1f}")

    # ties: loads of each kind, and the ties that serve one load alone
    for master in ("sg13g2_tiehi", "sg13g2_tielo"):
        ties = [c for c in cells if c["master"] == master and not c["name"].startswith("spare_")]
        kinds_of_load = collections.Counter()
        alone = 0
        for cell in ties:
            pins = instances.get(cell["name"], ("", {}))[1]
            nets = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
            served = loads.get(nets[0], []) if nets else []
            alone += len(served) == 1
            for load, pin in served:
                master_of_load = instances[load][0]
                kind = "SRAM" if master_of_load.startswith("RM_") else master_of_load
                bus = re.sub(r"\[\d+\]$", "", pin)
                kinds_of_load[f"{kind}/{bus}"] += 1
        area = areas.get(master, 0.0)
        top = ", ".join(f"{k} {v}" for k, v in kinds_of_load.most_common(8))
        print(f"ties {args.level} | {master} | {len(ties)} | {len(ties) * area:.1f} | "
              f"{sum(kinds_of_load.values())} loads, {alone} ties with one load | {top}")

if __name__ == "__main__":
    main()
