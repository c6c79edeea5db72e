#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys


class CannotRun(Exception):
    pass


# The ir check has one item per rail, drop/NET, whose text begins with the drop as a share
# of the supply and then in mV, for example "0.81 % (at most 1), 5.1 mV at u_x (12, 40)".
ITEM = re.compile(r"^(?P<pct>[-+0-9.eE]+) % \(at most [-+0-9.eE]+\), (?P<mv>[-+0-9.eE]+) mV at (?P<where>.+)$")

LAYOUT_FILES = ("final.def", "final.odb", "final.gds", "final.spef", "final.v")
DATABASES = ("final.def", "final.odb")
SHA256 = re.compile(r"[0-9a-f]{64}")


def load(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}")


def drops(report, path, rails):
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CannotRun(f"{path} has no ir check")
    items = {item["name"]: item for item in check.get("items", [])}

    found = {}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise CannotRun(f"{path} has no item drop/{rail} in its ir check")
        if item["status"] == "error":
            raise CannotRun(f"{path}: drop/{rail} was not measured: {item['text']}")
        parsed = ITEM.match(item["text"])
        if not parsed:
            raise CannotRun(f"{path}: cannot read drop/{rail}: {item['text']!r}")
        found[rail] = (float(parsed["pct"]), float(parsed["mv"]), parsed["where"])
    return report.get("name", path), found


CHECKSUMS = {}


def checksum(path):
    if path not in CHECKSUMS:
        digest = hashlib.sha256()
        try:
            with open(path, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    digest.update(block)
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error.strerror}")
        CHECKSUMS[path] = digest.hexdigest()
    return CHECKSUMS[path]


def tie(report, path, level, layouts, root):
    if report.get("top") != level:
        raise CannotRun(f"{path} is a report of {report.get('top')}, not of {level}")
    inputs = report.get("inputs")
    if not inputs:
        raise CannotRun(f"{path} records no inputs")

    # The sign-off command records the sha256 of every file that it read, by its path from
    # the checkout. Only the final layout files of the two levels are compared here.
    recorded = []
    for name, value in sorted(inputs.items()):
        file = os.path.realpath(os.path.join(root, name))
        folder, base = os.path.split(file)
        if base not in LAYOUT_FILES or folder not in layouts:
            continue
        if not isinstance(value, str) or not SHA256.fullmatch(value):
            raise CannotRun(f"{path}: cannot read the checksum of {name}: {value!r}")
        recorded.append((layouts[folder], base, name, file, value))

    lines = []
    faults = []
    mismatches = 0
    own = {base for owner, base, *_ in recorded if owner == level}
    if not own & set(DATABASES):
        faults.append(f"{path} records no final.def or final.odb of {level}")
    if "final.gds" not in own:
        faults.append(f"{path} records no final.gds of {level}")
    for owner, base, name, file, value in recorded:
        if not os.path.isfile(file):
            faults.append(f"{name} is missing, so the report of {level} cannot be tied to it")
            continue
        found = checksum(file)
        if found == value:
            lines.append(f"tie {level}: {name} sha256 {value}: pass")
        else:
            mismatches += 1
            lines.append(f"tie {level}: {name} recorded sha256 {value}, found {found}: FAIL")
    return lines, mismatches, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--partition", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top-layout", required=True, help="folder of the top's final layout files")
    parser.add_argument("--partition-layout", required=True, help="folder of the partition's final layout files")
    parser.add_argument("--root", default=os.getcwd(), help="checkout that the reports' input paths start from")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, both levels together")
    args = parser.parse_args()

    try:
        top_report = load(args.top)
        partition_report = load(args.partition)
    except CannotRun as error:
        print(f"cannot run: {error}")
        print("FAIL")
        return 2

    # TIES TO THE LAYOUT
    layouts = {os.path.realpath(folder): os.path.basename(os.path.normpath(folder))
               for folder in (args.top_layout, args.partition_layout)}
    if len(layouts) != 2:
        print(f"cannot run: {args.top_layout} and {args.partition_layout} are one folder")
        print("FAIL")
        return 2
    top_level = layouts[os.path.realpath(args.top_layout)]
    partition_level = layouts[os.path.realpath(args.partition_layout)]
    faults = []
    mismatches = 0
    for report, path, level in ((top_report, args.top, top_level),
                                (partition_report, args.partition, partition_level)):
        try:
            lines, count, problems = tie(report, path, level, layouts, args.root)
        except CannotRun as error:
            faults.append(str(error))
            continue
        for line in lines:
            print(line)
        mismatches += count
        faults += problems

    # SUMMED DROP
    # The partition's drop is measured from its own pins, so it adds to the top's drop at them.
    misses = 0
    try:
        top_name, top = drops(top_report, args.top, args.rails)
        partition_name, partition = drops(partition_report, args.partition, args.rails)
    except CannotRun as error:
        faults.append(str(error))
    else:
        for rail in args.rails:
            top_pct, top_mv, top_where = top[rail]
            partition_pct, partition_mv, partition_where = partition[rail]
            total = top_pct + partition_pct
            ok = total <= args.limit
            misses += not ok
            print(f"{rail}: {top_name} {top_pct:.3f}% ({top_mv:.3g} mV at {top_where})"
                  f" + {partition_name} {partition_pct:.3f}% ({partition_mv:.3g} mV at {partition_where})")
            print(f"{rail}: {total:.3f}% ({top_mv + partition_mv:.3g} mV), limit {args.limit:g}%: {'pass' if ok else 'FAIL'}")

    # A report of another layout fails outright, whatever else could not be read.
    for fault in faults:
        print(f"cannot run: {fault}")
    if mismatches:
        print(f"recorded checksums that differ from the current layout files: {mismatches}")
    print("FAIL" if mismatches or faults or misses else "PASS")
    if mismatches:
        return 1
    return 2 if faults else 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
