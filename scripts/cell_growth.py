#!/usr/bin/env python3
"""Counts the standard cells of a layout by kind, against the synthesized netlist."""

import argparse
import re
import sys
from collections import Counter

from layout_files import LayoutError, default_lefs, read_def, read_lef

# Instance names that the flow's steps give to the cells they add, first match wins
KINDS = (
    ("hold buffers", r"hold\d+"),
    ("clock tree", r"(clkbuf|clkload|clknet|sram_clock_trim|cts).*"),
    ("scan outputs", r"scan_out_gate.*"),
    ("port buffers", r"(input|output)\d+"),
    ("repair buffers", r"(rebuffer|split|wire|max_length|max_cap|max_slew|buffer|load_slew|gain|eco)\S*"),
    ("ties", r".*(tie|TIE)\S*"),
)
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp|tap)")


def netlist_cells(path, masters):
    count = Counter()
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                count[match.group(1)] += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("def_file", help="final layout")
    arguments = parser.parse_args()
    try:
        lef = read_lef(default_lefs())
        layout = read_def(arguments.def_file, want=("COMPONENTS",))
    except LayoutError as error:
        print(f"FAIL {error}")
        return 1

    synthesized = netlist_cells(arguments.netlist, lef.macros)
    kinds = Counter()
    areas = Counter()
    for component in layout.components.values():
        master = component.master
        if PHYSICAL.match(master) or master.startswith("RM_IHPSG13"):
            continue
        macro = lef.macros.get(master)
        if macro is None:
            print(f"FAIL {component.name} is a {master}, which no LEF defines")
            return 1
        kind = "synthesized and resized"
        for name, pattern in KINDS:
            if re.fullmatch(pattern, component.name.split("/")[-1]):
                kind = name
                break
        kinds[kind] += 1
        areas[kind] += macro.width * macro.height

    total = sum(count for master, count in synthesized.items() if not master.startswith("RM_IHPSG13"))
    print(f"synthesized standard cells: {total}")
    print(f"{'kind':>24} {'cells':>8} {'area um2':>12}")
    for kind, count in kinds.most_common():
        print(f"{kind:>24} {count:8d} {areas[kind]:12.0f}")
    print(f"{'layout':>24} {sum(kinds.values()):8d} {sum(areas.values()):12.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
