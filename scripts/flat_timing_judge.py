#!/usr/bin/env python3
"""Judge flat-timing reports: every report must give setup and hold WNS, none negative."""
import math
import re
import sys

LINES = {
    "setup": re.compile(r"^setup WNS (\S+) ps, TNS (\S+) ps$"),
    "hold": re.compile(r"^hold WNS (\S+) ps, TNS (\S+) ps$"),
}


def judge(path):
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        return [f"{path}: cannot read ({error.strerror})"]
    header = text[0] if text else ""
    faults = []
    for check, pattern in LINES.items():
        found = [match for match in map(pattern.match, text) if match]
        if len(found) != 1:
            faults.append(f"{path}: {len(found)} {check} lines, expected one")
            continue
        try:
            wns, tns = (float(value) for value in found[0].groups())
        except ValueError:
            faults.append(f"{path}: unparsed {check} line: {found[0].group(0)}")
            continue
        # An unconstrained design reads as an infinite slack, which is no pass.
        if not (math.isfinite(wns) and abs(wns) < 1e6):
            faults.append(f"{path}: {check} WNS {wns} is no timed figure")
        elif wns < 0:
            faults.append(f"{header}: {check} WNS {wns:.1f} ps, TNS {tns:.1f} ps")
        else:
            print(f"pass {header}: {check} WNS {wns:.1f} ps")
    return faults


def main():
    if len(sys.argv) < 2:
        print("usage: flat_timing_judge.py REPORT...")
        return 1
    faults = [fault for path in sys.argv[1:] for fault in judge(path)]
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"flat timing: {'FAIL' if faults else 'PASS'}, {len(sys.argv) - 1} reports")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
