#!/usr/bin/env python3

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

from layout_files import LayoutError, default_lefs, read_def, read_lef

SUPPLY_NETS = ("VDD", "VSS")
SUPPLY_VOLTS = 1.2
CURRENT_FACTOR = 1.25
LIMIT_SHARE = 0.35  # half for 15 years at 110 C, then 70%
VIA_MARGIN = 2.5  # um around a via array's footprint
PIN_MARGIN = 0.5  # um around a wire, for nodes on cell pins at its edge
BUCKET = 10.0  # um
COLUMNS = {
    "layer0": "Node0 Layer",
    "x0": "Node0 X location",
    "y0": "Node0 Y location",
    "layer1": "Node1 Layer",
    "x1": "Node1 X location",
    "y1": "Node1 Y location",
    "current": "Current",
}


class Shapes:
    """Supply shapes of one net by layer, bucketed on a coarse grid for point look-ups."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, rect, payload):
        for i in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
            for j in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                self.buckets[(layer, i, j)].append((rect, payload))

    def find(self, layer, x, y, margin=0.0):
        found = []
        for i in {int((x - margin) // BUCKET), int((x + margin) // BUCKET)}:
            for j in {int((y - margin) // BUCKET), int((y + margin) // BUCKET)}:
                for rect, payload in self.buckets.get((layer, i, j), ()):
                    if rect[0] - margin <= x <= rect[2] + margin and rect[1] - margin <= y <= rect[3] + margin:
                        found.append((rect, payload))
        return found


def placed_rect(component, macro, rect):
    x0, y0, x1, y1 = rect
    if component.orient == "N":
        return (component.x + x0, component.y + y0, component.x + x1, component.y + y1)
    if component.orient == "FS":
        return (component.x + x0, component.y + macro.height - y1, component.x + x1, component.y + macro.height - y0)
    if component.orient == "FN":
        return (component.x + macro.width - x1, component.y + y0, component.x + macro.width - x0, component.y + y1)
    if component.orient == "S":
        return (component.x + macro.width - x1, component.y + macro.height - y1,
                component.x + macro.width - x0, component.y + macro.height - y0)
    raise LayoutError(f"{component.name} is placed {component.orient}, which this check does not map")


def build_shapes(layout, lef):
    wires = {net: Shapes() for net in SUPPLY_NETS}
    pads = {net: Shapes() for net in SUPPLY_NETS}
    vias = {net: Shapes() for net in SUPPLY_NETS}
    rails = {net: Shapes() for net in SUPPLY_NETS}
    fingers = {net: Shapes() for net in SUPPLY_NETS}
    for net, layer, width, rect in layout.special_wires:
        if net in wires:
            wires[net].add(layer, rect, min(rect[2] - rect[0], rect[3] - rect[1]))
            if rect[2] - rect[0] > rect[3] - rect[1]:
                rails[net].add(layer, rect, rect[3] - rect[1])
    for shape in layout.pins:
        if shape.net in wires:
            wires[shape.net].add(shape.layer, shape.rect, min(shape.rect[2] - shape.rect[0],
                                                              shape.rect[3] - shape.rect[1]))
    # The analysis also meshes the cells' own supply pins, rails and fingers, so they count as wires
    for component in layout.components.values():
        macro = lef.macros.get(component.master)
        if macro is None or not macro.supply_shapes:
            continue
        for pin, layer, rect in macro.supply_shapes:
            net = "VSS" if pin.upper().startswith("VSS") else "VDD"
            box = placed_rect(component, macro, rect)
            wires[net].add(layer, box, min(box[2] - box[0], box[3] - box[1]))
            # A finger is a supply-pin shape narrower than its cell; the cell's own rail spans it
            if rect[2] - rect[0] < macro.width - 0.01:
                fingers[net].add(layer, box, (box[2] - box[0], component.name))
    for index, (net, name, x, y) in enumerate(layout.special_vias):
        definition = layout.vias.get(name)
        if net not in vias or definition is None:
            continue
        rect = (x - definition.half_width, y - definition.half_height,
                x + definition.half_width, y + definition.half_height)
        vias[net].add((definition.bottom, definition.top), rect, (index, definition))
        for layer in (definition.bottom, definition.top):
            pads[net].add(layer, rect, 2 * min(definition.half_width, definition.half_height))
    return wires, pads, vias, rails, fingers


def wire_width(found, x0, y0, x1, y1):
    """Width of the metal that carries a segment, from the supply shapes under its midpoint.

    The shapes under the midpoint are merged, and the width is the extent of the merged metal across the
    segment's direction, through its midpoint. A strap drawn in overlapping pieces keeps its full width, and a
    cell's supply-pin finger that lies under a rail is judged with the rail. A segment with no direction, or
    one whose shapes only lie near it, takes the narrowest side of every shape found.
    """
    if x0 == x1 and y0 == y1:
        return min(payload for _, payload in found)
    if abs(x1 - x0) >= abs(y1 - y0):
        centre = (y0 + y1) / 2
        spans = [(rect[1], rect[3]) for rect, _ in found]
    else:
        centre = (x0 + x1) / 2
        spans = [(rect[0], rect[2]) for rect, _ in found]
    spans = [span for span in spans if span[0] <= centre <= span[1]]
    if not spans:
        return min(payload for _, payload in found)
    return max(high for _, high in spans) - min(low for low, _ in spans)


def rail_link(rails, fingers, layer, x0, y0, x1, y1):
    """The rail and finger of a segment that joins a node on a rail to a node in a finger over that rail.

    The analysis meshes a cell's supply pins apart from the rail that they overlap and joins them at a few
    nodes, so part of the rail's current passes through the node at a finger's centre. In the merged metal
    that current flows along the rail, and the finger, which ends inside its cell, carries only its cell's
    current. Returns (rail width, finger width, instance) or None.
    """
    for (ax, ay), (bx, by) in (((x0, y0), (x1, y1)), ((x1, y1), (x0, y0))):
        on_rail = rails.find(layer, ax, ay)
        if not on_rail or rails.find(layer, bx, by):
            continue
        for finger, (finger_width, instance) in fingers.find(layer, bx, by):
            for rail, rail_width in on_rail:
                if finger[0] < rail[2] and rail[0] < finger[2] and finger[1] < rail[3] and rail[1] < finger[3]:
                    return rail_width, finger_width, instance
    return None


def read_power(path):
    """Watts per instance from the sign-off power run's instance table."""
    watts = {}
    if not Path(path).is_file():
        raise LayoutError(f"no instance power table {path}: the power analysis of the sign-off run has not been made")
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, [])
        if "instance" not in header or "total_w" not in header:
            raise LayoutError(f"{path}: the header {header} lacks instance or total_w")
        name, total = header.index("instance"), header.index("total_w")
        for number, row in enumerate(reader, start=2):
            try:
                watts[row[name]] = abs(float(row[total]))
            except (IndexError, ValueError):
                raise LayoutError(f"{path}:{number}: cannot read {row}")
    return watts


def read_rows(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [word.strip() for word in next(reader, [])]
        missing = [name for name in COLUMNS.values() if name not in header]
        if missing:
            raise LayoutError(f"{path}: the header {header} lacks {missing}")
        positions = {key: header.index(name) for key, name in COLUMNS.items()}
        for number, row in enumerate(reader, start=2):
            try:
                yield (row[positions["layer0"]].strip(), float(row[positions["x0"]]), float(row[positions["y0"]]),
                       row[positions["layer1"]].strip(), float(row[positions["x1"]]), float(row[positions["y1"]]),
                       abs(float(row[positions["current"]])))
            except (IndexError, ValueError):
                raise LayoutError(f"{path}:{number}: cannot read {row}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder", help="folder with NET.current.csv for each supply net")
    parser.add_argument("def_file", help="the layout the currents were computed on")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's technology, cells and SRAMs)")
    parser.add_argument("--worst", type=int, default=3, help="items printed per layer")
    parser.add_argument("--power", help="instance power table of the same sign-off run: a segment between a rail "
                        "and a finger over it is then judged as rail current, less its cell's own current")
    arguments = parser.parse_args()

    try:
        lef = read_lef(arguments.lef or default_lefs())
        missing = [net for net in SUPPLY_NETS if not (Path(arguments.ir_folder) / f"{net}.current.csv").is_file()]
        if missing:
            raise LayoutError(f"no current file for {', '.join(missing)} in {arguments.ir_folder}: "
                              "the IR analysis of the sign-off run has not been made on this layout")
        stale = [net for net in SUPPLY_NETS if (Path(arguments.ir_folder) / f"{net}.current.csv").stat().st_mtime
                 < Path(arguments.def_file).stat().st_mtime]
        if stale:
            raise LayoutError(f"the current files for {', '.join(stale)} are older than {arguments.def_file}")
        if arguments.power and Path(arguments.power).is_file() and \
                Path(arguments.power).stat().st_mtime < Path(arguments.def_file).stat().st_mtime:
            raise LayoutError(f"the instance power table {arguments.power} is older than {arguments.def_file}")
        layout = read_def(arguments.def_file, want=("COMPONENTS", "PINS", "VIAS", "SPECIALNETS"))
        wires, pads, vias, rails, fingers = build_shapes(layout, lef)
        watts = read_power(arguments.power) if arguments.power else None
    except LayoutError as error:
        print(f"FAIL {error}")
        return 1

    print(f"currents scaled by {CURRENT_FACTOR}, limit {LIMIT_SHARE} of the LEF's DC current density")
    failures = []
    for net in SUPPLY_NETS:
        path = Path(arguments.ir_folder) / f"{net}.current.csv"
        items = defaultdict(list)
        via_current = defaultdict(float)
        unmatched = defaultdict(int)
        examples = {}
        rows = 0
        try:
            for layer0, x0, y0, layer1, x1, y1, current in read_rows(path):
                rows += 1
                milliamps = current * 1000.0 * CURRENT_FACTOR

                # Wires: the wire under the segment's midpoint sets the width. A via's own metal counts only
                # where no wire lies, since a strap over a via array is not narrowed by it.
                if layer0 == layer1:
                    layer = lef.layers.get(layer0)
                    x, y = (x0 + x1) / 2, (y0 + y1) / 2
                    found = (wires[net].find(layer0, x, y) or pads[net].find(layer0, x, y)
                             or wires[net].find(layer0, x, y, PIN_MARGIN))
                    if layer is None or not layer.dc_limit or not found:
                        unmatched[layer0] += 1
                        examples.setdefault(layer0, f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
                        continue
                    width = wire_width(found, x0, y0, x1, y1)
                    allowed = LIMIT_SHARE * layer.dc_limit * width
                    link = rail_link(rails[net], fingers[net], layer0, x0, y0, x1, y1) if watts is not None else None
                    if link and link[2] in watts:
                        # Rail current in the merged metal, and the cell's own current in its finger
                        rail_width, finger_width, instance = link
                        own = watts[instance] / SUPPLY_VOLTS * 1000.0 * CURRENT_FACTOR
                        ratio = max(milliamps / (LIMIT_SHARE * layer.dc_limit * rail_width),
                                    min(milliamps, own) / (LIMIT_SHARE * layer.dc_limit * finger_width))
                        items[layer0].append((ratio, milliamps, f"rail {rail_width:.2f} um, finger of {instance} "
                                              f"{own:.4f} mA", f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"))
                        continue
                    items[layer0].append((milliamps / allowed, milliamps, f"width {width:.2f} um",
                                          f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"))
                    continue

                # Vias: the currents of every resistor that lands in one via array add up, and its cuts are
                # taken to share them evenly
                pair = tuple(sorted((layer0, layer1), key=lambda name: list(lef.layers).index(name)
                                    if name in lef.layers else -1))
                found = vias[net].find(pair, x1, y1, VIA_MARGIN) or vias[net].find(pair, x0, y0, VIA_MARGIN)
                if not found:
                    unmatched[f"{pair[0]}-{pair[1]}"] += 1
                    examples.setdefault(f"{pair[0]}-{pair[1]}", f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
                    continue
                via_current[found[0][1][0]] += milliamps
        except LayoutError as error:
            failures.append(str(error))
            continue
        if not rows:
            failures.append(f"{path} holds no segment")
            continue

        for index, milliamps in via_current.items():
            _, name, x, y = layout.special_vias[index]
            definition = layout.vias[name]
            layer = lef.layers.get(definition.cut)
            if layer is None or not layer.dc_limit:
                unmatched[definition.cut] += 1
                continue
            allowed = LIMIT_SHARE * layer.dc_limit * definition.cuts
            items[definition.cut].append((milliamps / allowed, milliamps, f"{definition.cuts} cuts",
                                          f"({x:.2f}, {y:.2f})"))

        print(f"\n{net}: {rows} resistors from {path}")
        print(f"{'layer':>10} {'items':>7} {'worst':>7} {'mA':>9}  where")
        order = list(lef.layers)
        for layer_name in sorted(items, key=lambda name: order.index(name) if name in order else 99):
            ranked = sorted(items[layer_name], reverse=True)
            over = sum(1 for item in ranked if item[0] > 1.0)
            for position, (ratio, milliamps, size, where) in enumerate(ranked[:arguments.worst]):
                label = layer_name if position == 0 else ""
                count = str(len(ranked)) if position == 0 else ""
                print(f"{label:>10} {count:>7} {ratio:7.3f} {milliamps:9.4f}  {size}, {where}")
            if over:
                failures.append(f"{net}: {over} items on {layer_name} are over the limit, the worst at "
                                f"{ranked[0][0]:.2f} times it ({ranked[0][3]})")
        for place, count in sorted(unmatched.items()):
            failures.append(f"{net}: {count} resistors on {place} match no supply shape or via of the layout, "
                            f"for example {examples.get(place, '-')}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS every supply wire and via is within its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
