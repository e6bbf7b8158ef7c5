#!/usr/bin/env python3
# ============================================================================
# drop_spare_group.py : copy of a DEF without one spare group
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="write a faulty DEF for the floorplan check's own test")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("group", help="name prefix of the group, such as spare_c00_r02")
    options = parser.parse_args()

    text = Path(options.source).read_text()
    pattern = re.compile(r"^\s*- " + re.escape(options.group) + r"_\S+ \S+.*?;\n", re.M | re.S)
    text, count = pattern.subn("", text)
    if not count:
        sys.exit(f"drop_spare_group: no cell of {options.group} in {options.source}")
    Path(options.target).write_text(text)
    print(f"drop_spare_group: {count} cells and nets of {options.group} removed")


if __name__ == "__main__":
    main()
