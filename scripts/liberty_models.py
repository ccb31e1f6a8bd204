#!/usr/bin/env python3
"""Zero-delay Verilog models of kit cells, from the functions in their Liberty"""

import argparse
import gzip
import re
import sys
from pathlib import Path


class LibertyError(Exception):
    pass


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def groups(text, kind):
    """Yield (name, body) of each group of a kind at any depth, by brace matching."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*([^)]*?)\s*\)\s*\{{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        if depth:
            raise LibertyError(f"unbalanced group {kind}({match.group(1)})")
        yield match.group(1).strip('"'), text[match.end():index - 1]


def top_attributes(body):
    """Simple attributes of a group, without those of the groups inside it."""
    flat = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            flat.append(character)
    text = "".join(flat).replace("\\\n", " ")
    return {key: value.strip().strip('"') for key, value in re.findall(r"(\w+)\s*:\s*([^;]+);", text)}


TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_]*)|(?P<const>[01])\b|(?P<op>[!*&+|^()']))")


def expression(text, names):
    """Verilog form of a Liberty function; every name must be a pin or a state variable."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise LibertyError(f"cannot read function '{text}' at '{text[position:]}'")
        position = match.end()
        if match.group("name"):
            if match.group("name") not in names:
                raise LibertyError(f"function '{text}' names an unknown pin {match.group('name')}")
            tokens.append(("operand", match.group("name")))
        elif match.group("const"):
            tokens.append(("operand", "1'b" + match.group("const")))
        else:
            tokens.append(("op", match.group("op")))

    output = []
    previous = None
    for kind, value in tokens:
        # two operands side by side are an AND in Liberty
        if previous in ("operand", ")") and (kind == "operand" or value in "(!"):
            output.append(" & ")
        if kind == "operand":
            output.append(value)
            previous = "operand"
        elif value == "'":
            raise LibertyError(f"postfix negation in '{text}' is not read")
        elif value == "!":
            output.append("~")
            previous = "!"
        elif value in "*&":
            output.append(" & ")
            previous = "op"
        elif value in "+|":
            output.append(" | ")
            previous = "op"
        elif value == "^":
            output.append(" ^ ")
            previous = "op"
        else:
            output.append(value)
            previous = value
    return "".join(output)


def edge_of(expression_text, names):
    """Event control of a clocked_on expression."""
    plain = expression_text.replace(" ", "")
    if plain in names:
        return f"posedge {plain}", None
    if plain.startswith("!") and plain[1:] in names:
        return f"negedge {plain[1:]}", None
    return "posedge clock_event", expression(expression_text, names)


def model(cell_name, body):
    pins = {}
    for pin_name, pin_body in groups(body, "pin"):
        attributes = top_attributes(pin_body)
        pins[pin_name] = attributes
    ports = [name for name, attributes in pins.items() if attributes.get("direction") in ("input", "output", "inout")]
    inputs = [name for name in ports if pins[name]["direction"] == "input"]
    outputs = [name for name in ports if pins[name]["direction"] != "input"]

    lines = [f"module {cell_name} ({', '.join(ports)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]

    states = list(groups(body, "ff"))
    latches = list(groups(body, "latch"))
    if len(states) + len(latches) > 1:
        raise LibertyError(f"{cell_name} has more than one ff or latch group")
    names = set(inputs)
    for variables, group_body in states + latches:
        state, complement = [v.strip() for v in variables.split(",")]
        attributes = top_attributes(group_body)
        names |= {state, complement}
        lines.append(f"  reg {state};")
        lines.append(f"  wire {complement} = ~{state};")
        clear = expression(attributes["clear"], names) if "clear" in attributes else None
        preset = expression(attributes["preset"], names) if "preset" in attributes else None
        both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}.get(attributes.get("clear_preset_var1", "X"), "1'bx")
        if (variables, group_body) in states:
            event, clock = edge_of(attributes["clocked_on"], names)
            if clock:
                lines.append(f"  wire clock_event = {clock};")
            controls = [event]
            if clear:
                lines.append(f"  wire clear_active = {clear};")
                controls.append("posedge clear_active")
            if preset:
                lines.append(f"  wire preset_active = {preset};")
                controls.append("posedge preset_active")
            lines.append(f"  always @({' or '.join(controls)})")
            branches = []
            if clear and preset:
                branches.append(("clear_active && preset_active", both))
            if clear:
                branches.append(("clear_active", "1'b0"))
            if preset:
                branches.append(("preset_active", "1'b1"))
            keyword = "if"
            for condition, value in branches:
                lines.append(f"    {keyword} ({condition}) {state} <= {value};")
                keyword = "else if"
            prefix = "    else " if branches else "    "
            lines.append(f"{prefix}{state} <= {expression(attributes['next_state'], names)};")
        else:
            # a latch updates after the flops of the same edge have sampled, like a flop: a lockup latch behind a
            # falling-edge flop opens on the edge on which the next flop samples it, and must pass on nothing then
            enable = expression(attributes["enable"], names)
            data = expression(attributes["data_in"], names)
            lines.append("  always @(*)")
            if clear:
                lines.append(f"    if ({clear}) {state} <= 1'b0;")
                lines.append(f"    else if ({enable}) {state} <= {data};")
            else:
                lines.append(f"    if ({enable}) {state} <= {data};")

    for name in outputs:
        function = pins[name].get("function")
        if function is None:
            raise LibertyError(f"{cell_name}/{name} has no function")
        lines.append(f"  assign {name} = {expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def cells(text):
    """Yield (name, body) of each cell; a cell's text runs to the next cell, because cells never nest."""
    headers = list(re.finditer(r"^\s*cell\s*\(\s*\"?([^)\"]+)\"?\s*\)\s*\{", text, re.M))
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
        yield header.group(1), text[header.end():end]


def used_cells(netlists):
    used = set()
    for path in netlists:
        for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(", read_text(path), re.M):
            used.add(match.group(1))
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="*", default=[], help="model only the cells that these files instantiate")
    parser.add_argument("--own", nargs="*", default=[], help="own model files, whose modules stand in for kit cells")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    wanted = used_cells(args.netlist) if args.netlist else None
    own = set()
    for path in args.own:
        own |= set(re.findall(r"^\s*module\s+(\w+_ASAP7_75t_\w+)", read_text(path), re.M))
    models = {}
    for path in args.liberty:
        for cell_name, body in cells(read_text(path)):
            if cell_name in models or cell_name in own or (wanted is not None and cell_name not in wanted):
                continue
            if "statetable" in body or "clock_gating_integrated_cell" in body:
                raise LibertyError(f"{cell_name} has no function in Liberty and no own model")
            models[cell_name] = model(cell_name, body)
    if wanted is not None:
        kit = {name for name in wanted if re.search(r"_ASAP7_75t_[LRS]L?$", name)}
        missing = sorted(kit - set(models) - own)
        if missing:
            raise LibertyError(f"no Liberty for {', '.join(missing)}")
    header = "// Cell models generated from Liberty by scripts/liberty_models.py\n`timescale 1ns/1ps\n\n"
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(header + "\n\n".join(models[name] for name in sorted(models)) + "\n")
    print(f"models: {len(models)} cells from {len(args.liberty)} Liberty files into {args.output}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, LibertyError, KeyError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(2)
