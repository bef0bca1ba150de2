#!/usr/bin/env python3
"""Writes damaged copies of a level's files, each of which one check must reject."""

import argparse
import os
import re
import sys


def cut_partition_chain(netlist, out):
    """The top's routed netlist with lane 5's scan_in[1], and so top chain 11, tied low."""
    text = open(netlist).read()
    link = re.search(r"\bdfe_lane\s+u_lane5\s*\((?:(?!\);).)*?\.scan_in\(\{\s*([^\s,}]+)", text, re.S)
    if not link:
        print("FAIL: no scan_in connection of u_lane5 found")
        return 1
    with open(os.path.join(out, "cut_lane_chain.v"), "w") as handle:
        handle.write(text[:link.start(1)] + "1'b0" + text[link.end(1):])
    print(f"cut_lane_chain.v: u_lane5 scan_in[1] ({link.group(1)}) tied low")
    return 0


def early_toggle(netlist, out):
    """The top's routed netlist with the divider's toggle register clocked beside its gate, at the early tap."""
    text = open(netlist).read()
    gate = re.search(r"\\u_clk_div\.u_clock_gate\.u_icg\s*\((?:(?!\);).)*?\.CLK\(([^)]*)\)", text, re.S)
    toggle = re.search(r"\\u_clk_div\.toggle_q\S*\s*\((?:(?!\);).)*?\.CLK\(([^)]*)\)", text, re.S)
    if not gate or not toggle:
        print("FAIL: no clock pin of the divider's gate or toggle register found")
        return 1
    with open(os.path.join(out, "early_toggle.v"), "w") as handle:
        handle.write(text[:toggle.start(1)] + gate.group(1) + text[toggle.end(1):])
    print(f"early_toggle.v: the toggle register's clock {toggle.group(1).strip()} replaced by the gate's {gate.group(1).strip()}")
    return 0


def heavy_pointer_bit(spef, out, bit=2, extra=0.005):
    """The lane's parasitics with 5 fF more on the wire of write pointer bit 2 into its first synchronizer flop."""
    text = open(spef).read()
    name = f"u_fifo.u_write_pointer_sync.stage_q[0][{bit}]$_DFF_P_"
    spef_name = re.sub(r"([.$\[\]])", r"\\\1", name)
    index = re.search(rf"^(\*\d+) {re.escape(spef_name)}$", text, re.M)
    if not index:
        print(f"FAIL: no name map entry for {name} in {spef}")
        return 1
    pin = f"*I {index.group(1)}:D I "
    starts = [match.start() for match in re.finditer(r"^\*D_NET ", text, re.M)] + [len(text)]
    found = [(first, last) for first, last in zip(starts, starts[1:]) if pin in text[first:last]]
    if len(found) != 1:
        print(f"FAIL: {len(found)} nets into {name}/D in {spef}")
        return 1
    first, last = found[0]
    lines = text[first:last].split("\n")
    head = lines[0].split()
    total = float(head[2]) + extra
    lines[0] = f"*D_NET {head[1]} {total:g}"
    resistors = lines.index("*RES")
    count = resistors - lines.index("*CAP") - 1
    lines.insert(resistors, f"{count + 1} {index.group(1)}:D {extra:g}")
    with open(os.path.join(out, "heavy_pointer_bit.spef"), "w") as handle:
        handle.write(text[:first] + "\n".join(lines) + text[last:])
    print(f"heavy_pointer_bit.spef: net {head[1]} into {name}/D, {head[2]} pF made {total:g} pF")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("dfe_lane", "dfe_top"), default="dfe_lane")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--files", help="the level's RTL file list")
    parser.add_argument("--spef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stamp", action="store_true", help="only the parasitics for the stamp window check")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.stamp:
        if arguments.spef is None:
            parser.error("--stamp needs --spef")
        return heavy_pointer_bit(arguments.spef, arguments.out)
    if arguments.level == "dfe_top":
        return cut_partition_chain(arguments.netlist, arguments.out) or early_toggle(arguments.netlist, arguments.out)
    missing = [name for name in ("def_file", "files", "spef") if getattr(arguments, name) is None]
    if missing:
        parser.error(f"dfe_lane needs {', '.join('--' + name.replace('_file', '') for name in missing)}")

    # scan: the thousandth chain input tied low
    text = open(arguments.netlist).read()
    links = list(re.finditer(r"\.SI\(([^)]*)\)", text))
    cut = links[min(1000, len(links) - 1)]
    with open(os.path.join(arguments.out, "cut_chain.v"), "w") as handle:
        handle.write(text[:cut.start()] + ".SI(1'b0)" + text[cut.end():])
    print(f"cut_chain.v: chain input {cut.group(1)} tied low")

    # reset: the converter FIFO's sticky overflow flag loses its reset
    sources = [re.sub(r"//.*", "", line).strip() for line in open(arguments.files)]
    fifo = next(source for source in sources if source.endswith("dfe_async_fifo.sv"))
    rtl = open(fifo).read()
    cleared = re.sub(r"if \(!write_reset_n\) begin\s*overflow_q <= 1'b0;\s*end else if", "if", rtl)
    if cleared == rtl:
        print("FAIL: the overflow flag's reset was not found")
        return 1
    copy = os.path.join(arguments.out, "dfe_async_fifo.sv")
    with open(copy, "w") as handle:
        handle.write(cleared)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(copy if source == fifo else source for source in sources if source) + "\n")
    print("files.f: dfe_async_fifo.sv without the overflow flag's reset")

    # cell mix: every plain buffer and inverter made an HB cell, every LVT logic cell an SLVT one
    placed = open(arguments.def_file).read()
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", placed, re.S | re.M)
    section = components.group(0)
    held = re.sub(r"\b(BUF|INV)x\w+?_ASAP7_75t_(L|SL)\b", r"HB4xp67_ASAP7_75t_\2", section)
    with open(os.path.join(arguments.out, "hold_heavy.def"), "w") as handle:
        handle.write(placed[:components.start()] + held + placed[components.end():])
    fast = re.sub(r"\b((?!FILLER|TAPCELL|DECAP)\w+_ASAP7_75t_)L\b", r"\1SL", section)
    with open(os.path.join(arguments.out, "slvt_heavy.def"), "w") as handle:
        handle.write(placed[:components.start()] + fast + placed[components.end():])
    print("hold_heavy.def, slvt_heavy.def: masters renamed")

    # parasitics: the nets after the first 40% dropped, as from a cut-off write
    spef = open(arguments.spef).read()
    nets = [match.start() for match in re.finditer(r"^\*D_NET ", spef, re.M)]
    with open(os.path.join(arguments.out, "partial.spef"), "w") as handle:
        handle.write(spef[:nets[len(nets) * 2 // 5]])
    print(f"partial.spef: {len(nets) - len(nets) * 2 // 5} of {len(nets)} nets dropped")

    # latency: a passing run that measured one cycle too many
    with open(os.path.join(arguments.out, "latency.log"), "w") as handle:
        handle.write("run latency\nFIGURE link_latency_cycles 6\n100 checks, 0 failures\nBENCH PASS\n")
    print("latency.log: 6 cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
