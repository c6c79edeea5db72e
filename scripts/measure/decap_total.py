#!/usr/bin/env python3
import argparse
import re
import sys

# A row of the measurement's table: cell, width, then fF, fF/um, nA and nW at TT and at SS.
TABLE_ROW = re.compile(r"^(DECAP\S+)\s+([\d.]+)\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+([\d.]+)$")
# A row of the spare reach report's list of decoupling cells: cell, count and area.
COUNT_ROW = re.compile(r"^(DECAP\S+)\s+(\d+)\s+([\d.]+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="table of the decoupling cell measurement")
    parser.add_argument("--counts", required=True, help="spare reach report of a level")
    args = parser.parse_args()

    cells = {}
    for line in open(args.table):
        row = TABLE_ROW.match(line.strip())
        if row:
            cells[row[1]] = {"tt_ff": float(row[3]), "tt_nw": float(row[5]), "ss_ff": float(row[6]), "ss_nw": float(row[8])}
    counts = {}
    for line in open(args.counts):
        row = COUNT_ROW.match(line.strip())
        if row:
            counts[row[1]] = int(row[2])
    if not cells or not counts:
        print(f"cannot run: no decoupling cell in {args.table if not cells else args.counts}")
        return 2

    totals = {"tt_ff": 0.0, "tt_nw": 0.0, "ss_ff": 0.0, "ss_nw": 0.0}
    for cell, count in sorted(counts.items()):
        if cell not in cells:
            print(f"cannot run: {cell} was not measured")
            return 2
        for key in totals:
            totals[key] += count * cells[cell][key]
    print(f"decoupling cells: {sum(counts.values())}")
    print(f"capacitance between VDD and VSS: {totals['tt_ff'] / 1000:.1f} pF at TT, {totals['ss_ff'] / 1000:.1f} pF at SS")
    print(f"leakage: {totals['tt_nw'] / 1000:.3f} uW at TT, {totals['ss_nw'] / 1000:.3f} uW at SS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
