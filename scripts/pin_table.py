#!/usr/bin/env python3
"""Outline and pins of a level, read from its DEF, as a sorted table.

usage: scripts/pin_table.py DEF                 print the table
       scripts/pin_table.py DEF REFERENCE       compare the DEF with a table

The table has the die area and, for every pin, one line per shape: the
pin's name, direction, layer and rectangle in um on the die, after the
pin's placement and orientation. A chip floorplan that took an earlier
release needs the same outline and the same pins, on the same layers and
in the same places, so the comparison fails on any line that differs, is
missing or is new, and names each one. A DEF without a die area or a PINS
section, or a line that the reader does not know, also fails.
"""
import re
import sys

# orientation transforms of a pin's shape about its placement point
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"pin_table: FAIL {message}")
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        fail(f"{path} lacks UNITS, a rectangular DIEAREA or a PINS section")
    scale = int(units.group(1))
    um = lambda value: f"{int(value) / scale:.3f}"
    lines = ["outline " + " ".join(um(value) for value in die.groups())]
    declared = int(pins.group(1))
    # one statement a pin, from '-' to ';' at the end of its last line
    statements = re.split(r"^\s*- ", pins.group(2), flags=re.M)[1:]
    if len(statements) != declared:
        fail(f"{path} declares {declared} pins and holds {len(statements)}")
    for statement in statements:
        words = statement.split()
        name = words[0]
        direction = use = None
        shapes = []
        ports = []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "+":
                index += 1
                continue
            if word == "NET":
                index += 2
            elif word == "SPECIAL":
                index += 1
            elif word == "DIRECTION":
                direction = words[index + 1]
                index += 2
            elif word == "USE":
                use = words[index + 1]
                index += 2
            elif word == "PORT":
                ports.append([])
                index += 1
            elif word == "LAYER":
                if words[index + 2] != "(" or words[index + 6] != "(":
                    fail(f"pin {name}: unread LAYER statement {' '.join(words[index:index + 11])}")
                layer = words[index + 1]
                rect = [int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8])]
                if not ports:
                    ports.append([])
                ports[-1].append([layer, rect, None])
                index += 10
            elif word in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append([])
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orient not in TRANSFORMS:
                    fail(f"pin {name}: unknown orientation {orient}")
                for shape in ports[-1]:
                    shape[2] = (x, y, orient)
                index += 6
            elif word == ";":
                index += 1
            else:
                fail(f"pin {name}: unread word '{word}' in {path}")
        for port in ports:
            for layer, (x0, y0, x1, y1), place in port:
                if place is None:
                    fail(f"pin {name}: a shape on {layer} has no placement")
                px, py, orient = place
                corners = [TRANSFORMS[orient](x0, y0), TRANSFORMS[orient](x1, y1)]
                xs = sorted(px + cx for cx, _ in corners)
                ys = sorted(py + cy for _, cy in corners)
                shapes.append(f"pin {name} {direction} {use or 'SIGNAL'} {layer} "
                              f"{um(xs[0])} {um(ys[0])} {um(xs[1])} {um(ys[1])}")
        if not shapes:
            fail(f"pin {name} has no shape")
        lines.extend(sorted(set(shapes)))
    return lines, declared


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__.strip().split("\n\n")[0])
        print("usage: scripts/pin_table.py DEF [REFERENCE]")
        sys.exit(2)
    lines, count = read_def(sys.argv[1])
    if len(sys.argv) == 2:
        print("\n".join(lines))
        return
    try:
        reference = [line for line in open(sys.argv[2]).read().splitlines() if line and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {sys.argv[2]}: {error}")
    if not reference:
        fail(f"{sys.argv[2]} holds no outline or pin")
    missing = [line for line in reference if line not in set(lines)]
    new = [line for line in lines if line not in set(reference)]
    for line in missing[:20]:
        print(f"pin_table: missing or changed: {line}")
    for line in new[:20]:
        print(f"pin_table: new or changed: {line}")
    if missing or new:
        fail(f"{sys.argv[1]}: {len(missing)} lines of {sys.argv[2]} differ or are missing, {len(new)} are new")
    outline = lines[0].split()[1:]
    print(f"pin_table: {sys.argv[1]}: outline {outline[2]} x {outline[3]} um and {count} pins "
          f"({len(lines) - 1} shapes) as in {sys.argv[2]}")


if __name__ == "__main__":
    main()
