#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
import tomllib
from collections import defaultdict

LEVELS = {
    "dfe_lane": {
        "utilization": (58.0, 2.0),
        "edges": {"south": ["adc_*"], "north": ["*"]},
        "centred": {"adc_clk": "south", "clk_core": "north"},
        "chains": 2,
        "clocks": ["adc_clk", "clk_core"],
        "keepouts": [],
        "macro_orients": [],
        "plain": [],
    },
    "dfe_top": {
        "utilization": (53.0, 2.0),
        "edges": {"south": ["adc*"], "west": ["scan_*", "test_mode"], "north": ["*"]},
        "centred": {},
        "chains": 20,
        "clocks": [f"adc_clk{n}" for n in range(8)] + ["clk_core"],
        "keepouts": [(0.0, 0.0, 40.0, 40.0)],
        "macro_orients": ["N", "FN"],
        "plain": [],
    },
}

PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC)")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "location": (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None,
            "orient": placed.group(3) if placed else None,
        }
    pins = {}
    for item in statements(text, "PINS"):
        words = item.split()
        layer = re.search(r"\+ LAYER (\S+)", item)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item)
        net = re.search(r"\+ NET (\S+)", item)
        pins[words[1]] = {
            "layer": layer.group(1) if layer else None,
            "location": (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None,
            "net": net.group(1) if net else None,
        }
    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
    return units, die, rows, components, pins, nets


def unescape(name):
    return name.replace("\\", "")


def synchronizer_names(file_list):
    names = set()
    with open(file_list) as handle:
        sources = [re.sub(r"//.*", "", line).strip() for line in handle]
    for source in filter(None, sources):
        with open(source) as handle:
            text = handle.read()
        names.update(re.findall(r"\bdfe_(?:reset_)?sync\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*[\[(]", text))
    return names


def is_synchronizer(name, sync_names):
    parts = unescape(name).split(".")
    if not re.match(r"(stage_q|sync_q|retime_q)\[", parts[-1]):
        return False
    return any(re.sub(r"\[.*", "", part) in sync_names for part in parts[:-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--files", required=True)
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    target = LEVELS[arguments.level]
    faults = []

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
    masters = read_lef(lefs + arguments.lef)
    units, die, rows, components, pins, nets = read_def(arguments.def_file)

    # utilization: cells, taps and macros over the core
    core_x = [float(row[1]) / units for row in rows]
    core_y = [float(row[2]) / units for row in rows]
    # Rows may be cut around macros, so the core spans from the first row start to the last row end.
    core_right = max((float(row[1]) + int(row[3]) * float(row[5])) / units for row in rows)
    row_height = masters[components[next(iter(components))]["master"]]["size"][1] if components else 0.27
    core_area = (core_right - min(core_x)) * (max(core_y) + 0.27 - min(core_y))
    core_area -= sum((right - left) * (top - bottom) for left, bottom, right, top in target["keepouts"])
    area = 0.0
    for component in components.values():
        master = masters.get(component["master"])
        if master is None:
            faults.append(f"no LEF for {component['master']}")
            continue
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        area += master["size"][0] * master["size"][1]
    utilization = 100.0 * area / core_area
    goal, tolerance = target["utilization"]
    print(f"utilization {utilization:.1f}% (target {goal:.0f} +- {tolerance:.0f})")
    if abs(utilization - goal) > tolerance:
        faults.append(f"utilization {utilization:.1f}% is off {goal:.0f}% by more than {tolerance:.0f} points")

    # pin sides and clock pins
    xmin, ymin, xmax, ymax = die
    def edge_of(location):
        x, y = location
        distances = {"south": y - ymin, "north": ymax - y, "west": x - xmin, "east": xmax - x}
        return min(distances, key=distances.get)
    for name, pin in pins.items():
        if pin["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
            continue
        if pin["location"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        plain = unescape(name)
        wanted = next(edge for edge, patterns in target["edges"].items() if any(re.fullmatch(pattern.replace("*", ".*"), plain) for pattern in patterns))
        if edge_of(pin["location"]) != wanted:
            faults.append(f"pin {plain} is on the {edge_of(pin['location'])} edge, not the {wanted}")
    for name, edge in target["centred"].items():
        location = pins[name]["location"]
        if abs(location[0] - (xmin + xmax) / 2) > 1.0 or edge_of(location) != edge:
            faults.append(f"clock pin {name} is not at the middle of the {edge} edge")

    # routing layers, the settings against the locked limits
    settings = dict(re.findall(r"^set (\w+) (\S+)", open(arguments.settings).read(), re.M))
    limits = tomllib.load(open(f"signoff/{arguments.level}.limits.toml", "rb"))
    top_layer = limits["routing"]["top_layer"]
    layer_number = lambda layer: int(re.sub(r"\D", "", layer))
    for key in ("signal_layers", "clock_layers", "top_signal_layer"):
        if key not in settings:
            faults.append(f"setting {key} is missing")
        elif layer_number(settings[key].split("-")[-1]) > layer_number(top_layer):
            faults.append(f"setting {key} = {settings[key]} reaches above {top_layer}")
    for name, pin in pins.items():
        if pin["layer"] and pin["net"] not in ("VDD", "VSS") and layer_number(pin["layer"]) > layer_number(top_layer):
            faults.append(f"pin {unescape(name)} is on {pin['layer']}, above {top_layer}")
    print(f"routing layers: {settings.get('signal_layers')} (limit {top_layer})")

    # keep-outs and macros
    for component_name, component in components.items():
        master = masters.get(component["master"], {"size": (0, 0), "class": ""})
        if component["location"] is None:
            continue
        x, y = component["location"]
        width, height = master["size"]
        for left, bottom, right, top in target["keepouts"]:
            if x < right and x + width > left and y < top and y + height > bottom:
                faults.append(f"{unescape(component_name)} lies in the keep-out")
        if master["class"].startswith("BLOCK") and component["orient"] not in target["macro_orients"]:
            faults.append(f"macro {unescape(component_name)} has orientation {component['orient']}")

    # scan chains
    loads = defaultdict(list)
    drivers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            direction = masters.get(components.get(instance, {}).get("master"), {"pins": {}})["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    output_net = {}
    input_net = {}
    partition_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            direction = masters.get(components.get(instance, {}).get("master"), {"pins": {}})["pins"].get(pin)
            key = (instance, pin)
            if direction == "OUTPUT":
                output_net[instance] = net
                partition_net[key] = net
            else:
                input_net[key] = net
    port_nets = defaultdict(list)
    for name, pin in pins.items():
        if pin["net"]:
            port_nets[pin["net"]].append(unescape(name))

    def clock_ports(instance):
        found, seen, queue = set(), set(), [input_net.get((instance, "CLK"))]
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            found.update(port_nets.get(net, []))
            driver = drivers.get(net)
            if driver is None:
                continue
            master = components[driver[0]]["master"]
            if SEQUENTIAL.match(master):
                continue
            for pin, direction in masters[master]["pins"].items():
                if direction == "INPUT" and (not master.startswith("ICG") or pin == "CLK"):
                    queue.append(input_net.get((driver[0], pin)))
        return found

    def next_hops(net):
        hops, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            hops += [("PORT", name) for name in port_nets.get(current, []) if name.startswith("scan_out")]
            for instance, pin in loads[current]:
                master = components[instance]["master"]
                if pin == "SI" and master.startswith("SDF"):
                    hops.append((instance, "flop"))
                elif pin == "D" and re.match(r"(DLL|DHL)", master):
                    hops.append((instance, "lockup"))
                elif PASS_THROUGH.match(master) and instance in output_net:
                    queue.append(output_net[instance])
                elif masters.get(master, {"class": ""})["class"].startswith("BLOCK") and pin.startswith("scan_in["):
                    hops.append((instance, pin.replace("scan_in", "scan_out")))
        return hops

    sync_names = synchronizer_names(arguments.files)
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    on_chain = set()
    chains = 0
    for index in range(target["chains"]):
        port = f"scan_in[{index}]"
        if port not in {unescape(name) for name in pins}:
            faults.append(f"no port {port}")
            continue
        net = next(pin["net"] for name, pin in pins.items() if unescape(name) == port)
        elements, domains, ended = [], [], None
        while True:
            hops = next_hops(net)
            if len(hops) != 1:
                faults.append(f"chain {index} forks or breaks after {len(elements)} elements ({hops[:3]})")
                break
            instance, kind = hops[0]
            if instance == "PORT":
                ended = kind
                break
            elements.append((instance, kind))
            if kind == "flop":
                on_chain.add(instance)
                domains.append((instance, tuple(sorted(set(clock_ports(instance)) & set(target["clocks"])))))
                net = output_net.get(instance)
            elif kind.startswith("scan_out["):
                # A partition's own check covers its chain, and its ends sit behind its own lockups.
                domains.append((instance, "lockup"))
                net = partition_net.get((instance, kind))
            else:
                domains.append((instance, "lockup"))
                net = output_net.get(instance)
            if len(elements) > len(components):
                faults.append(f"chain {index} loops")
                break
        if ended != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {ended}, not scan_out[{index}]")
        flops = [instance for instance, kind in elements if kind == "flop"]
        partitions = [instance for instance, kind in elements if kind.startswith("scan_out[")]
        if flops and is_synchronizer(flops[-1], sync_names):
            faults.append(f"chain {index} ends on the synchronizer stage {unescape(flops[-1])}")
        crossings = 0
        for (first, first_domain), (second, second_domain) in zip(domains, domains[1:]):
            if "lockup" in (first_domain, second_domain):
                continue
            if first_domain != second_domain:
                faults.append(f"chain {index} crosses from {first_domain} to {second_domain} at {unescape(second)} without a lockup latch")
        lockups = sum(1 for _, kind in elements if kind == "lockup")
        through = f", through {', '.join(unescape(name) for name in partitions)}" if partitions else ""
        print(f"chain {index}: {len(flops)} flops, {lockups} lockup latches{through}, ends at {ended}")
        chains += 1
    for name in scan_flops - on_chain:
        faults.append(f"scan flop {unescape(name)} is on no chain")
    for name in on_chain:
        if is_synchronizer(name, sync_names):
            faults.append(f"synchronizer stage {unescape(name)} is scanned")
    for name in scan_flops:
        if any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), unescape(name)) for pattern in target["plain"]):
            faults.append(f"{unescape(name)} must stay a plain flop")
    if chains != target["chains"]:
        faults.append(f"{chains} chains traced, {target['chains']} expected")

    for fault in faults[:50]:
        print(f"FAIL: {fault}")
    if len(faults) > 50:
        print(f"... and {len(faults) - 50} more")
    print(f"floorplan check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
