#!/usr/bin/env python3
"""usage: scripts/gds_digest.py FILE.gds

Prints the file's sha256, and that of its records with the dates of BGNLIB
and BGNSTR set to zero, since the stream writer stamps each run's time
there.
"""
import hashlib
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400

if len(sys.argv) != 2:
    print(__doc__)
    sys.exit(2)
data = open(sys.argv[1], "rb").read()
plain = hashlib.sha256()
position = 0
ended = False
while position + 4 <= len(data):
    length = int.from_bytes(data[position:position + 2], "big")
    kind = int.from_bytes(data[position + 2:position + 4], "big")
    if length < 4 or position + length > len(data):
        print(f"gds_digest: FAIL record of length {length} at byte {position} in {sys.argv[1]}")
        sys.exit(1)
    record = data[position:position + length]
    if kind in (BGNLIB, BGNSTR):
        if length != 28:
            print(f"gds_digest: FAIL date record of length {length} at byte {position}")
            sys.exit(1)
        record = record[:4] + bytes(24)
    plain.update(record)
    position += length
    if kind == ENDLIB:
        ended = True
        break
if not ended:
    print(f"gds_digest: FAIL {sys.argv[1]} has no ENDLIB record")
    sys.exit(1)
print(f"sha256 {hashlib.sha256(data).hexdigest()}")
print(f"undated {plain.hexdigest()}")
