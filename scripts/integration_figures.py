#!/usr/bin/env python3
# ============================================================================
# integration_figures.py : figures of the integration notes from a build
# ============================================================================

import argparse
import contextlib
import csv
import io
import json
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
SIDE_ORDER = ("west", "south", "east", "north")
ALONG = {"west": "y", "east": "y", "south": "x", "north": "x"}

# Timing model groups, in the order of the notes. A group lists bus names and
# single bits, and every pin with an arc must fall in exactly one group.
INPUT_GROUPS = [
    ("West inputs", ["smp_valid", "smp_data", "smp_carrier", "smp_start"], ("setup", "hold")),
    ("``llr_ready``", ["llr_ready"], ("setup", "hold")),
    ("``ts_strobe``", ["ts_strobe"], ("setup", "hold")),
    ("Ring inputs", ["ring_in", "ring_in_valid"], ("setup", "hold")),
    ("``scan_in[6:0]``", [f"scan_in[{bit}]" for bit in range(7)], ("setup", "hold")),
    ("``scan_in[7]``", ["scan_in[7]"], ("setup", "hold")),
    ("``rst_n``", ["rst_n"], ("setup",)),
    ("``ring_rst_n``", ["ring_rst_n"], ("setup",)),
]
OUTPUT_GROUPS = [
    ("``smp_ready``", ["smp_ready"]),
    ("East outputs", ["llr_valid", "llr_data", "llr_carrier", "llr_last"]),
    ("Ring outputs", ["ring_out", "ring_out_valid"]),
    ("``scan_out[6:0]``", [f"scan_out[{bit}]" for bit in range(7)]),
    ("``scan_out[7]``", ["scan_out[7]"]),
]

# Rows of the clock reports, as the views stage names them
ARRIVAL_ROWS = [
    ("All registers", "registers", "clk"),
    ("Port registers", "port registers", "clk"),
    ("SRAM clock pins", "SRAM clock pins", "clk"),
    ("All registers", "registers", "ring_clk"),
    ("Port registers", "port registers", "ring_clk"),
]


class Missing(Exception):
    pass


def fail(path, message):
    raise Missing(f"{path}: {message}")


def read_text(path):
    if not path.is_file():
        fail(path, "file not found")
    text = path.read_text()
    if not text.strip():
        fail(path, "file is empty")
    return text


def number(path, text, what):
    try:
        return float(text)
    except ValueError:
        fail(path, f"{what} '{text}' is not a number")


def um(value):
    return f"{value:,.2f}"


def bus_name(pin):
    return pin.split("[")[0]


def bit_of(pin):
    match = re.fullmatch(r"\w+\[(\d+)\]", pin)
    return int(match.group(1)) if match else None


def table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def block(title, source, body):
    print(f".. {title} ({source})")
    print()
    print(body)
    print()


# -------------------------------------------------------------------- LEF --


def read_lef(path):
    lef = {"size": None, "pins": {}, "obstructions": []}
    pin = None
    layer = None
    in_obstruction = False
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                fail(path, f"line {line_number} does not parse as SIZE")
            lef["size"] = (number(path, words[1], "SIZE"), number(path, words[3], "SIZE"))
        elif words[0] == "PIN":
            pin = words[1]
            lef["pins"][pin] = {"use": "SIGNAL", "shapes": []}
        elif words[0] == "USE" and pin:
            lef["pins"][pin]["use"] = words[1]
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if len(words) != 5:
                fail(path, f"line {line_number} does not parse as RECT")
            box = tuple(number(path, word, "RECT corner") for word in words[1:])
            if in_obstruction:
                lef["obstructions"].append((layer, box))
            elif pin:
                lef["pins"][pin]["shapes"].append((layer, box))
            else:
                fail(path, f"line {line_number} holds a RECT outside a pin or OBS")
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
    if lef["size"] is None:
        fail(path, "no SIZE line")
    if not lef["obstructions"]:
        fail(path, "no OBS section")
    return lef


# -------------------------------------------------------------- pin table --


def read_pins(path, lef, lef_path):
    lines = [line for line in read_text(path).splitlines() if not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != ["pin", "layer", "side", "x_um", "y_um"]:
        fail(path, "the header is not pin,layer,side,x_um,y_um")
    pins = {}
    for index, row in enumerate(rows[1:], 2):
        if len(row) != 5:
            fail(path, f"row {index} has {len(row)} fields, 5 expected")
        name, layer, side, x, y = row
        if side not in SIDE_ORDER:
            fail(path, f"pin {name} has side '{side}'")
        if name in pins:
            fail(path, f"pin {name} appears twice")
        pins[name] = {"layer": layer, "side": side, "x": number(path, x, "x"), "y": number(path, y, "y")}

    # Every signal pin of the abstract has one row, at the centre of its shape.
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    absent = sorted(set(signal) - set(pins))
    if absent:
        fail(path, f"no row for signal pin {absent[0]} of {lef_path} ({len(absent)} missing)")
    extra = sorted(set(pins) - set(signal))
    if extra:
        fail(path, f"row {extra[0]} names no signal pin of {lef_path} ({len(extra)} such rows)")
    for name, pin in pins.items():
        shapes = signal[name]["shapes"]
        if len(shapes) != 1:
            fail(lef_path, f"pin {name} has {len(shapes)} shapes, one expected")
        layer, (x1, y1, x2, y2) = shapes[0]
        if layer != pin["layer"] or abs((x1 + x2) / 2 - pin["x"]) > 0.001 or abs((y1 + y2) / 2 - pin["y"]) > 0.001:
            fail(path, f"pin {name} differs from its shape in {lef_path}")
        across, along = (x2 - x1, y2 - y1) if ALONG[pin["side"]] == "y" else (y2 - y1, x2 - x1)
        pin["shape"] = (round(across, 3), round(along, 3))
    return pins


def pitch_text(values):
    steps = sorted({round(second - first, 3) for first, second in zip(values, values[1:])})
    if not steps:
        return ""
    if len(steps) == 1:
        return f"{steps[0]:.1f}"
    return f"{steps[0]:.1f} to {steps[-1]:.1f}"


def pitch_clause(values):
    return f" at a pitch of {pitch_text(values)} um" if len(values) > 1 else ""


def buses(pins, path):
    found = {}
    for name, pin in pins.items():
        found.setdefault(bus_name(name), []).append((bit_of(name), name, pin))
    result = []
    for base, members in found.items():
        bits = [bit for bit, _, _ in members]
        if None in bits and len(members) > 1:
            fail(path, f"{base} is both a bus and a single pin")
        if None not in bits and sorted(bits) != list(range(len(bits))):
            missing = sorted(set(range(max(bits) + 1)) - set(bits))
            fail(path, f"bus {base} lacks bit {missing[0]}")
        members.sort(key=lambda member: member[0] or 0)
        sides = {pin["side"] for _, _, pin in members}
        layers = {pin["layer"] for _, _, pin in members}
        if len(sides) != 1 or len(layers) != 1:
            fail(path, f"bus {base} spans {len(sides)} sides and {len(layers)} layers")
        side = sides.pop()
        along = [pin[ALONG[side]] for _, _, pin in members]
        result.append({"name": base, "width": len(members), "side": side, "layer": layers.pop(),
                       "along": along, "single": None in bits})
    result.sort(key=lambda bus: (SIDE_ORDER.index(bus["side"]), bus["along"][0]))
    return result


def print_pins(pins, path):
    rows = []
    for bus in buses(pins, path):
        label = f"``{bus['name']}``" if bus["single"] else f"``{bus['name']}[{bus['width'] - 1}:0]``"
        axis = ALONG[bus["side"]]
        if bus["width"] == 1:
            centres = f"{axis} = {um(bus['along'][0])}"
        else:
            centres = f"{axis} = {um(bus['along'][0])} to {um(bus['along'][-1])}"
        rows.append([label, bus["side"], bus["layer"], str(bus["width"]), pitch_text(bus["along"]), centres])
    block("Signal pins by bus", path,
          table(["Ports", "Side", "Layer", "Pins", "Pitch (um)", "Centres (um)"], rows))

    lines = []
    for side in SIDE_ORDER:
        members = [pin for pin in pins.values() if pin["side"] == side]
        if not members:
            lines.append(f"{side.capitalize()} edge: no pins.")
            continue
        axis = ALONG[side]
        across = "x" if axis == "y" else "y"
        along = sorted(pin[axis] for pin in members)
        fixed = sorted({pin[across] for pin in members})
        layers = ", ".join(sorted({pin["layer"] for pin in members}))
        lines.append(f"{side.capitalize()} edge: {len(members)} pins on {layers} at {across} = "
                     f"{' and '.join(um(value) for value in fixed)} um, {axis} = {um(along[0])} to "
                     f"{um(along[-1])} um{pitch_clause(along)}.")
    sides = [(pin["y"], name) for name, pin in pins.items() if pin["side"] in ("west", "east")]
    if not sides:
        fail(path, "no pins on the west or east edge")
    highest = max(sides)
    lines.append(f"Highest pin centre: y = {um(highest[0])} um ({highest[1]}).")
    shapes = sorted({pin["shape"] for pin in pins.values()})
    lines.append("Pin shapes: " + ", ".join(f"{depth:.2f} um deep and {width:.2f} um wide" for depth, width in shapes)
                 + " (from the LEF).")
    block("Pin rows by edge", path, "\n".join(lines))


# ---------------------------------------------------------------- Liberty --

GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
COMPLEX = re.compile(r'(\w+)\s*\(((?:[^()";{}]|"[^"]*")*)\)\s*;')
SIMPLE = re.compile(r'(\w+)\s*:\s*([^;\n]*?)\s*(?:;|\n|$)')


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "", "name": "", "simple": {}, "complex": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        if text[position] == "}":
            if len(stack) == 1:
                fail(path, f"unbalanced '}}' at line {text.count(chr(10), 0, position) + 1}")
            stack.pop()
            position += 1
            continue
        match = GROUP.match(text, position)
        if match:
            group = {"kind": match.group(1), "name": match.group(2), "simple": {}, "complex": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            position = match.end()
            continue
        match = COMPLEX.match(text, position)
        if match:
            values = [quoted or bare for quoted, bare in re.findall(r'"([^"]*)"|([^,\s"]+)', match.group(2))]
            stack[-1]["complex"][match.group(1)] = values
            position = match.end()
            continue
        match = SIMPLE.match(text, position)
        if match:
            stack[-1]["simple"][match.group(1)] = match.group(2).strip('"')
            position = match.end()
            continue
        fail(path, f"line {text.count(chr(10), 0, position) + 1} does not parse")
    if len(stack) != 1:
        fail(path, "the file ends inside a group")
    return root


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def floats(path, values, what):
    result = []
    for value in values:
        for word in value.split(","):
            if word.strip():
                result.append(number(path, word.strip(), what))
    return result


def read_model(path, design):
    libraries = children(parse_liberty(path), "library")
    if len(libraries) != 1:
        fail(path, f"{len(libraries)} library groups, one expected")
    library = libraries[0]
    cells = [cell for cell in children(library, "cell") if cell["name"] == design]
    if len(cells) != 1:
        fail(path, f"no cell {design}")
    templates = {template["name"]: template for template in children(library, "lu_table_template")}

    pins = {}
    for pin in children(cells[0], "pin") + [bit for bus in children(cells[0], "bus") for bit in children(bus, "pin")]:
        arcs = []
        for timing in children(pin, "timing"):
            tables = {}
            for lookup in timing["groups"]:
                index = lookup["complex"].get("index_1")
                if index is None and lookup["name"] in templates:
                    index = templates[lookup["name"]]["complex"].get("index_1")
                if "values" not in lookup["complex"]:
                    fail(path, f"pin {pin['name']}: {lookup['kind']} has no values")
                tables[lookup["kind"]] = {"scalar": lookup["name"] == "scalar",
                                          "index": floats(path, index, "index") if index else None,
                                          "values": floats(path, lookup["complex"]["values"], "value")}
            if "timing_type" not in timing["simple"]:
                fail(path, f"pin {pin['name']}: a timing group has no timing_type")
            arcs.append({"type": timing["simple"]["timing_type"],
                         "related": timing["simple"].get("related_pin"), "tables": tables})
        if "capacitance" not in pin["simple"]:
            fail(path, f"pin {pin['name']} has no capacitance")
        pins[pin["name"]] = {"direction": pin["simple"].get("direction"),
                             "clock": pin["simple"].get("clock") == "true",
                             "capacitance": number(path, pin["simple"]["capacitance"], "capacitance"),
                             "arcs": arcs}
    for attribute in ("nom_voltage", "nom_temperature"):
        if attribute not in library["simple"]:
            fail(path, f"no {attribute}")
    return {"pins": pins, "voltage": number(path, library["simple"]["nom_voltage"], "nom_voltage"),
            "temperature": number(path, library["simple"]["nom_temperature"], "nom_temperature")}


def at_load(path, pin, name, lookup, load):
    index = lookup["index"]
    values = lookup["values"]
    if not index or len(index) != len(values):
        fail(path, f"pin {pin}: {name} is not a one-dimensional table")
    if not index[0] <= load <= index[-1]:
        fail(path, f"pin {pin}: {name} does not cover {load} pF")
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if x0 <= load <= x1:
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    fail(path, f"pin {pin}: {name} index is not increasing")


def members(pins, names):
    return sorted(pin for pin in pins if pin in names or bus_name(pin) in names)


def arc_figures(path, model, load, supplies):
    pins = {name: pin for name, pin in model["pins"].items() if name not in supplies}
    grouped = set()
    figures = {}
    for label, names, kinds in INPUT_GROUPS:
        found = members(pins, names)
        if not found:
            fail(path, f"no pins for {label}")
        worst = {}
        for pin in found:
            for kind in ("setup", "hold"):
                arcs = [arc for arc in pins[pin]["arcs"] if arc["type"] == f"{kind}_rising"]
                if kind not in kinds:
                    if arcs:
                        fail(path, f"pin {pin} has a {kind} arc, none expected")
                    continue
                if not arcs:
                    fail(path, f"pin {pin} has no {kind} arc")
                for arc in arcs:
                    for name in ("rise_constraint", "fall_constraint"):
                        lookup = arc["tables"].get(name)
                        if lookup is None:
                            continue
                        if not lookup["scalar"] or len(lookup["values"]) != 1:
                            fail(path, f"pin {pin}: {kind} {name} is not scalar")
                        worst[kind] = max(worst.get(kind, lookup["values"][0]), lookup["values"][0])
                if kind not in worst:
                    fail(path, f"pin {pin}: the {kind} arc has no constraint table")
        grouped.update(found)
        text = " / ".join(f"{worst[kind]:.3f}" for kind in kinds)
        figures[f"{label}, {' / '.join(kinds)}"] = text

    for label, names in OUTPUT_GROUPS:
        found = members(pins, names)
        if not found:
            fail(path, f"no pins for {label}")
        delays = []
        for pin in found:
            arcs = [arc for arc in pins[pin]["arcs"] if arc["type"] == "rising_edge"]
            if not arcs:
                fail(path, f"pin {pin} has no clock-to-output arc")
            for arc in arcs:
                for name in ("cell_rise", "cell_fall"):
                    if name not in arc["tables"]:
                        fail(path, f"pin {pin}: the clock-to-output arc has no {name}")
                    delays.append(at_load(path, pin, name, arc["tables"][name], load))
        grouped.update(found)
        figures[f"{label}, clock to output"] = f"{min(delays):.3f} to {max(delays):.3f}"

    clocks = sorted(pin for pin, data in pins.items() if data["clock"])
    without = sorted(pin for pin, data in pins.items() if not data["arcs"] and pin not in clocks)
    ungrouped = sorted(set(pins) - grouped - set(clocks) - set(without))
    if ungrouped:
        fail(path, f"pin {ungrouped[0]} has arcs and belongs to no group")
    return figures, clocks, without


def tree_paths(path, model, clock):
    arcs = model["pins"][clock]["arcs"]
    found = {}
    for kind in ("min", "max"):
        values = [value for arc in arcs if arc["type"] == f"{kind}_clock_tree_path"
                  for name in ("cell_rise", "cell_fall") if name in arc["tables"]
                  for value in arc["tables"][name]["values"]]
        if not values:
            fail(path, f"clock {clock} has no {kind}_clock_tree_path arc")
        found[kind] = min(values) if kind == "min" else max(values)
    return found


def read_load(path):
    match = re.search(r"^set_load\s+([\d.]+)\s+\[all_outputs\]", read_text(path), re.M)
    if not match:
        fail(path, "no set_load on all outputs")
    return float(match.group(1))


def print_models(views, design, supplies):
    load_path = views / "func.sdc"
    load = read_load(load_path)
    models = {}
    arcs = {}
    for corner in CORNERS:
        path = views / f"{design}_{corner}.lib"
        models[corner] = read_model(path, design)
        arcs[corner], clocks, without = arc_figures(path, models[corner], load, supplies)
        if corner == CORNERS[0]:
            first_clocks, first_without = clocks, without
        elif (clocks, without) != (first_clocks, first_without):
            fail(path, "its clock pins or pins without arcs differ from the slow model")
    if not first_clocks:
        fail(views / f"{design}_slow.lib", "no clock pins")

    source = views / f"{design}_CORNER.lib"
    block("Model corners", source, table(
        ["Corner", "Supply", "Temp."],
        [[corner, f"{models[corner]['voltage']:.2f} V", f"{models[corner]['temperature']:g} C"] for corner in CORNERS]))

    rows = [[f"``{clock}``"] + [f"{models[corner]['pins'][clock]['capacitance'] * 1000:.1f} fF" for corner in CORNERS]
            for clock in first_clocks]
    block("Clock pin input capacitance", source, table(["Pin"] + list(CORNERS), rows))

    rows = []
    for clock in first_clocks:
        spans = [tree_paths(views / f"{design}_{corner}.lib", models[corner], clock) for corner in CORNERS]
        rows.append([f"``{clock}``"] + [f"{span['min']:.3f} to {span['max']:.3f}" for span in spans])
    block("Clock tree paths in the models, ns", source, table(["Pin"] + list(CORNERS), rows))

    rows = [[label] + [arcs[corner][label] for corner in CORNERS] for label in arcs[CORNERS[0]]]
    block(f"Arcs in ns, clock to output at {load * 1000:g} fF", source,
          table(["Group and arc"] + list(CORNERS), rows))
    print(f"Output load from the set_load of {load_path}.")
    print(f"Signal pins without arcs: {', '.join(f'``{pin}``' for pin in first_without) or 'none'}.")
    print()


# ---------------------------------------------------------- clock reports --

ARRIVAL = re.compile(r"^(registers|port registers|SRAM clock pins)\s+(\S+)\s+(\S+)\s+(\d+)"
                     r"\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s*$")
LEAD = re.compile(r"^\s+(\S+)\s+(\S+)\s+(-?\d+\.\d+)\s*$")


def read_arrivals(path, corner):
    lines = read_text(path).splitlines()
    if not any(line.split() == ["group", "clock", "corner", "pins", "earliest", "mean", "latest", "spread"]
               for line in lines):
        fail(path, "no column header line")
    rows = {}
    leads = {}
    in_leads = False
    for line in lines:
        if line.startswith("SRAM clock pins against the registers' mean:"):
            in_leads = True
            continue
        match = LEAD.match(line) if in_leads else ARRIVAL.match(line)
        if in_leads and match:
            if match.group(2) != corner:
                fail(path, f"lead line for corner {match.group(2)}")
            leads[match.group(1)] = float(match.group(3))
        elif match:
            group, clock, found_corner = match.group(1, 2, 3)
            if found_corner != corner:
                fail(path, f"row for corner {found_corner}")
            rows[(group, clock)] = {"pins": int(match.group(4)), "earliest": float(match.group(5)),
                                    "mean": float(match.group(6)), "latest": float(match.group(7))}
    for _, group, clock in ARRIVAL_ROWS:
        if (group, clock) not in rows:
            fail(path, f"no row for {group} on {clock}")
    if not in_leads:
        fail(path, "no section of SRAM clock pins against the registers' mean")
    if "clk" not in leads:
        fail(path, "no SRAM lead line for clk")
    expected = rows[("SRAM clock pins", "clk")]["mean"] - rows[("registers", "clk")]["mean"]
    if abs(expected - leads["clk"]) > 0.0015:
        fail(path, f"SRAM lead {leads['clk']:.3f} differs from the means' difference {expected:.3f}")
    return rows, leads


def print_arrivals(reports):
    found = {}
    for corner in CORNERS:
        found[corner] = read_arrivals(reports / f"views_clocks_{corner}.txt", corner)
    source = reports / "views_clocks_CORNER.txt"

    rows = []
    for label, group, clock in ARRIVAL_ROWS:
        counts = {found[corner][0][(group, clock)]["pins"] for corner in CORNERS}
        if len(counts) != 1:
            fail(source, f"{group} on {clock} count different pins at different corners")
        cells = []
        for corner in CORNERS:
            row = found[corner][0][(group, clock)]
            cells.append(f"{row['earliest']:.3f} / {row['mean']:.3f} / {row['latest']:.3f}")
        rows.append([label, f"``{clock}``", f"{counts.pop():,}"] + cells)
    block("Insertion delay in ns, rising edge, midway between early and late", source,
          table(["Sinks", "Clock", "Pins"] + [f"{corner} (min/mean/max)" for corner in CORNERS], rows))

    parts = [f"{-found[corner][1]['clk']:.3f} ns at {corner}" for corner in CORNERS]
    means = [f"{found[corner][0][('registers', 'clk')]['mean']:.3f} ns at {corner}" for corner in CORNERS]
    print(f"SRAM clock pins ahead of the registers' mean: {', '.join(parts)}.")
    print(f"Registers' mean arrival on clk: {', '.join(means)}.")
    print()


# ----------------------------------------------------------------- chains --


def read_shift_period(path):
    match = re.search(r"^create_clock\s+-name\s+clk\s+-period\s+([\d.]+)", read_text(path), re.M)
    if not match:
        fail(path, "no create_clock for clk")
    return float(match.group(1))


def print_chains(path, pins, pin_path, shift_sdc):
    scan_inputs = [name for name in pins if bus_name(name) == "scan_in"]
    if not scan_inputs:
        fail(pin_path, "no scan_in pins")
    chains = []
    seen = set()
    for index, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if len(words) < 2:
            fail(path, f"line {index} holds no clock and flops")
        if seen.intersection(words[1:]):
            fail(path, f"line {index} repeats a flop of an earlier chain")
        seen.update(words[1:])
        chains.append((words[0], len(words) - 1))
    if len(chains) != len(scan_inputs):
        fail(path, f"{len(chains)} chains for {len(scan_inputs)} scan_in pins")

    rows = []
    start = 0
    for index in range(1, len(chains) + 1):
        if index == len(chains) or chains[index][0] != chains[start][0]:
            lengths = sorted({length for _, length in chains[start:index]})
            span = f"{start}" if index - start == 1 else f"{start} to {index - 1}"
            if len(lengths) == 1:
                flops = f"{lengths[0]:,}"
            elif len(lengths) == 2:
                flops = f"{lengths[0]:,} or {lengths[1]:,}"
            else:
                flops = f"{lengths[0]:,} to {lengths[-1]:,}"
            rows.append([span, f"``{chains[start][0]}``", flops])
            start = index
    block("Scan chains", path, table(["Chains", "Clock", "Flops in each chain"], rows))

    period = read_shift_period(shift_sdc)
    longest = max(length for _, length in chains)
    total = sum(length for _, length in chains)
    print(f"{total:,} flops on {len(chains)} chains. Longest chain {longest:,} flops, "
          f"{longest * period / 1000:.2f} us at the shift period of {period:g} ns ({shift_sdc}).")
    print()


# ----------------------------------------------------------------- supply --


def print_supply(path, lef):
    width, height = lef["size"]
    lines = [f"Die {um(width)} x {um(height)} um."]
    for use in ("POWER", "GROUND"):
        nets = [name for name, pin in lef["pins"].items() if pin["use"] == use]
        if len(nets) != 1:
            fail(path, f"{len(nets)} pins with USE {use}, one expected")
        name = nets[0]
        shapes = lef["pins"][name]["shapes"]
        if not shapes:
            fail(path, f"supply pin {name} has no shapes")
        layers = sorted({layer for layer, _ in shapes})
        tallest = max(box[3] - box[1] for _, box in shapes)
        straps = sorted(box for _, box in shapes if box[3] - box[1] >= 0.9 * tallest)
        pieces = sorted(box for _, box in shapes if box[3] - box[1] < 0.9 * tallest)
        widths = sorted({round(box[2] - box[0], 3) for box in straps})
        centres = [(box[0] + box[2]) / 2 for box in straps]
        text = (f"{name}: {len(straps)} straps on {', '.join(layers)}, {' and '.join(f'{w:g}' for w in widths)} um "
                f"wide, centres x = {um(centres[0])} to {um(centres[-1])} um{pitch_clause(centres)}, "
                f"y = {um(min(box[1] for box in straps))} to {um(max(box[3] for box in straps))} um")
        if pieces:
            text += "; short pieces: " + ", ".join(
                f"x = {um((box[0] + box[2]) / 2)}, y = {um(box[1])} to {um(box[3])} um" for box in pieces)
        lines.append(text + ".")
    used = sorted({layer for pin in lef["pins"].values() for layer, _ in pin["shapes"]} |
                  {layer for layer, _ in lef["obstructions"]})
    lines.append(f"Layers in the abstract: {', '.join(used)}.")
    boxes = sorted({box for _, box in lef["obstructions"]})
    extents = "; ".join(f"x = {um(box[0])} to {um(box[2])}, y = {um(box[1])} to {um(box[3])} um" for box in boxes)
    lines.append(f"Obstructions on {', '.join(sorted({layer for layer, _ in lef['obstructions']}))}: {extents}.")
    block("Outline and supply straps", path, "\n".join(lines))


# ---------------------------------------------------------------- signoff --


def signoff_item(path, checks, check, name):
    if check not in checks:
        fail(path, f"no check '{check}'")
    for item in checks[check].get("items", []):
        if item.get("name") == name:
            return item
    fail(path, f"check '{check}' has no item '{name}'")


def print_signoff(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(path, f"does not parse as JSON ({error})")
    for key in ("verdict", "not_run", "checks"):
        if key not in report:
            fail(path, f"no '{key}'")
    checks = report["checks"]

    rows = []
    for net in ("VDD", "VSS"):
        item = signoff_item(path, checks, "ir", f"drop/{net}")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", item.get("text", ""))
        if not match:
            fail(path, f"the text of ir item drop/{net} does not parse")
        if "status" not in item:
            fail(path, f"ir item drop/{net} has no status")
        percent, limit, millivolts, where = match.groups()
        rows.append([net, millivolts, f"{float(percent):.3f}%", f"{float(limit):g}%", item["status"], where])
    notes = " ".join(checks["ir"].get("notes", []))
    feeds = re.findall(r"(\w+) at the (\d+) points", notes)
    if sorted(net for net, _ in feeds) != ["VDD", "VSS"]:
        fail(path, "the ir notes do not give the feed points of VDD and VSS")

    total = signoff_item(path, checks, "power", "total")
    match = re.match(r"([\d.]+) mW on the run (\S+), mode (\w+), corner (\S+)", total.get("text", ""))
    if not match:
        fail(path, "the text of power item total does not parse")
    block("Static IR drop", path, table(["Net", "Drop (mV)", "Drop", "Limit", "Status", "Worst at"], rows))
    print(f"Feed points: {', '.join(f'{count} on {net}' for net, count in sorted(feeds))}.")
    print(f"Power: {match.group(1)} mW on {match.group(2)}, mode {match.group(3)}, corner {match.group(4)}.")
    not_run = ", ".join(report["not_run"]) or "none"
    print(f"Sign-off verdict: {report['verdict']} (not run: {not_run}).")
    print()


# ------------------------------------------------------------------- main --


def main():
    parser = argparse.ArgumentParser(description="print the figures of the integration notes for one revision")
    parser.add_argument("build", help="build folder of one revision, such as build/base")
    parser.add_argument("--signoff", help="the sign-off command's output folder for that revision")
    parser.add_argument("--design", default="waialeale")
    options = parser.parse_args()

    build = Path(options.build)
    views = build / "views"

    # Nothing is printed unless every figure was found.
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            lef_path = views / f"{options.design}.lef"
            lef = read_lef(lef_path)
            pin_path = views / f"{options.design}_pins.csv"
            pins = read_pins(pin_path, lef, lef_path)
            print_pins(pins, pin_path)
            supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
            print_models(views, options.design, supplies)
            print_arrivals(build / "reports")
            print_chains(build / "scan_chains.txt", pins, pin_path, views / "shift.sdc")
            print_supply(lef_path, lef)
            if options.signoff:
                print_signoff(Path(options.signoff))
            else:
                print(".. No sign-off folder given, so no IR drop or power figure is printed.")
    except Missing as error:
        sys.exit(f"integration_figures: {error}")
    print(output.getvalue(), end="")


if __name__ == "__main__":
    main()
