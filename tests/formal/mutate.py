#!/usr/bin/env python3
# usage: tests/formal/mutate.py SOURCE TARGET REGISTER TERM VALUE
# Writes SOURCE to TARGET with the module renamed to NAME_mutant and TERM
# replaced by VALUE in the logic of REGISTER only. The always_ff block that
# assigns REGISTER is split in two: the other registers keep the block as it
# is, and a copy with the same branches assigns REGISTER alone. Exits 1 when
# the rename, the block or the term is not found exactly once.
import re
import sys


def fail(message):
    print(f"mutate: {message}")
    sys.exit(1)


source, target, register, term, value = sys.argv[1:]
with open(source) as handle:
    lines = handle.read().split("\n")

# module name
headers = [index for index, line in enumerate(lines) if re.match(r"module\s+\w+\s*$", line)]
if len(headers) != 1:
    fail(f"{len(headers)} module headers in {source}")
name = lines[headers[0]].split()[1]
lines[headers[0]] = f"module {name}_mutant"

# block that assigns the register
assignment = re.compile(r"\s*(\w+)\s*<=")
targets = [index for index, line in enumerate(lines) if (match := assignment.match(line)) and match.group(1) == register]
if not targets:
    fail(f"no assignment to {register}")
starts = {max(index for index in range(line) if re.match(r"\s*always_ff\b", lines[index])) for line in targets}
if len(starts) != 1:
    fail(f"{register} is assigned in {len(starts)} blocks")
first = starts.pop()
indent = re.match(r"\s*", lines[first]).group(0)
last = next(index for index in range(first + 1, len(lines)) if lines[index] == f"{indent}end")
if targets[-1] > last:
    fail(f"{register} is assigned outside its block")

# split the block
kept = []
mutant = []
for line in lines[first:last + 1]:
    match = assignment.match(line)
    if match and not line.rstrip().endswith(";"):
        fail(f"assignment over more than one line: {line.strip()}")
    if not match or match.group(1) != register:
        kept.append(line)
    if not match or match.group(1) == register:
        mutant.append(line)
block = "\n".join(mutant)
if block.count(term) != 1:
    fail(f"'{term}' occurs {block.count(term)} times in the logic of {register}")
block = block.replace(term, value)

lines[first:last + 1] = kept + [""] + block.split("\n")
with open(target, "w") as handle:
    handle.write("\n".join(lines))
print(f"mutate: {target}: '{term}' -> {value} in the logic of {register}")
