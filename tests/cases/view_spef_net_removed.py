#!/usr/bin/env python3

import sys

NET = "defect_valid"


def main():
    source, target = sys.argv[1:3]
    index = None
    dropped = 0
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if index is None and line.startswith("*") and line.split()[1:2] == [NET]:
                index = line.split()[0]
            if line.startswith("*D_NET ") and line.split()[1] in (index, NET):
                skipping = True
                dropped += 1
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    if dropped != 1:
        sys.exit(f"{source}: {dropped} parasitic sections for {NET}, not one")
    print(f"parasitics of {NET} ({index}) removed")


if __name__ == "__main__":
    main()
