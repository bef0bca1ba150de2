#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a stitched netlist and holds the result to the DEF."""

import argparse
import glob
import math
import os
import re
import shlex
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef, unescape  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
SHIFT_HIGH = ("test_mode", "scan_en")


class ChainFault(Exception):
    pass


def connectivity(def_file, masters):
    _, _, _, components, pins, nets = read_def(def_file)
    loads, outputs = {}, {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = components.get(instance, {}).get("master")
            if master not in masters:
                raise ChainFault(f"no LEF for {master} ({unescape(instance)})")
            if masters[master]["pins"].get(pin) == "OUTPUT":
                outputs[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    port_nets = {}
    for name, pin in pins.items():
        if pin["net"]:
            port_nets.setdefault(pin["net"], []).append(unescape(name))
    return components, pins, loads, outputs, port_nets


def trace(design, masters, index, partitions):
    """Elements of one chain, each (kind, name, inverts), from scan_in to scan_out."""
    components, pins, loads, outputs, port_nets = design
    start = next((pin["net"] for name, pin in pins.items() if unescape(name) == f"scan_in[{index}]"), None)
    if start is None:
        raise ChainFault(f"chain {index}: no port scan_in[{index}]")
    elements, net, seen = [], start, set()
    while True:
        # Buffers and inverters are followed on every branch, since the chain
        # shares its nets with functional logic. Exactly one scan input may be
        # reached.
        hops, queue = [], [(net, [])]
        while queue:
            current, path = queue.pop()
            if current in seen:
                if current == net and not path:
                    raise ChainFault(f"chain {index} loops at net {unescape(current)}")
                continue
            seen.add(current)
            hops += [("port", name, None, path) for name in port_nets.get(current, []) if name.startswith("scan_out[")]
            for instance, pin in loads.get(current, []):
                master = components[instance]["master"]
                if re.match(r"SDF[HL]", master) and pin == "SI":
                    hops.append(("flop" if master.startswith("SDFH") else "falling flop", instance, "QN", path))
                elif re.match(r"DLL", master) and pin == "D":
                    hops.append(("latch low", instance, "Q", path))
                elif re.match(r"DHL", master) and pin == "D":
                    hops.append(("latch high", instance, "Q", path))
                elif master in partitions and pin.startswith("scan_in["):
                    hops.append(("partition", instance, pin.replace("scan_in", "scan_out"), path))
                elif re.match(r"(BUF|HB|INV)", master) and (instance, "Y") in outputs:
                    step = ("inverter" if master.startswith("INV") else "buffer", unescape(instance), master.startswith("INV"))
                    queue.append((outputs[(instance, "Y")], path + [step]))
        if len(hops) != 1:
            found = ", ".join(f"{kind} {unescape(name)}" for kind, name, _, _ in hops[:4]) or "nothing"
            raise ChainFault(f"chain {index} forks or breaks after {len(elements)} elements at net {unescape(net)} ({found})")
        kind, instance, pin, path = hops[0]
        elements += path
        if kind == "port":
            if instance != f"scan_out[{index}]":
                raise ChainFault(f"chain {index} ends at {instance}")
            return elements
        if kind == "partition":
            lane = partitions[components[instance]["master"]]
            inner = int(re.search(r"\[(\d+)\]", pin).group(1))
            elements += [(element_kind, f"{unescape(instance)}/{name}", flips) for element_kind, name, flips in lane[inner]]
        else:
            elements.append((kind, unescape(instance), kind.endswith("flop")))
        net = outputs.get((instance, pin))
        if net is None:
            raise ChainFault(f"chain {index}: {unescape(instance)}/{pin} drives nothing")


def expected_shift(elements):
    """Cycles from scan_in to scan_out, and whether the bit arrives inverted.

    Time counts in clock periods from a rising edge. A bit enters at 0.1 and
    is read at 0.9 of the cycle in which it leaves."""
    time = 0.1
    for kind, _, _ in elements:
        if kind == "flop":
            time = math.floor(time) + 1.0
        elif kind == "falling flop":
            time = math.floor(time - 0.5) + 1.5
        elif kind == "latch low" and time % 1.0 < 0.5:
            time = math.floor(time) + 0.5
        elif kind == "latch high" and time % 1.0 >= 0.5:
            time = math.floor(time) + 1.0
    cycles = math.floor(time) if time % 1.0 < 0.9 else math.floor(time) + 1
    inverted = sum(1 for _, _, flips in elements if flips) % 2 == 1
    return cycles, inverted


def ports(netlist, top):
    text = open(netlist).read()
    header = re.search(rf"^module {top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        raise ChainFault(f"no module {top} in {netlist}")
    found = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", header.group(2), re.M):
        for name in names.split(","):
            found[name.strip()] = (direction, width)
    return found


def command(words, folder, limit):
    """Exit status and output of a command. It runs in a session of its own,
    so that a time-out also ends whatever it started."""
    with subprocess.Popen(words, cwd=folder, text=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          start_new_session=True) as process:
        try:
            output, _ = process.communicate(timeout=max(limit, 1))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            output, _ = process.communicate()
            return -1, output + f"\n{words[0]} stopped at the time limit\n"
    return process.returncode, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--partition", nargs=3, action="append", default=[], metavar=("MODULE", "DEF", "NETLIST"),
                        help="a hardened block placed in this level, with its own routed DEF and netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--model", action="append", default=[], help="Verilog of a macro")
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command given -f FILE naming the sources, run in the build folder")
    parser.add_argument("--run", help="command that runs what the simulator built; without it the simulator runs the bench")
    parser.add_argument("--time-limit", type=int, default=600, help="seconds for the simulator and the run together")
    parser.add_argument("--spare-cycles", type=int, default=300)
    arguments = parser.parse_args()
    arguments.build = os.path.abspath(arguments.build)
    os.makedirs(arguments.build, exist_ok=True)
    print(f"read: {arguments.def_file}, {arguments.netlist}"
          + "".join(f", {part[1]}, {part[2]}" for part in arguments.partition))
    print("not read: timing, the capture cycle and any chain's contents in functional mode")

    faults = []
    masters = read_lef([os.path.join(PLATFORM, "lef", name) for name in KIT_LEFS] + arguments.lef)

    # chains in the DEF
    partitions = {}
    chains = {}
    try:
        for module, def_file, _ in arguments.partition:
            inner = connectivity(def_file, masters)
            count = sum(1 for name in inner[1] if unescape(name).startswith("scan_in["))
            partitions[module] = [trace(inner, masters, index, {}) for index in range(count)]
        design = connectivity(arguments.def_file, masters)
        for index in range(arguments.chains):
            try:
                chains[index] = trace(design, masters, index, partitions)
            except ChainFault as fault:
                faults.append(str(fault))
    except (ChainFault, OSError) as fault:
        print(f"FAIL: {fault}")
        print(f"scan shift {arguments.level}: FAIL (chains could not be traced)")
        return 1
    expected = {index: expected_shift(elements) for index, elements in chains.items()}
    if not chains:
        faults.append("no chain traced")
        for fault in faults:
            print(f"FAIL: {fault}")
        print(f"scan shift {arguments.level}: FAIL ({len(faults)} faults)")
        return 1

    # harness ports: shift held, scan clock from the harness, every other input low
    netlist_ports = ports(arguments.netlist, arguments.level)
    lines = []
    for name, (direction, width) in sorted(netlist_ports.items()):
        if name in ("scan_clk", "scan_in", "scan_out"):
            lines.append(f"    .{name}({name})")
        elif direction == "input":
            value = "1'b1" if name in SHIFT_HIGH else "'0"
            lines.append(f"    .{name}({value})")
        else:
            lines.append(f"    .{name}()")
    for name in ("scan_clk", "scan_in", "scan_out", *SHIFT_HIGH):
        if name not in netlist_ports:
            faults.append(f"netlist has no port {name}")
    with open(os.path.join(arguments.build, "scan_shift_ports.svh"), "w") as handle:
        handle.write(",\n".join(lines) + "\n")

    # Fill and tap cells have neither pins nor Liberty, so they are left out
    # of a copy of each netlist.
    netlists = []
    cell_names = set()
    for netlist in [part[2] for part in arguments.partition] + [arguments.netlist]:
        text = re.sub(r"^\s*(FILLER|TAPCELL|DECAP)\w* \S+ \(\);\n", "", open(netlist).read(), flags=re.M)
        netlists.append(os.path.join(arguments.build, f"netlist_{len(netlists)}.v"))
        with open(netlists[-1], "w") as handle:
            handle.write(text)
        cell_names.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))

    # cell models from the kit's Liberty
    with open(os.path.join(arguments.build, "cells.txt"), "w") as handle:
        handle.write("\n".join(sorted(cell_names)) + "\n")
    libraries = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_*_*VT_TT_nldm_2*.lib*")))
    models = os.path.join(arguments.build, "cells.v")
    made = subprocess.run([sys.executable, os.path.join(ROOT, "sim", "liberty_models.py"), "--out", models,
                           "--cells", os.path.join(arguments.build, "cells.txt"), *libraries],
                          capture_output=True, text=True)
    print(made.stdout.strip())
    if made.returncode:
        print(made.stdout + made.stderr)
        print(f"scan shift {arguments.level}: FAIL (cell models)")
        return 1

    # simulation
    longest = max(cycles for cycles, _ in expected.values())
    cycles = longest + arguments.spare_cycles
    sources = os.path.join(arguments.build, "sources.f")
    with open(sources, "w") as handle:
        files = [models, *arguments.model, *netlists, os.path.join(ROOT, "sim", "scan_shift_tb.sv")]
        handle.write("\n".join([f"-I{os.path.abspath(arguments.build)}", "--top-module scan_shift_tb",
                                f"-DSCAN_TOP={arguments.level}", f"-DSCAN_CHAINS={arguments.chains}", f"-DSCAN_CYCLES={cycles}",
                                *map(os.path.abspath, files)]) + "\n")
    started = time.monotonic()
    status, output = command(shlex.split(arguments.simulator) + ["-f", sources], arguments.build, arguments.time_limit)
    if arguments.run and status == 0:
        with open(os.path.join(arguments.build, "build.log"), "w") as log:
            log.write(output)
        status, output = command(shlex.split(arguments.run), arguments.build,
                                 arguments.time_limit - (time.monotonic() - started))
    log_name = os.path.join(arguments.build, "run.log")
    with open(log_name, "w") as log:
        log.write(output)
    records = re.findall(r"^cycle (\d+) in ([01]+) out ([01xzXZ]+)$", output, re.M)
    print(f"simulation: {time.monotonic() - started:.0f} s, {len(records)} of {cycles} cycles, exit {status}")
    if status or "shift done" not in output or len(records) != cycles:
        print(f"FAIL: the simulation did not finish, see {log_name}")
        print(f"scan shift {arguments.level}: FAIL (simulation)")
        return 1

    # The pattern must leave every chain after exactly the DEF's count of
    # cycles, all of it, with the chain's inversion.
    width = arguments.chains
    for index, (shift, inverted) in sorted(expected.items()):
        sent = [record[1][width - 1 - index] for record in records]
        seen = [record[2][width - 1 - index] for record in records]
        flops = sum(1 for kind, _, _ in chains[index] if "flop" in kind)
        latches = sum(1 for kind, _, _ in chains[index] if "latch" in kind)
        flip = {"0": "1", "1": "0"}
        wrong = 0
        for cycle in range(shift, cycles):
            bit = sent[cycle - shift]
            wanted = flip[bit] if inverted else bit
            if seen[cycle] != wanted:
                wrong += 1
        compared = cycles - shift
        measured = None
        for lag in range(0, cycles - 64):
            for polarity in (False, True):
                if all(seen[cycle] == (flip[sent[cycle - lag]] if polarity else sent[cycle - lag]) for cycle in range(lag, cycles)):
                    measured = (lag, polarity)
                    break
            if measured:
                break
        found = f"pattern seen after {measured[0]} cycles{' inverted' if measured[1] else ''}" if measured else "pattern never seen"
        print(f"chain {index}: {flops} flops and {latches} lockup latches in the DEF, {shift} cycles"
              f"{' inverted' if inverted else ''} expected, {found}, {wrong} of {compared} bits wrong")
        if wrong:
            faults.append(f"chain {index}: {wrong} of {compared} bits wrong")
        if measured and measured[0] != shift:
            faults.append(f"chain {index}: {measured[0]} cycles long in simulation, {shift} by the DEF")

    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"scan shift {arguments.level}: {'FAIL' if faults else 'PASS'} ({len(chains)} of {arguments.chains} chains traced, {len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
