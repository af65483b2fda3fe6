#!/usr/bin/env python3
"""usage: scripts/eco_start.py MANIFEST RELEASE_TSV NETLIST SPARES GDS

MANIFEST is the release run's hand-off manifest and RELEASE_TSV the digest
of its stream; NETLIST, SPARES and GDS are written from the rebuilt layout
as the hand-off writes them.
"""
import csv
import hashlib
import subprocess
import sys

if len(sys.argv) != 6:
    print(__doc__)
    sys.exit(2)
manifest_path, release_path, netlist, spares, gds = sys.argv[1:]


def rows(path):
    lines = [line for line in open(path) if not line.startswith("#")]
    return {row[next(iter(row))]: row for row in csv.DictReader(lines, delimiter="\t")}


manifest = rows(manifest_path)
release = rows(release_path)
different = 0
for view, path in (("drd_top.v", netlist), ("drd_top.spares.txt", spares)):
    if view not in manifest:
        print(f"eco_start: FAIL {manifest_path} has no row for {view}")
        sys.exit(1)
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
    same = digest == manifest[view]["sha256"]
    different += not same
    print(f"eco_start {view}: {'same' if same else 'DIFFERENT'} sha256 {digest} (release {manifest[view]['release']}, "
          f"commit {manifest[view]['commit'][:7]})")

if "drd_top.gds" not in manifest or "drd_top.gds" not in release:
    print("eco_start: FAIL no release digest of drd_top.gds")
    sys.exit(1)
if release["drd_top.gds"]["sha256"] != manifest["drd_top.gds"]["sha256"]:
    print(f"eco_start: FAIL {release_path} was not written from the manifest's drd_top.gds")
    sys.exit(1)
result = subprocess.run([sys.executable, __file__.replace("eco_start.py", "gds_digest.py"), gds],
                        capture_output=True, text=True)
lines = dict(line.split() for line in result.stdout.split("\n") if line.strip())
if result.returncode != 0 or "undated" not in lines:
    print(f"eco_start: FAIL no digest of {gds}: {result.stdout.strip()}")
    sys.exit(1)
same = lines["undated"] == release["drd_top.gds"]["undated"]
stable = lines["sha256"] == release["drd_top.gds"]["sha256"]
different += not same
print(f"eco_start drd_top.gds: {'same' if same else 'DIFFERENT'} stream without time stamps ({lines['undated']}); "
      f"file {'identical' if stable else 'differs in its time stamps only' if same else 'differs'}")

if different:
    print(f"eco_start: FAIL the rebuilt top differs from release {manifest['drd_top.gds']['release']} in {different} views; "
          "the ECO does not run on it")
    sys.exit(1)
print(f"eco_start: PASS the rebuilt top is release {manifest['drd_top.gds']['release']}")
