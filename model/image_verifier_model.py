import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

# SIZES

LINE_PIXELS = 2048
LINE_WORDS = 512
BAND_LINES = 64
STORE_RECORDS = 512
TABLE_ENTRIES = 256
DEPOSIT_SLOTS = 256
SUB_ROWS = 16
TILE = 16
TILE_COLUMNS = LINE_PIXELS // TILE
ROW_PIXELS = LINE_PIXELS // 4
BLOCK_WIDTH = 64
BLOCK_ROWS = 4
BLOCK_COLUMNS = ROW_PIXELS // BLOCK_WIDTH
SEARCH_X = 16
SEARCH_Y = 8
POSITIONS = (2 * SEARCH_X + 1) * (2 * SEARCH_Y + 1)
FULL_LANE_COUNT = 18

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "image_verifier_pkg.sv"


def package_lanes(path=PACKAGE):
    text = path.read_text()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"no LANES parameter in {path}")
    return int(match.group(1))


# FIXED-POINT HELPERS

def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def signed_field(word, low, bits):
    return wrap((word >> low) & ((1 << bits) - 1), bits)


def saturate(value, low, high):
    return max(low, min(high, value))


def div(a, b):
    return (2 * a + b) // (2 * b)


# REGISTERS

ADDRESS_CONTROL = 0x00
ADDRESS_X_OFFSET = 0x11
ADDRESS_Y_OFFSET = 0x12
ADDRESS_SCALE = 0x13
ADDRESS_FIT = 0x14
ADDRESS_OVERRUN = 0x15
ADDRESS_FIFO_OVERFLOW = 0x16


@dataclass
class Config:
    band_count: int = 8
    pixel_threshold: int = 40
    tile_threshold: int = 8
    texture_threshold: int = 2000
    sad_margin: int = 256
    min_blocks: int = 4
    max_x_step: int = 64
    max_scale_step: int = 328
    initial_x_offset: int = 0
    initial_scale: int = 32768
    tracker_apply: int = 1

    # address, field name, width
    REGISTERS = (
        (0x01, "band_count", 7),
        (0x02, "pixel_threshold", 8),
        (0x03, "tile_threshold", 9),
        (0x04, "texture_threshold", 16),
        (0x05, "sad_margin", 16),
        (0x06, "min_blocks", 6),
        (0x07, "max_x_step", 10),
        (0x08, "max_scale_step", 12),
        (0x09, "initial_x_offset", 14),
        (0x0A, "initial_scale", 17),
        (0x0B, "tracker_apply", 1),
    )

    @property
    def bands(self):
        return self.band_count if self.band_count != 0 else 64

    @property
    def x_start(self):
        return wrap(self.initial_x_offset & 0x3FFF, 14)

    def register_writes(self):
        writes = []
        for address, name, width in self.REGISTERS:
            writes.append((address, getattr(self, name) & ((1 << width) - 1)))
        return writes


# DISPLAY RECORDS

@dataclass(frozen=True)
class Edge:
    winding: int
    y_start: int
    y_end: int
    x_start: int
    slope: int


def encode_record(edge):
    return ((edge.winding & 1) << 63
            | (edge.y_start & 0xFFF) << 51
            | (edge.y_end & 0xFFF) << 39
            | (edge.x_start & 0x1FFFFF) << 18
            | (edge.slope & 0x3FFFF))


def decode_record(word):
    return Edge(winding=(word >> 63) & 1,
                y_start=(word >> 51) & 0xFFF,
                y_end=(word >> 39) & 0xFFF,
                x_start=signed_field(word, 18, 21),
                slope=signed_field(word, 0, 18))


TERMINATOR = 0


def is_terminator(edge):
    return edge.y_end <= edge.y_start


def display_words(bands):
    words = []
    for records in bands:
        words.extend(encode_record(edge) for edge in records)
        words.append(TERMINATOR)
    return words


def load_edge_store(words, band_count):
    stores = [[] for _ in range(band_count)]
    dropped_end = [None] * band_count
    band = 0
    for word in words:
        if band == band_count:
            break
        edge = decode_record(word)
        if is_terminator(edge):
            band += 1
            continue
        if len(stores[band]) < STORE_RECORDS:
            stores[band].append(edge)
        else:
            dropped_end[band] = max(dropped_end[band] or 0, edge.y_end)
    if band != band_count:
        raise ValueError(f"display list holds {band} terminators, {band_count} expected")
    return stores, dropped_end


# DEPOSIT ARITHMETIC

def place_edges(x, slope, x_offset, scale):
    x = np.asarray(x, np.int64)
    slope = np.asarray(slope, np.int64)
    xt = (1 << 20) + (((x - (1 << 20)) * scale) >> 15) + x_offset * 256
    st = (slope * scale) >> 15
    steps = np.arange(SUB_ROWS, dtype=np.int64) * 2 + 1
    xj = xt[:, None] + ((st[:, None] * steps[None, :]) >> 5)
    return xj >> 10, (xj >> 6) & 15


def deposit_counts(pixel):
    first = np.minimum(pixel[:, 0], pixel[:, -1])
    last = np.maximum(pixel[:, 0], pixel[:, -1])
    low = np.clip(first, 0, LINE_PIXELS - 1)
    high = np.clip(last + 1, 0, LINE_PIXELS - 1)
    count = ((high >> 2) - (low >> 2)) // 2 + 1
    count = np.where(first > LINE_PIXELS - 1, 0, count)
    return low, count


@dataclass
class LineResult:
    sums: np.ndarray
    slots: int
    deposits: int
    dropped_deposits: int
    words: np.ndarray = None     # first word of every issued deposit, in slot order


def deposit_line(x, slope, winding, x_offset, scale, slot_limit=DEPOSIT_SLOTS):
    sums = np.zeros(LINE_PIXELS, np.int64)
    entries = len(x)
    if entries == 0:
        return LineResult(sums.astype(np.int16), 0, 0, 0, np.zeros(0, np.int64))
    pixel, fraction = place_edges(x, slope, x_offset, scale)
    weight = np.where(np.asarray(winding) == 1, 1, -1).astype(np.int64)[:, None]
    low, count = deposit_counts(pixel)
    slots = np.maximum(1, count)
    first_slot = np.cumsum(slots) - slots

    targets = np.concatenate([pixel, pixel + 1], axis=1)
    values = np.concatenate([weight * (16 - fraction), weight * fraction], axis=1)
    targets = np.maximum(targets, 0)
    deposit = ((targets >> 2) - (low[:, None] >> 2)) // 2
    slot = first_slot[:, None] + deposit
    keep = targets <= LINE_PIXELS - 1
    if slot_limit is not None:
        keep &= slot < slot_limit
    np.add.at(sums, targets[keep], values[keep])

    total_slots = int(slots.sum())
    deposits = int(count.sum())
    issued = count if slot_limit is None else np.clip(slot_limit - first_slot, 0, count)
    owner = np.repeat(np.arange(entries), issued)
    within = np.arange(owner.size) - np.repeat(np.cumsum(issued) - issued, issued)
    words = (low[owner] >> 2) + 2 * within
    return LineResult(wrap_16(sums), total_slots, deposits, deposits - int(issued.sum()), words)


def wrap_16(values):
    return ((values + 32768) & 0xFFFF) - 32768


def sweep(sums):
    running = wrap_16(np.cumsum(sums.astype(np.int64)))
    return np.minimum(np.abs(running), 255).astype(np.uint8)


# BLUR

TAPS = np.array([1, 4, 6, 4, 1], np.int64)


def blur_line(lines):
    vertical = np.tensordot(TAPS, np.asarray(lines, np.int64), axes=1)
    padded = np.concatenate([np.repeat(vertical[:1], 2), vertical, np.repeat(vertical[-1:], 2)])
    horizontal = sum(TAPS[i] * padded[i:i + LINE_PIXELS] for i in range(5))
    return ((horizontal + 128) >> 8).astype(np.uint8)


def blur_image(coverage):
    # Line q of the result is the blur of stack rows q to q + 4.
    coverage = np.asarray(coverage, np.int64)
    count = coverage.shape[0] - 4
    vertical = sum(TAPS[i] * coverage[i:i + count] for i in range(5))
    padded = np.concatenate([np.repeat(vertical[:, :1], 2, axis=1), vertical,
                             np.repeat(vertical[:, -1:], 2, axis=1)], axis=1)
    horizontal = sum(TAPS[i] * padded[:, i:i + LINE_PIXELS] for i in range(5))
    return ((horizontal + 128) >> 8).astype(np.uint8)


# ARTWORK RENDERING WITHOUT LIMITS

def render_artwork(edges, band_count, x_offset, scale):
    lines = band_count * BAND_LINES
    coverage = np.zeros((lines, LINE_PIXELS), np.uint8)
    if not edges:
        return coverage
    y_start = np.array([edge.y_start for edge in edges], np.int64)
    y_end = np.array([edge.y_end for edge in edges], np.int64)
    x_start = np.array([edge.x_start for edge in edges], np.int64)
    slope = np.array([edge.slope for edge in edges], np.int64)
    winding = np.array([edge.winding for edge in edges], np.int64)
    for line in range(lines):
        active = (y_start <= line) & (y_end > line)
        if not active.any():
            continue
        x = wrap(x_start[active] * 4 + (line - y_start[active]) * slope[active], 24)
        result = deposit_line(x, slope[active], winding[active], x_offset, scale, slot_limit=None)
        coverage[line] = sweep(result.sums)
    return coverage


def print_image(edges, band_count, placements):
    # Each camera band has its own placement of the print: x offset, y offset and scale.
    lines = band_count * BAND_LINES
    rendered = {}
    image = np.zeros((lines, LINE_PIXELS), np.uint8)
    for camera_line in range(lines):
        x_offset, y_offset, scale = placements[camera_line // BAND_LINES]
        if (x_offset, scale) not in rendered:
            rendered[x_offset, scale] = render_artwork(edges, band_count, x_offset, scale)
        artwork = rendered[x_offset, scale]
        stack = np.zeros((5, LINE_PIXELS), np.uint8)
        for tap in range(5):
            artwork_line = camera_line + tap - 2 - y_offset
            if 0 <= artwork_line < lines:
                stack[tap] = artwork[artwork_line]
        image[camera_line] = blur_line(stack)
    return image


# Uniform camera noise of -amplitude to +amplitude levels on every pixel, from a seeded generator
def camera_noise(image, amplitude, seed):
    if amplitude == 0:
        return image
    rng = np.random.default_rng(seed)
    noise = rng.integers(-amplitude, amplitude + 1, image.shape)
    return np.clip(image.astype(np.int64) + noise, 0, 255).astype(np.uint8)


def camera_words(image):
    pixels = np.ascontiguousarray(image, np.uint8).reshape(-1, 4).astype(np.uint32)
    return (pixels[:, 0] | pixels[:, 1] << 8 | pixels[:, 2] << 16 | pixels[:, 3] << 24).tolist()


def camera_image(words, band_count):
    words = np.asarray(words, np.uint32)
    lines = band_count * BAND_LINES
    if words.size != lines * LINE_WORDS:
        raise ValueError(f"{words.size} camera words, {lines * LINE_WORDS} expected")
    pixels = np.stack([(words >> (8 * i)) & 0xFF for i in range(4)], axis=1)
    return pixels.astype(np.uint8).reshape(lines, LINE_PIXELS)


# TRACKER

# Row m is built from lines 4m to 4m + 3: line 4m + t adds (mean + t) >> 2 of each four pixels, so that four
# lines of one mean give that mean
def decimate(lines):
    lines = np.asarray(lines, np.int64)
    rows = lines.shape[0] // 4
    means = (lines[:4 * rows].reshape(rows, 4, ROW_PIXELS, 4).sum(axis=3) + 2) >> 2
    terms = (means + np.arange(4)[None, :, None]) >> 2
    return terms.sum(axis=1).astype(np.int64)


POSITION_DV = np.repeat(np.arange(-SEARCH_Y, SEARCH_Y + 1), 2 * SEARCH_X + 1)
POSITION_DH = np.tile(np.arange(-SEARCH_X, SEARCH_X + 1), 2 * SEARCH_Y + 1)
POSITION_RANK = (np.abs(POSITION_DV) + np.abs(POSITION_DH)) * 1024 + np.arange(POSITIONS)
CENTRE = SEARCH_Y * (2 * SEARCH_X + 1) + SEARCH_X
NEIGHBOURS = (CENTRE, CENTRE - 1, CENTRE + 1, CENTRE - (2 * SEARCH_X + 1), CENTRE + 2 * SEARCH_X + 1)
FINE_ROWS = (1, 2)


@dataclass
class Block:
    row: int
    column: int
    dh: int
    dv: int
    best: int
    total: int
    texture: int
    valid: bool
    near: tuple = (0, 0, 0, 0, 0)    # SAD at (0, 0), dh -1, dh +1, dv -1, dv +1
    trimmed: tuple = (0, 0, 0, 0)    # scan rows 1 to 3 at dv -1 and 0, rows 0 to 2 at dv +1 and 0


def search_block_row(scan, reference, first_row):
    row_count = reference.shape[0]
    window = np.zeros((BLOCK_ROWS + 2 * SEARCH_Y, ROW_PIXELS + 2 * SEARCH_X), np.int64)
    for offset in range(window.shape[0]):
        row = first_row - SEARCH_Y + offset
        if 0 <= row < row_count:
            window[offset, SEARCH_X:SEARCH_X + ROW_PIXELS] = reference[row]
    block = scan[first_row:first_row + BLOCK_ROWS][:, None, :]
    sad = np.zeros((2 * SEARCH_Y + 1, 2 * SEARCH_X + 1, BLOCK_COLUMNS), np.int64)
    for dv in range(-SEARCH_Y, SEARCH_Y + 1):
        rows = window[dv + SEARCH_Y:dv + SEARCH_Y + BLOCK_ROWS]
        shifted = sliding_window_view(rows, ROW_PIXELS, axis=1)
        difference = np.abs(block - shifted)
        sad[dv + SEARCH_Y] = difference.reshape(BLOCK_ROWS, 2 * SEARCH_X + 1, BLOCK_COLUMNS,
                                                BLOCK_WIDTH).sum(axis=(0, 3))
    return sad.reshape(POSITIONS, BLOCK_COLUMNS)


# Over scan rows 1 to 3 at (dv, dh) = (-1, 0) and (0, 0), and over rows 0 to 2 at (+1, 0) and (0, 0), so that
# each side and its centre cover the same rows
def trimmed_sads(scan, reference, first_row):
    row_count = reference.shape[0]

    def row(index):
        return reference[index] if 0 <= index < row_count else np.zeros(ROW_PIXELS, np.int64)

    def rows_sad(rows, dv):
        total = sum(np.abs(scan[first_row + r] - row(first_row + r + dv)) for r in rows)
        return total.reshape(BLOCK_COLUMNS, BLOCK_WIDTH).sum(axis=1)

    upper = range(1, BLOCK_ROWS)
    lower = range(BLOCK_ROWS - 1)
    return rows_sad(upper, -1), rows_sad(upper, 0), rows_sad(lower, 1), rows_sad(lower, 0)


def block_texture(scan, first_row):
    rows = scan[first_row:first_row + BLOCK_ROWS].reshape(BLOCK_ROWS, BLOCK_COLUMNS, BLOCK_WIDTH)
    return np.abs(np.diff(rows, axis=2)).sum(axis=(0, 2))


def search_band(scan, reference, band, config):
    blocks = []
    for block_row in range(4):
        first_row = 16 * band + 4 * block_row
        sad = search_block_row(scan, reference, first_row)
        texture = block_texture(scan, first_row)
        trimmed = trimmed_sads(scan, reference, first_row)
        for column in range(BLOCK_COLUMNS):
            values = sad[:, column]
            best = int(values.min())
            ties = np.flatnonzero(values == best)
            position = int(ties[np.argmin(POSITION_RANK[ties])])
            total = int(values.sum())
            dh = int(POSITION_DH[position])
            dv = int(POSITION_DV[position])
            valid = (int(texture[column]) >= config.texture_threshold
                     and total - POSITIONS * best >= POSITIONS * config.sad_margin
                     and abs(dh) < SEARCH_X and abs(dv) < SEARCH_Y)
            near = tuple(int(values[position]) for position in NEIGHBOURS)
            rows = tuple(int(sums[column]) for sums in trimmed)
            blocks.append(Block(block_row, column, dh, dv, best, total, int(texture[column]), valid, near, rows))
    return blocks


@dataclass
class Fit:
    band: int
    count: int
    dx: int = 0
    dy: int = 0
    ds: int = 0
    offsets_apply: bool = False
    scale_applies: bool = False


def fit_band(blocks, band, config):
    valid = [block for block in blocks if block.valid]
    count = len(valid)
    fit = Fit(band, count)
    if count == 0 or count < config.min_blocks:
        return fit
    sum_dh = sum(block.dh for block in valid)
    sum_dv = sum(block.dv for block in valid)
    fit.dx = div(-16 * sum_dh, count)
    fit.dy = div(-4 * sum_dv, count)
    fit.offsets_apply = True
    u = [64 * block.column - 224 for block in valid]
    sum_u = sum(u)
    sxy = count * sum(ui * block.dh for ui, block in zip(u, valid)) - sum_u * sum_dh
    sxx = count * sum(ui * ui for ui in u) - sum_u * sum_u
    if len({block.column for block in valid}) >= 2:
        fit.ds = -div(32768 * sxy, sxx)
        fit.scale_applies = True

    # Fine fit within one search step, from the SADs around (0, 0) of the textured blocks of block rows 1 and 2
    inner = [block for block in blocks if block.row in FINE_ROWS and block.texture >= config.texture_threshold]
    centre, left, right = (sum(block.near[i] for block in inner) for i in range(3))
    above_rows, above_centre, below_rows, below_centre = (sum(block.trimmed[i] for block in inner) for i in range(4))
    whole = all(block.valid for block in inner)
    near_h = all(abs(block.dh) <= 1 for block in valid)
    near_v = abs(sum_dv) < count
    # With the mean dv a row or more off, L, R and C compare the scan with the wrong reference rows, which matters
    # only where y moves the SAD at least a quarter as much as x. The rise in y over three rows is scaled to four.
    rise_above = above_rows - above_centre
    rise_below = below_rows - below_centre
    y_weak = 16 * max(rise_above, rise_below) < 3 * (max(left, right) - centre)
    fine_x = whole and near_h and (near_v or y_weak) and max(left, right) > centre
    if fine_x:
        fit.dx = saturate(div(8 * (right - left), max(left, right) - centre), -16, 16)
        small_x = abs(8 * (right - left)) < max(left, right) - centre
    # Where y moves the SAD less than a quarter as much as x, the artwork is mostly slanted edges, whose x residual
    # misleads the fine dY, so dY comes from the step fit until dX reads within a quarter pixel. The higher side
    # rises above the centre of its own three scan rows.
    rise = rise_above if above_rows > below_rows else rise_below
    if fine_x and (abs(fit.dx) <= 1 or not y_weak) and near_v and rise > 0:
        fit.dy = div(2 * (below_rows - above_rows), rise)
    # Half a decimated row of y residual moves slanted edges sideways by up to about a quarter pixel
    if fine_x and small_x and abs(fit.dy) >= 2:
        fit.dx = 0
    # An X residual of more than a pixel moves blocks a step by their own detail, not by their column
    if fit.dy != 0 or (fine_x and abs(fit.dx) > 4):
        fit.ds = 0

    fit.dx = saturate(fit.dx, -config.max_x_step, config.max_x_step)
    fit.dy = saturate(fit.dy, -2, 2)
    fit.ds = saturate(fit.ds, -config.max_scale_step, config.max_scale_step)
    return fit


# LABEL

@dataclass
class BandTrace:
    band: int
    x_offset: int
    y_offset: int
    scale: int
    searched: bool = False
    invalid: bool = False
    fit: Fit = None
    blocks: list = field(default_factory=list)


@dataclass
class LabelResult:
    records: list
    status: dict
    bands: list
    artwork_lines: dict
    coverage: np.ndarray
    reference: np.ndarray
    invalid_periods: list
    overrun_events: list
    slot_counts: dict
    deposit_words: dict


class Label:

    def __init__(self, config, words, camera, lanes):
        self.config = config
        self.band_count = config.bands
        self.lines = self.band_count * BAND_LINES
        self.lanes = lanes
        self.stores, self.dropped_end = load_edge_store(words, self.band_count)
        if not isinstance(camera, np.ndarray):
            camera = camera_image(camera, self.band_count)
        self.camera = camera
        self.first_period = -2
        self.last_period = self.lines + 2

        self.x_offset = {0: config.x_start, 1: config.x_start}
        self.scale = {0: config.initial_scale, 1: config.initial_scale}
        self.y_offset = {0: 0, 1: 0}
        self.fits = {}
        self.traces = {}

        self.coverage = np.zeros((self.last_period - self.first_period + 1, LINE_PIXELS), np.uint8)
        self.reference = np.zeros((self.lines, LINE_PIXELS), np.uint8)
        self.reference_rows = np.zeros((self.lines // 4, ROW_PIXELS), np.int64)
        self.scan_rows = decimate(self.camera)
        self.artwork_line = {}
        self.invalid = {}
        self.events = []
        self.slot_counts = {}
        self.deposit_words = {}

        self.table = []
        self.table_drops = []
        self.store_band = 0
        self.store_next = 0
        self.hold = 0

    # RENDERING

    def band_of_period(self, period):
        return min(max(period, 0) // BAND_LINES, self.band_count - 1)

    def period_invalid(self, period, line):
        for band, largest_end in enumerate(self.dropped_end):
            if largest_end is not None and 64 * band <= line < largest_end:
                return True
        return any(first <= period and line < end for first, end in self.table_drops)

    def deposit(self, period, line):
        blank = line < 0 or line >= self.lines
        if blank or not self.table:
            return np.zeros(LINE_PIXELS, np.uint8)
        band = self.band_of_period(period)
        winding = np.array([entry[0] for entry in self.table], np.int64)
        x = np.array([entry[2] for entry in self.table], np.int64)
        slope = np.array([entry[3] for entry in self.table], np.int64)
        result = deposit_line(x, slope, winding, self.x_offset[band], self.scale[band])
        self.slot_counts[period] = result.slots
        self.deposit_words[period] = result.words
        if result.slots > DEPOSIT_SLOTS:
            self.invalid[period] = True
            self.events.append(("deposit", period, result.slots))
        return sweep(result.sums)

    def step(self, period):
        if (period + 1) % BAND_LINES == 0:
            boundary = (period + 1) // BAND_LINES
            if 1 <= boundary < self.band_count:
                d = self.y_offset[boundary] - self.y_offset[boundary - 1]
                if d <= 0:
                    return 1 - d
        if period > 0 and period % BAND_LINES == 0:
            boundary = period // BAND_LINES
            if boundary < self.band_count:
                self.hold = max(0, self.y_offset[boundary] - self.y_offset[boundary - 1])
        if self.hold > 0:
            self.hold -= 1
            return 0
        return 1

    def carry(self, period, step, next_line):
        table = []
        for winding, y_end, x, slope in self.table:
            if y_end > next_line:
                table.append((winding, y_end, wrap(x + step * slope, 24), slope))
        if next_line < self.lines:
            self.admit(period, next_line, table)
        self.table = table

    def admit(self, period, next_line, table):
        while True:
            records = self.stores[self.store_band]
            while self.store_next < len(records) and records[self.store_next].y_start <= next_line:
                self.insert(period, next_line, records[self.store_next], table)
                self.store_next += 1
            # A record that starts beyond its band, a host error, holds admission until its own
            # start line, and the next band's records wait behind it
            if self.store_next < len(records):
                return
            moving = (next_line >= 64 * (self.store_band + 1)
                      and self.store_band + 1 < self.band_count)
            if not moving:
                return
            self.store_band += 1
            self.store_next = 0

    def insert(self, period, next_line, edge, table):
        if edge.y_end <= next_line:
            return
        if len(table) == TABLE_ENTRIES:
            self.table_drops.append((period + 1, edge.y_end))
            self.events.append(("table", period, edge.y_end))
            return
        x = wrap(edge.x_start * 4 + (next_line - edge.y_start) * edge.slope, 24)
        table.append((edge.winding, edge.y_end, x, edge.slope))

    # TRACKING

    def decimate_reference(self, line):
        if line % 4 == 3:
            self.reference_rows[line // 4] = decimate(self.reference[line - 3:line + 1])[0]

    def band_invalid(self, band):
        for tile_row in range(4 * band, 4 * band + 4):
            if self.tile_row_invalid(tile_row):
                return True
        return False

    def tile_row_invalid(self, tile_row):
        return any(self.invalid.get(period, False)
                   for period in range(16 * tile_row - 2, 16 * tile_row + 18))

    def track(self, band):
        trace = self.traces[band]
        trace.invalid = self.band_invalid(band)
        trace.searched = self.lanes >= FULL_LANE_COUNT or band % 2 == 0
        if not trace.searched:
            return None
        trace.blocks = search_band(self.scan_rows, self.reference_rows, band, self.config)
        if trace.invalid:
            return None
        trace.fit = fit_band(trace.blocks, band, self.config)
        self.fits[band] = trace.fit
        return trace.fit

    def update_offsets(self, target):
        band = target - 2
        fit = self.track(band)
        x_kept = self.x_offset[target - 1]
        y_kept = self.y_offset[target - 1]
        s_kept = self.scale[target - 1]
        if not self.config.tracker_apply:
            fit = None
        if fit is not None and fit.offsets_apply:
            self.x_offset[target] = saturate(self.x_offset[band] + fit.dx, -8192, 8191)
            self.y_offset[target] = y_kept + saturate(self.y_offset[band] + fit.dy - y_kept, -2, 2)
        else:
            self.x_offset[target] = x_kept
            self.y_offset[target] = y_kept
        if fit is not None and fit.scale_applies:
            self.scale[target] = saturate(self.scale[band] + fit.ds, 0, 131071)
        else:
            self.scale[target] = s_kept

    # PERIODS

    def run(self):
        line = self.first_period
        for period in range(self.first_period, self.last_period + 1):
            # The fit is taken ahead of the carry walk of period 64K - 1, whose step m(n)
            # already depends on the new y offset. The label's end is no band boundary.
            next_band = (period + 1) // BAND_LINES
            if period >= 0 and (period + 1) % BAND_LINES == 0 and 2 <= next_band < self.band_count:
                self.update_offsets(next_band)
            band = self.band_of_period(period)
            if band not in self.traces:
                self.traces[band] = BandTrace(band, self.x_offset[band], self.y_offset[band],
                                              self.scale[band])

            self.artwork_line[period] = line
            self.invalid[period] = self.period_invalid(period, line)
            self.coverage[period - self.first_period] = self.deposit(period, line)

            reference_line = period - 2
            if 0 <= reference_line < self.lines:
                first = reference_line - 2 - self.first_period
                self.reference[reference_line] = blur_line(self.coverage[first:first + 5])
                self.decimate_reference(reference_line)

            step = self.step(period)
            self.carry(period, step, line + step)
            line += step

        # The last two bands are still searched for the fit status, but never applied.
        for band in range(self.band_count):
            if band + 2 >= self.band_count:
                self.track(band)

        for band, largest_end in enumerate(self.dropped_end):
            if largest_end is not None:
                self.events.append(("edge", band, largest_end))
        return self.result()

    # RECORDS AND STATUS

    def compare(self):
        difference = np.abs(self.reference.astype(np.int64) - self.camera.astype(np.int64))
        flags = difference > self.config.pixel_threshold
        counts = flags.reshape(self.lines // TILE, TILE, TILE_COLUMNS, TILE).sum(axis=(1, 3))
        records = []
        for tile_row in range(counts.shape[0]):
            invalid = self.tile_row_invalid(tile_row)
            for column in range(TILE_COLUMNS):
                count = int(counts[tile_row, column])
                if count >= self.config.tile_threshold:
                    records.append(int(invalid) << 31 | tile_row << 16 | column << 9 | count)
        return records

    def result(self):
        records = self.compare()
        invalid_bands = [band for band in range(self.band_count) if self.traces[band].invalid]
        overrun = len(self.events) & 0xFFFF
        if invalid_bands:
            overrun |= (invalid_bands[-1] & 0x3F) << 16 | 1 << 31
        fit_word = 0
        if self.fits:
            last = self.fits[max(self.fits)]
            fit_word = 1 << 16 | (last.band & 0x3F) << 8 | (last.count & 0x3F)
        # Periods past the last band keep its values, and so do the registers after the label
        final = self.band_count - 1
        status = {
            ADDRESS_X_OFFSET: self.x_offset[final] & 0xFFFFFFFF,
            ADDRESS_Y_OFFSET: wrap(self.y_offset[final], 8) & 0xFFFFFFFF,
            ADDRESS_SCALE: self.scale[final],
            ADDRESS_FIT: fit_word,
            ADDRESS_OVERRUN: overrun,
            ADDRESS_FIFO_OVERFLOW: 0,
        }
        bands = [self.traces[band] for band in range(self.band_count)]
        invalid_periods = sorted(period for period, flag in self.invalid.items() if flag)
        return LabelResult(records, status, bands, self.artwork_line, self.coverage,
                           self.reference, invalid_periods, self.events, self.slot_counts,
                           self.deposit_words)


def run_label(config, words, camera, lanes=None):
    if lanes is None:
        lanes = package_lanes()
    return Label(config, words, camera, lanes).run()
