#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

VT_TAGS = ("LVT", "RVT", "SLVT")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
DRIVE = re.compile(r"^(?P<family>.*?)x(?P<drive>p\d+|\d+(?:p\d+)?)(?P<variant>[a-zA-Z]*)$")

RULE_WIDE_GATE = "four-input and wider NAND, NOR, AND and OR"
RULE_THREE_GROUP = "AOI and OAI with a three-input group"
RULE_ARITHMETIC = "full-adder, half-adder and majority cells"
RULE_LATCH = "latches other than integrated clock gates"
RULE_SMALLEST_DRIVE = "the smallest fractional drive"

# Yosys maps every flop to DFFHQx4 unless it is barred, and that cell has no scan twin, so
# flops go to DFFHQN instead and the scan swap turns each into the SDFH of its drive.
FLOW_CHOICES = {"DFFHQx4": "flow choice: no scan twin, so flops map to DFFHQN and swap to SDFH"}


def liberty_files(lib_dir):
    files = []
    for vt in VT_TAGS:
        files += glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{vt}_*nldm*.lib*"))
    return sorted(files)


def read_cells(files):
    """Cell names of the Liberty files, with the set of those that are plain latches."""
    cells = set()
    latches = set()
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        current = None
        clock_gate = False
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    current = match.group(1)
                    clock_gate = False
                    cells.add(current)
                    continue
                if current is None:
                    continue
                if "clock_gating_integrated_cell" in line:
                    clock_gate = True
                elif re.match(r"\s*latch\s*\(", line) and not clock_gate:
                    latches.add(current)
    return cells, latches


def split_name(cell):
    base = CELL_SUFFIX.sub("", cell)
    match = DRIVE.match(base)
    if not match:
        return base, base, None
    drive_text = match.group("drive")
    drive = float("0." + drive_text[1:]) if drive_text.startswith("p") else float(drive_text.replace("p", "."))
    return base, match.group("family"), drive


def smallest_fractional_drive(cells):
    """The inverter's smallest drive below 1, the weakest standard drive of the kit (xp33)."""
    drives = [split_name(cell)[2] for cell in cells if split_name(cell)[1] == "INV"]
    fractional = [drive for drive in drives if drive is not None and drive < 1.0]
    if not fractional:
        sys.exit("dont_use: no fractional inverter drive found in the Liberty files")
    return min(fractional)


def ban_reason(cell, latches, smallest):
    base, family, drive = split_name(cell)

    wide = re.fullmatch(r"(NAND|NOR|AND|OR)(\d+)", family)
    if wide and int(wide.group(2)) >= 4:
        return RULE_WIDE_GATE

    inverting = re.fullmatch(r"(?:AOI|OAI)(\d+)", family) or re.fullmatch(r"((?:[AO]\d)+)I", family)
    if inverting:
        groups = [int(digit) for digit in re.findall(r"\d", inverting.group(1))]
        if max(groups) >= 3:
            return RULE_THREE_GROUP

    if family in ("FA", "HA", "MAJ", "MAJI"):
        return RULE_ARITHMETIC

    if cell in latches:
        return RULE_LATCH

    if drive is not None and drive <= smallest + 1e-9:
        return RULE_SMALLEST_DRIVE

    return None


def banned_cells(lib_dir):
    """Every banned cell of the three Vts with its rule, and the flow's own choices apart."""
    cells, latches = read_cells(liberty_files(lib_dir))
    if not cells:
        sys.exit(f"dont_use: no Liberty cells found under {lib_dir}")
    smallest = smallest_fractional_drive(cells)
    banned = {}
    chosen = {}
    for cell in sorted(cells):
        reason = ban_reason(cell, latches, smallest)
        if reason:
            banned[cell] = reason
            continue
        base = CELL_SUFFIX.sub("", cell)
        if base in FLOW_CHOICES:
            chosen[cell] = FLOW_CHOICES[base]
    return cells, banned, chosen, smallest


def default_lib_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")


def main():
    parser = argparse.ArgumentParser(description="Derive the don't-use list from the ASAP7 Liberty files.")
    parser.add_argument("output", help="list to write, one cell a line")
    parser.add_argument("--lib-dir", default=default_lib_dir())
    args = parser.parse_args()

    cells, banned, chosen, smallest = banned_cells(args.lib_dir)

    # LIST BY RULE
    lines = []
    rules = [RULE_WIDE_GATE, RULE_THREE_GROUP, RULE_ARITHMETIC, RULE_LATCH, RULE_SMALLEST_DRIVE]
    for rule in rules:
        members = [cell for cell, reason in banned.items() if reason == rule]
        label = rule if rule != RULE_SMALLEST_DRIVE else f"{rule} (x{smallest:g} and below)".replace("x0.", "xp")
        lines.append(f"# {label}: {len(members)}")
        lines += members
    lines.append(f"# {FLOW_CHOICES['DFFHQx4']}: {len(chosen)}")
    lines += sorted(chosen)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"dont_use: {len(cells)} cells read, {len(banned)} banned by rule, "
          f"{len(chosen)} by flow choice, written to {args.output}")


if __name__ == "__main__":
    main()
