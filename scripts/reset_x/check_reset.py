#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"outputs (\d+)$")
OUTPUT = re.compile(r"output (\w+) samples (\d+) unknown (\d+) first (-?\d+) last (-?\d+) "
                    r"data_unknown (\d+) data_first (-?\d+)$")
SCAN_INSTANCE = re.compile(r"^\s*SDF\w+\s+(\S+)\s*\((.*?)\);", re.M | re.S)
QN_NET = re.compile(r"\.QN\(\s*([^)\s][^)]*?)\s*\)")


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


def spare_flops(item, prefix):
    """Spare flip-flops of a netlist given as FILE or FILE:COPIES, and those that drive a net."""
    path, _, copies = item.partition(":")
    with open(path) as handle:
        text = handle.read()
    spares = []
    driving = []
    for name, pins in SCAN_INSTANCE.findall(text):
        name = name.lstrip("\\")
        if name.startswith(prefix):
            spares.append(name)
            net = QN_NET.search(pins)
            if net:
                driving.append(f"{name} drives {net.group(1)}")
    return path, int(copies or 1), spares, driving


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--from-cycle", type=int, default=0, help="first cycle after release that must be known")
    parser.add_argument("--netlist", action="append", default=[],
                        help="FILE or FILE:COPIES of the simulated netlists, whose spare flip-flops are counted apart")
    parser.add_argument("--spare-prefix", default="", help="name prefix of the spare cells")
    options = parser.parse_args()
    label = f"{options.block} {options.level}"
    if options.netlist and not options.spare_prefix:
        print(f"FAIL reset x {label}: netlists given without the spare prefix")
        return 1

    try:
        outputs = read_log(options.log)
    except (CheckError, OSError) as error:
        print(f"FAIL reset x {label}: {error}")
        return 1

    # SPARES
    # Spare flip-flops have no reset and must drive nothing, so that no output depends on them.
    try:
        netlists = [spare_flops(item, options.spare_prefix) for item in options.netlist]
    except OSError as error:
        print(f"FAIL reset x {label}: {error}")
        return 1
    driving = [fault for _, _, _, faults in netlists for fault in faults]
    if netlists:
        total = sum(copies * len(spares) for _, copies, spares, _ in netlists)
        parts = ", ".join(f"{len(spares)} in {path.rsplit('/', 1)[-1]}"
                          + (f" in each of {copies} copies" if copies > 1 else "")
                          for path, copies, spares, _ in netlists)
        drive = f"{len(driving)} of them drive a net" if driving else "none of them drives a net"
        print(f"reset x {label}: {total} spare flip-flops ({parts}), counted apart: they have no reset, and {drive}")
    for fault in driving:
        print(f"FAIL reset x {label}: spare flip-flop {fault}")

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

    if failures or driving:
        print(f"RESET X FAIL {label}: {failures} of {len(outputs)} outputs, {len(driving)} spare flip-flops that drive a net")
        return 1
    print(f"RESET X PASS {label}: {len(outputs)} outputs known from cycle {options.from_cycle} after release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
