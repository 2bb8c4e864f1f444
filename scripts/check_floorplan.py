#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
from pathlib import Path

from layout_files import TAP_SHARES, tap_pairs

# PLAN TARGETS

ASPECT_RANGE = (1.39, 1.41)
KEEPOUT_SHARE = 0.08
UTILIZATION_TARGET = 0.62
EDGE_MARGIN = 30.0
MACRO_SPACING = 10.0
KEEPOUT_MARGIN = 10.0
PIN_CHANNEL = 60.0
MACRO_COUNTS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": 8,
    "RM_IHPSG13_1P_256x64_c2_bm_bist": 6,
    "RM_IHPSG13_1P_512x32_c2_bm_bist": 7,
    "RM_IHPSG13_1P_256x32_c2_bm_bist": 1,
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
KEEPOUT_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
SUPPLY_LAYER = "TopMetal2"
CHAINS = 16
RING_CHAIN = 15
ALLOWED_ORIENTATIONS = {"N", "FS"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"     {message}")


# READERS

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        sections[match.group(1)] = [item.strip() for item in match.group(2).split(";") if item.strip()]
    return sections


def unescape(name):
    return name.replace("\\", "")


def parse_design(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    sections = def_sections(text)

    components = {}
    for item in sections.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[unescape(name)] = (master, float(x) / units, float(y) / units, orient)
        else:
            name, master = item.split()[1:3]
            components[unescape(name)] = (master, None, None, None)

    pins = {}
    for item in sections.get("PINS", []):
        name = unescape(item.split()[1])
        ports = []
        for port in re.finditer(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s*\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", item):
            layer = port.group(1)
            x1, y1, x2, y2, x, y = (float(value) / units for value in port.groups()[1:])
            ports.append((layer, x + x1, y + y1, x + x2, y + y2))
        pins[name] = ports

    blockages = []
    for item in sections.get("BLOCKAGES", []):
        match = re.match(r"- (LAYER (\S+)|PLACEMENT)(.*?)RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item, re.S)
        if match:
            kind = match.group(2) if match.group(2) else ("SOFT" if "SOFT" in match.group(3) else "PLACEMENT")
            blockages.append((kind, *(float(value) / units for value in match.groups()[3:])))

    special_wires = []
    for item in sections.get("SPECIALNETS", []):
        for segment in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)[^(]*\( (\S+) (\S+) \) \( (\S+) (\S+) \)", item):
            layer, width = segment.group(1), float(segment.group(2)) / units
            x1, y1, x2, y2 = segment.groups()[2:]
            x1, y1 = float(x1) / units, float(y1) / units
            x2 = x1 if x2 == "*" else float(x2) / units
            y2 = y1 if y2 == "*" else float(y2) / units
            # Special wires end flush with their points
            half = width / 2
            if y1 == y2:
                special_wires.append((layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
            else:
                special_wires.append((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))

    nets = {}
    signal_layers = set()
    for item in sections.get("NETS", []):
        name = unescape(item.split()[1])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])]
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", item):
            signal_layers.add(layer)
    return die, components, pins, blockages, special_wires, nets, signal_layers


# GEOMETRY

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def shrink(box, amount):
    return (box[0] + amount, box[1] + amount, box[2] - amount, box[3] - amount)


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return math.hypot(dx, dy)


def inside(inner, outer, tolerance=0.01):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance
            and inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


# CHECKS

def check_outline(die, keepout):
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    note(f"outline {width:.2f} x {height:.2f} um, aspect {aspect:.4f}, {width * height / 1e6:.3f} mm2")
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        fail(f"aspect ratio {aspect:.4f} outside {ASPECT_RANGE}")
    side = keepout[2] - keepout[0]
    note(f"keep-out {side:.2f} um square at ({keepout[0]:.2f}, {keepout[1]:.2f})")


def check_keepout(keepout, blockages, special_wires, components, sizes, pins):
    covered = {kind for kind, *box in blockages if inside(keepout, box, 0.01)}
    for kind in ["PLACEMENT"] + KEEPOUT_LAYERS:
        if kind not in covered:
            fail(f"keep-out has no {'placement blockage' if kind == 'PLACEMENT' else kind + ' obstruction'}")
    for layer, *box in special_wires:
        if layer in KEEPOUT_LAYERS and overlaps(box, keepout):
            fail(f"supply wire on {layer} enters the keep-out at ({box[0]:.2f}, {box[1]:.2f})")
            break
    for name, (master, x, y, _) in components.items():
        if x is None or master not in sizes:
            continue
        width, height = sizes[master]
        if overlaps((x, y, x + width, y + height), keepout):
            fail(f"{name} is placed in the keep-out")
            break
    for name, ports in pins.items():
        for layer, *box in ports:
            if overlaps(box, keepout):
                fail(f"pin {name} lies in the keep-out")


def macro_box(entry, sizes):
    master, x, y, orient = entry
    width, height = sizes[master]
    return (x, y, x + width, y + height)


def check_macros(die, keepout, components, sizes):
    macros = {name: entry for name, entry in components.items() if entry[0] in MACRO_COUNTS}
    for master, count in MACRO_COUNTS.items():
        found = sum(1 for entry in macros.values() if entry[0] == master)
        if found != count:
            fail(f"{found} instances of {master}, the plan has {count}")
    boxes = {}
    for name, entry in macros.items():
        if entry[1] is None:
            fail(f"macro {name} is not placed")
            continue
        if entry[3] not in ALLOWED_ORIENTATIONS:
            fail(f"macro {name} is oriented {entry[3]}, only R0 and MX are allowed")
        boxes[name] = macro_box(entry, sizes)

    for name, box in boxes.items():
        edge = min(box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3])
        if edge < EDGE_MARGIN - 0.01:
            fail(f"macro {name} is {edge:.2f} um from the die edge, under {EDGE_MARGIN}")
        if gap(box, keepout) < KEEPOUT_MARGIN - 0.01:
            fail(f"macro {name} is {gap(box, keepout):.2f} um from the keep-out, under {KEEPOUT_MARGIN}")
        # Pins are on the south edge in R0 and on the north edge in MX
        if components[name][3] == "N":
            channel = (box[0], box[1] - PIN_CHANNEL, box[2], box[1])
        else:
            channel = (box[0], box[3], box[2], box[3] + PIN_CHANNEL)
        if not inside(channel, die):
            fail(f"pin channel of {name} leaves the die")
        if overlaps(channel, keepout):
            fail(f"pin channel of {name} enters the keep-out")
        for other, other_box in boxes.items():
            if other == name:
                continue
            if overlaps(channel, shrink(other_box, 0.02)):
                fail(f"pin channel of {name} is under {PIN_CHANNEL} um deep: {other} stands in it")
            if name < other and gap(box, other_box) < MACRO_SPACING - 0.01:
                fail(f"macros {name} and {other} are {gap(box, other_box):.2f} um apart, under {MACRO_SPACING}")
    note(f"{len(boxes)} macros placed")
    return boxes


def check_utilization(die, keepout, components, sizes, boxes, core):
    cell_area = 0.0
    for master, x, y, _ in components.values():
        if master in MACRO_COUNTS or master not in sizes or x is None:
            continue
        if re.match(r"sg13g2_(fill|decap)", master):
            continue
        width, height = sizes[master]
        cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    keepout_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    free_area = core_area - macro_area - keepout_area
    utilization = cell_area / free_area
    note(f"standard cells {cell_area / 1e6:.3f} mm2 in {free_area / 1e6:.3f} mm2 free of macros and keep-out: "
         f"utilization {100 * utilization:.1f}% (target {100 * UTILIZATION_TARGET:.0f}% at freeze)")
    if utilization > UTILIZATION_TARGET:
        fail(f"utilization {100 * utilization:.1f}% exceeds {100 * UTILIZATION_TARGET:.0f}%")


def check_pins(die, keepout, pins):
    width, height = die[2] - die[0], die[3] - die[1]
    keepout_side = keepout[2] - keepout[0]

    def side(box):
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get), x, y

    rules = [
        (r"display_", "west", lambda x, y: y > 0.5 * height),
        (r"camera_", "south", lambda x, y: x < 0.5 * width),
        (r"defect_", "east", lambda x, y: y < height - keepout_side),
        (r"(clk|rst_n|ring_|test_mode|scan_en|scan_in|scan_out)", "north", lambda x, y: x < width - keepout_side),
    ]
    signal_pins = 0
    for name, ports in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if not ports:
            fail(f"pin {name} is not placed")
            continue
        signal_pins += 1
        for layer, *box in ports:
            if layer not in SIGNAL_LAYERS:
                fail(f"pin {name} is on {layer}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
            edge, x, y = side(box)
            for pattern, wanted, where in rules:
                if re.match(pattern, name):
                    if edge != wanted or not where(x, y):
                        fail(f"pin {name} at ({x:.2f}, {y:.2f}) is on the {edge} edge, the plan puts it {wanted}")
                    break
            else:
                fail(f"pin {name} has no side in the plan")
    note(f"{signal_pins} signal pins on their sides")


def check_taps(die, pins, special_wires):
    taps_per_net = sum(len(shares) for shares in TAP_SHARES.values())
    tap_boxes = []
    taps = {"VDD": [], "VSS": []}
    for net in ("VDD", "VSS"):
        ports = pins.get(net, [])
        if len(ports) != taps_per_net:
            fail(f"{net} has {len(ports)} supply pins, the plan has {taps_per_net}")
        for layer, *box in ports:
            tap_boxes.append(box)
            if layer != SUPPLY_LAYER:
                fail(f"{net} pin on {layer}, not {SUPPLY_LAYER}")
            taps[net].append(tuple(box))

    # At each position the VDD and VSS taps lie side by side over one stretch of the edge
    _, found = tap_pairs(die, taps)
    for message in found:
        fail(message)
    for layer, *box in special_wires:
        if layer == SUPPLY_LAYER and not any(inside(box, tap, 0.5) for tap in tap_boxes):
            fail(f"{SUPPLY_LAYER} supply wire at ({box[0]:.2f}, {box[1]:.2f}) is no tap")
            break
    note(f"{len(tap_boxes)} supply taps on {SUPPLY_LAYER}")


def check_routing(signal_layers, config):
    for layer in sorted(signal_layers):
        if layer not in SIGNAL_LAYERS:
            fail(f"signal wires on {layer}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    settings = dict(re.findall(r"^export (\w+)\s*\??=\s*(.*)$", config, re.M))
    if settings.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        fail(f"the flow routes up to {settings.get('MAX_ROUTING_LAYER')}, the plan stops at {SIGNAL_LAYERS[-1]}")
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        fail(f"the flow routes from {settings.get('MIN_ROUTING_LAYER')}, outside the signal layers")
    note(f"signal layers in use: {', '.join(sorted(signal_layers)) or 'none routed yet'}")


def is_first_stage(name, components):
    match = re.match(r"^(.*)\.stage1\$", name)
    return bool(match) and any(other.startswith(match.group(1) + ".stage2$") for other in components)


def check_scan(components, nets):
    driver_of = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            if inst != "PIN" and pin in ("Q", "X", "Y"):
                driver_of[net] = (inst, pin)
    net_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            net_of[terminal] = net

    scan_flops = {name for name, entry in components.items() if entry[0].startswith("sg13g2_sdf")}
    plain_flops = [name for name, entry in components.items() if re.match(r"sg13g2_dfrbp", entry[0])]
    if plain_flops:
        fail(f"{len(plain_flops)} flops were not swapped to scan flops, such as {plain_flops[0]}")

    lengths = {}
    reached = set()
    for chain in range(CHAINS):
        net = net_of.get(("PIN", f"scan_out[{chain}]"))
        members = []
        while net is not None and ("PIN", f"scan_in[{chain}]") not in nets.get(net, []):
            driver = driver_of.get(net)
            if driver is None:
                break
            inst, pin = driver
            if inst in scan_flops and pin == "Q":
                members.append(inst)
                net = net_of.get((inst, "SCD"))
            else:
                net = net_of.get((inst, "A"))
            if len(members) > len(scan_flops):
                break
        if net is None or ("PIN", f"scan_in[{chain}]") not in nets.get(net, []):
            fail(f"scan chain {chain} does not lead from scan_in[{chain}] to scan_out[{chain}]")
            continue
        if not members:
            fail(f"scan chain {chain} holds no flop")
            continue
        if is_first_stage(members[0], components):
            fail(f"scan chain {chain} ends on the synchronizer first stage {members[0]}")
        lengths[chain] = len(members)
        reached.update(members)

    if len(lengths) == CHAINS:
        core = [length for chain, length in lengths.items() if chain != RING_CHAIN]
        note(f"{CHAINS} scan chains, {min(core)} to {max(core)} flops on clk, {lengths[RING_CHAIN]} on ring_clk")
        if max(core) - min(core) > 1:
            fail(f"clk chains are unbalanced: {min(core)} to {max(core)} flops")
    missing = scan_flops - reached
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan plan.")
    parser.add_argument("def_file", help="placed DEF of the block")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings")
    arguments = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    lef_files = [platform / "sg13g2_stdcell.lef"] + [sram / f"{master}.lef" for master in MACRO_COUNTS]
    for path in [Path(arguments.def_file), Path(arguments.config)] + lef_files:
        if not path.is_file():
            fail(f"cannot read {path}")
            print("FLOORPLAN CHECK FAILED")
            return 1

    sizes = read_lef_sizes(lef_files)
    die, components, pins, blockages, special_wires, nets, signal_layers = parse_design(arguments.def_file)
    config = Path(arguments.config).read_text()

    width, height = die[2] - die[0], die[3] - die[1]
    keepout_side = math.sqrt(KEEPOUT_SHARE * width * height)
    keepout = (die[2] - keepout_side, die[3] - keepout_side, die[2], die[3])
    inset = re.search(r"^export CORE_INSET\s*=\s*(\S+)", config, re.M)
    if not inset:
        fail(f"{arguments.config} sets no CORE_INSET")
        print("FLOORPLAN CHECK FAILED")
        return 1
    margin = float(inset.group(1))
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)

    check_outline(die, keepout)
    check_keepout(keepout, blockages, special_wires, components, sizes, pins)
    boxes = check_macros(die, keepout, components, sizes)
    check_utilization(die, keepout, components, sizes, boxes, core)
    check_pins(die, keepout, pins)
    check_taps(die, pins, special_wires)
    check_routing(signal_layers, config)
    check_scan(components, nets)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} findings")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
