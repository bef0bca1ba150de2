#!/usr/bin/env python3
"""Zero-delay Verilog models of standard cells, written from their Liberty functions."""

import argparse
import gzip
import re
import sys


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def groups(path):
    """Yields each cell as a dict of its pins and state groups."""
    cell = None
    current = None
    stack = []
    for raw in open_text(path):
        line = raw.strip()
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opened:
            kind, name = opened.group(1), opened.group(2).replace('"', "").strip()
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = {"name": name, "pins": {}, "states": [], "gating": None}
            elif cell and len(stack) == 3:
                current = None
            if cell and len(stack) == 3 and kind in ("pin", "ff", "latch", "statetable"):
                target = {"kind": kind, "names": [part.strip() for part in name.split(",")]}
                if kind == "pin":
                    cell["pins"][name] = target
                else:
                    cell["states"].append(target)
                current = target
            continue
        for _ in range(line.count("}")):
            if stack:
                kind, _ = stack.pop()
                if kind == "cell" and len(stack) == 1 and cell:
                    yield cell
                    cell = None
        if line.startswith("}"):
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if not attribute or cell is None:
            continue
        key, value = attribute.groups()
        if len(stack) == 2 and key == "clock_gating_integrated_cell":
            cell["gating"] = value.strip()
        elif len(stack) == 3 and current is not None and key in ("direction", "function", "state_function", "clocked_on", "next_state",
                                         "clear", "preset", "clear_preset_var1", "data_in", "enable"):
            current[key] = value.strip()


# Liberty boolean expressions to Verilog
TOKEN = re.compile(r"\s*(\(|\)|!|'|\*|&|\+|\||\^|[A-Za-z_][\w\[\]]*|[01])")


def tokens(text):
    found = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read {text!r}")
        found.append(match.group(1))
        position = match.end()
    return found


def expression(text):
    items = tokens(text)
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
            inner = alternatives()
            if take() != ")":
                raise ValueError(f"unbalanced {text!r}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ValueError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"{value} ^ {primary()}"
        return value

    def product():
        value = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            value = f"{value} & {exclusive()}"
        return value

    def alternatives():
        value = product()
        while peek() in ("+", "|"):
            take()
            value = f"{value} | {product()}"
        return value

    result = alternatives()
    if position != len(items):
        raise ValueError(f"trailing text in {text!r}")
    return f"({result})"


def model(cell):
    pins = cell["pins"]
    inputs = sorted(name for name, pin in pins.items() if pin.get("direction") == "input")
    outputs = sorted(name for name, pin in pins.items() if pin.get("direction") == "output")
    lines = [f"module {cell['name']} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]

    for state in cell["states"]:
        if state["kind"] == "ff":
            stored, inverse = state["names"]
            lines.append(f"  reg {stored};")
            lines.append(f"  wire {inverse} = ~{stored};")
            lines.append(f"  wire clock_event = {expression(state['clocked_on'])};")
            events = ["posedge clock_event"]
            branches = []
            if "clear" in state and "preset" in state:
                both = {"L": "1'b0", "H": "1'b1", "N": stored, "T": f"~{stored}", "X": "1'bx"}[state.get("clear_preset_var1", "X")]
                branches.append(f"if (clear_on && preset_on) {stored} <= {both};")
            if "clear" in state:
                lines.append(f"  wire clear_on = {expression(state['clear'])};")
                events.append("posedge clear_on")
                branches.append(f"if (clear_on) {stored} <= 1'b0;")
            if "preset" in state:
                lines.append(f"  wire preset_on = {expression(state['preset'])};")
                events.append("posedge preset_on")
                branches.append(f"if (preset_on) {stored} <= 1'b1;")
            branches.append(f"{stored} <= {expression(state['next_state'])};")
            lines.append(f"  always @({' or '.join(events)})")
            lines.append("    " + "\n    else ".join(branches))
        elif state["kind"] == "latch":
            stored, inverse = state["names"]
            lines.append(f"  reg {stored};")
            lines.append(f"  wire {inverse} = ~{stored};")
            lines.append(f"  always_latch if {expression(state['enable'])} {stored} = {expression(state['data_in'])};")
        elif state["kind"] == "statetable":
            # The kit's clock gates describe their latch as a state table. It is
            # modelled from the gating class instead: transparent while the clock
            # is low, taking any of the enables.
            if not (cell["gating"] or "").startswith("latch_posedge"):
                raise ValueError(f"{cell['name']}: state table without a known gating class")
            stored = next(name for name, pin in pins.items() if pin.get("direction") == "internal")
            enables = [name for name in inputs if name != "CLK"]
            lines.append(f"  reg {stored};")
            lines.append(f"  always_latch if (~CLK) {stored} = {' | '.join(enables)};")

    for name in outputs:
        function = pins[name].get("function") or pins[name].get("state_function")
        if function is None:
            raise ValueError(f"{cell['name']}/{name} has no function")
        lines.append(f"  assign {name} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", help="file naming the cells to write, one a line; default all")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    wanted = None
    if arguments.cells:
        wanted = {line.strip() for line in open(arguments.cells) if line.strip()}

    written = set()
    with open(arguments.out, "w") as out:
        out.write("// Cell models from Liberty functions, zero delay\n")
        for path in arguments.liberty:
            for cell in groups(path):
                if cell["name"] in written or (wanted is not None and cell["name"] not in wanted):
                    continue
                out.write(model(cell) + "\n\n")
                written.add(cell["name"])
    missing = sorted(wanted - written) if wanted is not None else []
    print(f"models: {len(written)} cells written to {arguments.out}")
    for name in missing:
        print(f"FAIL: no Liberty cell {name}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
