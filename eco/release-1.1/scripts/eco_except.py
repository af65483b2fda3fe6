#!/usr/bin/env python3
"""Hold the ECO sign-off's [frozen] except list to the cells that the ECO removed.

usage: eco_except.py print REMOVED          the list as TOML lines
       eco_except.py check REMOVED CONFIG   fails unless CONFIG's list is exactly REMOVED
"""

import sys
import tomllib

FILL = "FILLER_*"

def removed_cells(path):
    with open(path) as source:
        return [line.strip() for line in source if line.strip()]

def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("print", "check"):
        print(__doc__.strip())
        sys.exit(2)
    removed = removed_cells(sys.argv[2])
    if not removed:
        print(f"FAIL eco_except: {sys.argv[2]} lists no cell")
        sys.exit(1)
    if sys.argv[1] == "print":
        print("except = [")
        for start in range(0, len(removed), 8):
            print("  " + ", ".join(f'"{name}"' for name in removed[start:start + 8]) + ",")
        print("]")
        return
    with open(sys.argv[3], "rb") as source:
        config = tomllib.load(source)
    listed = config.get("frozen", {}).get("except", [])
    missing = sorted(set(removed) - set(listed))
    extra = sorted(set(listed) - set(removed))
    if missing or extra:
        print(f"FAIL eco_except: {len(missing)} removed cells not listed ({' '.join(missing[:5])}), "
              f"{len(extra)} listed cells not removed ({' '.join(extra[:5])}); print the list anew")
        sys.exit(1)
    print(f"eco_except: the {len(removed)} removed cells are listed")

if __name__ == "__main__":
    main()
