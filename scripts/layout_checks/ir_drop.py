#!/usr/bin/env python3
import argparse
import json
import re
import sys


class CannotRun(Exception):
    pass


# The ir check has one item per rail, drop/NET, whose text begins with the drop as a share
# of the supply and then in mV, for example "0.81 % (at most 1), 5.1 mV at u_x (12, 40)".
ITEM = re.compile(r"^(?P<pct>[-+0-9.eE]+) % \(at most [-+0-9.eE]+\), (?P<mv>[-+0-9.eE]+) mV at (?P<where>.+)$")


def drops(path, rails):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}")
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--partition", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, both levels together")
    args = parser.parse_args()

    try:
        top_name, top = drops(args.top, args.rails)
        partition_name, partition = drops(args.partition, args.rails)
    except CannotRun as error:
        print(f"cannot run: {error}")
        print("FAIL")
        return 2

    # The partition's drop is measured from its own pins, so it adds to the top's drop at them.
    misses = 0
    for rail in args.rails:
        top_pct, top_mv, top_where = top[rail]
        partition_pct, partition_mv, partition_where = partition[rail]
        total = top_pct + partition_pct
        ok = total <= args.limit
        misses += not ok
        print(f"{rail}: {top_name} {top_pct:.3f}% ({top_mv:.3g} mV at {top_where})"
              f" + {partition_name} {partition_pct:.3f}% ({partition_mv:.3g} mV at {partition_where})")
        print(f"{rail}: {total:.3f}% ({top_mv + partition_mv:.3g} mV), limit {args.limit:g}%: {'pass' if ok else 'FAIL'}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
