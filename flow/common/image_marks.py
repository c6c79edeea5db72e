#!/usr/bin/env python3
"""Prints ImageMagick draw primitives that outline groups of instances on a layout picture."""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--width", type=int, required=True, help="picture width in pixels")
    parser.add_argument("--height", type=int, required=True, help="picture height in pixels")
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel")
    parser.add_argument("--group", required=True, help="regular expression whose first group names the group")
    parser.add_argument("--pad", type=float, default=1.0, help="pixels around each group")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text)
    if not units or not die:
        sys.exit(f"{args.def_file}: no units or die area")
    dbu = float(units.group(1))
    points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    x0 = min(x for x, _ in points)
    y0 = min(y for _, y in points)
    die_width = max(x for x, _ in points) - x0
    die_height = max(y for _, y in points) - y0

    # The picture holds the die in its middle, with an equal border on every side.
    margin_x = (args.width - die_width / args.resolution) / 2
    margin_y = (args.height - die_height / args.resolution) / 2
    if margin_x < 0 or margin_y < 0:
        sys.exit("the picture is smaller than the die at this resolution")

    pattern = re.compile(args.group)
    groups = collections.defaultdict(list)
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        match = pattern.fullmatch(name)
        if match:
            groups[match.group(1)].append((int(x) / dbu, int(y) / dbu))
    if not groups:
        sys.exit(f"no instance of {args.def_file} matches {args.group}")

    for places in groups.values():
        left = min(x for x, _ in places) - x0
        right = max(x for x, _ in places) - x0
        bottom = min(y for _, y in places) - y0
        top = max(y for _, y in places) - y0 + 0.27
        print("rectangle {:.1f},{:.1f} {:.1f},{:.1f}".format(
            margin_x + left / args.resolution - args.pad,
            args.height - margin_y - top / args.resolution - args.pad,
            margin_x + right / args.resolution + args.pad,
            args.height - margin_y - bottom / args.resolution + args.pad))
    return 0


if __name__ == "__main__":
    sys.exit(main())
