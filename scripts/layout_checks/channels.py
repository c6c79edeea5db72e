#!/usr/bin/env python3
import argparse
import re
import sys


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


# LEF AND DEF
def macro_size(lef_path, master):
    text = read_text(lef_path)
    found = re.search(r"^\s*MACRO\s+" + re.escape(master) + r"\s*$(.*?)^\s*END\s+" + re.escape(master) + r"\s*$",
                      text, re.M | re.S)
    if not found:
        raise CannotRun(f"{lef_path} has no macro {master}")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", found.group(1), re.M)
    if not size:
        raise CannotRun(f"macro {master} in {lef_path} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def partitions(def_path, pattern):
    text = read_text(def_path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise CannotRun(f"{def_path} has no UNITS or COMPONENTS section")
    dbu = int(units.group(1))

    found = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or not re.fullmatch(pattern, words[1]):
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not place:
            raise CannotRun(f"instance {words[1]} in {def_path} is not placed")
        found[words[1]] = (words[2], int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4))
    return found


# A quarter turn swaps width and height.
def outline(placement, sizes):
    master, x, y, orientation = placement
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# NEIGHBOURS
# Two partitions are neighbours when their spans overlap on one axis and no third partition
# stands in the gap between them across that shared span.
def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def channels(boxes):
    names = sorted(boxes)
    found = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            shared_y = overlap(a[1], a[3], b[1], b[3])
            shared_x = overlap(a[0], a[2], b[0], b[2])
            if shared_x > 0 and shared_y > 0:
                found.append((first, second, "overlap", -min(shared_x, shared_y), None))
                continue
            if shared_y > 0:
                left, right = (a, b) if a[0] < b[0] else (b, a)
                gap = (left[2], max(a[1], b[1]), right[0], min(a[3], b[3]))
                direction = "horizontal"
            elif shared_x > 0:
                low, high = (a, b) if a[1] < b[1] else (b, a)
                gap = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
                direction = "vertical"
            else:
                continue
            blocked = any(overlap(box[0], box[2], gap[0], gap[2]) > 0 and overlap(box[1], box[3], gap[1], gap[3]) > 0
                          for name, box in boxes.items() if name not in (first, second))
            if not blocked:
                width = gap[2] - gap[0] if direction == "horizontal" else gap[3] - gap[1]
                found.append((first, second, direction, width, gap))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="LEF of the partition")
    parser.add_argument("--master", default="fec_lane")
    parser.add_argument("--instances", default=r"u_lane\d+", help="regular expression of the partitions")
    parser.add_argument("--count", type=int, default=8, help="partitions that the top must hold")
    parser.add_argument("--limit", type=float, default=12.0, help="widest channel, um")
    args = parser.parse_args()

    try:
        placements = partitions(args.def_path, args.instances)
        if len(placements) != args.count:
            raise CannotRun(f"{args.def_path} holds {len(placements)} partitions, not {args.count}")
        masters = {placement[0] for placement in placements.values()}
        if masters != {args.master}:
            raise CannotRun(f"the partitions are of {', '.join(sorted(masters))}, not {args.master}")
        sizes = {args.master: macro_size(args.lef, args.master)}
        boxes = {name: outline(placement, sizes) for name, placement in placements.items()}
        found = channels(boxes)
        if not found:
            raise CannotRun("no two partitions are neighbours")
    except CannotRun as error:
        print(f"cannot run: {error}")
        print("FAIL")
        return 2

    misses = 0
    for first, second, direction, width, gap in sorted(found, key=lambda entry: entry[:2]):
        if direction == "overlap":
            misses += 1
            print(f"{first} {second}: overlap by {-width:.3f} um, limit a channel of 0 to {args.limit:g} um: FAIL")
            continue
        ok = 0 <= width <= args.limit
        misses += not ok
        where = f"x {gap[0]:.3f} to {gap[2]:.3f}, y {gap[1]:.3f} to {gap[3]:.3f}"
        print(f"{first} {second}: {direction} channel {width:.3f} um ({where}), limit {args.limit:g} um: {'pass' if ok else 'FAIL'}")
    print(f"{len(found)} channels, {misses} over the limit")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
