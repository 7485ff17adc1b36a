#!/usr/bin/env python3
"""Zero-delay simulation models of the standard cells that a netlist uses, written from their Liberty functions."""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


# Liberty group tree: (kind, argument, attributes, children)
TOKEN = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+)')


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            return
        position = match.end()
        yield match.group(1)


def parse_group(stream, kind, argument):
    attributes = {}
    children = []
    for token in stream:
        if token == "}":
            return (kind, argument, attributes, children)
        if token == ";":
            continue
        name = token
        following = next(stream)
        if following == ":":
            # A simple attribute is one token, and some cells leave out its semicolon
            attributes[name] = next(stream).strip('"')
        elif following == "(":
            arguments = []
            for part in stream:
                if part == ")":
                    break
                if part != ",":
                    arguments.append(part.strip('"'))
            after = next(stream)
            if after == "{":
                children.append(parse_group(stream, name, arguments))
            else:
                attributes.setdefault(name, arguments)
        else:
            raise ValueError(f"unexpected '{following}' after '{name}'")
    return (kind, argument, attributes, children)


def cell_groups(path, wanted):
    text = read_text(path)
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        position = match.end()
        while depth:
            brace = text.find("}", position)
            opening = text.find("{", position, brace)
            if opening >= 0:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        yield name, parse_group(tokens(text[match.end():position]), "cell", [name])


# Liberty expressions: ! and ' complement, * & and juxtaposition AND, + | OR, ^ XOR
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def to_verilog(expression):
    items = EXPRESSION_TOKEN.findall(expression)
    if "".join(items) != re.sub(r"\s+", "", expression):
        raise ValueError(f"cannot read function '{expression}'")
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = disjunction()
            take()
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        else:
            value = token
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms) if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = disjunction()
    if position != len(items):
        raise ValueError(f"cannot read function '{expression}'")
    return result


def clock_edge(expression):
    bare = expression.replace(" ", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", bare):
        return f"posedge {bare}"
    if re.fullmatch(r"![A-Za-z_][A-Za-z0-9_]*", bare):
        return f"negedge {bare[1:]}"
    raise ValueError(f"unsupported clock '{expression}'")


def cell_model(name, group):
    _, _, attributes, children = group
    pins = [child for child in children if child[0] == "pin"]
    inputs = [pin[1][0] for pin in pins if pin[2].get("direction") == "input"]
    outputs = [pin for pin in pins if pin[2].get("direction") == "output"]
    lines = [f"module {name} ("]
    ports = [f"  input  wire {pin}" for pin in inputs] + [f"  output wire {pin[1][0]}" for pin in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")

    # State
    renamed = {}
    gate_type = attributes.get("clock_gating_integrated_cell", "")
    for child in children:
        kind, arguments, body, _ = child
        if kind == "ff":
            state, complement = arguments[0], arguments[1]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {complement} = ~{state};")
            next_state = to_verilog(body["next_state"])
            edge = clock_edge(body["clocked_on"])
            if "clear" in body or "preset" in body:
                if "clear" in body and "preset" in body and "clear_preset_var1" not in body:
                    raise ValueError(f"{name}: clear and preset without clear_preset_var1")
                clear = to_verilog(body["clear"]) if "clear" in body else "1'b0"
                preset = to_verilog(body["preset"]) if "preset" in body else "1'b0"
                lines.append(f"  wire {state}_clear = {clear};")
                lines.append(f"  wire {state}_preset = {preset};")
                both = "1'b1" if body.get("clear_preset_var1") == "H" else "1'b0"
                lines.append(f"  always @({edge} or posedge {state}_clear or posedge {state}_preset)")
                lines.append(f"    if ({state}_clear && {state}_preset) {state} <= {both};")
                lines.append(f"    else if ({state}_clear) {state} <= 1'b0;")
                lines.append(f"    else if ({state}_preset) {state} <= 1'b1;")
                lines.append(f"    else {state} <= {next_state};")
            else:
                lines.append(f"  always @({edge}) {state} <= {next_state};")
        elif kind == "latch":
            state, complement = arguments[0], arguments[1]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {complement} = ~{state};")
            lines.append(f"  always @* if ({to_verilog(body['enable'])}) {state} <= {to_verilog(body['data_in'])};")
        elif kind == "statetable":
            # The integrated clock gate: the statetable is read from the gate type, since its latch holds the
            # enable while the clock is high and opens while it is low.
            if not gate_type.startswith("latch_posedge"):
                raise ValueError(f"{name}: statetable of unsupported cell type '{gate_type}'")
            clock = [pin[1][0] for pin in pins if pin[2].get("clock_gate_clock_pin") == "true"]
            enables = [pin[1][0] for pin in pins
                       if pin[2].get("clock_gate_enable_pin") == "true" or pin[2].get("clock_gate_test_pin") == "true"]
            state = arguments[1][0] if isinstance(arguments[1], list) else arguments[1]
            lines.append(f"  reg {state};")
            lines.append(f"  always @* if (!{clock[0]}) {state} <= {' | '.join(enables)};")

            # An unknown enable gives no clock edge, where plain Verilog would see 0 to X as a rising edge and
            # clock the registers behind the gate. A reset then reaches them only if it opens the gate itself.
            lines.append(f"  wire {state}_open = ({state} === 1'b1);")
            renamed[state] = f"{state}_open"

    # Outputs
    for pin in outputs:
        function = pin[2].get("function") or pin[2].get("state_function")
        if function:
            expression = to_verilog(function)
            for state, name_open in renamed.items():
                expression = re.sub(rf"\b{state}\b", name_open, expression)
            lines.append(f"  assign {pin[1][0]} = {expression};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("libraries", nargs="+")
    parser.add_argument("--skip", action="append", default=[], help="masters modelled elsewhere")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    used = set(re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(", text, flags=re.M))
    used -= {"module", "input", "output", "wire", "assign"}
    used -= set(options.skip)

    models = {}
    for library in options.libraries:
        for name, group in cell_groups(library, used - set(models)):
            models[name] = cell_model(name, group)
    missing = sorted(used - set(models))
    if missing:
        print(f"scan_cell_models: no Liberty cell for {', '.join(missing)}", file=sys.stderr)
        return 1

    with open(options.output, "w") as handle:
        handle.write("// Generated by scripts/scan_cell_models.py from the Liberty functions; do not edit\n")
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(models):
            handle.write(models[name])
    print(f"scan_cell_models: {len(models)} cells written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
