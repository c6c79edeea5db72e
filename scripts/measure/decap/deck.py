#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def read_subcircuits(path):
    subcircuits = {}
    current = None
    lines = []
    try:
        stream = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    with stream:
        for raw in stream:
            line = raw.rstrip("\n")
            if not line.strip() or line.startswith("*"):
                continue
            if line.startswith("+"):
                if not lines:
                    raise CannotRun(f"{path}: continuation line with nothing to continue: {line!r}")
                lines[-1] += " " + line[1:]
                continue
            lines.append(line)

    for line in lines:
        words = line.split()
        keyword = words[0].lower()
        if keyword == ".subckt":
            if current is not None:
                raise CannotRun(f"{path}: .subckt {words[1]} opens inside {current}")
            current = words[1]
            subcircuits[current] = [words]
        elif keyword == ".ends":
            if current is None:
                raise CannotRun(f"{path}: .ends outside a subcircuit")
            current = None
        elif current is not None:
            subcircuits[current].append(words)
    if current is not None:
        raise CannotRun(f"{path}: subcircuit {current} is never closed")
    return subcircuits


# ngspice takes the compact model through OSDI, whose instances must be named N. BSIM-CMG has
# no W parameter (the fin count sets the width), and the extractor's $X, $layer and similar
# annotations are not SPICE.
def convert(words):
    words = [word for word in words if not word.startswith("$")]
    if words[0][0] in "Mm":
        words = ["N" + words[0]] + [word for word in words[1:] if not word.lower().startswith("w=")]
    return " ".join(words)


def cell_netlist(subcircuits, cell):
    if cell not in subcircuits:
        raise CannotRun(f"the kit's netlist has no subcircuit {cell}")
    order = []
    pending = [cell]
    while pending:
        name = pending.pop()
        if name in order:
            continue
        if name not in subcircuits:
            raise CannotRun(f"{cell} uses subcircuit {name}, which the kit's netlist lacks")
        order.append(name)
        for words in subcircuits[name][1:]:
            if words[0][0] in "Xx":
                pending.append(words[-1])

    text = []
    for name in reversed(order):
        body = subcircuits[name]
        text.append(" ".join(body[0]))
        text.extend(convert(words) for words in body[1:])
        text.append(".ends")
        text.append("")
    return "\n".join(text)


# GATE STATE AND LEAKAGE
# A decoupling cell holds every n-channel gate at VDD and every p-channel gate at VSS. The
# deck seeds that state and reports the gate voltages, so a solution in the other state fails
# rather than giving a wrong figure. It also reports every transistor's total gate current,
# which is the cell's whole path from VDD to VSS in that state.
def transistors(subcircuits, cell):
    found = []
    for words in subcircuits[cell][1:]:
        if words[0][0] not in "Mm":
            continue
        model = words[5].lower()
        if model.startswith("nmos"):
            level = "high"
        elif model.startswith("pmos"):
            level = "low"
        else:
            raise CannotRun(f"{cell}: transistor {words[0]} has model {words[5]}, neither nmos nor pmos")
        found.append((level, f"xcell.{words[2].lower()}", f"n.xcell.n{words[0].lower()}"))
    if {level for level, _, _ in found} != {"high", "low"}:
        raise CannotRun(f"{cell} has no transistor of each type")
    return found


def state_lines(found, supply):
    nodeset = " ".join(f"v({gate})={supply if level == 'high' else 0}" for level, gate, _ in found)
    checks = []
    for index, (level, gate, device) in enumerate(found):
        checks.append(f"let gate_{index} = v({gate})")
        checks.append(f"echo RESULT gate_{level} {gate} $&gate_{index}")
        checks.append(f"let current_{index} = @{device}[igtot]")
        checks.append(f"echo RESULT gate_current_{level} {device} $&current_{index}")
    return f".nodeset {nodeset}", "\n".join(checks)


def fill(template, values):
    text = template
    for key, value in values.items():
        text = text.replace(f"@{key}@", str(value))
    left = re.findall(r"@[A-Z_]+@", text)
    if left:
        raise CannotRun(f"placeholders left unfilled: {' '.join(sorted(set(left)))}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the kit's extracted cell netlist")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--models", required=True, help="model cards of one corner")
    parser.add_argument("--osdi", required=True, help="compiled BSIM-CMG")
    parser.add_argument("--supply", type=float, required=True, help="V")
    parser.add_argument("--temperature", type=float, required=True, help="C")
    parser.add_argument("--out", required=True, help="folder for the cell's netlist and the deck")
    args = parser.parse_args()

    try:
        for path in (args.models, args.osdi, args.template):
            if not Path(path).is_file():
                raise CannotRun(f"{path} is missing")
        subcircuits = read_subcircuits(args.netlist)
        netlist = cell_netlist(subcircuits, args.cell)
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        cell_path = out / f"{args.cell}.sp"
        cell_path.write_text(f"* {args.cell} converted from {args.netlist} by deck.py\n" + netlist)

        values = {
            "OSDI": args.osdi,
            "MODELS": args.models,
            "CELL_NETLIST": cell_path,
            "CELL": args.cell,
            "TEMPERATURE": args.temperature,
            "SUPPLY": args.supply,
        }
        template = Path(args.template).read_text()
        if "@NODESET@" in template:
            nodeset, checks = state_lines(transistors(subcircuits, args.cell), args.supply)
            values["NODESET"] = nodeset
            values["STATE_CHECKS"] = checks
        deck = fill(template, values)
        (out / "deck.sp").write_text(deck)
    except CannotRun as error:
        print(f"cannot run: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
