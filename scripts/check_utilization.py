#!/usr/bin/env python3

import argparse
import sys

from layout_files import LayoutError, default_lefs, keepout_square, read_def, read_lef

TARGET = 62.0  # percent
TOLERANCE = 1.0  # percentage points either way
LEFT_OUT_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP")
LEFT_OUT_NAMES = ("fill", "decap", "tap")


def clipped_area(box, clip):
    width = min(box[2], clip[2]) - max(box[0], clip[0])
    height = min(box[3], clip[3]) - max(box[1], clip[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's technology, cells and SRAMs)")
    arguments = parser.parse_args()

    try:
        lef = read_lef(arguments.lef or default_lefs())
        layout = read_def(arguments.def_file, want=("COMPONENTS", "BLOCKAGES"))
    except LayoutError as error:
        print(f"FAIL {error}")
        return 1
    failures = []
    if not layout.components:
        print(f"FAIL {arguments.def_file} has no components")
        return 1
    if not layout.rows:
        print(f"FAIL {arguments.def_file} has no rows")
        return 1

    # CORE

    sites = {row[2] for row in layout.rows}
    if not sites <= set(lef.sites):
        print(f"FAIL rows use sites {sorted(sites - set(lef.sites))}, which no LEF defines")
        return 1
    core = (min(row[0] for row in layout.rows),
            min(row[1] for row in layout.rows),
            max(row[0] + row[3] * row[4] for row in layout.rows),
            max(row[1] + lef.sites[row[2]][1] for row in layout.rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # CELLS

    cell_area = 0.0
    macro_area = 0.0
    counts = {"cells": 0, "left out": 0, "macros": 0, "antenna": 0}
    for component in layout.components.values():
        macro = lef.macros.get(component.master)
        if macro is None:
            failures.append(f"{component.name} uses {component.master}, which no LEF defines")
            continue
        if component.status not in ("PLACED", "FIXED", "COVER"):
            failures.append(f"{component.name} is not placed")
            continue
        area = macro.width * macro.height
        if macro.kind.startswith("BLOCK"):
            box = (component.x, component.y, component.x + macro.width, component.y + macro.height)
            if component.orient in ("E", "W", "FE", "FW"):
                box = (component.x, component.y, component.x + macro.height, component.y + macro.width)
            macro_area += clipped_area(box, core)
            counts["macros"] += 1
        elif macro.kind in LEFT_OUT_CLASSES or any(word in component.master for word in LEFT_OUT_NAMES):
            counts["left out"] += 1
        else:
            cell_area += area
            counts["cells"] += 1
            if macro.kind == "CORE ANTENNACELL":
                counts["antenna"] += 1

    # KEEP-OUT

    hard = [box for layer, soft, box in layout.blockages if layer == "PLACEMENT" and not soft]
    keepout = keepout_square(layout.die)
    keepout_area = sum(clipped_area(box, core) for box in hard if clipped_area(box, keepout) > 0)
    if not keepout_area:
        failures.append("no hard placement blockage covers the keep-out in the north-east corner")

    # UTILIZATION

    free_area = core_area - macro_area - keepout_area
    utilization = 100.0 * cell_area / free_area if free_area > 0 else float("inf")
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um = {core_area / 1e6:.4f} mm2")
    print(f"macros {counts['macros']}, {macro_area / 1e6:.4f} mm2 inside the core")
    print(f"keep-out {keepout_area / 1e6:.4f} mm2 inside the core")
    print(f"free core {free_area / 1e6:.4f} mm2")
    print(f"standard cells {counts['cells']} ({counts['antenna']} antenna cells), {cell_area / 1e6:.4f} mm2; "
          f"{counts['left out']} fill, decap and tap cells left out")
    print(f"utilization {utilization:.2f}% against {TARGET - TOLERANCE:.0f}% to {TARGET + TOLERANCE:.0f}%")
    if abs(utilization - TARGET) > TOLERANCE:
        failures.append(f"utilization {utilization:.2f}% is outside {TARGET - TOLERANCE:.0f}% to "
                        f"{TARGET + TOLERANCE:.0f}%; the outline that gives {TARGET:.0f}% has "
                        f"{(cell_area / (TARGET / 100) + macro_area + keepout_area) / 1e6:.3f} mm2 of core")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
