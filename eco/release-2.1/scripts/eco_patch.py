#!/usr/bin/env python3
"""usage:
  eco_patch.py plan START.def SPARES.txt LIBERTY PATCH.tsv OUT_DIR
  eco_patch.py splice OUT_DIR ROUTED_SCRATCH.def FINAL.def
"""
import collections
import json
import math
import os
import random
import re
import sys

FANOUT = 8
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")


def fail(message):
    print(f"eco_patch: FAIL {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# liberty: output functions and pin directions of every cell
def read_liberty(path):
    text = open(path).read()
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
            function = re.search(r'function\s*:\s*"([^"]+)"', chunk.split("timing")[0])
            pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
        cells[name] = pins
    return cells


# def: components, nets as written, and the text around them
class Def:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.components = {}
        self.nets = collections.OrderedDict()
        self.pins = {}
        self.dbu = 1000
        section = None
        statement = []
        for number, line in enumerate(self.lines):
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                self.dbu = int(stripped.split()[3])
            if stripped.startswith("COMPONENTS ") and section is None:
                section = "components"
                continue
            if stripped.startswith("NETS ") and section is None:
                section = "nets"
                self.nets_start = number
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                if section == "nets":
                    self.nets_end = number
                section = None
                continue
            if section == "components":
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    match = re.match(r"-\s+(\S+)\s+(\S+).*?(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                    if match:
                        self.components[match.group(1)] = (match.group(2), int(match.group(4)), int(match.group(5)))
            elif section == "nets":
                statement.append(line)
                if stripped.endswith(";"):
                    self.add_net(statement)
                    statement = []

    def add_net(self, lines):
        text = "\n".join(lines)
        match = re.match(r"\s*-\s+(\S+)\s*(.*)", text, re.S)
        name, rest = match.group(1), match.group(2)
        head, _, tail = rest.partition("+")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        wiring = ""
        properties = "+" + tail if tail else ""
        routed = re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", properties)
        if routed:
            wiring = properties[routed.start():].rstrip().rstrip(";").rstrip()
            properties = properties[:routed.start()].rstrip()
        else:
            properties = properties.rstrip().rstrip(";").rstrip()
        self.nets[name] = {"pins": pins, "properties": properties, "wiring": wiring, "text": text}


def net_text(name, net):
    pins = " ".join(f"( {instance} {pin} )" for instance, pin in net["pins"])
    lines = [f"    - {name} {pins} {net['properties']}".rstrip()]
    if net["wiring"]:
        lines.append("      " + net["wiring"])
    lines[-1] += " ;"
    return "\n".join(lines)


def plan(start_def, spare_map, liberty, patch_file, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    cells = read_liberty(liberty)
    layout = Def(start_def)
    dbu = layout.dbu

    # connectivity
    pin_net = collections.defaultdict(dict)
    driver = {}
    for name, net in layout.nets.items():
        for instance, pin in net["pins"]:
            pin_net[instance][pin] = name
            if instance == "PIN":
                continue
            cell = layout.components[instance][0]
            direction = cells.get(cell, {}).get(pin, ("input", None))[0]
            if direction == "output":
                driver[name] = (instance, pin)

    def loads(name):
        return [p for p in layout.nets[name]["pins"] if driver.get(name) != p]

    def place(instance):
        cell, x, y = layout.components[instance]
        return (x / dbu, y / dbu)

    registers = {}
    for instance in layout.components:
        plain = unescape(instance)
        if "$_" in plain and "CLK" in cells.get(layout.components[instance][0], {}):
            registers.setdefault(plain.split("$_")[0], []).append(instance)

    def register(name):
        found = registers.get(name, [])
        if len(found) != 1:
            fail(f"register {name}: {len(found)} instances in the start layout")
        return found[0]

    # patch
    terms = {}
    gates = []
    for line in open(patch_file):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "term":
            terms[words[1]] = " ".join(words[2:])
        elif words[0] == "gate":
            pins = dict(word.split("=", 1) for word in words[3:])
            gates.append({"name": words[1], "cell": words[2], "pins": pins})
        else:
            fail(f"{patch_file}: unknown line '{line.strip()}'")

    # terms: nets of the start netlist whose function over the named
    # registers equals the term, found by simulating the registers' fan-out
    # with every other input random, twice
    def simulate_term(expression, seed):
        names = sorted(set(re.findall(r"[A-Za-z_][\w.\[\]]*", expression)))
        count = len(names)
        patterns = 1 << count
        full = (1 << patterns) - 1
        values = {}
        for index, name in enumerate(names):
            mask = 0
            for pattern in range(patterns):
                if (pattern >> index) & 1:
                    mask |= 1 << pattern
            values[pin_net[register(name)]["Q"]] = mask
        target = eval(re.sub(r"[A-Za-z_][\w.\[\]]*",
                             lambda m: f"values[pin_net[register('{m.group(0)}')]['Q']]", expression).replace("!", "~"),
                      {"values": values, "pin_net": pin_net, "register": register}) & full
        generator = random.Random(seed)
        known = dict(values)

        def value(net, depth=0):
            if net in known:
                return known[net]
            result = None
            if net in driver and depth < 40:
                instance, pin = driver[net]
                cell = layout.components[instance][0]
                function = cells.get(cell, {}).get(pin, (None, None))[1]
                if function and re.fullmatch(r"[A-Z0-9!*+^() ]+", function) and "IQ" not in function:
                    environment = {}
                    for other, other_net in pin_net[instance].items():
                        if other != pin and re.search(rf"\b{other}\b", function):
                            environment[other] = value(other_net, depth + 1)
                    expression_py = re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda m: f"e['{m.group(1)}']", function)
                    result = eval(expression_py.replace("!", "~").replace("*", "&").replace("+", "|"),
                                  {"e": environment}) & full
            if result is None:
                result = generator.getrandbits(patterns)
            known[net] = result
            return result

        # forward cone of the registers, six levels of logic deep
        frontier = set(values)
        cone = set()
        for _ in range(8):
            following = set()
            for net in frontier:
                for instance, pin in layout.nets[net]["pins"]:
                    if instance == "PIN" or driver.get(net) == (instance, pin):
                        continue
                    for other, other_net in pin_net[instance].items():
                        if other_net in driver and driver[other_net] == (instance, other) and other_net not in cone:
                            following.add(other_net)
            cone |= following
            frontier = following
        return {net for net in cone if value(net) == target}

    added = collections.Counter()
    for gate in gates:
        for pin, net in gate["pins"].items():
            if net.startswith("term:"):
                added[net] += 1
    term_net = {}
    for name, expression in terms.items():
        found = simulate_term(expression, 1) & simulate_term(expression, 2)
        found = sorted(net for net in found if len(loads(net)) + added[f"term:{name}"] <= FANOUT)
        if not found:
            fail(f"term {name}: no net of the start netlist has that function with room for {added['term:' + name]} more loads")
        found.sort(key=lambda net: len(loads(net)))
        term_net[name] = found[0]
        print(f"eco_patch: term {name} = {found[0]} ({len(loads(found[0]))} loads; candidates {', '.join(found)})")

    # spares: free instances by cell, and the clock branch of each flop
    spares = collections.defaultdict(list)
    cluster_of = {}
    for line in open(spare_map):
        if line.startswith("#") or not line.strip():
            continue
        cluster, kind, _, _, x, y, _, instance, cell = line.split()
        if instance not in layout.components:
            fail(f"spare {instance} of the spare map is not in the start layout")
        if any(driver.get(net) == (instance, pin) for pin, net in pin_net[instance].items()):
            continue
        spares[cell].append(instance)
        cluster_of[instance] = cluster

    def clock_root(net):
        while net in driver:
            instance, _ = driver[net]
            cell = layout.components[instance][0]
            if not (cell.startswith(BUFFERS) or cell.startswith("sg13g2_inv")):
                return instance
            inputs = [n for p, n in pin_net[instance].items() if p != driver[net][1]]
            if len(inputs) != 1:
                return instance
            net = inputs[0]
        return net

    # where each gate belongs: its fixed ends, then its neighbours through new nets
    def fixed_points(gate):
        points = []
        for pin, net in gate["pins"].items():
            kind, _, what = net.partition(":")
            if kind in ("reg", "branch"):
                points.append(place(register(what)))
            elif kind == "term":
                points.append(place(driver[term_net[what]][0]))
            elif kind in ("old", "take"):
                points.append(place(register(what.split("/")[0])))
        return points

    target = {}
    for gate in gates:
        points = fixed_points(gate)
        if points and not gate["cell"].endswith("dfrbpq_1"):
            target[gate["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    neighbours = collections.defaultdict(set)
    users = collections.defaultdict(set)
    for gate in gates:
        for net in gate["pins"].values():
            if net.startswith("new:"):
                users[net].add(gate["name"])
    for net, names in users.items():
        for name in names:
            neighbours[name] |= names - {name}
    for _ in range(len(gates)):
        for gate in gates:
            if gate["name"] in target:
                continue
            known = [target[n] for n in neighbours[gate["name"]] if n in target]
            if known:
                target[gate["name"]] = (sum(p[0] for p in known) / len(known), sum(p[1] for p in known) / len(known))
    for gate in gates:
        if gate["name"] not in target:
            fail(f"gate {gate['name']}: no fixed end and no placed neighbour")

    # the nearest free spare of each gate's cell, the flop on its branch
    used = {}
    table = []
    for gate in sorted(gates, key=lambda g: (not g["cell"].endswith("dfrbpq_1"), gates.index(g))):
        x, y = target[gate["name"]]
        candidates = [s for s in spares.get(gate["cell"], []) if s not in used.values()]
        branch = [n for n in gate["pins"].values() if n.startswith("branch:")]
        if branch:
            root = clock_root(pin_net[register(branch[0][7:])]["CLK"])
            candidates = [s for s in candidates if clock_root(pin_net[s]["CLK"]) == root]
        if not candidates:
            fail(f"gate {gate['name']}: no free spare {gate['cell']}" + (f" on the branch of {branch[0][7:]}" if branch else ""))
        best = min(candidates, key=lambda s: (abs(place(s)[0] - x) + abs(place(s)[1] - y), s))
        used[gate["name"]] = best
        distance = abs(place(best)[0] - x) + abs(place(best)[1] - y)
        gate["instance"] = best
        gate["distance"] = distance
        print(f"eco_patch: gate {gate['name']} = {best} ({cluster_of[best]}), {distance:.0f} um from its point ({x:.0f}, {y:.0f})")

    # the reset leg: a net of the register's reset tree with a load to spare,
    # nearest to the flop
    nets = {name: {"pins": list(net["pins"]), "properties": net["properties"], "wiring": net["wiring"]}
            for name, net in layout.nets.items()}
    touched = set()
    new_nets = []
    for gate in gates:
        for pin, net in gate["pins"].items():
            if not net.startswith("reset:"):
                continue
            start = pin_net[register(net[6:])]["RESET_B"]
            root = clock_root(start)
            tree = [name for name in layout.nets if name in driver and clock_root(name) == root
                    and any(p == "RESET_B" for _, p in loads(name)) and len(loads(name)) < FANOUT]
            if not tree:
                fail(f"gate {gate['name']}: no net of {net[6:]}'s reset tree has a load to spare")
            fx, fy = place(gate["instance"])

            def reach(name):
                return min(abs(place(i)[0] - fx) + abs(place(i)[1] - fy) for i, _ in layout.nets[name]["pins"] if i != "PIN")
            chosen = min(tree, key=lambda name: (reach(name), name))
            gate["pins"][pin] = f"net:{chosen}"
            gate["reset_leg"] = reach(chosen)
            print(f"eco_patch: reset leg of {gate['name']} = {chosen}, {reach(chosen):.0f} um from the flop, {len(loads(chosen))} loads before")

    def detach(instance, pin):
        net = pin_net[instance].get(pin)
        if net is None:
            return
        nets[net]["pins"] = [p for p in nets[net]["pins"] if p != (instance, pin)]
        touched.add(net)
        del pin_net[instance][pin]

    def attach(instance, pin, net):
        nets[net]["pins"].append((instance, pin))
        pin_net[instance][pin] = net
        touched.add(net)

    start_pin_net = {instance: dict(pins) for instance, pins in pin_net.items()}
    lost = set()
    for gate in gates:
        instance = gate["instance"]
        for pin, net in gate["pins"].items():
            kind, _, what = net.partition(":")
            if kind == "branch":
                continue
            old = pin_net[instance].get(pin)
            if old is not None:
                lost.add(old)
            detach(instance, pin)
            if kind == "new" or kind == "take":
                # a new net named as a register of the RTL keeps that name,
                # so that equivalence pairs the spare flop that drives it
                if kind == "new":
                    name = what if "." in what else f"eco_{what}"
                else:
                    name = f"eco_{gate['name']}"
                if name not in nets:
                    nets[name] = {"pins": [], "properties": "+ USE SIGNAL", "wiring": ""}
                    new_nets.append(name)
                attach(instance, pin, name)
                if kind == "take":
                    target_instance = register(what.split("/")[0])
                    target_pin = what.split("/")[1]
                    lost.add(pin_net[target_instance][target_pin])
                    detach(target_instance, target_pin)
                    attach(target_instance, target_pin, name)
            elif kind == "reg":
                attach(instance, pin, pin_net[register(what)]["Q"])
            elif kind == "term":
                attach(instance, pin, term_net[what])
            elif kind == "old":
                attach(instance, pin, start_pin_net[register(what.split("/")[0])][what.split("/")[1]])
            elif kind == "net":
                attach(instance, pin, what)
            else:
                fail(f"gate {gate['name']}: pin {pin} has an unknown net '{net}'")

    # each touched net: one driver, no more loads than the library allows;
    # a tie net left without loads keeps its tie, with no wire
    categories = {}
    for name in sorted(touched):
        pins = nets[name]["pins"]
        drivers = [p for p in pins if p[0] == "PIN" or cells.get(layout.components[p[0]][0], {}).get(p[1], ("input",))[0] == "output"]
        if len(drivers) != 1:
            fail(f"net {name}: {len(drivers)} drivers after the patch")
        if len(pins) - 1 > FANOUT:
            fail(f"net {name}: {len(pins) - 1} loads after the patch, more than {FANOUT}")
        if len(pins) == 1 and name not in new_nets:
            categories[name] = "emptied"
            nets[name]["wiring"] = ""
            continue
        # the router joins pins, never a wire, so every touched net is
        # routed whole again
        if name in new_nets:
            categories[name] = "new"
        else:
            categories[name] = "reroute" if name in lost else "gain"
            nets[name]["wiring"] = ""

    # patched layout
    lines = layout.lines
    body = []
    for name, net in nets.items():
        body.append(net_text(name, net) if name in touched else layout.nets[name]["text"])
    out = lines[:layout.nets_start] + [f"NETS {len(nets)} ;"] + body + lines[layout.nets_end:]
    open(os.path.join(out_dir, "patched.def"), "w").write("\n".join(out))

    record = {"categories": categories, "terms": term_net,
              "gates": [{k: v for k, v in g.items()} for g in gates], "clusters": cluster_of,
              "targets": target}
    json.dump(record, open(os.path.join(out_dir, "patch.json"), "w"), indent=1, sort_keys=True)
    with open(os.path.join(out_dir, "nets.txt"), "w") as handle:
        for name, category in sorted(categories.items()):
            if category != "emptied":
                handle.write(f"{category} {name}\n")
    counts = collections.Counter(categories.values())
    print(f"eco_patch: {len(gates)} spares used, nets: {counts['new']} new, {counts['reroute']} rerouted, "
          f"{counts['gain']} with new loads, {counts['emptied']} tie nets left without loads; "
          f"{counts['new'] + counts['reroute'] + counts['gain']} to route")


def splice(out_dir, routed_def, final_def):
    record = json.load(open(os.path.join(out_dir, "patch.json")))
    patched = Def(os.path.join(out_dir, "patched.def"))
    routed = Def(routed_def)
    body = []
    for name, net in patched.nets.items():
        category = record["categories"].get(name)
        if category in ("new", "reroute", "gain"):
            wiring = routed.nets.get(name, {}).get("wiring", "")
            if not wiring.startswith("+ ROUTED"):
                fail(f"net {name}: the router left it without wiring")
            net = dict(net, wiring=wiring)
            body.append(net_text(name, net))
        else:
            body.append(net["text"])
    lines = patched.lines
    out = lines[:patched.nets_start] + [f"NETS {len(patched.nets)} ;"] + body + lines[patched.nets_end:]
    open(final_def, "w").write("\n".join(out))
    print(f"eco_patch: spliced the wiring of {sum(1 for c in record['categories'].values() if c != 'emptied')} nets into {final_def}")


if __name__ == "__main__":
    if len(sys.argv) == 7 and sys.argv[1] == "plan":
        plan(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        print(__doc__)
        sys.exit(2)
