#!/usr/bin/env python3

import argparse
import sys

from layout_files import TAP_SHARES, LayoutError, keepout_square, overlap, read_def, tap_pairs

SUPPLY_NETS = ("VDD", "VSS")
TAP_LAYER = "TopMetal2"
TAPS_PER_NET = sum(len(shares) for shares in TAP_SHARES.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    try:
        layout = read_def(arguments.def_file, want=("PINS",))
    except LayoutError as error:
        print(f"FAIL {error}")
        return 1
    if "PINS" not in layout.sections:
        print(f"FAIL {arguments.def_file} has no PINS section")
        return 1

    x0, y0, x1, y1 = layout.die
    width = x1 - x0
    keepout = keepout_square(layout.die)
    print(f"die {width:.2f} x {y1 - y0:.2f} um, keep-out from ({keepout[0]:.2f}, {keepout[1]:.2f})")
    failures = []

    # TAPS PER NET

    taps = {}
    for shape in layout.pins:
        if shape.net not in SUPPLY_NETS and shape.use not in ("POWER", "GROUND"):
            continue
        if shape.layer != TAP_LAYER:
            failures.append(f"{shape.net} has a pin on {shape.layer} at {shape.rect}, not on {TAP_LAYER}")
            continue
        taps.setdefault(shape.net, []).append(shape.rect)
    for net in SUPPLY_NETS:
        count = len(taps.get(net, []))
        print(f"{net}: {count} taps on {TAP_LAYER}")
        if count != TAPS_PER_NET:
            failures.append(f"{net} has {count} taps, not {TAPS_PER_NET}")
    extra = sorted(set(taps) - set(SUPPLY_NETS))
    if extra:
        failures.append(f"supply pins on other nets: {extra}")

    # KEEP-OUT

    for net, rects in taps.items():
        for rect in rects:
            if overlap(rect, keepout):
                failures.append(f"{net} tap at ({rect[0]:.2f}, {rect[1]:.2f}) lies in the keep-out")

    # POSITIONS

    rows, found = tap_pairs(layout.die, {net: taps.get(net, []) for net in SUPPLY_NETS})
    print(f"{'edge':>5} {'share':>6} {'position':>9} {'from':>9} {'to':>9} {'across':>7}  (um)")
    for edge, share, target, start, end, across in rows:
        print(f"{edge:>5} {share:6.3f} {target:9.2f} {start:9.2f} {end:9.2f} {across:7.2f}")
    failures.extend(found)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {TAPS_PER_NET} {TAP_LAYER} taps per supply net, side by side in pairs over their positions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
