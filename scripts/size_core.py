#!/usr/bin/env python3
# ============================================================================
# size_core.py : core outline from the placed design's area
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

SITE = 0.48
ROW = 3.78
ASPECT = 1.6
# Growth from the placed design to the routed one, as a share of the scan
# netlist's logic area: the clock tree, the global-route repairs and the
# antenna diodes added 180,088 um2 to 1,195,154 um2 in run mac-sum-base.
GROWTH = 0.151
UTILIZATION = {"base": 0.50, "shrink": 0.56}


def area_of(path, pattern):
    match = re.search(pattern, Path(path).read_text(), re.M)
    if not match:
        sys.exit(f"size_core: no line matching {pattern!r} in {path}")
    return match


def main():
    parser = argparse.ArgumentParser(description="core width and heights from the placed design's area")
    parser.add_argument("cells", help="reports/floorplan_cells.txt of the base revision (scan netlist)")
    parser.add_argument("placed", help="reports/place_summary.txt of the base revision")
    options = parser.parse_args()

    macro_area = float(area_of(options.cells, r"^\s*Macro\s+\d+\s+(\S+)").group(1))
    total = area_of(options.cells, r"^\s*Total\s+(\d+)\s+(\S+)")
    cells = int(total.group(1)) - 10
    logic_area = float(total.group(2)) - macro_area
    placed_area = float(area_of(options.placed, r"^Design area (\S+) um\^2").group(1))

    routed = placed_area + GROWTH * logic_area
    base_area = routed / UTILIZATION["base"]
    width = math.floor(math.sqrt(base_area * ASPECT) / SITE) * SITE
    base_height = math.ceil(routed / UTILIZATION["base"] / width / ROW) * ROW
    shrink_height = math.ceil(base_height * UTILIZATION["base"] / UTILIZATION["shrink"] / ROW) * ROW
    heights = {"base": base_height, "shrink": shrink_height}

    print(f"scan netlist      {cells} cells, {logic_area / 1e6:.3f} mm2 of logic, {macro_area / 1e6:.3f} mm2 of SRAM")
    print(f"placed            {placed_area / 1e6:.3f} mm2 with shared ties and SRAM pin cells")
    print(f"routed estimate   {routed / 1e6:.3f} mm2 at a growth of {GROWTH} of the logic")
    print(f"CORE_WIDTH         = {width:.2f}")
    for variant, height in heights.items():
        print(f"CORE_HEIGHT_{variant:<7s}= {height:.2f}   ({100 * routed / (width * height):.1f}%)")
    print(f"shrink strip      {heights['base'] - heights['shrink']:.2f} um")


if __name__ == "__main__":
    main()
