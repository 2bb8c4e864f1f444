#!/usr/bin/env python3
"""Holds a routed layout to the flow's gates, less what signoff/pending lists."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def pending_rows(path):
    rows = {}
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split(maxsplit=1)
            if words and not line.startswith("#"):
                rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def listed(key, rows):
    for row in rows:
        if fnmatch.fnmatchcase(key, row):
            return row
        if key.startswith(row + ":"):
            return row
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="image_verifier")
    parser.add_argument("--summary", type=Path, required=True)
    parser.add_argument("--setup", type=Path, required=True)
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--drc", type=Path, required=True)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--setup-pending", metavar="ROW",
                        help="pending row whose setup figure bounds the setup misses that it covers")
    parser.add_argument("--setup-margin", type=float, default=0.0,
                        help="ns by which a setup miss may be worse than the row's figure")
    args = parser.parse_args()

    problems = []
    for path in (args.summary, args.setup, args.log, args.drc):
        if not path.exists():
            problems.append((f"{args.name}:record", f"{path} is missing"))
    if problems:
        for key, text in problems:
            print(f"FAIL {key}: {text}")
        return 1

    figures = {}
    for line in args.summary.read_text().splitlines():
        name, value = line.split()
        figures[name] = float(value)
    expected = ["illegal_macros", "unconnected_supply_pins", "unrouted_nets", "antenna_violations"]
    expected += [f"{kind}_slack_{corner}" for kind in ("setup", "hold") for corner in CORNERS]
    for name in expected:
        if name not in figures:
            problems.append((f"{args.name}:record", f"the summary lacks {name}"))

    setup_text = args.setup.read_text()
    for match in re.finditer(r"^Warning: (.*)$", setup_text, re.M):
        problems.append((f"{args.name}:constrained", match.group(1)))

    unmatched = re.findall(r"^\[WARNING STA-\d+\] .*(?:not found|does nothing).*$", args.log.read_text(), re.M)
    for line in unmatched:
        problems.append((f"{args.name}:sdc", line))

    violations = re.findall(r"^\s*violation type: (.*)$", args.drc.read_text(), re.M)
    if violations:
        problems.append((f"{args.name}:routing:rules", f"{len(violations)} router violations"))

    checks = [
        ("illegal_macros", "macros", "illegal macros"),
        ("unconnected_supply_pins", "grid", "supply pins off VDD and VSS"),
        ("unrouted_nets", "routing:opens", "unrouted nets"),
        ("antenna_violations", "antenna", "antenna violations"),
    ]
    for name, check, text in checks:
        if figures.get(name, 0) > 0:
            problems.append((f"{args.name}:{check}", f"{figures[name]:.0f} {text}"))

    rows = pending_rows(args.pending)
    setup_bound = None
    if args.setup_pending:
        reason = rows.get(args.setup_pending)
        match = re.search(r"\bsetup ([-+]?\d+(?:\.\d+)?) ns", reason or "")
        if match is None:
            problems.append((f"{args.name}:record",
                             f"signoff/pending has no setup figure in a row {args.setup_pending}"))
        else:
            setup_bound = float(match.group(1)) - args.setup_margin
            print(f"setup misses down to {setup_bound:.3f} ns count under {args.setup_pending}")

    # A hold miss is never the pending row's, and a setup miss only down to its figure less the margin
    for corner, library in CORNERS.items():
        for kind in ("setup", "hold"):
            slack = figures.get(f"{kind}_slack_{corner}")
            if slack is not None and slack < 0:
                key = f"{args.name}:slack:{kind}/func/{library}"
                text = f"{kind} slack {slack:.3f} ns at {corner}"
                if kind == "setup" and setup_bound is not None:
                    if slack >= setup_bound:
                        key = args.setup_pending
                    else:
                        text += f", below the {setup_bound:.3f} ns that {args.setup_pending} covers"
                problems.append((key, text))

    for name in expected:
        if name in figures:
            print(f"{name:26} {figures[name]:g}")
    failed = 0
    for key, text in problems:
        row = listed(key, rows)
        if row:
            print(f"OPEN {key}: {text} (pending: {row})")
        else:
            print(f"FAIL {key}: {text}")
            failed += 1
    print(f"{'FAIL' if failed else 'PASS'}: {failed} unlisted problems, {len(problems) - failed} listed as pending")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
