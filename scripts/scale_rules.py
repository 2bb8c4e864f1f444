#!/usr/bin/env python3
"""Writes a copy of an extraction rules file with every capacitance scaled by one factor.

Sign-off extracts the routed layout with the kit's rules and reads the result with a capacitance unit of
1.12 pF, while the repair's own extraction reads the nominal rules. The router's extraction takes this copy,
so that repair works on the capacitance that sign-off will see.

Usage: scale_rules.py RULES_IN RULES_OUT FACTOR

In the capacitance tables (sections OVER, UNDER, DIAGUNDER and OVER n UNDER m) each row reads
distance, coupling, fringe and resistance: the middle columns are scaled and the first and last kept.
Resistance tables (RESOVER) are copied unchanged. A row that is not all numbers stops the script.
"""
import sys


def is_number(word):
    try:
        float(word)
        return True
    except ValueError:
        return False


def scale(lines, factor):
    section = None
    scaled = 0
    out = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["Metal"]:
            if len(words) < 3:
                raise ValueError(f"line {number}: section header without a kind: {line.strip()}")
            section = words[2]
        elif words and is_number(words[0]) and section is not None:
            if len(words) != 4 or not all(is_number(w) for w in words):
                raise ValueError(f"line {number}: table row is not four numbers: {line.strip()}")
            if section != "RESOVER":
                words[1:3] = ["%.6g" % (float(w) * factor) for w in words[1:3]]
                line = " ".join(words) + "\n"
                scaled += 1
        out.append(line)
    if scaled == 0:
        raise ValueError("no capacitance table found")
    return out, scaled


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    if not 0.5 <= factor <= 2.0:
        sys.exit(f"FAIL factor {factor} out of 0.5 to 2.0")
    with open(source) as handle:
        lines = handle.readlines()
    try:
        out, scaled = scale(lines, factor)
    except ValueError as error:
        sys.exit(f"FAIL {source}: {error}")
    with open(target, "w") as handle:
        handle.writelines(out)
    print(f"{target}: {scaled} capacitance rows scaled by {factor}")


if __name__ == "__main__":
    main()
