#!/usr/bin/env python3
"""Writes the top's bump feed points into the [power] table of signoff/rae.toml."""
import argparse
import re
import sys

# BUMP ARRAY
# Each rail has a column of bumps every 40 um, the two rails' columns 17.6 um apart, and a bump
# every 40 um up each column. Alternate columns of a rail start 20 um apart, so that both rails
# have bumps along the north and south edges, where the park macros draw their current. With
# every column of a rail starting at the same height, VSS had no bump within 38 um of either
# edge and dropped 3.36% at the north-west corner (runs/top-fourth-route).
# A bump sits on an M9 strap of its own rail. The straps are 2.0 um wide at a 5 um pitch, VSS
# centred at 6.16 um and VDD at 8.56 um (flow/rae/pdn.tcl on the top's core).
PITCH = 40.0
PAD = 16.0
POINTS_UNDER_PAD = (-6.0, 0.0, 6.0)
RAILS = {
    "VDD": {"x0": 8.56, "y0": (10.0, 30.0)},
    "VSS": {"x0": 26.16, "y0": (30.0, 10.0)},
}
DIE = (393.012, 281.88)
MARGIN = PAD / 2 + 2.0

BEGIN = "# BUMPS (written by scripts/bumps.py)"
END = "# END OF BUMPS"


def bumps(rail):
    x0 = RAILS[rail]["x0"]
    found = []
    x = x0
    column = 0
    while x <= DIE[0] - MARGIN:
        y = RAILS[rail]["y0"][column % 2]
        while y <= DIE[1] - MARGIN:
            found.append((x, y))
            y += PITCH
        x += PITCH
        column += 1
    return found


def block():
    lines = [BEGIN, "[power]"]
    for rail in RAILS:
        points = [(x, y + dy) for x, y in bumps(rail) for dy in POINTS_UNDER_PAD]
        body = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in points)
        lines.append(f"sources.{rail} = [{body}]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration to update in place")
    args = parser.parse_args()

    with open(args.config) as source:
        text = source.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if pattern.search(text):
        text = pattern.sub(lambda match: block(), text)
    else:
        text = text.rstrip("\n") + "\n\n" + block()
    with open(args.config, "w") as target:
        target.write(text)
    for rail in RAILS:
        print(f"{rail}: {len(bumps(rail))} bumps, {len(bumps(rail)) * len(POINTS_UNDER_PAD)} feed points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
