#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "primitive", "supply0", "supply1"}

# On a clock edge from or to X a flip-flop keeps its state only where the data equals it, and a
# latch with an unknown enable does the same.
PRIMITIVES = """primitive liberty_flop (q, clock, data);
  output q;
  reg q;
  input clock, data;
  table
    (01) 0 : ? : 0;
    (01) 1 : ? : 1;
    (0x) 0 : 0 : 0;
    (0x) 1 : 1 : 1;
    (x1) 0 : 0 : 0;
    (x1) 1 : 1 : 1;
    (?0) ? : ? : -;
    (1x) ? : ? : -;
    ? (??) : ? : -;
  endtable
endprimitive

primitive liberty_latch (q, enable, data);
  output q;
  reg q;
  input enable, data;
  table
    1 0 : ? : 0;
    1 1 : ? : 1;
    0 ? : ? : -;
    x 0 : 0 : 0;
    x 1 : 1 : 1;
  endtable
endprimitive
"""


class ModelError(Exception):
    pass


# LIBERTY
TOKEN = re.compile(
    r'\s*(?:(?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{'
    r'|(?P<attr>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n]*?)[ \t]*(?:;|\n)'
    r'|(?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;'
    r'|(?P<close>\})'
    r'|(?P<end>$))', re.S)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def read_cells(path, wanted):
    """Cells of one Liberty file that are in wanted, as {name: cell}."""
    text = read_text(path)
    cells = {}
    stack = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position and match.group("end") is None:
            line = text.count("\n", 0, position) + 1
            raise ModelError(f"{path}:{line}: unparsed Liberty text")
        position = match.end()
        if match.group("end") is not None:
            break
        if match.group("group"):
            kind = match.group("group")
            args = [arg.strip().strip('"') for arg in match.group("group_args").split(",")]
            group = {"kind": kind, "args": args, "attrs": {}, "groups": []}
            if stack:
                stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("attr"):
            if stack:
                stack[-1]["attrs"][match.group("attr")] = match.group("value").strip('"')
        elif match.group("close"):
            if not stack:
                raise ModelError(f"{path}: unbalanced braces")
            group = stack.pop()
            if group["kind"] == "cell" and group["args"][0] in wanted:
                cells[group["args"][0]] = group
            if group["kind"] == "cell" and stack:
                stack[-1]["groups"].pop()
    return cells


# FUNCTIONS
def expression(text):
    """A Liberty function as a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = peek()
        if token is None:
            raise ModelError(f"function '{text}' ends early")
        if token == "!":
            take()
            result = f"~{operand()}"
        elif token == "(":
            take()
            result = disjunction()
            if take() != ")":
                raise ModelError(f"function '{text}' has an unclosed parenthesis")
            result = f"({result})"
        elif token in ("0", "1"):
            result = f"1'b{take()}"
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            result = take()
        else:
            raise ModelError(f"function '{text}' has '{token}'")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def exclusive():
        result = operand()
        while peek() == "^":
            take()
            result = f"({result} ^ {operand()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    result = disjunction()
    if peek() is not None:
        raise ModelError(f"function '{text}' has '{peek()}' left over")
    return result


def cell_model(name, cell):
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    if any(group["kind"] in ("bus", "bundle", "statetable") for group in cell["groups"]):
        raise ModelError(f"{name}: buses and state tables are not modelled")
    inputs = [pin["args"][0] for pin in pins if pin["attrs"].get("direction") == "input"]
    outputs = [pin for pin in pins if pin["attrs"].get("direction") == "output"]
    if not inputs and not outputs:
        return f"module {name};\nendmodule\n"
    if not outputs:
        raise ModelError(f"{name}: no output pin")

    lines = [f"module {name} ({', '.join([pin['args'][0] for pin in outputs] + inputs)});"]
    for pin in outputs:
        lines.append(f"  output {pin['args'][0]};")
    for pin in inputs:
        lines.append(f"  input {pin};")

    for group in cell["groups"]:
        if group["kind"] not in ("ff", "latch"):
            continue
        attrs = group["attrs"]
        if "clear" in attrs or "preset" in attrs:
            raise ModelError(f"{name}: asynchronous clear and preset are not modelled")
        state, state_n = group["args"]
        lines.append(f"  wire {state};")
        lines.append(f"  wire {state_n} = ~{state};")
        if group["kind"] == "ff":
            control = expression(attrs["clocked_on"])
            data = expression(attrs["next_state"])
            lines.append(f"  liberty_flop u_state ({state}, {control}, {data});")
        else:
            control = expression(attrs["enable"])
            data = expression(attrs["data_in"])
            lines.append(f"  liberty_latch u_state ({state}, {control}, {data});")

    for pin in outputs:
        function = pin["attrs"].get("function")
        if function is None:
            raise ModelError(f"{name}: output {pin['args'][0]} has no function")
        lines.append(f"  assign {pin['args'][0]} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# NETLISTS
def defined_modules(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*(?:module|primitive)\s+([A-Za-z_]\w*)", handle.read(), re.M))


def used_modules(path):
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    with open(path) as handle:
        return {match.group(1) for match in pattern.finditer(handle.read())} - KEYWORDS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], help="netlist whose cells need models")
    parser.add_argument("--source", action="append", default=[], help="Verilog that defines modules already")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        defined = set()
        used = set()
        for path in options.netlist + options.source:
            defined |= defined_modules(path)
        for path in options.netlist:
            used |= used_modules(path)
        missing = used - defined

        cells = {}
        for path in options.liberty:
            for name, cell in read_cells(path, missing - set(cells)).items():
                cells[name] = cell
        unknown = sorted(missing - set(cells))
        if unknown:
            raise ModelError(f"no model and no Liberty cell for {', '.join(unknown)}")

        with open(options.output, "w") as handle:
            handle.write(PRIMITIVES)
            for name in sorted(cells):
                handle.write("\n" + cell_model(name, cells[name]))
    except (ModelError, OSError, KeyError) as error:
        print(f"FAIL cell models: {error}", file=sys.stderr)
        return 1
    print(f"cell models: {len(cells)} cells from Liberty, {len(used & defined)} from the given sources")
    return 0


if __name__ == "__main__":
    sys.exit(main())
