#!/usr/bin/env python3
"""Count a routed DEF's components by kind, for comparing two layouts.

Usage: cell_kinds.py DEF [DEF ...]

Prints one reStructuredText table with a column for each DEF. The kinds
are decided by master name, and for buffers and delay cells by the
instance-name prefix that the flow's stages give them (the tree builder's
clkbuf/clkload/delaybuf/clknet, the ECO rounds' skew_ and port_skew, the
hold repair's hold). Spare cells (instance names spare_*) are counted by
themselves and in no other row. Fill cells are counted apart and left out
of the total of standard cells. A component line that does not parse, or
a DEF without a COMPONENTS section, stops the script with an error.
"""
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")

KINDS = [
    "spare cells",
    "scan flops",
    "other flops",
    "clock gates",
    "clock-tree buffers and inverters",
    "ECO clock-delay cells",
    "hold delay cells",
    "other buffers",
    "inverters",
    "tie cells",
    "antenna diodes",
    "logic gates",
]


def kind(name, master):
    base = name.split("/")[-1].lstrip("\\")
    if name.startswith("spare_"):
        return "spare cells"
    if master.startswith("RM_"):
        return "SRAM macros"
    if master.startswith("sg13g2_fill"):
        return "fill"
    if master.startswith("sg13g2_sdf"):
        return "scan flops"
    if master.startswith(("sg13g2_df", "sg13g2_dl")) and "dlygate" not in master:
        return "other flops"
    if "lgcp" in master:
        return "clock gates"
    if master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
        if base.startswith(("clkbuf", "clkload", "delaybuf", "clknet")):
            return "clock-tree buffers and inverters"
        if base.startswith(("skew_", "port_skew")):
            return "ECO clock-delay cells"
        if master.startswith("sg13g2_dlygate"):
            return "hold delay cells"
        if master.startswith("sg13g2_inv"):
            return "inverters"
        return "other buffers"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if master.startswith("sg13g2_"):
        return "logic gates"
    raise SystemExit(f"unknown master {master} of {name}")


def count(path):
    counts = {}
    inside = False
    seen = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = seen = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if not inside or not line.lstrip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                raise SystemExit(f"{path}: unparsed component line: {line.strip()}")
            k = kind(match.group(1), match.group(2))
            counts[k] = counts.get(k, 0) + 1
    if not seen:
        raise SystemExit(f"{path}: no COMPONENTS section")
    return counts


def main():
    paths = sys.argv[1:]
    if not paths:
        raise SystemExit(__doc__)
    tables = [count(p) for p in paths]
    rows = []
    for k in KINDS:
        rows.append([k] + [f"{t.get(k, 0):,}" for t in tables])
    rows.append(["standard cells, fill left out"]
                + [f"{sum(v for k, v in t.items() if k in KINDS):,}" for t in tables])
    rows.append(["fill cells"] + [f"{t.get('fill', 0):,}" for t in tables])
    rows.append(["SRAM macros"] + [f"{t.get('SRAM macros', 0):,}" for t in tables])
    header = ["Kind"] + [f"({i + 1})" for i in range(len(paths))]
    widths = [max(len(r[c]) for r in rows + [header]) for c in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print("\n".join(f"({i + 1}) {p}" for i, p in enumerate(paths)))
    print()
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for r in rows:
        print("  ".join(c.ljust(w) if i == 0 else c.rjust(w)
                        for i, (c, w) in enumerate(zip(r, widths))).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
