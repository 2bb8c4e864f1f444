#!/usr/bin/env python3
"""Writes the supply taps of the tap-check cases, as the plan draws them on the cases' 3,130 x 2,236 um die.

Each net has a row along each edge. A position's two taps lie side by side across the edge over one stretch,
which runs to the core edge (10 um in), to 10 um short of the keep-out, or to a 10 um space centred on the
midpoint between two positions. The cases carry no straps, so the spaces sit on the midpoints.

    python3 tests/cases/tap_cases.py

rewrites taps_*.def, and the tap pins and TopMetal2 wires of floorplan_reference.def and of
the other floorplan cases, which differ from it in one line each: floorplan_tap_pair_moved.def (the north VDD
tap at 1/4 ends 60 um short of its VSS partner), floorplan_macro_rotated.def (a macro turned E) and
floorplan_pin_wrong_edge.def (a pin moved to the west edge). It prints nothing.
"""

import re
from pathlib import Path

HERE = Path(__file__).resolve().parent
DIE = (3130.0, 2236.0)
CORE_MARGIN = 10.0
SPACE = 10.0
HALF_HEIGHT = 10.0  # um, taps are 20 um tall
ROWS = {("VDD", "south"): 40.34, ("VSS", "south"): 16.34, ("VDD", "north"): 2205.66, ("VSS", "north"): 2181.66}
SHARES = {"south": (1 / 6, 1 / 2, 5 / 6), "north": (1 / 4, 1 / 2)}


def stretches(edge):
    width, height = DIE
    keepout_left = width - (0.08 * width * height) ** 0.5
    east = width - CORE_MARGIN if edge == "south" else keepout_left - SPACE
    positions = [share * width for share in SHARES[edge]]
    bounds = [CORE_MARGIN]
    for left, right in zip(positions, positions[1:]):
        middle = (left + right) / 2
        bounds += [middle - SPACE / 2, middle + SPACE / 2]
    bounds.append(east)
    return [(bounds[i], bounds[i + 1]) for i in range(0, len(bounds), 2)]


def taps(changes=None):
    """The ten taps as {(net, edge, index): (x1, x2, y)}, with the given entries replaced."""
    result = {}
    for (net, edge), y in ROWS.items():
        for index, (x1, x2) in enumerate(stretches(edge)):
            result[(net, edge, index)] = (x1, x2, y)
    result.update(changes or {})
    return result


def nm(value):
    return int(round(value * 1000))


def pins_text(shapes):
    lines = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append(f"    - {net} + NET {net} + DIRECTION INOUT + USE {use}")
        ports = [(key, shape) for key, shape in sorted(shapes.items()) if key[0] == net]
        for number, (_, (x1, x2, y)) in enumerate(ports):
            half = (nm(x2) - nm(x1)) // 2
            centre = nm(x1) + half
            end = " ;" if number == len(ports) - 1 else ""
            lines += ["      + PORT",
                      f"        + LAYER TopMetal2 ( -{half} -{nm(HALF_HEIGHT)} ) ( {half} {nm(HALF_HEIGHT)} )",
                      f"        + FIXED ( {centre} {nm(y)} ) N{end}"]
    return "\n".join(lines) + "\n"


def wires_text(shapes, net):
    ports = [shape for key, shape in sorted(shapes.items()) if key[0] == net]
    lines = []
    for number, (x1, x2, y) in enumerate(ports):
        lead = "      + ROUTED" if number == 0 else "      NEW"
        tail = f" + USE {'POWER' if net == 'VDD' else 'GROUND'} ;" if number == len(ports) - 1 else ""
        half = (nm(x2) - nm(x1)) // 2
        lines.append(f"{lead} TopMetal2 {2 * nm(HALF_HEIGHT)} + SHAPE STRIPE ( {nm(x1)} {nm(y)} ) "
                     f"( {nm(x1) + 2 * half} {nm(y)} ){tail}")
    return "\n".join(lines) + "\n"


def taps_case(name, shapes):
    header = ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN image_verifier ;\n"
              "UNITS DISTANCE MICRONS 1000 ;\n"
              f"DIEAREA ( 0 0 ) ( {nm(DIE[0])} {nm(DIE[1])} ) ;\nPINS 2 ;\n")
    (HERE / name).write_text(header + pins_text(shapes) + "END PINS\n\nEND DESIGN\n")


def main():
    reference = taps()
    taps_case("taps_reference.def", reference)

    # The north VDD tap at 1/2 ends 40 um short of its VSS partner
    x1, x2, y = reference[("VDD", "north", 1)]
    taps_case("taps_vdd_north_moved.def", taps({("VDD", "north", 1): (x1, x2 - 40.0, y)}))

    # The north VDD tap at 1/4 ends 70 um short of its position
    x1, x2, y = reference[("VDD", "north", 0)]
    taps_case("taps_vdd_north_short.def", taps({("VDD", "north", 0): (x1, DIE[0] / 4 - 70.0, y)}))

    # The space between the south pairs at 1/2 and 5/6 moves 60 um east for both nets
    moved = {}
    for net in ("VDD", "VSS"):
        x1, x2, y = reference[(net, "south", 1)]
        moved[(net, "south", 1)] = (x1, x2 + 60.0, y)
        x1, x2, y = reference[(net, "south", 2)]
        moved[(net, "south", 2)] = (x1 + 60.0, x2, y)
    taps_case("taps_split_moved.def", taps(moved))

    # The floorplan cases: their supply pins and TopMetal2 wires
    x1, x2, y = reference[("VDD", "north", 0)]
    short = taps({("VDD", "north", 0): (x1, x2 - 60.0, y)})
    for name, shapes in (("floorplan_reference.def", reference), ("floorplan_tap_pair_moved.def", short)):
        path = HERE / name
        text = (HERE / "floorplan_reference.def").read_text()
        text = re.sub(r"    - VDD \+ NET VDD \+ DIRECTION.*?\n(?=    - camera_data\[0\])", lambda _: pins_text(shapes),
                      text, count=1, flags=re.S)
        for net in ("VDD", "VSS"):
            text = re.sub(rf"(    - {net} \( \* {net} \) \n)(      \+ ROUTED TopMetal2.*?;\n)",
                          lambda match: match.group(1) + wires_text(shapes, net), text, count=1, flags=re.S)
        path.write_text(text)
    text = (HERE / "floorplan_reference.def").read_text()
    rotated = text.replace("+ FIXED ( 2315520 818660 ) N ;", "+ FIXED ( 2315520 818660 ) E ;")
    moved = text.replace("        + PLACED ( 458400 360 ) N ;", "        + PLACED ( 0 1000000 ) N ;")
    for name, case in (("floorplan_macro_rotated.def", rotated), ("floorplan_pin_wrong_edge.def", moved)):
        if case == text:
            raise SystemExit(f"{name}: the change does not apply to floorplan_reference.def")
        (HERE / name).write_text(case)


if __name__ == "__main__":
    main()
