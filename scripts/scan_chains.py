#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
RING_CHAIN = 15
INVERTING_PREFIX = "sg13g2_inv"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# NETLIST

def read_netlist(path):
    text = Path(path).read_text()
    module = text.find("module ")
    if module < 0:
        sys.exit(f"FAIL {path}: no module")
    cells = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text[module:]):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body) if net}
        cells[clean(name)] = (master, pins)
    for target, source in ASSIGN.findall(text):
        drivers[clean(target)] = ("assign", clean(source))
    for name, (master, pins) in cells.items():
        for pin in ("Q", "X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    return cells, drivers


def trace_back(net, cells, drivers, limit=64):
    """Follow a net back through buffers, inverters and assigns; return the source and the inversions."""
    inversions = 0
    for _ in range(limit):
        driver = drivers.get(net)
        if driver is None:
            return net, None, inversions
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        master, pins = cells[name]
        if pin in ("X", "Y") and set(pins) <= {"A", "X", "Y"}:
            if master.startswith(INVERTING_PREFIX):
                inversions += 1
            net = pins["A"]
            continue
        return net, name, inversions
    return net, None, inversions


def clock_root(net, cells, drivers):
    for _ in range(64):
        source, name, _ = trace_back(net, cells, drivers)
        if name is None:
            return source
        master, pins = cells[name]
        if drivers[source][1] == "GCLK":
            net = pins["CLK"]
        else:
            return f"{name} ({master})"
    return "unresolved"


# CHAINS

def trace_chain(index, cells, drivers, first_stages):
    members = []
    inversions = 0
    net = f"scan_out[{index}]"
    problems = []

    # Each output is the chain's last flop gated by scan_en, so that it stays low in function mode
    source, name, steps = trace_back(net, cells, drivers)
    inversions += steps
    gate = cells[name] if name is not None else None
    if gate is None or not gate[0].startswith("sg13g2_and2") or "scan_en" not in (
            trace_back(gate[1].get("A", ""), cells, drivers)[0], trace_back(gate[1].get("B", ""), cells, drivers)[0]):
        problems.append(f"chain {index}: scan_out[{index}] is not driven by a gate of the chain's end with scan_en")
        return members, 0, problems
    gate_pins = gate[1]
    enable_on_b = trace_back(gate_pins["B"], cells, drivers)[0] == "scan_en"
    net = gate_pins["A"] if enable_on_b else gate_pins["B"]
    while True:
        source, name, steps = trace_back(net, cells, drivers)
        inversions += steps
        if name is None:
            if source != f"scan_in[{index}]":
                problems.append(f"chain {index} starts at net {source}, not at scan_in[{index}]")
            break
        master, pins = cells[name]
        if "SCD" not in pins:
            problems.append(f"chain {index} runs into {name} ({master}), which is not a scan flop")
            break
        if name in members:
            problems.append(f"chain {index} loops at {name}")
            break
        members.append(name)
        net = pins["SCD"]
    members.reverse()
    if members and members[-1] in first_stages:
        problems.append(f"chain {index} ends on the synchronizer first stage {members[-1]}")
    return members, inversions % 2, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="write the chain lengths for the shift bench here")
    arguments = parser.parse_args()

    cells, drivers = read_netlist(arguments.netlist)
    flops = {name for name, (master, pins) in cells.items() if "SCD" in pins}
    # Only the synchronizer and reset synchronizer wrappers name a register stage1
    first_stages = {name for name in flops if re.search(r"\.stage1(\$|$)", name)}
    print(f"netlist {arguments.netlist}: {len(cells)} cells, {len(flops)} scan flops, "
          f"{len(first_stages)} synchronizer first stages")
    if not flops:
        print("FAIL no scan flop in the netlist")
        return 1

    problems = []
    lengths = []
    inverted = []
    stitched = set()
    print(f"{'chain':>5} {'flops':>6} {'clock':>9} {'inverted':>8}  last flop")
    for index in range(CHAINS):
        members, parity, found = trace_chain(index, cells, drivers, first_stages)
        problems += found
        roots = {clock_root(cells[name][1]["CLK"], cells, drivers) for name in members}
        expected = "ring_clk" if index == RING_CHAIN else "clk"
        if roots != {expected}:
            problems.append(f"chain {index} is clocked from {sorted(roots)}, expected {expected}")
        last = members[-1] if members else "-"
        print(f"{index:>5} {len(members):>6} {','.join(sorted(roots)) or '-':>9} {parity:>8}  {last}")
        lengths.append(len(members))
        inverted.append(parity)
        stitched.update(members)

    loose = flops - stitched
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain, for example {sorted(loose)[0]}")
    clock_lengths = lengths[:RING_CHAIN]
    if clock_lengths and max(clock_lengths) - min(clock_lengths) > 1:
        problems.append(f"clk chains are unbalanced: {min(clock_lengths)} to {max(clock_lengths)} flops")
    print(f"total {sum(lengths)} flops on chains, clk chains {min(clock_lengths)} to {max(clock_lengths)}")

    if arguments.plusargs:
        words = [f"+length_{i}={n}" for i, n in enumerate(lengths)]
        words += [f"+inverted_{i}={p}" for i, p in enumerate(inverted)]
        Path(arguments.plusargs).write_text("\n".join(words) + "\n")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    print("PASS every chain runs from its scan_in to its scan_out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
