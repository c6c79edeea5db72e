#!/usr/bin/env python3
import argparse
import gzip
import math
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


RESULT = re.compile(r"^RESULT (?P<name>\S+)(?: (?P<node>\S+))? (?P<value>\S+)$")
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")

# The capacitance must not fall between 1 MHz and 1 GHz by more than this, or the cell is
# not acting as a plain capacitor at the block's clock.
FREQUENCY_SPREAD = 0.01
# Share of the supply within which every gate of a decoupling cell must sit at its rail.
GATE_MARGIN = 0.05
# The reference pin's capacitance must agree with its Liberty view this closely.
LIBERTY_AGREEMENT = 0.05


def results(folder):
    status = folder / "status"
    log = folder / "ngspice.log"
    if not status.is_file():
        raise CannotRun(f"{folder}: ngspice did not run")
    code = status.read_text().strip()
    if code == "deck":
        reason = (folder / "deck.log").read_text().strip() or "no reason given"
        raise CannotRun(f"no deck: {reason}")
    if code != "0":
        raise CannotRun(f"{folder}: ngspice exited with {code} (see {log})")
    if not log.is_file():
        raise CannotRun(f"{folder}: ngspice left no log")
    found = {name: [] for name in ("gate_high", "gate_low", "gate_current_high", "gate_current_low")}
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("Error") or line.startswith("ERROR"):
            raise CannotRun(f"{log}: {line}")
        if not line.startswith("RESULT"):
            continue
        parsed = RESULT.match(line)
        if not parsed or not NUMBER.match(parsed["value"]):
            if line.strip() == "RESULT done":
                found["done"] = True
                continue
            raise CannotRun(f"{log}: cannot read {line!r}")
        value = float(parsed["value"])
        if not math.isfinite(value):
            raise CannotRun(f"{log}: {line!r} is not a number")
        if parsed["name"] in found and parsed["node"]:
            found[parsed["name"]].append((parsed["node"], value))
        else:
            found[parsed["name"]] = value
    if not found.get("done"):
        raise CannotRun(f"{log}: the deck did not run to its end")
    return found


def need(found, name, folder):
    if name not in found:
        raise CannotRun(f"{folder}: no {name} in ngspice's output")
    return found[name]


def positive(value, what, folder):
    if value <= 0:
        raise CannotRun(f"{folder}: {what} is {value:g}, not positive")
    return value


def decap(folder, supply):
    found = results(folder)
    for node, volts in found["gate_high"]:
        if volts < supply * (1 - GATE_MARGIN):
            raise CannotRun(f"{folder}: n-channel gate {node} is at {volts:g} V, not at VDD")
    for node, volts in found["gate_low"]:
        if volts > supply * GATE_MARGIN:
            raise CannotRun(f"{folder}: p-channel gate {node} is at {volts:g} V, not at VSS")
    if not found["gate_high"] or not found["gate_low"]:
        raise CannotRun(f"{folder}: no gate voltage in ngspice's output")
    low = positive(need(found, "capacitance_1mhz_f", folder), "the capacitance at 1 MHz", folder)
    high = positive(need(found, "capacitance_1ghz_f", folder), "the capacitance at 1 GHz", folder)
    if abs(high - low) > FREQUENCY_SPREAD * low:
        raise CannotRun(f"{folder}: the capacitance moves from {low * 1e15:.4f} fF at 1 MHz "
                        f"to {high * 1e15:.4f} fF at 1 GHz")
    # Gate current flows from VDD into every n-channel gate and out of every p-channel gate to
    # VSS, and each returns to the other rail through a channel with no voltage across it.
    high_currents = [current for _, current in found["gate_current_high"]]
    low_currents = [-current for _, current in found["gate_current_low"]]
    if len(high_currents) != len(found["gate_high"]) or len(low_currents) != len(found["gate_low"]):
        raise CannotRun(f"{folder}: a transistor's gate current is missing")
    for current in high_currents + low_currents:
        positive(current, "a gate current from VDD to VSS", folder)
    return low * 1e15, sum(high_currents + low_currents) * 1e9


def input_pin(folder):
    found = results(folder)
    rise = positive(need(found, "capacitance_rise_f", folder), "the rising charge", folder)
    fall = positive(need(found, "capacitance_fall_f", folder), "the falling charge", folder)
    low = positive(need(found, "leakage_input_low_a", folder), "the leakage with the input low", folder)
    high = positive(need(found, "leakage_input_high_a", folder), "the leakage with the input high", folder)
    return (rise + fall) / 2 * 1e15, (low + high) / 2 * 1e9


def cell_widths(lef):
    try:
        text = Path(lef).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {lef}: {error.strerror}")
    widths = {}
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
        if size:
            widths[name] = float(size[1])
    if not widths:
        raise CannotRun(f"{lef} gives no cell size")
    return widths


def group(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise CannotRun("a Liberty group is never closed")


# LIBERTY REFERENCE
# Pin capacitance and the state-independent leakage of a cell, with the library's units and
# operating point checked, since the figures are compared without conversion.
def liberty(path, cell, pin, supply, temperature):
    try:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    expected = {
        r'capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)': "capacitance in fF",
        r'leakage_power_unit\s*:\s*"1pW"': "leakage in pW",
        rf"nom_voltage\s*:\s*{supply}\s*;": f"nominal voltage {supply} V",
        rf"nom_temperature\s*:\s*{temperature:g}\s*;": f"nominal temperature {temperature:g} C",
    }
    for pattern, meaning in expected.items():
        if not re.search(pattern, text):
            raise CannotRun(f"{path} does not give {meaning}")
    start = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
    if not start:
        raise CannotRun(f"{path} has no cell {cell}")
    body = group(text, start.start())
    pin_start = re.search(rf"\bpin\s*\(\s*\"?{re.escape(pin)}\"?\s*\)", body)
    if not pin_start:
        raise CannotRun(f"{path}: {cell} has no pin {pin}")
    capacitance = re.search(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", group(body, pin_start.start()), re.M)
    if not capacitance:
        raise CannotRun(f"{path}: {cell} pin {pin} has no capacitance")
    leakage = None
    for match in re.finditer(r"\bleakage_power\s*\(\s*\)", body):
        entry = group(body, match.start())
        if "when" in entry or not re.search(r"related_pg_pin\s*:\s*VDD\s*;", entry):
            continue
        leakage = float(re.search(r"value\s*:\s*([0-9.eE+-]+)\s*;", entry)[1])
    if leakage is None:
        raise CannotRun(f"{path}: {cell} has no leakage without a condition")
    return float(capacitance[1]), leakage / 1000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--manifest", required=True, help="one line per run: kind cell flavor corner V C folder")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lib-dir", required=True)
    args = parser.parse_args()

    try:
        runs = [line.split() for line in Path(args.manifest).read_text().splitlines() if line.strip()]
    except OSError as error:
        print(f"cannot run: cannot read {args.manifest}: {error.strerror}")
        print("FAIL")
        return 2

    failures = []
    rows = {}
    references = []
    widths = {}
    for run in runs:
        if len(run) != 7:
            failures.append(f"{args.manifest}: cannot read {' '.join(run)!r}")
            continue
        kind, cell, flavor, corner, supply, temperature, folder = run
        supply = float(supply)
        temperature = float(temperature)
        try:
            if kind == "decap":
                capacitance, leakage = decap(Path(folder), supply)
            elif kind == "input":
                capacitance, leakage = input_pin(Path(folder))
            else:
                raise CannotRun(f"unknown kind of run {kind}")
            if flavor not in widths:
                widths[flavor] = cell_widths(Path(args.lef_dir) / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")
            if cell not in widths[flavor]:
                raise CannotRun(f"the {flavor} LEF has no cell {cell}")
            width = widths[flavor][cell]
            if kind == "decap":
                rows.setdefault((flavor, cell), {})[corner] = (width, capacitance, leakage, supply)
            else:
                view = Path(args.lib_dir) / f"asap7sc7p5t_INVBUF_{flavor}VT_{corner}_nldm_220122.lib.gz"
                liberty_capacitance, liberty_power = liberty(view, cell, "A", supply, temperature)
                references.append((cell, corner, width, capacitance, leakage, supply,
                                   liberty_capacitance, liberty_power, view.name))
        except CannotRun as error:
            failures.append(f"{cell} {corner}: {error}")

    corners = ["TT", "SS"]
    print("Decoupling cells, capacitance between VDD and VSS at 1 MHz and leakage from VDD")
    print(f"{'cell':<22}{'width um':>9}" + "".join(
        f"{c + ' fF':>10}{c + ' fF/um':>10}{c + ' nA':>10}{c + ' nW':>10}" for c in corners))
    for (flavor, cell), measured in rows.items():
        line = f"{cell:<22}{measured[next(iter(measured))][0]:>9.3f}"
        for corner in corners:
            if corner not in measured:
                line += f"{'not measured':>40}"
                continue
            width, capacitance, leakage, supply = measured[corner]
            line += f"{capacitance:>10.3f}{capacitance / width:>10.3f}{leakage:>10.5f}{leakage * supply:>10.5f}"
        print(line)

    print()
    print("Reference, inverter input pin A from a 10 ns ramp, against Liberty")
    print(f"{'cell':<22}{'corner':>7}{'width um':>9}{'fF':>8}{'fF/um':>8}{'Liberty fF':>11}{'diff %':>8}"
          f"{'nA':>8}{'nW':>8}{'Liberty nW':>11}{'diff %':>8}")
    for cell, corner, width, capacitance, leakage, supply, liberty_capacitance, liberty_power, view in references:
        capacitance_error = (capacitance / liberty_capacitance - 1) * 100
        power_error = (leakage * supply / liberty_power - 1) * 100
        print(f"{cell:<22}{corner:>7}{width:>9.3f}{capacitance:>8.3f}{capacitance / width:>8.3f}"
              f"{liberty_capacitance:>11.3f}{capacitance_error:>+8.1f}{leakage:>8.4f}{leakage * supply:>8.4f}"
              f"{liberty_power:>11.4f}{power_error:>+8.1f}")
        if abs(capacitance_error) > LIBERTY_AGREEMENT * 100:
            failures.append(f"{cell} {corner}: the deck's pin capacitance is {capacitance_error:+.1f} % off "
                            f"{view}, beyond {LIBERTY_AGREEMENT * 100:g} %")

    if not rows or not references:
        failures.append("no decoupling cell or no reference was measured")
    if failures:
        print()
        for failure in failures:
            print(f"not measured: {failure}")
        print("FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
