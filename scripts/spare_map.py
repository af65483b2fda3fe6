#!/usr/bin/env python3
"""Spare map of a routed level, for a chip-level metal-only change.

usage: scripts/spare_map.py FINAL_DEF OUT COMMIT

Reads the spare cells (spare_<cluster>_<cell>_<n>, specification, section
"Spare cells") from the level's final DEF and writes one line per spare:
cluster, kind of cluster, the cluster's centre, the instance's place and
orientation, the instance name and its cell, with the tie cells that hold
the spares' inputs, and for a spare in use the net that its output drives.
Fails if the DEF has no COMPONENTS or NETS section or no spare.
"""
import re
import sys

if len(sys.argv) != 4:
    print("usage: scripts/spare_map.py FINAL_DEF OUT COMMIT")
    sys.exit(2)
path, out, commit = sys.argv[1:]
text = open(path).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
design = re.search(r"^DESIGN (\S+) ;", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
if not units or not design or not components or not nets:
    print(f"spare_map: FAIL {path} lacks UNITS, DESIGN, COMPONENTS or NETS")
    sys.exit(1)
scale = int(units.group(1))
spares = []
for match in re.finditer(r"^\s*- (spare_([bc]\d+)_\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;",
                         components.group(1), re.M):
    name, cluster, cell, x, y, orient = match.groups()
    spares.append((cluster, name, cell, int(x) / scale, int(y) / scale, orient))
if not spares:
    print(f"spare_map: FAIL no spare cells in {path}")
    sys.exit(1)

# spares in use: an output pin on a net with other connections; the
# connections end at the net's first + or ;
names = {spare[1] for spare in spares}
driven = {}
for match in re.finditer(r"^\s*- (\S+)([^+;]*)", nets.group(1), re.M):
    connections = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    for inst, pin in connections:
        if inst in names and pin in ("X", "Y", "Q") and len(connections) > 1:
            driven[inst] = match.group(1)

centres = {}
for cluster, name, cell, x, y, orient in spares:
    centres.setdefault(cluster, []).append((x, y))
with open(out, "w") as handle:
    handle.write(f"# spare cells of {design.group(1)} from {path.split('/build/')[-1]}, {commit}\n")
    handle.write("# written by scripts/spare_map.py; kinds and rules: specification, section \"Spare cells\"\n")
    handle.write("# cluster kind centre_x_um centre_y_um x_um y_um orientation instance cell"
                 + (" [net driven]" if driven else "") + "\n")
    for cluster, name, cell, x, y, orient in sorted(spares):
        points = centres[cluster]
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        kind = "control" if cluster.startswith("c") else "basic"
        net = f" {driven[name]}" if name in driven else ""
        handle.write(f"{cluster} {kind} {cx:.2f} {cy:.2f} {x:.2f} {y:.2f} {orient} {name} {cell}{net}\n")
used = f", {len(driven)} in use" if driven else ""
print(f"spare_map {design.group(1)}: {len(centres)} clusters, {len(spares)} cells with their ties{used}, in {out}")
