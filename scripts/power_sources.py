#!/usr/bin/env python3
"""Bump landing points for the [power] sources of signoff/ibcref.toml."""

import argparse
import re
import sys

# flip-chip bumps of each rail, from the die's lower left corner
BUMP_PITCH = 50.0
BUMP_ORIGIN = {"VDD": (25.0, 25.0), "VSS": (0.0, 0.0)}
LANDING_RADIUS = 11.0
LANDING_STEPS = (-6.0, 0.0, 6.0)


def read_stripe(pdn_script, layer):
    for line in open(pdn_script):
        if line.startswith("add_pdn_stripe") and f"-layer {layer} " in line:
            options = dict(re.findall(r"-(\w+) (\S+)", line))
            return {
                "width": float(options["width"]),
                "spacing": float(options["spacing"]),
                "pitch": float(options["pitch"]),
                "offset": float(options["offset"]),
                "first": "VDD" if options.get("starts_with") == "POWER" else "VSS",
            }
    raise SystemExit(f"power_sources: no {layer} stripe in {pdn_script}")


def strap_centres(stripe, core):
    # Like pdngen, place a pair of straps every pitch from the core's left edge,
    # keeping every strap whose centre lies inside the core.
    second = "VDD" if stripe["first"] == "VSS" else "VSS"
    centres = {stripe["first"]: [], second: []}
    x = core[0] + stripe["offset"]
    while x <= core[2]:
        centres[stripe["first"]].append(round(x, 3))
        partner = x + stripe["width"] + stripe["spacing"]
        if partner <= core[2]:
            centres[second].append(round(partner, 3))
        x += stripe["pitch"]
    return centres


def landing_points(rail, straps, core, die):
    origin_x, origin_y = BUMP_ORIGIN[rail]
    columns = int(die[2] // BUMP_PITCH) + 2
    rows = int(die[3] // BUMP_PITCH) + 2
    points = []
    for column in range(columns):
        bump_x = origin_x + BUMP_PITCH * column
        for strap in straps:
            if abs(strap - bump_x) > LANDING_RADIUS:
                continue
            for row in range(rows):
                for step in LANDING_STEPS:
                    y = origin_y + BUMP_PITCH * row + step
                    if core[1] <= y <= core[3]:
                        points.append((strap, y))
    return sorted(points)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    parser.add_argument("--core", type=float, nargs=4, default=(2.16, 2.16, 177.066, 247.05))
    parser.add_argument("--die", type=float, nargs=4, default=(0.0, 0.0, 179.226, 249.21))
    args = parser.parse_args()

    stripe = read_stripe(args.pdn, "M9")
    straps = strap_centres(stripe, args.core)
    for rail in ("VDD", "VSS"):
        points = landing_points(rail, straps[rail], args.core, args.die)
        landed = sorted({x for x, _ in points})
        print(f"power_sources: {rail} lands on {len(landed)} of {len(straps[rail])} straps, {len(points)} points", file=sys.stderr)
        print(f"sources.{rail} = [")
        for index in range(0, len(points), 3):
            row = ", ".join(f'["M9", {x:.2f}, {y:.1f}]' for x, y in points[index:index + 3])
            print(f"  {row},")
        print("]")


if __name__ == "__main__":
    main()
