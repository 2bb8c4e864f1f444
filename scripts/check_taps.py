#!/usr/bin/env python3

import argparse
import sys

from layout_files import LayoutError, keepout_square, overlap, read_def

SUPPLY_NETS = ("VDD", "VSS")
TAP_LAYER = "TopMetal2"
SOUTH_SHARES = (1 / 6, 1 / 2, 5 / 6)
NORTH_SHARES = (1 / 4, 1 / 2)
POSITION_TOLERANCE = 5.0  # um, pair centre against its share of the width
EDGE_BAND = 60.0  # um from the die edge
PAIR_GAP = 20.0  # um at most between the two taps of a pair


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
        if count != len(SOUTH_SHARES) + len(NORTH_SHARES):
            failures.append(f"{net} has {count} taps, not {len(SOUTH_SHARES) + len(NORTH_SHARES)}")
    extra = sorted(set(taps) - set(SUPPLY_NETS))
    if extra:
        failures.append(f"supply pins on other nets: {extra}")

    # KEEP-OUT

    for net, rects in taps.items():
        for rect in rects:
            if overlap(rect, keepout):
                failures.append(f"{net} tap at ({rect[0]:.2f}, {rect[1]:.2f}) lies in the keep-out")

    # POSITIONS

    print(f"{'edge':>5} {'share':>6} {'target':>9} {'pair centre':>11} {'offset':>7} {'gap':>6}  sizes (um)")
    for edge, shares in (("south", SOUTH_SHARES), ("north", NORTH_SHARES)):
        for share in shares:
            target = x0 + share * width
            pair = {}
            for net in SUPPLY_NETS:
                # A pair's taps end beside its centre, however long they run: the tap of each net that comes
                # nearest the centre, within the pair gap, belongs to the pair
                near = sorted((max(rect[0] - target, target - rect[2], 0.0), rect) for rect in taps.get(net, [])
                              if (rect[1] - y0 < EDGE_BAND if edge == "south" else y1 - rect[3] < EDGE_BAND))
                near = [item for item in near if item[0] <= PAIR_GAP]
                if not near:
                    failures.append(f"{net} has no tap within {PAIR_GAP} um of {share:.3f} of the width on the {edge} edge")
                    continue
                pair[net] = near[0][1]
            if len(pair) != 2:
                print(f"{edge:>5} {share:6.3f} {target:9.2f} {'-':>11}")
                continue
            left, right = sorted(pair.values())
            centre = round((left[0] + right[2]) / 2, 3)
            gap = right[0] - left[2]
            sizes = ", ".join(f"{net} {rect[2] - rect[0]:.1f} x {rect[3] - rect[1]:.1f}" for net, rect in pair.items())
            offset = round(centre - target, 2) + 0.0
            print(f"{edge:>5} {share:6.3f} {target:9.2f} {centre:11.2f} {offset:7.2f} {gap:6.2f}  {sizes}")
            if abs(centre - target) > POSITION_TOLERANCE:
                failures.append(f"{edge} pair at {share:.3f} of the width is centred at {centre:.2f} um, "
                                f"{centre - target:+.2f} um from {target:.2f}")
            if gap < 0 or gap > PAIR_GAP:
                failures.append(f"{edge} pair at {share:.3f} of the width is not side by side (gap {gap:.2f} um)")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS five {TAP_LAYER} taps per supply net, pairs within {POSITION_TOLERANCE} um of their places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
