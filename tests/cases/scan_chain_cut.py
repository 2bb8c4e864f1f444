#!/usr/bin/env python3

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_chains import read_netlist, trace_chain  # noqa: E402

CHAIN = 6


def main():
    source, target = sys.argv[1:3]
    cells, drivers = read_netlist(source)
    members, _, problems = trace_chain(CHAIN, cells, drivers, set())
    if problems or len(members) < 3:
        sys.exit(f"chain {CHAIN} of {source} cannot be cut: {problems or 'too short'}")
    victim = members[len(members) // 2]

    # Tie the middle flop's scan input low, which cuts the chain in two
    text = Path(source).read_text()
    escaped = re.escape("\\" + victim + " ") if not re.fullmatch(r"\w+", victim) else re.escape(victim) + r"\s"
    match = re.search(escaped + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"{victim} not found in {source}")
    body = re.sub(r"\.SCD\s*\([^()]*\)", ".SCD(1'b0)", match.group(1), count=1)
    Path(target).write_text(text[:match.start(1)] + body + text[match.end(1):])
    print(f"chain {CHAIN} cut at {victim}, flop {len(members) // 2 + 1} of {len(members)}")


if __name__ == "__main__":
    main()
