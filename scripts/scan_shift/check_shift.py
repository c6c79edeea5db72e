#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_LINE = re.compile(r"chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
FLOP_LINE = re.compile(r"  \S+$")
LOG_HEADER = re.compile(r"chains (\d+) cycles (\d+)$")
LOG_LINE = re.compile(r"(\d+) ([01]+) ([01xz]+)$")
SCAN_INSTANCE = re.compile(r"^\s*SDF\w+\s+(\S+)\s*\(", re.M)
OTHER_INSTANCE = re.compile(r"^\s*(?:DFF(?!ASRHQN)|DHL|DLL)\w+\s", re.M)


class CheckError(Exception):
    pass


def read_chains(path):
    """Chains of one list as {port bit: (clock, length)}, checked against their flip-flop lines,
    and the names of their flip-flops."""
    chains = {}
    names = set()
    current = None
    count = 0

    def close():
        if current is not None and count != chains[current][1]:
            raise CheckError(f"{path}: chain on scan_in[{current}] lists {count} flip-flops, not {chains[current][1]}")

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = CHAIN_LINE.match(line)
            if match:
                close()
                _, clock, port_in, port_out, length = match.groups()
                if port_in != port_out:
                    raise CheckError(f"{path}:{number}: chain runs from scan_in[{port_in}] to scan_out[{port_out}]")
                current = int(port_in)
                if current in chains:
                    raise CheckError(f"{path}:{number}: second chain on scan_in[{current}]")
                chains[current] = (clock, int(length))
                count = 0
            elif FLOP_LINE.match(line) and current is not None:
                count += 1
                names.add(line.strip().replace("\\", ""))
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
    close()
    if not chains:
        raise CheckError(f"{path}: no chain")
    return chains, names


def read_flops(path):
    """Names of the scan flip-flops of a netlist, and its count of other flip-flops and latches
    but the asynchronous ones (the reset synchronizers and the hresetn release flag)."""
    with open(path) as handle:
        text = handle.read()
    scan = {name.lstrip("\\") for name in SCAN_INSTANCE.findall(text)}
    others = len(OTHER_INSTANCE.findall(text))
    return scan, others


def off_chain(level, path, chained, prefix):
    """Spare flip-flops of a level's netlist on no chain. Any other scan flip-flop on no chain,
    or a chain flip-flop missing from the netlist, stops the check."""
    scan, others = read_flops(path)
    if others:
        raise CheckError(f"{path} holds {others} flip-flops or latches without scan")
    spares = sorted(name for name in scan - chained if name.startswith(prefix))
    unchained = sorted(scan - chained - set(spares))
    if unchained:
        raise CheckError(f"{level}: {len(unchained)} scan flip-flops on no chain, the first {unchained[0]}")
    missing = sorted(chained - scan)
    if missing:
        raise CheckError(f"{level}: {len(missing)} chain flip-flops are not in {path}, the first {missing[0]}")
    return spares


def read_log(path, chains):
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    cycles = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = LOG_HEADER.match(line)
            data = LOG_LINE.match(line)
            if number == 1 and header:
                if int(header.group(1)) != chains:
                    raise CheckError(f"{path}: {header.group(1)} chains shifted, {chains} expected")
                cycles = int(header.group(2))
            elif data and cycles is not None and not ended:
                cycle, bits_in, bits_out = data.groups()
                if int(cycle) != len(inputs[0]) or len(bits_in) != chains or len(bits_out) != chains:
                    raise CheckError(f"{path}:{number}: out of order or wrong width: {line}")
                for chain in range(chains):
                    inputs[chain].append(int(bits_in[chains - 1 - chain]))
                    outputs[chain].append(bits_out[chains - 1 - chain])
            elif line == "end" and cycles is not None and not ended:
                ended = True
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if not ended or len(inputs[0]) != cycles:
        raise CheckError(f"{path}: the shift log ends early, at cycle {len(inputs[0])}")
    return inputs, outputs


def matches(inputs, outputs, delay, inverted):
    """Cycles from the delay on where the output is not the input of delay cycles before."""
    return [cycle for cycle in range(delay, len(outputs))
            if outputs[cycle] != str(inputs[cycle - delay] ^ inverted)]


def measure(inputs, outputs, longest):
    """The delay and inversion under which the output repeats the input, or None."""
    for delay in range(0, longest + 1):
        for inverted in (0, 1):
            window = range(delay, min(delay + 64, len(outputs)))
            if all(outputs[cycle] == str(inputs[cycle - delay] ^ inverted) for cycle in window):
                if not matches(inputs, outputs, delay, inverted):
                    return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--chains", required=True, help="the block's own chain list")
    parser.add_argument("--partition-chains", help="chain list of the partition placed in the block")
    parser.add_argument("--partitions", type=int, default=0, help="partitions, whose chains come first")
    parser.add_argument("--netlist", required=True, help="the block's own netlist")
    parser.add_argument("--partition-netlist", help="netlist of the partition placed in the block")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--log", required=True)
    options = parser.parse_args()

    try:
        own, own_names = read_chains(options.chains)
        expected = {}
        if options.partitions:
            partition, partition_names = read_chains(options.partition_chains)
            stride = len(partition)
            for index in range(options.partitions):
                for bit, (clock, length) in partition.items():
                    name = clock.replace("lane_clk", f"lane{index}_clk")
                    expected[index * stride + bit] = (f"u_lane{index} {name}", length)
        for bit, chain in own.items():
            if bit in expected:
                raise CheckError(f"scan_in[{bit}] is on a partition's chain and on the block's own")
            expected[bit] = chain
        if sorted(expected) != list(range(len(expected))):
            raise CheckError(f"chains are not scan_in[0] to scan_in[{len(expected) - 1}]: {sorted(expected)}")
        listed = sum(length for _, length in expected.values())

        # Only the asynchronous flip-flops and the spare flip-flops may stay off the chains.
        spares = {options.block: off_chain(options.block, options.netlist, own_names, options.spare_prefix)}
        if options.partitions:
            spares["each partition"] = off_chain("partition", options.partition_netlist, partition_names,
                                                 options.spare_prefix)
        inputs, outputs = read_log(options.log, len(expected))
        longest = max(length for _, length in expected.values())
        if len(inputs[0]) < 2 * (longest + 64):
            raise CheckError(f"{len(inputs[0])} cycles do not pass two patterns through a chain of {longest}")
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL scan shift {options.block}: {error}")
        return 1

    failures = 0
    for bit in sorted(expected):
        clock, length = expected[bit]
        inverted = length % 2
        wrong = matches(inputs[bit], outputs[bit], length, inverted)
        known = next((cycle for cycle, value in enumerate(outputs[bit]) if value in "01"), None)
        label = f"chain {bit} ({clock})"
        if not wrong:
            print(f"PASS scan shift {options.block} {label}: length {length}, each pattern returns after "
                  f"{length} cycles{' inverted' if inverted else ''}")
            continue
        failures += 1
        found = measure(inputs[bit], outputs[bit], longest + 64)
        seen = f"returns after {found[0]} cycles{' inverted' if found[1] else ''}" if found else "never returns"
        known = f"first known at cycle {known}" if known is not None else "never known"
        print(f"FAIL scan shift {options.block} {label}: length {length} in the chain list, the pattern {seen}, "
              f"{len(wrong)} wrong outputs from cycle {wrong[0]}, output {known}")

    total = len(expected)
    spare_total = len(spares[options.block]) + options.partitions * len(spares.get("each partition", []))
    print(f"scan shift {options.block}: {spare_total} spare flip-flops on no chain")
    for level, names in spares.items():
        print(f"scan shift {options.block}: {len(names)} spare flip-flops on no chain in {level}: "
              f"{' '.join(names) if names else 'none'}")
    if failures:
        print(f"SCAN SHIFT FAIL {options.block}: {failures} of {total} chains")
        return 1
    print(f"SCAN SHIFT PASS {options.block}: {total} chains, {listed} flip-flops, {len(inputs[0])} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
