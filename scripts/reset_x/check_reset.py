#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"outputs (\d+)$")
OUTPUT = re.compile(r"output (\w+) samples (\d+) unknown (\d+) first (-?\d+) last (-?\d+) "
                    r"data_unknown (\d+) data_first (-?\d+)$")


class CheckError(Exception):
    pass


def read_log(path):
    outputs = []
    count = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            output = OUTPUT.match(line)
            if number == 1 and header:
                count = int(header.group(1))
            elif output and count is not None and not ended:
                name = output.group(1)
                samples, unknown, first, last, data_unknown, data_first = map(int, output.groups()[1:])
                outputs.append((name, samples, unknown, first, last, data_unknown, data_first))
            elif line == "end" and count is not None and not ended:
                ended = True
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if not ended or len(outputs) != count:
        raise CheckError(f"{path}: {len(outputs)} of {count} outputs reported before the end")
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--from-cycle", type=int, default=0, help="first cycle after release that must be known")
    options = parser.parse_args()
    label = f"{options.block} {options.level}"

    try:
        outputs = read_log(options.log)
    except (CheckError, OSError) as error:
        print(f"FAIL reset x {label}: {error}")
        return 1

    failures = 0
    for name, samples, unknown, first, last, data_unknown, data_first in outputs:
        checked = samples - options.from_cycle
        if checked <= 0:
            failures += 1
            print(f"FAIL reset x {label} {name}: {samples} samples, none from cycle {options.from_cycle}")
        elif last >= options.from_cycle:
            failures += 1
            print(f"FAIL reset x {label} {name}: unknown in {unknown} of {samples} cycles after release, "
                  f"first at cycle {first}, last at cycle {last}")
        elif data_unknown:
            failures += 1
            print(f"FAIL reset x {label} {name}: its data is unknown in {data_unknown} cycles while it is high, "
                  f"first at cycle {data_first}")
        else:
            early = f", unknown before cycle {last + 1}" if unknown else ""
            print(f"PASS reset x {label} {name}: 0 or 1 in all {checked} cycles from cycle {options.from_cycle}{early}")

    if failures:
        print(f"RESET X FAIL {label}: {failures} of {len(outputs)} outputs")
        return 1
    print(f"RESET X PASS {label}: {len(outputs)} outputs known from cycle {options.from_cycle} after release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
