#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

import numpy

SRAM_WEST = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_EAST = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist")
SRAMS = (SRAM_WEST,) + SRAM_EAST
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UTILIZATION = {"base": 50.0, "shrink": 56.0}
ROW = 3.78
CHAINS = 8
RING_CHAIN = 7
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate", "sg13g2_slgcp_")
FIRST_STAGE = re.compile(r"\.stage1\$")
SPARE_GROUP = re.compile(r"^(spare_c\d+_r\d+)_")

# ------------------------------------------------------------------ input --


def setting(name):
    if name not in os.environ:
        sys.exit(f"check_floorplan: the flow setting {name} is not in the environment")
    return os.environ[name]


def read_lef(paths):
    """Size and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) \d+ ;\n(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    parts = sections(text)

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", parts.get("COMPONENTS", ""), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        components[name] = {"master": master, "status": place.group(1) if place else "UNPLACED",
                            "x": float(place.group(2)) / units if place else None,
                            "y": float(place.group(3)) / units if place else None,
                            "orient": place.group(4) if place else None}

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", parts.get("PINS", ""), re.M | re.S):
        name, net, rest = match.groups()
        use = re.search(r"\+ USE (\S+)", rest)
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        layers = re.findall(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        shapes = re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", rest)
        pins[name] = {"net": net, "use": use.group(1) if use else "SIGNAL", "layers": layers,
                      "shape": (sorted(shapes), place.groups() if place else None),
                      "direction": direction.group(1) if direction else "INPUT",
                      "x": float(place.group(2)) / units if place else None,
                      "y": float(place.group(3)) / units if place else None}

    blockages = []
    hard_blockages = []
    for match in re.finditer(r"- PLACEMENT(.*?)RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", parts.get("BLOCKAGES", "")):
        blockages.append([float(v) / units for v in match.groups()[1:]])
        if "PARTIAL" not in match.group(1) and "SOFT" not in match.group(1):
            hard_blockages.append(blockages[-1])

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0 ;", text, re.M):
        x, y, count, step = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count), float(step) / units))

    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", parts.get("SPECIALNETS", "")))

    nets = {}
    signal_layers = set()
    for match in re.finditer(r"^\s*- (\S+)(.*?);", parts.get("NETS", ""), re.M | re.S):
        name, rest = match.groups()
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
        signal_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", rest))

    return {"die": die, "components": components, "pins": pins, "blockages": blockages,
            "hard_blockages": hard_blockages, "rows": rows,
            "supply_layers": supply_layers, "signal_layers": signal_layers, "nets": nets}


# ----------------------------------------------------------------- checks --


class Report:
    def __init__(self):
        self.faults = 0

    def check(self, ok, label, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {label}{'  ' + detail if detail else ''}")
        if not ok:
            self.faults += 1


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(component):
    """SRAM pins lie on the LEF's bottom edge: N keeps them south, FS turns them north."""
    return {"N": "south", "FS": "north"}.get(component["orient"])


def check_outline(report, design, core, variant):
    die = design["die"]
    margin_x, margin_y = core[0], core[1]
    expected = [0.0, 0.0, core[2] + margin_x, core[3] + margin_y]
    report.check(all(abs(a - b) < 0.01 for a, b in zip(die, expected)), "outline",
                 f"die {die[2]:.2f} x {die[3]:.2f} um, {variant}")
    report.check(1.45 <= (core[2] - core[0]) / (core[3] - core[1]) <= 1.85, "aspect ratio",
                 f"{(core[2] - core[0]) / (core[3] - core[1]):.2f} (about 1.6 in the base)")


def check_utilization(report, design, masters, core, variant, routed):
    area = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        if not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * area / core_area
    target = UTILIZATION[variant]
    # Global placement leaves room for the repairs, the tree and antenna
    # diodes, which added 11.8% to the scan netlist's area in run
    # mac-sum-base. The routed design is held to the target itself.
    low, high = (-1.0, 1.0) if routed else (-8.0, 2.0)
    stage = "routed" if routed else "placed"
    report.check(target + low <= percent <= target + high, "utilization",
                 f"{percent:.1f}% of the core (target {target:.0f}%, {stage} window {low:+.1f} to {high:+.1f} points)")


def check_macros(report, design, masters, core, shrink_top, settings):
    srams = {name: c for name, c in design["components"].items() if c["master"] in SRAMS}
    report.check(len(srams) == 10, "macro count", f"{len(srams)} SRAMs")
    boxes = {name: box(c, masters) for name, c in srams.items()}

    for name, c in sorted(srams.items()):
        x0, y0, x1, y1 = boxes[name]
        report.check(c["status"] in ("FIXED", "FIRM"), f"macro {name} fixed", c["status"])
        report.check(c["orient"] in ("N", "FS"), f"macro {name} orientation", c["orient"])
        report.check(core[0] - 1e-3 <= x0 and x1 <= core[2] + 1e-3 and core[1] - 1e-3 <= y0, f"macro {name} inside the core")
        report.check(y1 <= shrink_top + 1e-3, f"macro {name} below the shrink edge",
                     f"top {y1:.2f} um, shrink core top {shrink_top:.2f} um")
        if c["master"] == SRAM_WEST:
            report.check(abs(x0 - core[0]) < 1e-3, f"macro {name} flush with the west core edge", f"x {x0:.2f}")
        elif c["master"] == SRAM_EAST[0]:
            report.check(abs(x1 - core[2]) < 1e-3, f"macro {name} flush with the east core edge", f"x {x1:.2f}")
        report.check(y0 >= core[1] + settings["south_band"] - 1e-3, f"macro {name} above the south band", f"y {y0:.2f}")

    # Facing edges of macros stacked in one column
    for name, c in sorted(srams.items()):
        x0, y0, x1, y1 = boxes[name]
        above = [(boxes[o][1], o) for o in srams if o != name and boxes[o][1] >= y1 - 1e-3
                 and boxes[o][0] < x1 and x0 < boxes[o][2]]
        if not above:
            report.check(pin_edge(c) == "south", f"macro {name} pins face the logic",
                         f"no macro above it, pins on its {pin_edge(c)} edge")
            continue
        gap, other = min(above)
        gap -= y1
        lower, upper = pin_edge(c) == "north", pin_edge(srams[other]) == "south"
        if lower and upper:
            report.check(gap >= settings["channel"] - 1e-3, f"channel {name} / {other}", f"{gap:.2f} um")
        elif not lower and not upper:
            report.check(gap < ROW or gap >= 2 * settings["halo"], f"back to back {name} / {other}", f"{gap:.2f} um")
        else:
            report.check(False, f"macro {name} / {other}", "a pin edge faces a pinless edge")
        if lower and upper:
            mouths = [b for b in design["blockages"] if b[1] < y1 + gap and b[3] > y1 and b[0] < x1 and b[2] > x0]
            report.check(bool(mouths), f"channel {name} / {other} mouth blockage")

    # Macros side by side
    for name in sorted(srams):
        for other in sorted(srams):
            a, b = boxes[name], boxes[other]
            if name < other and a[1] < b[3] and b[1] < a[3]:
                gap = max(b[0] - a[2], a[0] - b[2])
                report.check(gap >= 2 * settings["halo"], f"spacing {name} / {other}", f"{gap:.2f} um")

    # Halos
    intruders = []
    halo = settings["halo"] - 1e-3
    for name, component in design["components"].items():
        if component["master"] in SRAMS or component["x"] is None:
            continue
        x0, y0, x1, y1 = box(component, masters)
        for m in boxes.values():
            if x0 < m[2] + halo and m[0] - halo < x1 and y0 < m[3] + halo and m[1] - halo < y1:
                intruders.append(name)
                break
    report.check(not intruders, "macro halos", f"{len(intruders)} cells inside, e.g. {intruders[:3]}" if intruders else
                 f"{settings['halo']:.1f} um kept clear")
    unplaced = [n for n, c in design["components"].items() if c["status"] == "UNPLACED"]
    report.check(not unplaced, "every instance placed", f"{len(unplaced)} unplaced" if unplaced else "")


def check_pins(report, design, core, shrink_top, settings):
    die = design["die"]
    band_top = core[1] + settings["south_band"]
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            report.check(set(pin["layers"]) == {"TopMetal1"}, f"supply pin {name} on TopMetal1", str(sorted(set(pin["layers"]))))
            continue
        x, y = pin["x"], pin["y"]
        if x is None:
            report.check(False, f"pin {name}", "not placed")
            continue
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distance, key=distance.get)
        layers_ok = all(layer in ROUTING_LAYERS[1:] for layer in pin["layers"])
        if name.startswith("smp_"):
            wanted = edge == "west" and core[1] <= y <= band_top
        elif name.startswith("llr_"):
            wanted = edge == "east" and core[1] <= y <= band_top
        else:
            width = die[2] - die[0]
            wanted = edge == "south" and 0.25 * width <= x <= 0.75 * width
        report.check(wanted and edge != "north" and y <= shrink_top and layers_ok, f"pin {name}",
                     f"{edge} edge at ({x:.2f}, {y:.2f}) on {','.join(pin['layers'])}")


def check_base_pins(report, design, base):
    """Every signal pin has the base revision's shapes, place and orientation."""
    signal = {name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    base_signal = {name for name, pin in base["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    report.check(signal == base_signal, "ports as in the base",
                 f"{len(signal)} signal pins, {len(signal - base_signal)} new, {len(base_signal - signal)} missing")
    for name in sorted(signal & base_signal):
        pin, kept = design["pins"][name], base["pins"][name]
        report.check(pin["shape"] == kept["shape"], f"pin {name} as in the base",
                     f"({pin['x']:.3f}, {pin['y']:.3f}), base ({kept['x']:.3f}, {kept['y']:.3f})")


def check_layers(report, design, settings):
    low, high = settings["min_layer"], settings["max_layer"]
    report.check(low in ROUTING_LAYERS and high == "Metal5", "routing layers", f"{low} to {high}")
    report.check(design["signal_layers"] <= set(ROUTING_LAYERS), "signal wires on Metal1 to Metal5",
                 ", ".join(sorted(design["signal_layers"])) or "no signal wires yet")
    report.check("TopMetal2" not in design["supply_layers"], "TopMetal2 left to the chip",
                 ", ".join(sorted(design["supply_layers"])))


def driver(design, masters, net):
    """The instance and pin (or the port) that drives a net."""
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            port = design["pins"].get(pin)
            if port is not None and port["direction"] == "INPUT":
                return ("PIN", pin)
            continue
        component = design["components"].get(inst)
        if component and masters[component["master"]]["pins"].get(pin) == "OUTPUT":
            return (inst, pin)
    return None


def net_of(design, inst, pin):
    return design["pin_nets"].get((inst, pin))


def trace_back(design, masters, net):
    """First non-buffer driver behind a net."""
    for _ in range(64):
        found = driver(design, masters, net)
        if found is None or found[0] == "PIN":
            return found
        master = design["components"][found[0]]["master"]
        if not master.startswith(PASS_THROUGH):
            return found
        source = "CLK" if master.startswith("sg13g2_slgcp_") else "A"
        net = net_of(design, found[0], source)
    return None


def check_scan(report, design, masters, stitched):
    flops = {n for n, c in design["components"].items() if c["master"].startswith("sg13g2_sdf")}
    plain = {n for n, c in design["components"].items()
             if c["master"].startswith("sg13g2_df") and not SPARE_GROUP.match(n)}
    report.check(not plain and flops, "scan flops", f"{len(flops)} scan flops, {len(plain)} plain flops")

    design["pin_nets"] = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            design["pin_nets"][(inst, pin)] = net

    outputs = [design["pins"][f"scan_out[{i}]"]["net"] if f"scan_out[{i}]" in design["pins"] else None for i in range(CHAINS)]
    report.check(None not in outputs, "scan ports", f"{CHAINS} chains declared")
    if None in outputs:
        return
    drivers = [trace_back(design, masters, net) for net in outputs]
    if not stitched:
        loose = all(d is None or design["components"].get(d[0], {}).get("master", "").startswith("sg13g2_tie") for d in drivers)
        report.check(loose, "scan chains", "not stitched at this stage, scan outputs tied" if loose else
                     "scan outputs are driven although the stage has no chains")
        return

    def domain(inst):
        source = trace_back(design, masters, net_of(design, inst, "CLK"))
        return source[1] if source and source[0] == "PIN" else None

    seen = set()
    lengths = []
    for index, found in enumerate(drivers):
        chain = []
        while found and found[0] != "PIN" and found[0] in flops and found[0] not in chain:
            chain.append(found[0])
            found = trace_back(design, masters, net_of(design, found[0], "SCD"))
        ends = found == ("PIN", f"scan_in[{index}]")
        clock = "ring_clk" if index == RING_CHAIN else "clk"
        domains = {domain(inst) for inst in chain}
        report.check(ends and chain and domains == {clock}, f"scan chain {index}",
                     f"{len(chain)} flops on {','.join(sorted(str(d) for d in domains))}")
        if chain:
            last = chain[0]
            data = trace_back(design, masters, net_of(design, last, "D"))
            # sync_2ff and reset_sync name their first flop stage1. A first
            # stage can also sit behind a gate (the reset bypass mux), where
            # the trace from D stops short of the other domain.
            first_stage = FIRST_STAGE.search(last) is not None or (
                data is not None and data[0] != "PIN" and (
                    design["components"][data[0]]["master"].startswith("sg13g2_tiehi")
                    or (data[0] in flops and domain(data[0]) != clock)))
            report.check(not first_stage, f"scan chain {index} end",
                         f"{last}, {'a' if first_stage else 'no'} synchronizer's first stage")
        seen.update(chain)
        lengths.append(len(chain))
    report.check(seen == flops, "every scan flop on a chain", f"{len(flops - seen)} left out")
    core_lengths = lengths[:RING_CHAIN]
    report.check(max(core_lengths) - min(core_lengths) <= 1 + 0.01 * max(core_lengths), "core chains balanced",
                 f"{min(core_lengths)} to {max(core_lengths)} flops")


def check_spares(report, design, masters, plan):
    columns, rows, content, reach = plan
    groups = {}
    for name, component in design["components"].items():
        match = SPARE_GROUP.match(name)
        if match:
            groups.setdefault(match.group(1), []).append(name)

    expected = columns * rows
    report.check(len(groups) == expected, "spare groups", f"{len(groups)} of {expected} ({columns} x {rows})")
    for master, count in content.items():
        found = sum(1 for name, c in design["components"].items() if SPARE_GROUP.match(name) and c["master"] == master)
        report.check(found == expected * count, f"spare cells {master}", f"{found} of {expected * count}")
    short = [g for g, names in groups.items()
             if any(sum(1 for n in names if design["components"][n]["master"] == m) != c for m, c in content.items())]
    report.check(not short, "spare group contents", f"{len(short)} groups differ from the plan{': ' + ', '.join(sorted(short)[:5]) if short else ''}")

    # Spare flops keep every input on a tie cell, so that no tree or chain reaches them.
    loose = []
    for name, component in design["components"].items():
        if SPARE_GROUP.match(name) and component["master"].startswith("sg13g2_df"):
            for pin in ("CLK", "D", "RESET_B"):
                source = driver(design, masters, net_of(design, name, pin))
                if not source or not design["components"].get(source[0], {}).get("master", "").startswith("sg13g2_tie"):
                    loose.append(f"{name}/{pin}")
    report.check(not loose, "spare flops tied", f"{len(loose)} pins not on a tie cell{': ' + ', '.join(loose[:5]) if loose else ''}")

    boxes = []
    for names in groups.values():
        cells = [box(design["components"][n], masters) for n in names if design["components"][n]["x"] is not None]
        if cells:
            boxes.append((min(b[0] for b in cells), min(b[1] for b in cells),
                          max(b[2] for b in cells), max(b[3] for b in cells)))
    if not boxes:
        report.check(False, "spare reach", "no placed spare group")
        return
    boxes = numpy.array(boxes)
    blocked = [box(c, masters) for c in design["components"].values() if c["master"] in SRAMS]
    blocked += [tuple(b) for b in design["hard_blockages"]]

    # Distance from every free site's centre to the nearest group, along the
    # routing directions
    farthest = (0.0, None)
    sites = 0
    for x0, y0, count, step in design["rows"]:
        xs = x0 + step * (numpy.arange(count) + 0.5)
        y = y0 + 1.89
        free = numpy.ones(count, dtype=bool)
        for bx0, by0, bx1, by1 in blocked:
            if by0 <= y <= by1:
                free &= ~((xs >= bx0) & (xs <= bx1))
        xs = xs[free]
        if not len(xs):
            continue
        sites += len(xs)
        dx = numpy.maximum(numpy.maximum(boxes[:, 0][None, :] - xs[:, None], xs[:, None] - boxes[:, 2][None, :]), 0)
        dy = numpy.maximum(numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0)
        distance = (dx + dy[None, :]).min(axis=1)
        worst = int(distance.argmax())
        if distance[worst] > farthest[0]:
            farthest = (float(distance[worst]), (float(xs[worst]), y))
    report.check(sites > 0 and farthest[0] <= reach, "spare reach",
                 f"{sites} free sites, farthest {farthest[0]:.1f} um from a group"
                 f"{' at (%.1f, %.1f)' % farthest[1] if farthest[1] else ''}, plan {reach:.0f} um")


# ------------------------------------------------------------------- main --


def main():
    parser = argparse.ArgumentParser(description="hold a placed DEF to the floorplan and scan targets")
    parser.add_argument("def_file")
    parser.add_argument("--stitched", action="store_true", help="the scan chains must be stitched")
    parser.add_argument("--routed", action="store_true", help="the design is routed and filled")
    parser.add_argument("--base", metavar="DEF", help="the base revision, whose signal pins this one keeps")
    parser.add_argument("--spares", action="store_true", help="the spare groups must be placed to plan")
    options = parser.parse_args()

    variant = setting("FLOOR_VARIANT")
    core_x0, core_y0 = float(setting("CORE_MARGIN_X")), float(setting("CORE_MARGIN_Y"))
    core = (core_x0, core_y0, core_x0 + float(setting("CORE_WIDTH")), core_y0 + float(setting("CORE_HEIGHT")))
    shrink_top = core_y0 + float(setting("SHRINK_CORE_HEIGHT"))
    settings = {"south_band": float(setting("SOUTH_BAND")), "channel": float(setting("CHANNEL")),
                "halo": float(setting("MACRO_HALO")), "min_layer": setting("MIN_ROUTING_LAYER"),
                "max_layer": setting("MAX_ROUTING_LAYER")}
    lefs = [Path(setting("PLATFORM_DIR")) / "lef" / "sg13g2_stdcell.lef"] + setting("ADDITIONAL_LEFS").split()

    masters = read_lef(lefs)
    design = read_def(options.def_file)
    missing = {c["master"] for c in design["components"].values()} - set(masters)
    if missing:
        sys.exit(f"check_floorplan: no LEF for {sorted(missing)}")

    report = Report()
    check_outline(report, design, core, variant)
    check_utilization(report, design, masters, core, variant, options.routed)
    check_macros(report, design, masters, core, shrink_top, settings)
    check_pins(report, design, core, shrink_top, settings)
    if options.base:
        check_base_pins(report, design, read_def(options.base))
    check_layers(report, design, settings)
    check_scan(report, design, masters, options.stitched)
    if options.spares:
        content = {}
        for entry in setting("SPARE_GROUP").split():
            master, count = entry.split(":")
            content[master] = int(count)
        plan = (int(setting("SPARE_COLUMNS")), int(setting("SPARE_ROWS")), content, float(setting("SPARE_REACH")))
        check_spares(report, design, masters, plan)

    print(f"check_floorplan: {report.faults} faults in {options.def_file}")
    sys.exit(1 if report.faults else 0)


if __name__ == "__main__":
    main()
