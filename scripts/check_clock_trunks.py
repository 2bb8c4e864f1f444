#!/usr/bin/env python3

import argparse
import re
import sys

from layout_files import LayoutError, default_lefs, read_def, read_lef

CLOCK_PORTS = ("clk", "ring_clk")
FACTOR = 2.0
TREE_INPUTS = {  # master pattern: the pin that carries the clock through
    r"sg13g2_(buf|inv|dlygate)\w*": "A",
    r"sg13g2_s?lgcp_\d+": "CLK",
}


def tree_input(master):
    for pattern, pin in TREE_INPUTS.items():
        if re.fullmatch(pattern, master):
            return pin
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's technology, cells and SRAMs)")
    arguments = parser.parse_args()

    try:
        lef = read_lef(arguments.lef or default_lefs())
        layout = read_def(arguments.def_file, want=("COMPONENTS", "NETS", "NONDEFAULTRULES"))
    except LayoutError as error:
        print(f"FAIL {error}")
        return 1
    if "NETS" not in layout.sections:
        print(f"FAIL {arguments.def_file} has no NETS section")
        return 1
    failures = []

    # CLOCK NETWORK
    # The walk goes from each clock port through buffers, inverters and clock gates. A net that feeds one of
    # them is a trunk net, and a net that feeds only registers and macros is a leaf net.

    output_net = {}
    for net in layout.nets.values():
        for instance, pin in net.connections:
            if instance != "PIN" and pin in ("X", "Y", "GCLK"):
                output_net[instance] = net.name

    trunks = {}
    leaves = {}
    for port in CLOCK_PORTS:
        roots = [net.name for net in layout.nets.values() if ("PIN", port) in net.connections]
        if len(roots) != 1:
            failures.append(f"clock port {port} is on {len(roots)} nets")
            continue
        pending = [(roots[0], 0)]
        seen = set()
        while pending:
            name, level = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            net = layout.nets[name]
            fed = []
            sinks = 0
            for instance, pin in net.connections:
                if instance == "PIN":
                    continue
                component = layout.components.get(instance)
                if component is None:
                    failures.append(f"net {name} connects {instance}, which is not a component")
                    continue
                if tree_input(component.master) == pin and instance in output_net:
                    fed.append(output_net[instance])
                else:
                    sinks += 1
            if fed:
                trunks[name] = (port, level, len(fed), sinks)
                pending += [(next_net, level + 1) for next_net in fed]
            else:
                leaves[name] = (port, level, sinks)

    # RULES

    print(f"{'clock':>8} {'trunk nets':>10} {'leaf nets':>9}")
    for port in CLOCK_PORTS:
        print(f"{port:>8} {sum(1 for t in trunks.values() if t[0] == port):>10} "
              f"{sum(1 for t in leaves.values() if t[0] == port):>9}")
    for port in CLOCK_PORTS:
        if not any(trunk[0] == port for trunk in trunks.values()):
            failures.append(f"{port} has no tree: no net of it feeds a buffer, inverter or clock gate")

    print(f"{'rule':>12} {'layer':>9} {'width':>6} {'min':>6} {'spacing':>7} {'min':>6}")
    # A rule counts as weak only on the layers that a net of it is routed on
    bad_rules = {}
    for rule_name, rule in sorted(layout.rules.items()):
        for layer_name, (width, spacing) in sorted(rule.items()):
            layer = lef.layers.get(layer_name)
            if layer is None or layer.kind != "ROUTING":
                continue
            print(f"{rule_name:>12} {layer_name:>9} {width:6.3f} {layer.width:6.3f} {spacing:7.3f} {layer.spacing:6.3f}")
            if width < FACTOR * layer.width - 1e-6 or spacing < FACTOR * layer.spacing - 1e-6:
                bad_rules.setdefault(rule_name, []).append(layer_name)

    counts = {"no rule": 0, "weak rule": 0, "unrouted": 0, "layer outside rule": 0}
    examples = {}
    for name, (port, level, fed, sinks) in sorted(trunks.items(), key=lambda item: item[1][1]):
        net = layout.nets[name]
        problem = None
        if not net.routed:
            problem = "unrouted"
        elif not net.rule:
            problem = "no rule"
        elif net.rule not in layout.rules:
            problem = "no rule"
        elif set(bad_rules.get(net.rule, [])) & set(net.layers):
            problem = "weak rule"
        else:
            missing = {layer for layer in net.layers if layer in lef.layers and lef.layers[layer].kind == "ROUTING"}
            missing -= set(layout.rules[net.rule])
            if missing:
                problem = "layer outside rule"
        if problem:
            counts[problem] += 1
            examples.setdefault(problem, f"{name} ({port}, level {level}, feeds {fed} tree cells)")

    # The router drops to the default rule where a wire enters a pin, so tapered segments are counted, not failed
    tapered = sum(1 for name in trunks if layout.nets[name].tapered)
    print(f"{tapered} trunk nets have segments tapered to the default width at pins")

    for problem, count in counts.items():
        if count:
            failures.append(f"{count} trunk nets: {problem}, for example {examples[problem]}")
    print(f"{len(trunks)} trunk nets checked against {FACTOR:.0f} times the minimum width and spacing")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS every clock trunk net is routed under a rule of twice the minimum width and spacing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
