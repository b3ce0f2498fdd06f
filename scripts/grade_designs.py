#!/usr/bin/env python3
# ============================================================================
# grade_designs.py : design descriptions of the 20 Gb/s grade
# ============================================================================
"""Write designs/LEVEL_20g.json from designs/LEVEL.json with the ck_core
period of the 20 Gb/s grade, or with --check, fail where a written one
differs from what this script would write."""

import argparse
import json
import sys

LEVELS = ["gdm_channel", "gdm_top"]
GRADES = {"20g": 0.8}


def graded(source, period_ns):
    design = json.loads(source)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "ck_core"]
    if len(clocks) != 1:
        raise SystemExit("grade_designs: no single ck_core clock in the 18 Gb/s description")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    status = 0
    for level in LEVELS:
        with open(f"designs/{level}.json") as handle:
            source = handle.read()
        for grade, period_ns in GRADES.items():
            path = f"designs/{level}_{grade}.json"
            text = graded(source, period_ns)
            if args.check:
                try:
                    with open(path) as handle:
                        written = handle.read()
                except OSError:
                    written = None
                if written != text:
                    print(f"FAIL {path} is not the 18 Gb/s description at {period_ns} ns: run scripts/grade_designs.py")
                    status = 1
                else:
                    print(f"PASS {path}")
            else:
                with open(path, "w") as handle:
                    handle.write(text)
                print(f"wrote {path}")
    return status


if __name__ == "__main__":
    sys.exit(main())
