import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import image_verifier_model as model
from image_verifier_model import BAND_LINES, LINE_PIXELS, Config, Edge

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


@dataclass
class Case:
    name: str
    config: Config
    edges: list
    placement: tuple = (0, 0, 32768)    # print against artwork: x (1/4 pixel), y (lines), scale
    blobs: list = field(default_factory=list)
    later_placement: dict = field(default_factory=dict)
    strays: list = field(default_factory=list)    # (band, edge) listed in a band that its lines miss
    noise: int = 0                                 # camera noise amplitude in levels
    noise_seed: int = 0

    def placements(self):
        current = self.placement
        result = []
        for band in range(self.config.bands):
            current = self.later_placement.get(band, current)
            result.append(current)
        return result


# ARTWORK HELPERS

# x in pixels, slope in pixels per line
def edge(winding, y_start, y_end, x, slope=0.0):
    return Edge(winding, y_start, y_end, int(round(x * 256)), int(round(slope * 1024)))


def shape(y_start, y_end, left, right, left_slope=0.0, right_slope=0.0, winding=1):
    return [edge(winding, y_start, y_end, left, left_slope),
            edge(1 - winding, y_start, y_end, right, right_slope)]


def bands_of(edges, band_count):
    bands = [[] for _ in range(band_count)]
    for item in sorted(edges, key=lambda record: record.y_start):
        bands[min(item.y_start // BAND_LINES, band_count - 1)].append(item)
    return bands


# A stray that starts before its band leads the band's list, any other one ends it.
def case_bands(case):
    bands = bands_of(case.edges, case.config.bands)
    for band, item in case.strays:
        if item.y_start < BAND_LINES * band:
            bands[band].insert(0, item)
        else:
            bands[band].append(item)
    return bands


def artwork_edges(case):
    return case.edges + [item for _, item in case.strays]


def scattered_blobs(rng, band_count, count):
    blobs = []
    for _ in range(count):
        line = int(rng.integers(8, band_count * BAND_LINES - 8))
        pixel = int(rng.integers(16, LINE_PIXELS - 16))
        blobs.append((line, pixel, int(rng.integers(2, 5))))
    return blobs


# Every pixel of a blob moves 150 levels towards the far end of the grey range.
def add_blobs(image, blobs):
    rows, columns = np.mgrid[0:image.shape[0], 0:LINE_PIXELS]
    result = image.astype(np.int64)
    for line, pixel, radius in blobs:
        disc = (rows - line) ** 2 + (columns - pixel) ** 2 <= radius * radius
        result = np.where(disc, np.where(result > 127, result - 150, result + 150), result)
    return np.clip(result, 0, 255).astype(np.uint8)


# Upright rectangles 3 to 31 pixels wide and 4 to 43 lines high, in rows every 6 to 25 lines. Along
# a row the places are 4 to 63 pixels apart and about a third of them are filled.
def rectangle_rows(rng, band_count):
    lines = band_count * BAND_LINES
    edges = []
    top = int(rng.integers(0, 6))
    while top < lines - 4:
        x = float(rng.uniform(0.0, 32.0))
        while x < LINE_PIXELS - 3:
            width = float(rng.uniform(3.0, 31.0))
            if rng.random() < 1.0 / 3.0 and x + width <= LINE_PIXELS:
                bottom = min(top + int(rng.integers(4, 44)), lines)
                edges += shape(top, bottom, x, x + width)
            x += width + float(rng.uniform(4.0, 63.0))
        top += int(rng.integers(6, 26))
    return edges


def random_texture(rng, y_start, y_end, count, left, right, height, width):
    edges = []
    for _ in range(count):
        top = int(rng.integers(y_start, y_end - height[0]))
        bottom = min(top + int(rng.integers(height[0], height[1] + 1)), y_end)
        x = float(rng.uniform(left, right - width[1]))
        size = float(rng.uniform(width[0], width[1]))
        lean = float(rng.uniform(-0.5, 0.5))
        edges += shape(top, bottom, x, x + size, lean, lean)
    return edges


def line_deposits(edges, line):
    active = [item for item in edges if item.y_start <= line < item.y_end]
    x = [item.x_start * 4 + (line - item.y_start) * item.slope for item in active]
    pixel, _ = model.place_edges(x, [item.slope for item in active], 0, 32768)
    return model.deposit_counts(pixel)[1]


# A shallow edge of 60 pixels a line makes exactly eight deposits on every line
def eight_deposit_shapes(y_start, y_end, count, first, pitch):
    edges = []
    for index in range(count):
        x = first + pitch * index
        edges += shape(y_start, y_end, x, x + 12.0, 60.0, 60.0)
    for line in range(y_start, y_end):
        if not (line_deposits(edges, line) == 8).all():
            raise ValueError(f"line {line}: an edge does not make eight deposits")
    return edges


def vertical_shapes(y_start, y_end, count, first, pitch=24.0):
    edges = []
    for index in range(count):
        x = first + pitch * index
        edges += shape(y_start, y_end, x, x + 6.0)
    return edges


def slots_needed(edges, line):
    return int(np.maximum(1, line_deposits(edges, line)).sum())


# THRESHOLDS

# Places TEXTURE_THRESHOLD where one block sits exactly at it and another just below, and
# SAD_MARGIN where one block sits just above it (side "above": a smaller margin of that
# block flips it) or just below it (side "below": a larger margin flips it). A texture or
# SAD that is off by a little then changes the valid block count of its band.
def straddle_thresholds(blocks, side):
    placeable = [block for block in blocks if abs(block.dh) < model.SEARCH_X and abs(block.dv) < model.SEARCH_Y]
    margins = {id(block): block.total - model.POSITIONS * block.best for block in placeable}
    best = None
    textures = sorted({block.texture for block in placeable})
    for lower, texture in zip(textures, textures[1:]):
        textured = [block for block in placeable if block.texture >= texture]
        pair = [block for block in placeable if block.texture in (lower, texture)]
        candidates = {margins[id(block)] // model.POSITIONS + step for block in textured for step in (0, 1)}
        for margin in candidates:
            floor = model.POSITIONS * margin
            if margin < 1 or any(margins[id(block)] < floor for block in pair):
                continue
            above = [margins[id(block)] - floor for block in textured if margins[id(block)] >= floor]
            below = [floor - margins[id(block)] for block in textured if margins[id(block)] < floor]
            if not below or len(above) < 8:
                continue
            slack = min(above) if side == "above" else min(below)
            score = (max(texture - lower, slack), min(above) + min(below))
            if best is None or score < best[0]:
                best = (score, texture, margin)
    if best is None:
        raise ValueError("no block pair straddles a threshold")
    return best[1], best[2]


def tune_thresholds(case, lanes, bands, side):
    words = model.display_words(case_bands(case))
    image = add_blobs(model.print_image(artwork_edges(case), case.config.bands, case.placements()), case.blobs)
    image = model.camera_noise(image, case.noise, case.noise_seed)
    result = model.run_label(case.config, words, image, lanes)
    blocks = [block for trace in result.bands[:bands] for block in trace.blocks]
    case.config.texture_threshold, case.config.sad_margin = straddle_thresholds(blocks, side)
    return case


# CASES

def workload():
    rng = np.random.default_rng(1)
    lines = 3 * BAND_LINES
    positions = np.sort(rng.choice(np.arange(48, LINE_PIXELS - 48), 256, replace=False))
    positions = positions + rng.uniform(0.0, 0.9, 256)
    edges = []
    # Half the shapes end at line 80 and the other half at line 104, and each is followed by a
    # shape that starts on the same line, so both lines step a full table and admit 128 records.
    for index, (left, right) in enumerate(positions.reshape(128, 2)):
        left_slope, right_slope = rng.uniform(-0.2, 0.2, 2)
        turn = 80 if index % 2 == 0 else 104
        edges += shape(0, turn, left, right, left_slope, right_slope)
        left += turn * left_slope + rng.uniform(-1.5, 1.5)
        right += turn * right_slope + rng.uniform(-1.5, 1.5)
        edges += shape(turn, lines, left, right, rng.uniform(-0.2, 0.2), rng.uniform(-0.2, 0.2))
    config = Config(band_count=3)
    blobs = [(30, 410, 3), (101, 1500, 2), (150, 700, 3), (155, 1980, 4), (170, 64, 3)]
    return Case("workload", config, edges, placement=(16, 1, 32768), blobs=blobs)


def drift():
    rng = np.random.default_rng(2)
    lines = 4 * BAND_LINES
    edges = []
    for left in np.sort(rng.choice(np.arange(100, 1900), 40, replace=False)):
        width = rng.uniform(6, 30)
        lean = rng.uniform(-0.6, 0.6)
        edges += shape(0, lines, left, left + width, lean, lean)
    for band in range(4):
        edges += random_texture(rng, 64 * band, 64 * band + 64, 60, 0, LINE_PIXELS,
                                (6, 20), (6, 24))
    config = Config(band_count=4)
    # The print moves 8 lines up at band 1, so both y step limits act at band 3.
    return Case("drift", config, edges, placement=(16, 4, 32899),
                later_placement={1: (24, -4, 32965)}, blobs=scattered_blobs(rng, 4, 6))


def overrun():
    rng = np.random.default_rng(3)
    edges = []
    for top in np.sort(rng.integers(0, 60, 256)):
        x = float(rng.uniform(0, LINE_PIXELS - 20))
        edges += shape(int(top), int(top) + 4, x, x + rng.uniform(4, 16))
    # The 513th record opens cover up to the line end, so it has no partner to drop with it.
    edges.append(edge(1, 63, 150, 1000.5))
    shallow = 60
    for index in list(range(shallow)) + list(range(shallow + 1, 128)) + [shallow]:
        x = 16.0 * index + 3.25
        edges += shape(80, 81, x, x + 6.0, 0.0, 8.0 if index == shallow else 0.0)
    for index in range(128):
        x = 16.0 * index + 5.5
        edges += shape(170, 172, x, x + 4.0)
    edges.append(edge(1, 170, 172, 1500.5))
    config = Config(band_count=3)
    blobs = scattered_blobs(rng, 3, 4) + [(184, 300, 3)]
    return Case("overrun", config, edges, blobs=blobs)


def slopes():
    rng = np.random.default_rng(4)
    edges = []
    edges += shape(4, 40, 100.3, 400.7, 8.0, -8.0)
    edges += shape(10, 50, 1500.2, 1520.9, 16.0, 16.0)
    edges += shape(44, 58, 300.0, 900.5, 64.0, -16.0)
    edges += shape(60, 70, 1800.0, 1810.0, -64.0, -64.0, winding=0)
    edges += shape(70, 100, -180.0, 60.5, 0.125, -1.0)
    edges += shape(72, 90, -40.7, 30.3, 8.0, 0.0)
    edges += shape(75, 110, 2010.6, 2120.0, 0.0, 1.0)
    edges += shape(80, 96, 2060.0, 2200.0, -8.0, 0.0)
    edges += shape(84, 120, 1200.4, 1600.6, 1.0 / 8, -1.0 / 16, winding=0)
    edges += shape(90, 124, 1300.5, 1700.5, -1.0 / 64, 1.0 / 64)
    edges += shape(100, 126, 500.1, 520.2, 16.0, -8.0)
    edges += shape(4, 120, 700.5, 760.5, 0.25, 0.25)
    edges += shape(30, 110, 720.5, 800.5, -0.25, 0.0)
    edges += shape(140, 180, 400.5, 460.5, 2.0, -0.5)
    edges += shape(150, 190, 1600.2, 1650.7, -1.0 / 16, 8.0)
    # Band 1 opens with a shape that starts in band 0, so it is admitted at its stepped x
    # only when admission reaches band 1, at line 64.
    strays = [(1, edge(1, 40, 100, 1960.5, -0.25)), (1, edge(0, 40, 100, 1968.5, -0.25))]
    # Band 0 ends with a shape that starts in band 1. It holds admission until line 70, and band 1's
    # records behind it are admitted late.
    strays += [(0, edge(1, 70, 100, 1900.5, 0.5)), (0, edge(0, 70, 100, 1908.5, 0.5))]
    config = Config(band_count=3)
    return Case("slopes", config, edges, placement=(4, 0, 32768), blobs=scattered_blobs(rng, 3, 4),
                strays=strays)


# Band 0 is blank as far as its search reaches. Its last reference row, 23, averages lines 92 to 95, which the
# blur of an edge at line 96 would reach, so the texture starts at line 98.
def validity():
    rng = np.random.default_rng(5)
    edges = []
    column = 5
    left = 256 * column
    edges += random_texture(rng, 98, 128, 24, left + 8, left + 248, (4, 12), (4, 14))
    edges += random_texture(rng, 128, 192, 100, 0, LINE_PIXELS, (6, 20), (6, 24))
    config = Config(band_count=3, min_blocks=2)
    return Case("validity", config, edges, placement=(32, 0, 32899),
                blobs=scattered_blobs(rng, 3, 3))


# The edges of line 127 reach line 200, so the table is still full past the label, where band 1's
# last record starts at line 130. A record admitted for a blank line would be dropped and counted.
def dense_bank():
    rng = np.random.default_rng(6)
    columns = np.sort(rng.choice(np.arange(1, 256), 127, replace=False))
    beyond = 200
    edges = shape(0, 100, 0.5, 3.5)
    for word_pair in columns:
        x = 8.0 * word_pair
        edges += shape(0, beyond, x + rng.uniform(0.0, 1.0), x + rng.uniform(2.0, 3.9))
    # Admitted last from line 100 on, so the last deposit of the line hits word pair 0.
    edges += shape(100, beyond, 0.75, 3.25)
    strays = [(1, edge(1, 130, 140, 1000.5))]
    config = Config(band_count=2)
    case = Case("dense_bank", config, edges, blobs=scattered_blobs(rng, 2, 3), strays=strays)
    if sum(item.y_start <= 130 < item.y_end for item in edges) != model.TABLE_ENTRIES:
        raise ValueError("dense_bank: the table is not full at line 130")
    return case


def small():
    rng = np.random.default_rng(7)
    edges = []
    edges += shape(8, 40, 200.5, 260.25)
    edges += shape(12, 56, 900.0, 1000.0, 0.5, -0.5)
    edges += shape(20, 30, 1500.0, 1700.0, 2.0, 2.0)
    edges += random_texture(rng, 0, 64, 90, 0, LINE_PIXELS, (6, 20), (6, 24))
    config = Config(band_count=1, min_blocks=2)
    case = Case("small", config, edges,
                blobs=[(24, 600, 3), (50, 1210, 2), (16, 230, 3)])
    return tune_thresholds(case, model.package_lanes(), 1, "above")


def threshold():
    rng = np.random.default_rng(8)
    edges = []
    for band in range(3):
        edges += random_texture(rng, 64 * band, 64 * band + 64, 100, 0, LINE_PIXELS, (6, 20), (6, 24))
    config = Config(band_count=3, min_blocks=2)
    case = Case("threshold", config, edges, placement=(-12, 1, 32899), blobs=scattered_blobs(rng, 3, 3))
    return tune_thresholds(case, model.package_lanes(), 2, "below")


# Each half band repeats one pattern every 16 lines, so block rows 0 and 1 of a band hold the
# same decimated rows, and so do block rows 2 and 3. Every block then finds a second position
# with a SAD of 0 at dv = 4 or -4 and keeps dv = 0 only by the tie rule. One wrong reference
# pixel in a block's own rows moves that block to its partner, and the fit then moves Y by a
# line two bands later. Block column 7 is left blank so that no band has 32 valid blocks.
def ties():
    rng = np.random.default_rng(9)
    band_count = 5
    edges = []
    for half in range(2 * band_count):
        pattern = []
        for _ in range(56):
            top = int(rng.integers(2, 12))
            bottom = int(rng.integers(top + 2, 15))
            x = float(rng.uniform(16, 1760))
            pattern.append((top, bottom, x, x + rng.uniform(4, 24), float(rng.uniform(-0.5, 0.5))))
        for period in range(2):
            first = 32 * half + 16 * period
            for top, bottom, left, right, lean in pattern:
                edges += shape(first + top, first + bottom, left, right, lean, lean)
    config = Config(band_count=band_count, min_blocks=2)
    case = Case("ties", config, edges)

    image = model.print_image(artwork_edges(case), band_count, case.placements())
    rows = model.decimate(image)
    for band in range(band_count):
        for pair in (0, 8):
            first = 16 * band + pair
            if not np.array_equal(rows[first:first + 4], rows[first + 4:first + 8]):
                raise ValueError(f"ties: rows {first} to {first + 7} do not repeat")
    return case


# A full table of 256 steep edges takes the whole period to carry. At line 40 all of them end but
# the last one in table order, whose carry write is still in flight when the next period starts
# and which is then the only entry of the side that the next walks read.
def carry_tail():
    rng = np.random.default_rng(10)
    end = 40
    edges = []
    for index in range(127):
        x = 16.0 * index + 2.5
        edges += shape(0, end, x, x + 4.0)
    edges.append(edge(0, 0, end, 16.0 * 127 + 2.5))
    edges.append(edge(1, 0, 100, 1000.5))
    config = Config(band_count=2)
    return Case("carry_tail", config, edges, blobs=scattered_blobs(rng, 2, 3))


# Band 0 ends with a shape that starts at line 100, so its store side is released only at line 100,
# and band 2, which the source offers at once, then fills that side. Released any earlier, band 2
# would overwrite the shape before its admission.
def late_stray():
    rng = np.random.default_rng(11)
    edges = []
    edges += shape(8, 40, 200.5, 260.25)
    edges += shape(12, 56, 900.0, 1000.0, 0.5, -0.5)
    edges += shape(64, 90, 600.5, 700.5)
    edges += shape(70, 110, 1200.0, 1300.0, 0.5, -0.5)
    edges += shape(128, 160, 400.5, 460.5)
    edges += shape(130, 170, 1500.2, 1550.7, -0.25, 0.25)
    strays = [(0, edge(1, 100, 120, 1900.5, 0.5)), (0, edge(0, 100, 120, 1908.5, 0.5))]
    config = Config(band_count=3)
    return Case("late_stray", config, edges, blobs=scattered_blobs(rng, 3, 4), strays=strays)


# Band 0 ends with a shape that starts at line 2088, past the label, so it is never admitted. Only bit 11
# of its y_start keeps it out, because without it the shape would start at line 40. The second shape's
# right edge is the only record of line 40, so admission reads the stray's left edge as the second record
# of a read at line 40 and as the first at line 41.
def far_stray():
    edges = []
    edges += shape(8, 56, 300.5, 420.5)
    edges += [edge(1, 20, 60, 1200.5), edge(0, 40, 60, 1320.5)]
    strays = [(0, edge(1, 2088, 2100, 1600.5)), (0, edge(0, 2088, 2100, 1700.5))]
    config = Config(band_count=1)
    return Case("far_stray", config, edges, strays=strays)


# Every load steps a table of E entries while the carry walk reads D records: 256 and 128 at
# line 16, 256 and 64 at line 28, 256 and 1 at line 40, 248 and 8 at line 52. Every table
# holds one-deposit edges, so no line overruns.
def turnover():
    rng = np.random.default_rng(18)
    lines = BAND_LINES
    edges = []
    for index in range(128):
        left = 16.0 * index + 3.25
        right = left + 6.0
        if index % 2 == 0:
            edges += shape(0, 16, left, right) + shape(16, lines, left + 3.0, right + 3.0)
        elif index % 4 == 1:
            edges += shape(0, 28, left, right) + shape(28, lines, left + 2.0, right - 2.0)
        elif index == 3:
            edges += [edge(1, 0, 40, left), edge(1, 40, lines, left + 2.5), edge(0, 0, lines, right)]
        elif index in (7, 11, 15, 19):
            edges += shape(0, 51, left, right) + shape(52, lines, left - 1.0, right + 1.0)
        else:
            edges += shape(0, lines, left, right)
    config = Config(band_count=1)
    case = Case("turnover", config, edges, blobs=scattered_blobs(rng, 1, 3))
    for line, entries in ((15, 256), (16, 256), (28, 256), (40, 256), (51, 248), (52, 256)):
        active = sum(item.y_start <= line < item.y_end for item in edges)
        if active != entries:
            raise ValueError(f"turnover: line {line} holds {active} edges, {entries} expected")
    return case


# Each overrun line starts 32 edges of eight deposits, which fill the 256 slots, then further
# one-deposit edges: 8 at line 12 and 32 at line 44. Line 28 has 7 further edges and line 56
# an eight-deposit edge that straddles slot 256.
def overrun_tail():
    rng = np.random.default_rng(19)
    edges = []
    for line, further in ((12, 8), (28, 7), (44, 32)):
        edges += eight_deposit_shapes(line, line + 1, 16, 40.5, 120.0)
        edges += vertical_shapes(line, line + 1, further // 2, 60.25)
        if further % 2:
            edges.append(edge(1, line, line + 1, 1990.5))
    edges += vertical_shapes(56, 57, 3, 60.25)
    edges += eight_deposit_shapes(56, 57, 16, 140.5, 120.0)
    config = Config(band_count=1)
    case = Case("overrun_tail", config, edges, blobs=scattered_blobs(rng, 1, 3))
    for line, slots in ((12, 264), (28, 263), (44, 288), (56, 262)):
        if slots_needed(edges, line) != slots:
            raise ValueError(f"overrun_tail: line {line} needs {slots_needed(edges, line)} slots")
    return case


# Lines 20 to 25 each hold 32 eight-deposit edges and then six vertical edges, 262 slots a line.
# Lines 40 to 45 mix edges of 56 to 62 pixels a line, so each needs 257 to 259 slots.
def overrun_lines():
    rng = np.random.default_rng(20)
    edges = eight_deposit_shapes(20, 26, 16, 20.5, 100.0) + vertical_shapes(20, 26, 3, 1700.25)
    for line in range(20, 26):
        if slots_needed(edges, line) != 262:
            raise ValueError(f"overrun_lines: line {line} needs {slots_needed(edges, line)} slots")
    mixed = np.random.default_rng(5)
    first = float(mixed.uniform(4.0, 60.0))
    pitch = float(mixed.uniform(90.0, 105.0))
    for index in range(16):
        slope = float(mixed.choice([56.0, 58.0, 60.0, 60.0, 60.0, 62.0]))
        x = first + pitch * index
        edges += shape(40, 46, x, x + mixed.uniform(6.0, 20.0), slope, slope)
    edges += vertical_shapes(40, 46, 3, float(mixed.uniform(1600.0, 1900.0)))
    for line in range(40, 46):
        if not 257 <= slots_needed(edges, line) <= 259:
            raise ValueError(f"overrun_lines: line {line} needs {slots_needed(edges, line)} slots")
    config = Config(band_count=1)
    return Case("overrun_lines", config, edges, blobs=scattered_blobs(rng, 1, 3))


# Pairs and triples of lines of 30 to 45 shallow edges, 40 to 120 pixels a line, each line
# beyond the 256 slots
def overrun_shallow():
    rng = np.random.default_rng(21)
    edges = []
    for first, height in ((10, 2), (24, 3), (40, 2), (52, 3)):
        pairs = int(rng.integers(15, 23))
        for _ in range(pairs):
            slope = float(rng.uniform(40.0, 120.0))
            x = float(rng.uniform(4.0, LINE_PIXELS - 20.0 - slope * (height + 1)))
            edges += shape(first, first + height, x, x + rng.uniform(4.0, 16.0), slope, slope)
        for line in range(first, first + height):
            if slots_needed(edges, line) <= 256:
                raise ValueError(f"overrun_shallow: line {line} needs only {slots_needed(edges, line)} slots")
    config = Config(band_count=1)
    return Case("overrun_shallow", config, edges, blobs=scattered_blobs(rng, 1, 3))


# Band 0 is textured and the print sits 2 lines high, so Y steps by -2 at band 2. The 256 edges of
# line 83 all end at line 84, where 256 records start. Those end at lines 128 to 130, and period
# 127 steps the table from line 127 to line 130: none of its entries is carried, 256 records that
# start at lines 128 to 130 are open, and ten short ones between them are skipped.
def turnover_step():
    rng = np.random.default_rng(22)
    lines = 3 * BAND_LINES
    edges = textured_edges(rng, 1)
    for index in range(128):
        left = 16.0 * index + 3.25
        turn = 128 + index % 3
        edges += shape(64, 84, left + 1.0, left + 5.0)
        edges += shape(84, turn, left, left + 6.0) + shape(turn, lines, left + 2.0, left + 8.0)
    for index in range(5):
        x = 16.0 * (25 * index + 7) + 11.0
        edges += shape(128 + index % 2, 130, x, x + 3.0)
    case = Case("turnover_step", Config(band_count=3), edges, placement=(0, -2, 32768))
    for line in (83, 84, 127):
        if sum(item.y_start <= line < item.y_end for item in edges) != model.TABLE_ENTRIES:
            raise ValueError(f"turnover_step: the table of line {line} is not full")
    if any(item.y_start <= 83 < item.y_end != 84 or item.y_start <= 127 < item.y_end > 130 for item in edges):
        raise ValueError("turnover_step: an edge is carried into line 84 or line 130")

    words = model.display_words(case_bands(case))
    result = model.run_label(case.config, words, model.print_image(edges, 3, case.placements()))
    rendered = [result.artwork_lines[period] for period in (127, 128)]
    if rendered != [127, 130]:
        raise ValueError(f"turnover_step: periods 127 and 128 render lines {rendered}, not 127 and 130")
    return case


# Lines 8 to 39 hold a full table of vertical edges, and 256 records that start at line 20 are
# dropped, one table overrun each.
def table_drop():
    rng = np.random.default_rng(23)
    table = vertical_shapes(8, 40, 128, 3.25, 16.0)
    dropped = vertical_shapes(20, 40, 128, 11.25, 16.0)
    config = Config(band_count=1)
    case = Case("table_drop", config, table + dropped, blobs=scattered_blobs(rng, 1, 3))
    if slots_needed(table, 20) != model.DEPOSIT_SLOTS:
        raise ValueError(f"table_drop: line 20 takes {slots_needed(table, 20)} slots")
    return case


# Band 2 holds 520 records, so its last eight are dropped at the store and mark the periods up to
# their end invalid once admission enters band 2. Band 0's records all start by line 8, so its side
# is released early in band 0 and band 2 is loaded there while admission still reads band 0. Bands
# 0 and 1 have no overrun and must stay valid.
def overrun_early_load():
    rng = np.random.default_rng(27)
    edges = []
    edges += shape(2, 30, 200.5, 260.25)
    edges += shape(8, 50, 900.0, 1000.0, 0.5, -0.5)
    edges += shape(70, 110, 1200.0, 1300.0, 0.5, -0.5)
    for index in range(260):
        line = 2 * BAND_LINES + index * BAND_LINES // 260
        x = 7.5 * index + 3.25
        edges += shape(line, line + 1, x, x + 2.0)
    case = Case("overrun_early_load", Config(band_count=3), edges, blobs=scattered_blobs(rng, 2, 6))
    bands = case_bands(case)
    if len(bands[2]) != 520 or max(item.y_start for item in bands[0]) > 8:
        raise ValueError("overrun_early_load: band 2 must hold 520 records and band 0 start by line 8")
    result = label_result(case)
    early = [record for record in result.records if (record >> 16) & 0x7FFF < 2 * BAND_LINES // 16 - 1]
    if not early or any(record >> 31 for record in early) or not result.overrun_events:
        raise ValueError("overrun_early_load: bands 0 and 1 need valid records and band 2 an overrun")
    return case


def textured_edges(rng, band_count):
    edges = []
    for band in range(band_count):
        edges += random_texture(rng, 64 * band, 64 * band + 64, 100, 0, LINE_PIXELS, (6, 20), (6, 24))
    return edges


# The print sits 4 lines low and 6 pixels right, and the fit of band 1 would move X and S, so
# the renderer of periods 192 to 194 and the status after the label show whether it applies.
def fit_end():
    rng = np.random.default_rng(12)
    edges = textured_edges(rng, 3)
    config = Config(band_count=3, min_blocks=1, pixel_threshold=6, tile_threshold=1)
    return Case("fit_end", config, edges, placement=(24, 4, 32768))


# The print sits 2 lines high and 1 pixel left over the whole label
def constant_offset():
    rng = np.random.default_rng(13)
    edges = textured_edges(rng, 8)
    return Case("constant_offset", Config(), edges, placement=(-4, -2, 32768))


# The first six bands of the same artwork, with the print 4 lines low
def constant_offset_low():
    rng = np.random.default_rng(13)
    edges = textured_edges(rng, 6)
    return Case("constant_offset_low", Config(band_count=6), edges, placement=(0, 4, 32768))


# The first six bands of the same artwork, with the print 16 pixels left, so that X takes one
# step fit and the bands from 4 on are rendered at the print's values
def constant_offset_left():
    rng = np.random.default_rng(13)
    edges = textured_edges(rng, 6)
    return Case("constant_offset_left", Config(band_count=6), edges, placement=(-64, 0, 32768))


# The same artwork, with the print 2 pixels right and 3 lines high
def constant_offset_right_high():
    rng = np.random.default_rng(13)
    edges = textured_edges(rng, 8)
    return Case("constant_offset_right_high", Config(), edges, placement=(8, -3, 32768))


# The same artwork, with the print 1 pixel right and 4 lines high
def constant_offset_four_high():
    rng = np.random.default_rng(13)
    edges = textured_edges(rng, 8)
    return Case("constant_offset_four_high", Config(), edges, placement=(4, -4, 32768))


# The same artwork, with the print 3 pixels left and 3 lines low
def constant_offset_left_low():
    rng = np.random.default_rng(13)
    edges = textured_edges(rng, 8)
    return Case("constant_offset_left_low", Config(), edges, placement=(-12, 3, 32768))


# The print is 0.6% wide and sits at X = Y = 0. Texture laid over the whole label, across the band
# boundaries, makes every block of every band valid, so dS applies from band 2 only if the blocks'
# columns are counted from the valid ones.
def constant_scale():
    rng = np.random.default_rng(32)
    band_count = 4
    edges = random_texture(rng, 0, band_count * BAND_LINES, 200 * band_count, 0, LINE_PIXELS, (6, 20), (6, 24))
    case = Case("constant_scale", Config(band_count=band_count), edges, placement=(0, 0, 32968))

    words = model.display_words(case_bands(case))
    result = model.run_label(case.config, words, model.print_image(edges, band_count, case.placements()))
    for trace in result.bands:
        if not all(block.valid for block in trace.blocks):
            raise ValueError(f"constant_scale: band {trace.band} has an invalid block")
    if result.bands[2].scale == case.config.initial_scale:
        raise ValueError("constant_scale: S does not step at band 2")
    return case


# A load of one-line shapes at the lines that a y step of -2 skips. Each shape that runs on past
# them is followed by two one-line shapes until running_on records are placed, so the admitted
# records come in pairs among the skipped ones. The one-line shapes of the first half of the load
# start on first_line and the others on the line after it, when one_line_starts is 2.
def skip_load(first_line, running_on, total, one_line_starts=2):
    kinds = ["run" if index < 3 * (running_on // 2) and index % 3 == 0 else "one" for index in range(total // 2)]
    records = []
    for index, kind in enumerate(kinds):
        line = first_line + (2 * index >= total // 2 and one_line_starts == 2)
        x = 8.0 * (index % 256) + (1.25 if index < 256 else 5.25)
        end = first_line + 4 + index % 7 if kind == "run" else line + 1
        records += shape(line, end, x, x + 2.0)
    # For an odd count the last one-line shape loses its right edge to a single edge near the line end
    if running_on % 2:
        records[-1] = edge(1, first_line, first_line + 8, 2046.5)
    return records


def crossing_bars(first_line, last_line, count):
    edges = []
    for index in range(count):
        x = 2048.0 * index / count + 6.5
        edges += shape(first_line, last_line, x, x + 3.0)
    return edges


def check_skip(case, period, lines, running_on, total):
    words = model.display_words(case_bands(case))
    edges = artwork_edges(case)
    result = model.run_label(case.config, words, model.print_image(edges, case.config.bands, case.placements()))
    rendered = [result.artwork_lines[period], result.artwork_lines[period + 1]]
    if rendered != lines:
        raise ValueError(f"{case.name}: periods {period} and {period + 1} render lines {rendered}, not {lines}")
    read = [item for item in edges if lines[0] < item.y_start <= lines[1]]
    admitted = [item for item in read if item.y_end > lines[1]]
    if (len(read), len(admitted)) != (total, running_on):
        raise ValueError(f"{case.name}: {len(read)} records read and {len(admitted)} admitted at the step")
    carried = [item for item in edges if item.y_start <= lines[0] < item.y_end and item.y_end > lines[1]]
    if len(carried) + running_on > model.TABLE_ENTRIES - 32 or result.overrun_events:
        raise ValueError(f"{case.name}: the table comes near full or overruns")
    return case


# Bands 0 and 1 are textured and the print sits 8 lines high, so the fit of band 0 steps Y by -2
# at band 2 and period 127 steps the table from line 127 to line 130. Band 2 opens with a load of
# total records at lines 128 and 129, and 48 bars from line 100 to 150 are carried across the step.
def step_skip(name, running_on, total=512):
    rng = np.random.default_rng(40)
    edges = textured_edges(rng, 2) + crossing_bars(100, 150, 48) + skip_load(128, running_on, total)
    case = Case(name, Config(band_count=3), edges, placement=(0, -8, 32768))
    return check_skip(case, 127, [127, 130], running_on, total)


def step_skip_3():
    return step_skip("step_skip_3", 3)


def step_skip_72():
    return step_skip("step_skip_72", 72)


def step_skip_120():
    return step_skip("step_skip_120", 120)


def step_skip_480():
    return step_skip("step_skip_480", 110, 480)


# The print sits 1 line low in band 0 and 1 line high from band 1 on, so Y is 1 in band 2 and
# steps by -2 at band 3. Period 191 then steps the table from line 190 to line 193 and skips
# lines 191 and 192, the last of band 2 and the first of band 3, which both hold one-line records.
def step_skip_boundary():
    rng = np.random.default_rng(44)
    edges = textured_edges(rng, 2) + crossing_bars(170, 210, 56)
    edges += skip_load(191, 0, 64, one_line_starts=1) + skip_load(192, 110, 416, one_line_starts=1)
    case = Case("step_skip_boundary", Config(band_count=4), edges, placement=(0, 1, 32768),
                later_placement={1: (0, -1, 32768)})
    return check_skip(case, 191, [190, 193], 110, 480)



# Runs the label as the bench sees it, with the defects and the camera noise on the print
def label_result(case, lanes=None):
    words = model.display_words(case_bands(case))
    image = add_blobs(model.print_image(artwork_edges(case), case.config.bands, case.placements()), case.blobs)
    image = model.camera_noise(image, case.noise, case.noise_seed)
    return model.run_label(case.config, words, image, lanes)


# The period's step must read the records of both bands, carry and write the stated counts into a
# table that just holds them, and put band 3's written records at the stated places of its store.
def check_straddle(case, lines, read, written, carried, places):
    result = label_result(case)
    rendered = [result.artwork_lines[191], result.artwork_lines[192]]
    if rendered != lines:
        raise ValueError(f"{case.name}: periods 191 and 192 render lines {rendered}, not {lines}")
    edges = artwork_edges(case)
    due = [item for item in edges if lines[0] < item.y_start <= lines[1]]
    opened = [item for item in due if item.y_end > lines[1]]
    kept = [item for item in edges if item.y_start <= lines[0] < item.y_end and item.y_end > lines[1]]
    if (len(due), len(opened), len(kept)) != (read, written, carried):
        raise ValueError(f"{case.name}: {len(due)} records read, {len(opened)} written and {len(kept)} carried "
                         f"at the step, not {read}, {written} and {carried}")
    if {item.y_start // BAND_LINES for item in due} != {2, 3}:
        raise ValueError(f"{case.name}: the records read at the step do not come from bands 2 and 3")
    if len(kept) + len(opened) > model.TABLE_ENTRIES or result.overrun_events:
        raise ValueError(f"{case.name}: the table overruns ({result.overrun_events[:3]})")
    store = case_bands(case)[3]
    found = [index for index, item in enumerate(store) if item.y_start <= lines[1] < item.y_end]
    if found != places:
        raise ValueError(f"{case.name}: band 3's written records sit at {found[:4]}..., not {places[:4]}...")
    return case


# Band 1 starts 128 records at lines 120 to 127 that run to lines 212 to 231, and band 2 ends with
# 512 one-line records of line 191. With the print 1 line low in band 0 and 8 lines high from band 1
# on, Y is 1 in band 2 and steps by -2 at band 3, so period 191 steps the table from line 190 to 193
# and reads all 1,024 records of bands 2 and 3. Band 3 holds 384 one-line records of line 192 and
# 128 that run on to lines 194 to 223, which takes the table to exactly 256 entries. The shapes of
# band 3 are listed in store order, "run" for one that runs on.
def straddle_edges(kinds):
    rng = np.random.default_rng(44)
    edges = textured_edges(rng, 2)
    for index in range(64):
        x = 32.0 * index + 20.5
        edges += shape(120 + index % 8, 212 + index % 20, x, x + 3.0)
    for index in range(256):
        x = 8.0 * index + 1.25
        edges += shape(191, 192, x, x + 2.0)
    long_count = 0
    for index, kind in enumerate(kinds):
        x = 8.0 * index + 5.25
        if kind == "run":
            edges += shape(192, 194 + long_count % 30, x, x + 2.0)
            long_count += 1
        else:
            edges += shape(192, 193, x, x + 2.0)
    return edges


def straddle_case(name, kinds):
    edges = straddle_edges(kinds)
    case = Case(name, Config(band_count=4), edges, placement=(0, 1, 32768), later_placement={1: (0, -8, 32768)})
    places = [2 * index + side for index, kind in enumerate(kinds) if kind == "run" for side in (0, 1)]
    return check_straddle(case, [190, 193], 1024, 128, 128, places)


def step_straddle():
    return straddle_case("step_straddle", ["one"] * 96 + ["run"] * 64 + ["one"] * 96)


def step_straddle_first():
    return straddle_case("step_straddle_first", ["run"] * 64 + ["one"] * 192)


def step_straddle_last():
    return straddle_case("step_straddle_last", ["one"] * 192 + ["run"] * 64)


def step_straddle_spread():
    return straddle_case("step_straddle_spread", ["one", "one", "run", "one"] * 64)


# The print sits 1 line low in band 0 and at the artwork from band 1 on, so Y is 1 in band 2 and steps
# by -1 at band 3. Period 191 steps the table from line 190 to 192 and skips line 191 alone, whose 512
# one-line records are read beside band 3's 128 records of line 192, all written.
def step_straddle_one():
    rng = np.random.default_rng(44)
    edges = textured_edges(rng, 2)
    for index in range(64):
        x = 32.0 * index + 20.5
        edges += shape(120 + index % 8, 212 + index % 20, x, x + 3.0)
    for index in range(256):
        x = 8.0 * index + 1.25
        edges += shape(191, 192, x, x + 2.0)
    for index in range(64):
        x = 32.0 * index + 9.25
        edges += shape(192, 194 + index % 30, x, x + 2.0)
    case = Case("step_straddle_one", Config(band_count=4), edges, placement=(0, 1, 32768),
                later_placement={1: (0, 0, 32768)})
    return check_straddle(case, [190, 192], 640, 128, 128, list(range(128)))


# As step_straddle, with 40 more shapes of band 1 at lines 112 to 119 that end at lines 191 to 193.
# They sit ahead of the 128 carried entries in table order, so the carry walk of period 191 reads
# 80 entries that it does not keep before it writes any carried one, and its carried writes fall
# in cycles 160 to 416. Written records that reach the table port in those cycles take two cycles
# each, which a period whose walks ahead have left band 2 or 3 unread cannot afford.
def step_straddle_carry():
    kinds = ["one"] * 96 + ["run"] * 64 + ["one"] * 96
    edges = straddle_edges(kinds)
    for index in range(40):
        x = 32.0 * index + 8.5
        edges += shape(112 + index % 8, 191 + index % 3, x, x + 3.0)
    case = Case("step_straddle_carry", Config(band_count=4), edges, placement=(0, 1, 32768),
                later_placement={1: (0, -8, 32768)})
    places = [2 * index + side for index, kind in enumerate(kinds) if kind == "run" for side in (0, 1)]
    check_straddle(case, [190, 193], 1024, 128, 128, places)
    store = [item for band in case_bands(case) for item in band]
    table = [item for item in store if item.y_start <= 190 < item.y_end]
    ending = [index for index, item in enumerate(table) if item.y_end <= 193]
    if len(table) != 208 or ending != list(range(80)):
        raise ValueError(f"step_straddle_carry: line 190 holds {len(table)} entries, "
                         f"{len(ending)} of them ending by line 193 ahead of the carried ones")
    return case


# The print sits 2 lines low in band 0 and 1 line low from band 1 on, so Y is 2 in band 2 and steps
# by -1 at band 3, and period 191 steps the table from line 189 to 191. Band 1 ends with a stray
# shape of line 189 and band 2 with one of line 192, both host errors. The first releases band 1's
# store side in period 190, so the last band is loaded from there. The second stops the walk ahead
# of band 2's 128 records of lines 190 and 191, which end at 192. Band 3 must be in the store by
# period 192, which writes its 124 records of line 192 beside 124 carried entries. The load takes
# two cycles a word in the last band, and the case leaves about 20 cycles of it to spare.
def step_walk_stop():
    rng = np.random.default_rng(52)
    edges = textured_edges(rng, 2)
    for index in range(62):
        x = 32.0 * index + 20.5
        edges += shape(100 + index % 8, 230 + index % 8, x, x + 3.0)
    for index in range(64):
        x = 16.0 * index + 5.25
        edges += shape(190 + index % 2, 192, x, x + 2.0)
    for index in range(62):
        x = 16.0 * index + 9.25
        edges += shape(192, 193, x, x + 2.0)
    for index in range(104):
        line = 193 + index * 62 // 104
        x = 8.0 * (index % 250) + 1.25
        edges += shape(line, line + 1, x, x + 2.0)
    strays = [(1, item) for item in shape(189, 195, 1800.5, 1804.5)]
    strays += [(2, item) for item in shape(192, 196, 1900.5, 1904.5)]
    case = Case("step_walk_stop", Config(band_count=4), edges, placement=(0, 2, 32768),
                later_placement={1: (0, 1, 32768)}, strays=strays)
    result = label_result(case)
    rendered = [result.artwork_lines[period] for period in (190, 191, 192)]
    if rendered != [188, 189, 191]:
        raise ValueError(f"step_walk_stop: periods 190 to 192 render lines {rendered}, not 188, 189 and 191")
    bands = case_bands(case)
    if bands[1][-1].y_start != 189 or bands[2][-1].y_start != 192 or len(bands[3]) != 332:
        raise ValueError("step_walk_stop: the strays or the size of band 3 moved")
    edges = artwork_edges(case)
    tables = [sum(1 for item in edges if item.y_start <= line < item.y_end) for line in (191, 192)]
    if tables != [254, 252] or result.overrun_events:
        raise ValueError(f"step_walk_stop: lines 191 and 192 hold {tables} entries ({result.overrun_events[:3]})")
    return case


# FINE FIT

# Cleared only to write the fit cases of a model that misses their property
FIT_CHECK = True
CHECK_LANES = None


# For a constant print offset, bands 4 and later must be rendered at the print's line and within a
# quarter pixel of its x, and tile rows 17 and later must report no tile. Tile row 16 sees band 3
# through the blur, and band 3 need not yet sit at the print.
def settled_bands(result, x_offset, y_offset):
    off = [trace.band for trace in result.bands[4:]
           if trace.y_offset != y_offset or abs(trace.x_offset - x_offset) > 1]
    tiles = sum(1 for record in result.records if record >> 16 & 0xFF >= 17)
    return off, tiles


def check_fit(case):
    if not FIT_CHECK:
        return case
    x_offset, y_offset, _ = case.placement
    result = label_result(case, CHECK_LANES)
    off, tiles = settled_bands(result, x_offset, y_offset)
    if off or tiles:
        raise ValueError(f"{case.name}: bands {off} off the print at X {x_offset} Y {y_offset}, {tiles} tiles "
                         f"from tile row 17; X by band {[trace.x_offset for trace in result.bands]}, "
                         f"Y by band {[trace.y_offset for trace in result.bands]}")
    return case


def fit_case(name, seed, band_count, placement, noise=0):
    edges = rectangle_rows(np.random.default_rng(seed), band_count)
    case = Case(name, Config(band_count=band_count), edges, placement=placement, noise=noise, noise_seed=1)
    return check_fit(case)


def fit_left_four():
    return fit_case("fit_left_four", 68, 6, (-16, 0, 32768))


def fit_low_three():
    return fit_case("fit_low_three", 68, 8, (0, 3, 32768))


def fit_right_low_four():
    return fit_case("fit_right_low_four", 22, 8, (4, 4, 32768))


def fit_high_four_noise():
    return fit_case("fit_high_four_noise", 24, 8, (0, -4, 32768), noise=8)


def fit_noise():
    return fit_case("fit_noise", 68, 8, (0, 0, 32768), noise=8)


# The C standard's example rand(), from seed 1
class StandardRand:
    def __init__(self, seed=1):
        self.state = seed

    def __call__(self):
        self.state = (self.state * 1103515245 + 12345) % (1 << 32)
        return (self.state >> 16) % 32768


# Rows of upright rectangles 16 lines high, one row every 24 lines from line 2, so that every top and bottom
# edge lies on a line 2 mod 4. Along a row x starts at g mod 40, then a rectangle 3 + (g mod 29) pixels wide
# and a gap of 4 + (g mod 61) pixels follow in turn until x reaches 2,048, each g the next rand() value.
def line_rows(band_count):
    rand = StandardRand(1)
    edges = []
    top = 2
    while top < band_count * BAND_LINES:
        x = rand() % 40
        while x < LINE_PIXELS:
            width = 3 + rand() % 29
            edges += shape(top, top + 16, x, min(x + width, LINE_PIXELS))
            x += width + 4 + rand() % 61
        top += 24
    return edges


def line_rows_case(name, placement, noise=0):
    case = Case(name, Config(band_count=8), line_rows(8), placement=placement, noise=noise, noise_seed=3)
    return check_fit(case)


# A print one line below the artwork: sampled rows of the reference and the scan read the edges at lines
# 2 and 3 mod 4, where a residual of one line must still read as one line
def fit_line_below():
    return line_rows_case("fit_line_below", (0, 1, 32768))


def fit_line_below_noise():
    return line_rows_case("fit_line_below_noise", (-12, 1, 32768), noise=8)


# Three lines below: the chains reach Y 2 with the step limit, and the one-line residual left must read as one
def fit_three_below():
    return line_rows_case("fit_three_below", (0, 3, 32768))

BUILDERS = [workload, drift, overrun, slopes, validity, dense_bank, small, threshold, ties, carry_tail, late_stray,
            far_stray, turnover, overrun_tail, overrun_lines, overrun_shallow, fit_end, constant_offset,
            constant_offset_low, constant_scale, turnover_step, table_drop, step_skip_3, step_skip_72,
            step_skip_120, step_skip_480, step_skip_boundary, constant_offset_left, constant_offset_right_high,
            constant_offset_four_high, constant_offset_left_low, step_straddle, step_straddle_first,
            step_straddle_last, step_straddle_spread, step_straddle_one, step_straddle_carry, step_walk_stop,
            overrun_early_load, fit_left_four, fit_low_three, fit_right_low_four, fit_high_four_noise, fit_noise,
            fit_line_below, fit_line_below_noise, fit_three_below]


# FILES

def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(case, lanes, folder):
    band_count = case.config.bands
    words = model.display_words(case_bands(case))
    image = model.print_image(artwork_edges(case), band_count, case.placements())
    image = model.camera_noise(add_blobs(image, case.blobs), case.noise, case.noise_seed)
    camera = model.camera_words(image)
    result = model.run_label(case.config, words, image, lanes)

    config = [address << 32 | data for address, data in case.config.register_writes()]
    status = [address << 32 | value for address, value in sorted(result.status.items())]
    bands = []
    for trace in result.bands:
        fit = 0
        if trace.fit is not None:
            fit = 1 << 16 | (trace.band & 0x3F) << 8 | (trace.fit.count & 0x3F)
        bands += [model.ADDRESS_FIT << 32 | fit,
                  model.ADDRESS_X_OFFSET << 32 | (trace.x_offset & 0xFFFFFFFF),
                  model.ADDRESS_Y_OFFSET << 32 | (model.wrap(trace.y_offset, 8) & 0xFFFFFFFF),
                  model.ADDRESS_SCALE << 32 | trace.scale]
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "config.hex", config, 10)
    write_hex(folder / "display.hex", words, 16)
    write_hex(folder / "camera.hex", camera, 8)
    write_hex(folder / "records.hex", result.records, 8)
    write_hex(folder / "status.hex", status, 10)
    write_hex(folder / "bands.hex", bands, 10)
    sizes = [len(config), len(words), len(camera), len(result.records), len(status), len(bands)]
    write_hex(folder / "sizes.hex", sizes, 8)
    return result, sizes


def describe(case, result, sizes):
    print(f"{case.name}: {case.config.bands} bands, print placement {case.placements()}")
    print(f"  sizes {sizes}, invalid records {sum(r >> 31 for r in result.records)}")
    print(f"  TEXTURE_THRESHOLD {case.config.texture_threshold}, SAD_MARGIN {case.config.sad_margin}")
    for trace in result.bands:
        valid = sum(block.valid for block in trace.blocks)
        fit = trace.fit
        text = "not searched" if not trace.searched else f"valid blocks {valid}"
        if trace.invalid:
            text += ", invalid"
        if fit is not None:
            text += f", fit dx {fit.dx} dy {fit.dy} ds {fit.ds}"
        print(f"  band {trace.band}: X {trace.x_offset} Y {trace.y_offset} "
              f"S {trace.scale}, {text}")
    status = " ".join(f"{address:02x}={value:08x}" for address, value in sorted(result.status.items()))
    print(f"  status {status}")
    if result.overrun_events:
        print(f"  overruns {result.overrun_events}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--lanes", type=int, default=None)
    parser.add_argument("--output", type=Path, default=CASES)
    parser.add_argument("--skip-fit-check", action="store_true",
                        help="write the fit cases even where bands 4 and later miss the print")
    arguments = parser.parse_args()
    global FIT_CHECK, CHECK_LANES
    FIT_CHECK = not arguments.skip_fit_check
    lanes = arguments.lanes or model.package_lanes()
    CHECK_LANES = lanes
    known = {builder.__name__: builder for builder in BUILDERS}
    names = arguments.names or list(known)
    unknown = [name for name in names if name not in known]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    for name in names:
        case = known[name]()
        result, sizes = write_case(case, lanes, arguments.output / name)
        describe(case, result, sizes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
