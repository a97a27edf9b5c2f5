#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dont_use  # noqa: E402

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
ATTRIBUTE = re.compile(r"\(\*.*?\*\)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def read_modules(path):
    """Instance types of each module in a gate-level Verilog netlist."""
    modules = collections.OrderedDict()
    current = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            line = ATTRIBUTE.sub("", line.split("//")[0])
            header = re.match(r"\s*module\s+(\\\S+|[\w$]+)", line)
            if header:
                current = header.group(1)
                modules[current] = collections.Counter()
                statement = ""
                continue
            if current is None:
                continue
            if re.match(r"\s*endmodule", line):
                current = None
                continue
            statement += line
            if ";" not in line:
                continue
            match = INSTANCE.match(statement)
            if match and match.group(1) not in KEYWORDS:
                modules[current][match.group(1)] += 1
            statement = ""
    return modules


def flatten(modules, top):
    counts = collections.Counter()
    for cell_type, number in modules[top].items():
        if cell_type in modules:
            for leaf, leaf_number in flatten(modules, cell_type).items():
                counts[leaf] += number * leaf_number
        else:
            counts[cell_type] += number
    return counts


def find_top(modules, requested):
    if requested:
        if requested not in modules:
            sys.exit(f"cell_usage: module {requested} is not in the netlist")
        return requested
    used = {cell_type for counts in modules.values() for cell_type in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"cell_usage: give --top, the netlist has {len(tops)} top modules: {' '.join(tops)}")
    return tops[0]


def main():
    parser = argparse.ArgumentParser(description="Count cells of a netlist and hold them to the approved list.")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    parser.add_argument("--lib-dir", default=dont_use.default_lib_dir())
    args = parser.parse_args()

    library, banned, _, _ = dont_use.banned_cells(args.lib_dir)
    modules = read_modules(args.netlist)
    if not modules:
        sys.exit(f"cell_usage: no module found in {args.netlist}")
    top = find_top(modules, args.top)
    counts = flatten(modules, top)

    # SORT INSTANCES
    logic = collections.Counter()
    physical = collections.Counter()
    other = collections.Counter()
    for cell_type, number in counts.items():
        if PHYSICAL.match(cell_type):
            physical[cell_type] += number
        elif cell_type not in library:
            other[cell_type] += number
        else:
            logic[cell_type] += number

    by_vt = collections.Counter()
    for cell_type, number in logic.items():
        by_vt[VT_NAMES[cell_type.rsplit("_", 1)[1]]] += number
    total = sum(logic.values())
    banned_found = {cell_type: number for cell_type, number in logic.items() if cell_type in banned}
    slvt_pct = 100.0 * by_vt["SLVT"] / total if total else 0.0

    # REPORT
    print(f"netlist  {args.netlist}")
    print(f"top      {top}")
    print(f"cells    {total} standard cells, {sum(physical.values())} tap, fill and decap, "
          f"{sum(other.values())} macros and blocks")
    for name, number in sorted(other.items()):
        print(f"  {name:40s} {number:8d}")
    print("vt")
    for vt in ("LVT", "RVT", "SLVT"):
        share = 100.0 * by_vt[vt] / total if total else 0.0
        print(f"  {vt:40s} {by_vt[vt]:8d} {share:6.1f}%")
    print("most used")
    for name, number in logic.most_common(25):
        print(f"  {name:40s} {number:8d}")
    print(f"banned instances {sum(banned_found.values())}")
    for name, number in sorted(banned_found.items()):
        print(f"  {name:40s} {number:8d}  {banned[name]}")

    failures = []
    if total == 0:
        failures.append("no standard cell found")
    if banned_found:
        failures.append(f"{sum(banned_found.values())} banned instances")
    if slvt_pct > args.max_slvt_pct:
        failures.append(f"SLVT share {slvt_pct:.1f}% over {args.max_slvt_pct:g}%")
    if failures:
        print("CELL USAGE FAIL: " + "; ".join(failures))
        sys.exit(1)
    print(f"CELL USAGE PASS: no banned instance, SLVT {slvt_pct:.1f}%")


if __name__ == "__main__":
    main()
