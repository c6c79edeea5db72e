#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# A cell's function is its name without flavor and drive (NAND2xp5_ASAP7_75t_R is NAND2).
CELL = re.compile(r"^(?P<function>[A-Z0-9]+?)(x\d+(p\d+)?f?|xp\d+|f)(DC)?_ASAP7_75t_[A-Z]+$")
USAGE = re.compile(r"^\s*(?P<count>\d+)\s+(?P<area>[0-9.]+)\s+(?P<cell>\S+)$")


def unit_cells(path):
    units = collections.defaultdict(collections.Counter)
    unit = None
    with open(path) as stream:
        for line in stream:
            header = re.match(r"^=== (\S+) ===", line)
            if header:
                unit = header.group(1)
                continue
            usage = USAGE.match(line)
            if unit and usage and usage["cell"] != "cells":
                units[unit][usage["cell"]] += int(usage["count"])
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--usage", required=True, help="cell usage report of the synthesis by unit")
    parser.add_argument("--units", nargs="+", required=True)
    args = parser.parse_args()

    units = unit_cells(args.usage)
    functions = collections.Counter()
    for unit in args.units:
        if unit not in units:
            print(f"cannot run: {args.usage} has no unit {unit}")
            return 2
        for cell, count in units[unit].items():
            if not cell.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
                continue
            parsed = CELL.match(cell)
            if not parsed:
                print(f"cannot run: cannot read the function of {cell}")
                return 2
            functions[parsed["function"]] += count

    total = sum(functions.values())
    print(f"units: {' '.join(args.units)}")
    print(f"{'function':<10} {'cells':>7} {'share':>7}")
    for function, count in functions.most_common():
        print(f"{function:<10} {count:>7} {100.0 * count / total:>6.1f}%")
    print(f"{'total':<10} {total:>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
