import sys

import numpy as np

import generate_cases
import image_verifier_model as model
from image_verifier_model import LINE_PIXELS, Config

failures = []


def check(name, condition, detail=""):
    print(f"{'pass' if condition else 'FAIL'}  {name}{': ' + detail if detail else ''}")
    if not condition:
        failures.append(name)


def coverage_of(edges, x_offset=0, scale=32768):
    x = [edge.x_start * 4 for edge in edges]
    result = model.deposit_line(x, [edge.slope for edge in edges], [edge.winding for edge in edges],
                                x_offset, scale)
    return model.sweep(result.sums), result


# HAND-WORKED LINES

vertical = generate_cases.edge(1, 0, 1, 5.3)
cover, _ = coverage_of([vertical])
check("vertical edge at 5.3, pixels 0 to 4 blank", not cover[:5].any())
check("vertical edge at 5.3, pixel 5", cover[5] == 192,
      f"{cover[5]} from the sub-row arithmetic, exact area 179")
check("vertical edge at 5.3, 255 from pixel 6", (cover[6:] == 255).all())

rectangle = generate_cases.shape(0, 1, 100.25, 180.75, 0.5, -0.3)
cover, _ = coverage_of(rectangle)
check("rectangle back to 0 after its right edge", not cover[183:].any() and not cover[:100].any(),
      f"last covered pixel {np.flatnonzero(cover).max()}")
check("rectangle full inside", (cover[102:179] == 255).all())

reversed_shape = generate_cases.shape(0, 1, 300.5, 340.5, winding=0)
cover, _ = coverage_of(reversed_shape)
check("negative winding covers", (cover[301:340] == 255).all() and not cover[341:].any())

# DEPOSIT SUMS

rng = np.random.default_rng(11)
worst = 0
for trial in range(2000):
    slope = int(rng.integers(-131072, 131072)) if trial % 2 else int(rng.integers(-4096, 4096))
    x = int(rng.integers(200 * 1024, 1800 * 1024))
    scale = int(rng.integers(30000, 36000))
    x_offset = int(rng.integers(-400, 400))
    winding = int(rng.integers(0, 2))
    pixel, _ = model.place_edges([x], [slope], x_offset, scale)
    if pixel.min() < 0 or pixel.max() + 1 > LINE_PIXELS - 1:
        continue
    result = model.deposit_line([x], [slope], [winding], x_offset, scale)
    total = int(result.sums.astype(np.int64).sum())
    worst = max(worst, abs(total - (256 if winding else -256)))
check("every edge inside the line deposits 256 w", worst == 0, "2,000 random edges")

left = model.deposit_line([-50 * 1024], [-3000], [1], 0, 32768)
check("edge left of pixel 0 lands on pixel 0", int(left.sums[0]) == 256 and left.deposits == 1)
right = model.deposit_line([2100 * 1024], [0], [1], 0, 32768)
check("edge right of pixel 2047 makes no deposit but takes a slot",
      not right.sums.any() and right.deposits == 0 and right.slots == 1)

shallow = model.deposit_line([100 * 1024], [64 * 1024], [1], 0, 32768)
span = np.flatnonzero(shallow.sums)
check("1:64 edge deposit count", shallow.deposits == (((span.max() >> 2) - (span.min() >> 2)) // 2 + 1),
      f"{shallow.deposits} deposits over pixels {span.min()} to {span.max()}")

# SLOT RULE

entries = 256
x = [(8 * index + 2) * 1024 for index in range(entries)]
slopes = [0] * entries
slopes[-1] = 8 * 1024
x[-1] = 1000 * 1024 + 512
line = model.deposit_line(x, slopes, [1, 0] * (entries // 2), 0, 32768)
check("257 slots on one line", line.slots == 257 and line.dropped_deposits == 1,
      f"slots {line.slots}, deposits {line.deposits}, dropped {line.dropped_deposits}")
unlimited = model.deposit_line(x, slopes, [1, 0] * (entries // 2), 0, 32768, slot_limit=None)
lost = np.flatnonzero(unlimited.sums != line.sums)
check("the dropped deposit is the last entry's second word pair",
      lost.size > 0 and lost.min() >= 1008 and lost.max() <= 1015, f"pixels {lost.tolist()}")

past = model.deposit_line(x[:255] + [2100 * 1024, 2100 * 1024], slopes[:255] + [0, 0], [1, 0] * 128 + [1], 0, 32768)
check("entries past slot 256 that make no deposit drop nothing but overrun the line",
      past.slots == 257 and past.dropped_deposits == 0 and past.slots > model.DEPOSIT_SLOTS,
      f"slots {past.slots}, dropped {past.dropped_deposits}")

# LITERAL ARITHMETIC AGAINST THE VECTOR FORM

def literal_line(entries, x_offset, scale):
    sums = [0] * LINE_PIXELS
    slot = 0
    for x, slope, winding in entries:
        w = 1 if winding else -1
        xt = 2 ** 20 + (((x - 2 ** 20) * scale) >> 15) + x_offset * 256
        st = (slope * scale) >> 15
        contributions = []
        k = []
        for j in range(16):
            xj = xt + ((st * (2 * j + 1)) >> 5)
            kj = xj >> 10
            fj = (xj >> 6) & 15
            k.append(kj)
            contributions += [(kj, w * (16 - fj)), (kj + 1, w * fj)]
        low = min(max(min(k[0], k[15]), 0), 2047)
        high = min(max(max(k[0], k[15]) + 1, 0), 2047)
        count = 0 if min(k[0], k[15]) > 2047 else ((high >> 2) - (low >> 2)) // 2 + 1
        for q in range(count):
            if slot + q >= 256:
                break
            words = ((low >> 2) + 2 * q, (low >> 2) + 2 * q + 1)
            for pixel, value in contributions:
                pixel = max(pixel, 0)
                if pixel <= 2047 and pixel >> 2 in words:
                    sums[pixel] += value
        slot += max(1, count)
    return [((value + 32768) & 0xFFFF) - 32768 for value in sums]


rng = np.random.default_rng(12)
mismatches = 0
for trial in range(12):
    count = int(rng.integers(20, 260))
    x = rng.integers(-300 * 1024, 2300 * 1024, count).tolist()
    slope = [int(value) for value in rng.integers(-20000, 20000, count)]
    winding = rng.integers(0, 2, count).tolist()
    x_offset = int(rng.integers(-200, 200))
    scale = int(rng.integers(31000, 34500))
    fast = model.deposit_line(x, slope, winding, x_offset, scale).sums.tolist()
    slow = literal_line(list(zip(x, slope, winding)), x_offset, scale)
    mismatches += fast != slow
check("deposit walk matches a literal transcription", mismatches == 0, "12 random lines up to 259 entries")

coverage = rng.integers(0, 256, (5, LINE_PIXELS)).astype(np.uint8)
fast = model.blur_line(coverage)
vertical = [sum(t * int(coverage[r][p]) for t, r in zip((1, 4, 6, 4, 1), range(5))) for p in range(LINE_PIXELS)]
slow = [(sum(t * vertical[min(max(p + d, 0), LINE_PIXELS - 1)] for t, d in zip((1, 4, 6, 4, 1), range(-2, 3)))
         + 128) >> 8 for p in range(LINE_PIXELS)]
check("blur matches a literal transcription", fast.tolist() == slow)

scan = rng.integers(0, 256, (16, 512)).astype(np.int64)
reference = np.roll(scan, (1, -3), axis=(0, 1)) + rng.integers(-3, 4, (16, 512))
sad = model.search_block_row(scan, reference, 4)
for column in (0, 7):
    slow = []
    for dv in range(-8, 9):
        for dh in range(-16, 17):
            total = 0
            for r in range(4):
                for x in range(64):
                    row = 4 + r + dv
                    col = 64 * column + x + dh
                    value = int(reference[row, col]) if 0 <= row < 16 and 0 <= col < 512 else 0
                    total += abs(int(scan[4 + r, 64 * column + x]) - value)
            slow.append(total)
    check(f"SAD of block column {column} matches a literal transcription", sad[:, column].tolist() == slow)
best = model.search_band(scan, reference, 0, Config())[4]
check("search finds a known shift", (best.dh, best.dv) == (-3, 1), f"dh {best.dh} dv {best.dv}")

# CASES

# The fit cases are checked below, so that a model that misses them still runs every other check
lanes = model.package_lanes()
generate_cases.FIT_CHECK = False
results = {}
for builder in generate_cases.BUILDERS:
    case = builder()
    results[case.name] = (case, generate_cases.label_result(case, lanes))

case, result = results["overrun"]
check("overrun: period 80 has 257 slots", result.slot_counts.get(80) == 257)
kinds = sorted(kind for kind, *_ in result.overrun_events)
check("overrun: one edge, one deposit and one table event", kinds == ["deposit", "edge", "table"],
      str(result.overrun_events))
check("overrun: periods 0 to 149, 170 and 171 invalid",
      result.invalid_periods == list(range(0, 150)) + [170, 171])
rows = {record >> 16 & 0xFF: record >> 31 for record in result.records}
check("overrun: invalid bit on tile rows 0 to 10 only",
      all(flag == (row <= 10) for row, flag in rows.items()), f"rows {sorted(rows)}")
check("overrun: status counts three events in band 2", result.status[model.ADDRESS_OVERRUN] == 0x80020003)

case, result = results["drift"]
lines = [result.artwork_lines[period] for period in range(125, 134)]
check("drift: line 128 rendered three times after a +2 step", lines == [125, 126, 127, 128, 128, 128, 129, 130, 131],
      str(lines))
lines = [result.artwork_lines[period] for period in range(189, 196)]
check("drift: two lines skipped after a -2 step", lines == [187, 188, 189, 192, 193, 194, 195], str(lines))

artwork = {}
matches = True
for period, line in result.artwork_lines.items():
    if not 0 <= line < 4 * 64:
        continue
    trace = result.bands[max(period, 0) // 64]
    x_offset, scale = trace.x_offset, trace.scale
    if (x_offset, scale) not in artwork:
        artwork[x_offset, scale] = model.render_artwork(case.edges, 4, x_offset, scale)
    matches &= bool((result.coverage[period + 2] == artwork[x_offset, scale][line]).all())
check("drift: every period renders its artwork line as the direct render does", matches)

words = model.display_words(generate_cases.bands_of(case.edges, 4))
camera = generate_cases.add_blobs(model.print_image(case.edges, 4, case.placements()), case.blobs)
held = model.run_label(Config(band_count=4, tracker_apply=0), words, camera, lanes)
check("drift: with APPLY clear the values stay and the fit is still reported",
      all((trace.x_offset, trace.y_offset, trace.scale) == (0, 0, 32768) for trace in held.bands)
      and held.status[model.ADDRESS_FIT] == result.status[model.ADDRESS_FIT])
sixteen = model.run_label(case.config, words, camera, 16)
traces = sixteen.bands
check("drift: at 16 lanes odd bands are not searched and keep the previous values",
      not traces[1].searched and not traces[3].searched
      and (traces[3].x_offset, traces[3].y_offset, traces[3].scale)
      == (traces[2].x_offset, traces[2].y_offset, traces[2].scale)
      and sixteen.status[model.ADDRESS_FIT] >> 8 & 0x3F == 2,
      f"band 2 X {traces[2].x_offset}, band 3 X {traces[3].x_offset}")

case, result = results["validity"]
blank = result.bands[0].blocks
check("validity: band 0 blocks all tie at (0, 0)",
      all(block.total == 561 * block.best and (block.dh, block.dv) == (0, 0) for block in blank))
check("validity: band 1 keeps the scale", result.bands[1].fit.offsets_apply and not result.bands[1].fit.scale_applies)

for name in ("small", "threshold"):
    case, result = results[name]
    blocks = [block for trace in result.bands for block in trace.blocks]
    check(f"{name}: a valid block has exactly TEXTURE_THRESHOLD of texture",
          any(block.valid and block.texture == case.config.texture_threshold for block in blocks))

case, result = results["slopes"]
words = model.display_words(generate_cases.case_bands(case))
band_one = [model.decode_record(word) for word in words[words.index(0) + 1:]]
check("slopes: band 1 opens with records that start in band 0", band_one[0].y_start < 64 and band_one[1].y_start < 64)
direct = model.render_artwork(generate_cases.artwork_edges(case), 3, 0, 32768)
check("slopes: the early strays render only from line 70, held behind band 0's late stray",
      all((result.coverage[line + 2] == direct[line]).all() == (line >= 70) for line in (40, 62, 64, 69, 70, 80)))

case, result = results["far_stray"]
words = model.display_words(generate_cases.case_bands(case))
starts = [model.decode_record(word).y_start for word in words]
check("far_stray: line 40 starts one record, and the stray shape follows it",
      starts.count(40) == 1 and starts[starts.index(40) + 1:starts.index(40) + 3] == [2088, 2088])
image = model.print_image(generate_cases.artwork_edges(case), 1, case.placements())
cleared = [word & ~(1 << 62) for word in words]
check("far_stray: read as line 40, the stray shape changes the records",
      model.run_label(case.config, cleared, image, lanes).records != result.records)

case, result = results["dense_bank"]
check("dense_bank: every line of the label takes 256 slots",
      all(result.slot_counts.get(period) == 256 for period in range(0, 128)))
words = [result.deposit_words[period] for period in range(0, 128)]
check("dense_bank: every deposit starts on an even word", all((line % 2 == 0).all() for line in words))
check("dense_bank: last deposit on word pair 0 from line 100",
      all(words[period][-1] == 0 for period in range(100, 128)) and words[99][-1] != 0)

for name, (case, result) in results.items():
    bands = ", ".join(f"band {trace.band} X {trace.x_offset} Y {trace.y_offset} S {trace.scale} "
                      f"valid {sum(block.valid for block in trace.blocks)}" for trace in result.bands)
    print(f"      {name}: {bands}")

for name in ("fit_left_four", "fit_low_three", "fit_right_low_four", "fit_high_four_noise", "fit_noise"):
    case, result = results[name]
    off, tiles = generate_cases.settled_bands(result, case.placement[0], case.placement[1])
    check(f"{name}: bands 4 and later at the print's values, no tile from tile row 17", not off and not tiles,
          f"bands off {off}, {tiles} tiles, X {[trace.x_offset for trace in result.bands]}, "
          f"Y {[trace.y_offset for trace in result.bands]}")

case, result = results["workload"]
final = result.bands[2]
check("workload: band 2 rendered at the print's x offset", final.x_offset == case.placement[0])
check("workload: every block valid in every band",
      all(sum(block.valid for block in trace.blocks) == 32 for trace in result.bands))
check("workload: 256 entries and 256 slots on every label line",
      all(result.slot_counts.get(period) == 256 for period in range(0, 192)))
# Tile row 8 still sees band 1 rendering through the blur, and tile row 11 sees the label end
# one line early because the print sits one line low.
band_two = [record for record in result.records if 9 <= (record >> 16 & 0xFF) <= 10]
blobs = [blob for blob in case.blobs if 9 <= blob[0] // 16 <= 10]
check("workload: tile rows 9 and 10 report the defects only", len(band_two) <= 2 * len(blobs),
      f"{len(band_two)} records for {len(blobs)} defects")

sys.exit(1 if failures else 0)
