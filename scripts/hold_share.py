#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

LEVELS = {
    "port": {"roots": r"drd_tb\.dut\.u_port\d+", "exclude": None,
             "clocks": ["lclk", "u_clock_gate.gated_clk"]},
    "top": {"roots": r"drd_tb\.dut", "exclude": r"drd_tb\.dut\.u_port\d+",
            "clocks": ["lclk", "hclk", "u_store_gate.gated_clk", "u_bank_gate.gated_clk"]},
}

DUMPER = """module hold_dump;
  string path;
  initial begin
    if (!$value$plusargs("dump=%s", path)) path = "workload.vcd";
    $dumpfile(path);
    $dumpvars(0, drd_tb.dut);
  end
endmodule

bind drd_tb hold_dump u_hold_dump ();
"""


def simulate(folder):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folder = os.path.abspath(folder)
    os.makedirs(folder, exist_ok=True)
    dumper = os.path.join(folder, "hold_dump.sv")
    with open(dumper, "w") as source:
        source.write(DUMPER)

    # the build of tb/run.sh with tracing and the dump module added
    # the trace limits are raised because at their defaults the correlator's partial_sum array is left out
    build = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "drd_tb", "--x-initial", "unique", "--x-assign", "unique",
             "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
             "--trace", "--trace-max-array", "4096", "--trace-max-width", "4096",
             "-f", "tb/files.f", dumper, "--Mdir", os.path.join(folder, "obj"), "-o", "drd_tb"]
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.run(build, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"build failed, see {folder}/build.log")

    vcd = os.path.join(folder, "workload.vcd")
    run = [os.path.join(folder, "obj", "drd_tb"), "+verilator+seed+1", "+test=workload",
           "+period_ns=8.037", f"+dump={vcd}"]
    with open(os.path.join(folder, "workload.log"), "w") as log:
        result = subprocess.run(run, cwd=root, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(folder, "workload.log")) as log:
        lines = [line.strip() for line in log if not line.startswith("- ")]
    if result.returncode or not lines or lines[-1] != "BENCH PASS":
        sys.exit(f"workload run failed, see {folder}/workload.log")
    return vcd


def register_key(path):
    return re.sub(r"\[\d+\]|\(\d+\)", "", path)


def count(vcd, level):
    roots = re.compile(r"(^|\.)" + level["roots"] + r"$")
    exclude = re.compile(r"(^|\.)" + level["exclude"] + r"\.") if level["exclude"] else None
    scope = []
    keys = {}
    entries = []
    codes = collections.defaultdict(list)
    clock_codes = {}
    with open(vcd) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                path = ".".join(scope)
                name = words[4]
                if exclude and exclude.search(path + "." + name):
                    continue
                for depth in range(len(scope), 0, -1):
                    root = ".".join(scope[:depth])
                    if roots.search(root):
                        break
                else:
                    continue
                relative = (path + "." + name)[len(root) + 1:]
                for clock in level["clocks"]:
                    if relative == clock:
                        clock_codes.setdefault((root, words[3]), clock)
                instance = path
                key = register_key(relative)
                index = keys.setdefault((instance, key), len(keys))
                if index == len(entries):
                    entries.append((root, key))
                codes[words[3]].append(index)
            elif words[0] == "$enddefinitions":
                break

        clocks = collections.defaultdict(list)
        for (root, code), clock in clock_codes.items():
            clocks[code].append((root, clock))
        rooted = sorted({root for root, key in entries})
        missing = [(root, clock) for root in rooted for clock in level["clocks"]
                   if (root, clock) not in {(r, c) for pairs in clocks.values() for r, c in pairs}]
        if missing:
            sys.exit(f"no clock {missing[0][1]} under {missing[0][0]}")

        # a register change at a clock edge belongs to the cycle that the edge ends
        open_bins = {(root, clock): set() for root in rooted for clock in level["clocks"]}
        edges = collections.Counter()
        changed = collections.defaultdict(collections.Counter)
        root_of = [root for root, key in entries]
        spread = {}
        for code, indices in codes.items():
            by_root = collections.defaultdict(list)
            for index in indices:
                by_root[root_of[index]].append(index)
            spread[code] = [(open_bins[(root, clock)], members) for root, members in by_root.items()
                            for clock in level["clocks"]]
        value = {}
        changes = set()
        rising = []
        steps = 0
        initial = False

        def close_step():
            for code in changes:
                for bin_set, members in spread[code]:
                    bin_set.update(members)
            for root, clock in rising:
                bin_set = open_bins[(root, clock)]
                changed[clock].update(bin_set)
                bin_set.clear()
                edges[(root, clock)] += 1
            changes.clear()
            rising.clear()

        for line in dump:
            first = line[0]
            if first == "#":
                # values of the first time step are the start state, not changes
                close_step()
                steps += 1
                initial = steps == 1
                continue
            if first == "$":
                continue
            if first in "bBrR":
                bits, code = line.split()
            else:
                bits, code = first, line[1:].strip()
            if code in clocks:
                if bits == "1" and value.get(code) == "0" and not initial:
                    rising.extend(clocks[code])
                value[code] = bits
            if not initial and code in codes:
                changes.add(code)
        close_step()

    members = collections.defaultdict(set)
    for (instance, key), index in keys.items():
        members[key].add(index)
    rows = []
    for key in sorted(members):
        indices = members[key]
        for clock in level["clocks"]:
            total_edges = sum(edges[(root_of[index], clock)] for index in indices)
            total_changed = sum(changed[clock][index] for index in indices)
            rows.append((key, clock, len(indices), total_edges, total_changed))
    return rows


def main():
    parser = argparse.ArgumentParser(description="cycles in which each RTL register holds, from the workload's VCD")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--vcd", help="VCD of +test=workload dumped from drd_tb.dut")
    parser.add_argument("--simulate", metavar="FOLDER", help="build the testbench with a dump module and run the workload in FOLDER")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if not arguments.vcd and not arguments.simulate:
        parser.error("give --vcd or --simulate")

    vcd = arguments.vcd or simulate(arguments.simulate)
    rows = count(vcd, LEVELS[arguments.level])
    with open(arguments.output, "w") as table:
        table.write("register\tclock\tinstances\tedges\tchanged\n")
        for row in rows:
            table.write("\t".join(str(field) for field in row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
