#!/usr/bin/env python3
# ============================================================================
# spare_clock_leaves.py : clock and reset taps for the spare-cell hand-off
# ============================================================================

import argparse
import math
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

FANOUT_LIMIT = 8
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK")

COMPONENT = re.compile(r"- (\S+) (\S+)((?: \+ [^+;]+)*) ;")
PLACEMENT = re.compile(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) F?[NSEW]")
PROPERTY = re.compile(r"(?:SOURCE \w+|UNPLACED|WEIGHT \d+|" + PLACEMENT.pattern + r") ?")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
NET_HEAD = re.compile(r"- (\S+)((?: \( \S+ \S+ \))*)( \+ USE \w+)?( ;)?")
NET_MORE = re.compile(r"((?:\( \S+ \S+ \) ?)+)(\+ USE \w+)?( ?;)?")
POINT = r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"
ROUTE = re.compile(r"(?:\+ ROUTED|NEW) \w+ " + POINT
                   + r"(?: (?:" + POINT + r"|RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)|[A-Za-z]\w*))* *(;)?")

# Clock trees of interest, by the tree name in the net names
TREES = {"clk": "clk_regs", "ring_clk": "ring_clk_regs"}

# A leaf drives clknet_leaf_N_TREE or clknet_L_N__leaf_TREE, with TREE matched whole
LEAF_NET = re.compile(r"clknet_(?:leaf_\d+|\d+_\d+__leaf)_(\S+)")

RESET_SYNC = "u_core_reset_sync.stage2"


def fail(path, message):
    sys.exit(f"spare_clock_leaves: {path}: {message}")


def read_def(path):
    units = None
    sections = {}
    components = {}
    nets = {}
    section = None
    net = None
    routing = False

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            words = text.split()
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words and words[0] in ("COMPONENTS", "NETS"):
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        fail(path, f"line {number} does not parse: {text}")
                    section = words[0]
                    sections[section] = int(words[1])
                continue

            if text == f"END {section}":
                if net is not None:
                    fail(path, f"line {number}: net {net} is not closed")
                section = None
                continue

            # Component lines
            if section == "COMPONENTS":
                match = COMPONENT.fullmatch(text)
                if not match or not re.fullmatch(r"(?:\+ " + PROPERTY.pattern + r")*", match.group(3).strip()):
                    fail(path, f"line {number} does not parse: {text}")
                place = PLACEMENT.search(match.group(3))
                components[match.group(1)] = (match.group(2), place and (int(place.group(1)), int(place.group(2))))
                continue

            # Net lines
            if net is None:
                match = NET_HEAD.fullmatch(text)
                if not match:
                    fail(path, f"line {number} does not parse: {text}")
                net = match.group(1)
                nets[net] = CONNECTION.findall(match.group(2))
                routing = False
                closed = match.group(4)
            elif not routing and (match := NET_MORE.fullmatch(text)):
                nets[net] += CONNECTION.findall(match.group(1))
                closed = match.group(3)
            elif match := ROUTE.fullmatch(text):
                routing = True
                closed = match.group(1)
            else:
                fail(path, f"line {number} does not parse: {text}")
            if closed:
                net = None

    if units is None:
        fail(path, "no UNITS DISTANCE MICRONS line")
    for name, table in (("COMPONENTS", components), ("NETS", nets)):
        if name not in sections:
            fail(path, f"no {name} section")
        if section == name:
            fail(path, f"{name} section has no END")
        if len(table) != sections[name]:
            fail(path, f"{name} section declares {sections[name]} entries and holds {len(table)}")
    return units, components, nets


def driver(path, net, connections, components):
    drivers = [name for name, pin in connections if name in components and pin in OUTPUT_PINS]
    if len(drivers) != 1:
        fail(path, f"net {net} has {len(drivers)} drivers")
    return drivers[0]


def sinks(connections, source):
    return sum(1 for name, pin in connections if name != "PIN" and name != source)


def distances(groups, taps, units):
    result = {}
    for group, (x, y) in groups.items():
        result[group] = min(abs(x - tx) + abs(y - ty) for tx, ty in taps) / units
    return result


def summary(path):
    units, components, nets = read_def(path)

    # Spare groups
    flops = defaultdict(list)
    for name, (master, origin) in components.items():
        match = re.fullmatch(r"(spare_c\d+_r\d+)_dfrbp_\d+", name)
        if match:
            if origin is None:
                fail(path, f"spare flop {name} is not placed")
            flops[match.group(1)].append(origin)
    if not flops:
        fail(path, "no spare group found")
    for group, origins in flops.items():
        if len(origins) != 4:
            fail(path, f"group {group} holds {len(origins)} dfrbp flops instead of 4")
    groups = {group: (sum(x for x, _ in origins) / 4, sum(y for _, y in origins) / 4)
              for group, origins in flops.items()}

    # Clock leaves
    leaves = {clock: {} for clock in TREES}
    for net, connections in nets.items():
        match = LEAF_NET.fullmatch(net)
        if not match:
            continue
        for clock, tree in TREES.items():
            if match.group(1) == tree:
                source = driver(path, net, connections, components)
                leaves[clock][source] = sinks(connections, source)
    for clock in TREES:
        if not leaves[clock]:
            fail(path, f"no leaf buffer of {clock} found")

    # Core reset tree
    output_net = {}
    input_nets = defaultdict(list)
    for net, connections in nets.items():
        for name, pin in connections:
            if name in components:
                if pin in OUTPUT_PINS:
                    output_net[name] = net
                else:
                    input_nets[net].append((name, pin))
    roots = [name for name in components if name.startswith(RESET_SYNC)]
    if len(roots) != 1 or roots[0] not in output_net:
        fail(path, f"{len(roots)} components named {RESET_SYNC}, one driving a net expected")
    resets = {}
    pending = [output_net[roots[0]]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in input_nets[net]:
            master = components[name][0]
            buffer = master.startswith("sg13g2_buf") and pin == "A"
            # The test-mode bypass mux takes the synchronized reset on A0.
            bypass = master.startswith("sg13g2_mux2") and pin == "A0"
            if (buffer or bypass) and name in output_net:
                pending.append(output_net[name])
                if buffer:
                    resets[name] = sinks(nets[output_net[name]], name)
    pins = sum(1 for net in seen for name, pin in input_nets[net] if pin == "RESET_B")
    if not resets or pins == 0:
        fail(path, f"core reset tree from {RESET_SYNC} reaches {len(resets)} buffers and {pins} RESET_B pins")

    # Distances
    result = {"groups": len(groups), "leaves": leaves, "distance": {}, "resets": resets, "reset pins": pins}
    taps = {"clk": [components[name][1] for name, count in leaves["clk"].items() if count < FANOUT_LIMIT],
            "reset": [components[name][1] for name, count in resets.items() if count < FANOUT_LIMIT]}
    for kind, origins in taps.items():
        if not origins:
            fail(path, f"no {kind} driver with a free load")
        result["distance"][kind] = distances(groups, origins, units)
    return result


def spread(values):
    ordered = sorted(values.values())
    worst = max(values, key=values.get)
    rank = math.ceil(0.9 * len(ordered)) - 1
    return [f"{ordered[0]:.1f}", f"{statistics.median(ordered):.1f}", f"{ordered[rank]:.1f}",
            f"{ordered[-1]:.1f}", f"``{worst}``"]


def table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description="nearest clock leaf and reset buffer with a free load to each spare group")
    parser.add_argument("def_files", nargs="+", metavar="DEF")
    options = parser.parse_args()

    labels = [Path(path).parent.name or path for path in options.def_files]
    if len(set(labels)) != len(labels):
        labels = options.def_files
    results = [summary(path) for path in options.def_files]
    header = ["Figure"] + labels

    print("Spare-cell clock and reset taps")
    print("===============================")
    print()
    print(f"A tap has a free load when it drives fewer than {FANOUT_LIMIT} sinks. Sinks are the")
    print("component pins on its output net other than its own, the tree's dummy loads")
    print("included.")
    print()

    # Taps
    rows = [["Spare groups"] + [str(result["groups"]) for result in results]]
    for clock, tree in TREES.items():
        rows.append([f"``{clock}`` leaf buffers (``{tree}``)"] + [str(len(result["leaves"][clock])) for result in results])
        rows.append([f"``{clock}`` leaves with a free load"]
                    + [str(sum(1 for count in result["leaves"][clock].values() if count < FANOUT_LIMIT)) for result in results])
    rows.append(["Core reset buffers"] + [str(len(result["resets"])) for result in results])
    rows.append(["Core reset buffers with a free load"]
                + [str(sum(1 for count in result["resets"].values() if count < FANOUT_LIMIT)) for result in results])
    rows.append(["``RESET_B`` pins on the core reset tree"] + [str(result["reset pins"]) for result in results])
    print("The taps of each layout are counted below.")
    print()
    print(table(header, rows))
    print()

    # Distances
    names = ["minimum (um)", "median (um)", "90th percentile (um)", "maximum (um)", "worst group"]
    for kind, title in (("clk", "``clk`` leaf"), ("reset", "core reset buffer")):
        columns = [spread(result["distance"][kind]) for result in results]
        rows = [[name] + [column[i] for column in columns] for i, name in enumerate(names)]
        print("The Manhattan distance from each group's mean flop origin to the origin of the")
        print(f"nearest {title} with a free load is summarized below.")
        print()
        print(table(header, rows))
        print()
        if kind == "reset":
            print(f"The core reset tree starts at ``{RESET_SYNC}`` and runs through the")
            print("test-mode bypass mux and the buffers below it.")


if __name__ == "__main__":
    main()
