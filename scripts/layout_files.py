import os
import re
from dataclasses import dataclass, field
from pathlib import Path

PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
SRAM_SIZES = ("512x64", "256x64", "512x32", "256x32")


class LayoutError(Exception):
    pass


def default_lefs():
    paths = [PLATFORM_LEF / "sg13g2_tech.lef", PLATFORM_LEF / "sg13g2_stdcell.lef"]
    paths += [SRAM_LEF / f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef" for size in SRAM_SIZES]
    return paths


# LEF

@dataclass
class Layer:
    name: str
    kind: str
    width: float = 0.0
    spacing: float = 0.0
    dc_limit: float = 0.0


@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    supply_shapes: list = field(default_factory=list)


@dataclass
class Lef:
    layers: dict = field(default_factory=dict)
    macros: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)


def read_lef(paths):
    lef = Lef()
    for path in paths:
        if not Path(path).is_file():
            raise LayoutError(f"LEF {path} is missing")
        layer = None
        macro = None
        in_spacing_table = False
        pin = pin_use = pin_layer = site = ""
        for line in Path(path).read_text().splitlines():
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and macro is None and layer is None:
                layer = Layer(words[1], "")
                lef.layers[layer.name] = layer
                in_spacing_table = False
            elif layer is not None and words[0] == "END" and len(words) >= 2 and words[1] == layer.name:
                layer = None
            elif layer is not None:
                if words[0] == "TYPE":
                    layer.kind = words[1]
                elif words[0] == "WIDTH" and not in_spacing_table and len(words) >= 2 and not layer.width:
                    layer.width = float(words[1])
                elif words[0] == "SPACINGTABLE":
                    in_spacing_table = True
                elif in_spacing_table and words[0] == "WIDTH" and len(words) >= 3:
                    if float(words[1]) == 0.0 and not layer.spacing:
                        layer.spacing = float(words[2])
                    if ";" in words:
                        in_spacing_table = False
                elif words[0] == "SPACING" and len(words) >= 2 and not layer.spacing:
                    layer.spacing = float(words[1])
                elif words[0] == "DCCURRENTDENSITY" and len(words) >= 3 and words[1] == "AVERAGE":
                    layer.dc_limit = float(words[2])
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and macro is None and site and len(words) >= 4:
                lef.sites[site] = (float(words[1]), float(words[3]))
                site = ""
            elif words[0] == "MACRO" and len(words) == 2:
                macro = Macro(words[1])
                lef.macros[macro.name] = macro
            elif macro is not None and words[0] == "END" and len(words) >= 2 and words[1] == macro.name:
                macro = None
            elif macro is not None and words[0] == "CLASS" and not macro.kind:
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif macro is not None and words[0] == "SIZE" and len(words) >= 4:
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif macro is not None and words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                pin_use = ""
            elif macro is not None and words[0] == "USE" and len(words) >= 2:
                pin_use = words[1]
            elif macro is not None and words[0] == "LAYER" and len(words) >= 2:
                pin_layer = words[1]
            elif macro is not None and words[0] == "RECT" and pin_use in ("POWER", "GROUND"):
                values = [float(word) for word in words[1:5]]
                macro.supply_shapes.append((pin, pin_layer, tuple(values)))
            elif macro is not None and words[0] == "OBS":
                pin_use = ""
    return lef


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class PinShape:
    pin: str
    net: str
    use: str
    layer: str
    rect: tuple


@dataclass
class Net:
    name: str
    rule: str = ""
    use: str = ""
    routed: bool = False
    tapered: int = 0
    layers: set = field(default_factory=set)
    connections: list = field(default_factory=list)


@dataclass
class ViaDefinition:
    name: str
    bottom: str
    cut: str
    top: str
    cuts: int
    half_width: float
    half_height: float


@dataclass
class Def:
    path: str
    units: int = 1000
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: list = field(default_factory=list)
    blockages: list = field(default_factory=list)
    rules: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    vias: dict = field(default_factory=dict)
    special_wires: list = field(default_factory=list)
    special_vias: list = field(default_factory=list)
    sections: set = field(default_factory=set)


def statements(lines):
    """Join the lines of a section into statements that end with ';'."""
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if buffer:
        yield " ".join(buffer)


def points(text):
    return [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)", text)]


def read_def(path, want=("COMPONENTS", "PINS", "BLOCKAGES")):
    if not Path(path).is_file():
        raise LayoutError(f"DEF {path} is missing")
    result = Def(str(path))
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) >= 2 and words[1] == section:
                    parse_section(result, section, body)
                    result.sections.add(section)
                    section = None
                    body = []
                elif section in want:
                    body.append(line)
                continue
            if words[0] == "UNITS":
                result.units = int(words[3])
            elif words[0] == "DIEAREA":
                corners = points(line)
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                result.die = tuple(value / result.units for value in (min(xs), min(ys), max(xs), max(ys)))
            elif words[0] == "ROW":
                result.rows.append((float(words[3]) / result.units, float(words[4]) / result.units,
                                    words[2], int(words[7]), float(words[11]) / result.units))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NONDEFAULTRULES", "NETS", "SPECIALNETS", "VIAS",
                              "GROUPS", "REGIONS", "TRACKS", "GCELLGRID", "PROPERTYDEFINITIONS", "FILLS", "STYLES"):
                if words[0] in ("TRACKS", "GCELLGRID"):
                    continue
                section = words[0]
    if not result.die:
        raise LayoutError(f"DEF {path} has no DIEAREA")
    return result


def parse_section(result, section, lines):
    scale = result.units
    if section == "COMPONENTS":
        for statement in statements(lines):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            component = Component(words[1], words[2])
            match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            if match:
                component.status = match.group(1)
                component.x = int(match.group(2)) / scale
                component.y = int(match.group(3)) / scale
                component.orient = match.group(4)
            elif "UNPLACED" in statement:
                component.status = "UNPLACED"
            result.components[component.name] = component
    elif section == "PINS":
        for statement in statements(lines):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            net = re.search(r"\+\s*NET\s+(\S+)", statement)
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            ports = re.split(r"\+\s*PORT\b", statement)
            for port in ports if len(ports) > 1 else [statement]:
                layers = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+)?"
                                    r"\s*(\([^)]*\)\s*\([^)]*\))", port)
                place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
                if not layers:
                    continue
                if not place:
                    raise LayoutError(f"pin {words[1]} has a shape but no placement")
                x, y = int(place.group(2)), int(place.group(3))
                for layer, box in layers:
                    (x0, y0), (x1, y1) = points(box)
                    if place.group(4) in ("E", "W", "FE", "FW"):
                        x0, y0, x1, y1 = y0, x0, y1, x1
                    rect = tuple(value / scale for value in (x + min(x0, x1), y + min(y0, y1),
                                                              x + max(x0, x1), y + max(y0, y1)))
                    result.pins.append(PinShape(words[1], net.group(1) if net else words[1],
                                                use.group(1) if use else "SIGNAL", layer, rect))
    elif section == "BLOCKAGES":
        for statement in statements(lines):
            kind = "PLACEMENT" if "PLACEMENT" in statement else None
            layer = re.search(r"-\s*LAYER\s+(\S+)", statement)
            soft = "SOFT" in statement or "PARTIAL" in statement
            for rect in re.findall(r"RECT\s*(\([^)]*\)\s*\([^)]*\))", statement):
                (x0, y0), (x1, y1) = points(rect)
                box = (min(x0, x1) / scale, min(y0, y1) / scale, max(x0, x1) / scale, max(y0, y1) / scale)
                result.blockages.append((layer.group(1) if layer else kind, soft, box))
    elif section == "NONDEFAULTRULES":
        for statement in statements(lines):
            words = statement.split()
            if len(words) >= 2 and words[0] == "-":
                rule = {}
                for layer, text in re.findall(r"\+\s*LAYER\s+(\S+)((?:\s+(?:WIDTH|SPACING|WIREEXT|DIAGWIDTH)\s+\d+)+)",
                                              statement):
                    values = dict(re.findall(r"(WIDTH|SPACING)\s+(\d+)", text))
                    rule[layer] = (int(values.get("WIDTH", 0)) / scale, int(values.get("SPACING", 0)) / scale)
                result.rules[words[1]] = rule
    elif section == "VIAS":
        for statement in statements(lines):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", statement)
            spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", statement)
            enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
            if not (layers and size):
                continue
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            space_x, space_y = (int(spacing.group(1)), int(spacing.group(2))) if spacing else (0, 0)
            reach_x = max(int(enclosure.group(1)), int(enclosure.group(3))) if enclosure else 0
            reach_y = max(int(enclosure.group(2)), int(enclosure.group(4))) if enclosure else 0
            width = columns * int(size.group(1)) + (columns - 1) * space_x + 2 * reach_x
            height = rows * int(size.group(2)) + (rows - 1) * space_y + 2 * reach_y
            result.vias[words[1]] = ViaDefinition(words[1], *layers.groups(), rows * columns,
                                                  width / 2 / scale, height / 2 / scale)
    elif section == "SPECIALNETS":
        element = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(\d+)((?:\s*\+\s*(?:SHAPE|MASK)\s+\S+)*)\s*"
                             r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*"
                             r"(?:\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|(\S+))")
        for statement in statements(lines):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            net = words[1]
            for layer, width, _, x0, y0, x1, y1, via in element.findall(statement):
                x0, y0 = int(x0), int(y0)
                if via and via != ";":
                    result.special_vias.append((net, via, x0 / scale, y0 / scale))
                    continue
                x1 = x0 if x1 in ("*", "") else int(x1)
                y1 = y0 if y1 in ("*", "") else int(y1)
                half = int(width) / 2
                rect = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                result.special_wires.append((net, layer, int(width) / scale,
                                             tuple(value / scale for value in rect)))
    elif section == "NETS":
        for statement in statements(lines):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            net = Net(words[1])
            head = statement.split("+", 1)[0]
            net.connections = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)", head)
            rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
            net.rule = rule.group(1) if rule else ""
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            net.use = use.group(1) if use else ""
            net.tapered = len(re.findall(r"\bTAPER\b", statement))
            if re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", statement):
                net.routed = True
                for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", statement):
                    net.layers.add(layer)
            result.nets[net.name] = net


# SHARED GEOMETRY

def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def keepout_square(die, share=0.08):
    """The fuse keep-out: a square of the given share of the outline in the north-east corner."""
    x0, y0, x1, y1 = die
    side = ((x1 - x0) * (y1 - y0) * share) ** 0.5
    return (x1 - side, y1 - side, x1, y1)


# SUPPLY TAPS

TAP_SHARES = {"south": (1 / 6, 1 / 2, 5 / 6), "north": (1 / 4, 1 / 2)}
TAP_ACROSS = 20.0  # um at most across the edge between the two taps of a position
TAP_SAME_STRETCH = 0.5  # um between the ends of a position's two taps
TAP_SPACE = 20.0  # um at most between neighbouring pairs of an edge
TAP_SPLIT = 30.0  # um at most between the space of neighbouring pairs and the midpoint of their positions
TAP_END = 15.0  # um at most short of the core's reach: the die edge, or the keep-out on the north edge


def tap_pairs(die, taps):
    """Checks the supply taps against the plan's pairs.

    taps maps each supply net to its tap rectangles. At each position the two nets' taps lie side by side
    across the edge over the same stretch, which holds the position. Neighbouring pairs of an edge leave a
    space of at most TAP_SPACE between them, centred within TAP_SPLIT of the midpoint of their positions, and
    the outer pairs reach to within TAP_END of the die edge, or of the keep-out at the north edge's east end.
    Returns the table rows and the failures.
    """
    x0, y0, x1, y1 = die
    width = x1 - x0
    middle = (y0 + y1) / 2
    keepout = keepout_square(die)
    rows = []
    failures = []
    for edge, shares in TAP_SHARES.items():
        stretches = []
        for share in shares:
            target = x0 + share * width
            pair = {}
            for net in sorted(taps):
                on_edge = [rect for rect in taps[net] if ((rect[1] + rect[3]) / 2 < middle) == (edge == "south")]
                over = [rect for rect in on_edge if rect[0] < target < rect[2]]
                if not over:
                    failures.append(f"{net} has no tap over {share:.3f} of the width ({target:.2f} um) on the {edge} edge")
                    continue
                pair[net] = over[0]
            if len(pair) != 2:
                stretches.append(None)
                continue
            first, second = sorted(pair.values(), key=lambda rect: rect[1])
            across = second[1] - first[3]
            start, end = min(first[0], second[0]), max(first[2], second[2])
            rows.append((edge, share, target, start, end, across))
            stretches.append((share, target, start, end))
            if abs(first[0] - second[0]) > TAP_SAME_STRETCH or abs(first[2] - second[2]) > TAP_SAME_STRETCH:
                failures.append(f"{edge} taps at {share:.3f} of the width do not cover the same stretch: "
                                + ", ".join(f"{net} {rect[0]:.2f} to {rect[2]:.2f} um" for net, rect in sorted(pair.items())))
            if across < 0 or across > TAP_ACROSS:
                failures.append(f"{edge} taps at {share:.3f} of the width are not side by side "
                                f"({across:.2f} um apart across the edge)")
        if None in stretches:
            continue
        for left, right in zip(stretches, stretches[1:]):
            space = right[2] - left[3]
            split = (left[3] + right[2]) / 2
            midpoint = (left[1] + right[1]) / 2
            if space < 0 or space > TAP_SPACE:
                failures.append(f"{edge} pairs at {left[0]:.3f} and {right[0]:.3f} of the width leave "
                                f"{space:.2f} um between them")
            if abs(split - midpoint) > TAP_SPLIT:
                failures.append(f"{edge} pairs at {left[0]:.3f} and {right[0]:.3f} of the width part at "
                                f"{split:.2f} um, {split - midpoint:+.2f} um from the midpoint {midpoint:.2f}")
        reach_east = x1 if edge == "south" else keepout[0]
        if stretches[0][2] - x0 > TAP_END:
            failures.append(f"the {edge} taps start at {stretches[0][2]:.2f} um, short of the west die edge")
        if reach_east - stretches[-1][3] > TAP_END:
            failures.append(f"the {edge} taps end at {stretches[-1][3]:.2f} um, "
                            f"{reach_east - stretches[-1][3]:.2f} um short of {reach_east:.2f}")
    return rows, failures
