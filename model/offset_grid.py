import argparse
import sys
from multiprocessing import Pool

import numpy as np

import generate_cases as cases
import image_verifier_model as model

BAND_COUNT = 8
FIRST_SETTLED = 4
OFFSETS = range(-4, 5)


# ARTWORKS

def texture():
    return cases.textured_edges(np.random.default_rng(13), BAND_COUNT)


# The workload's bars, with the shapes that run to its last line carried on to the label's end
def bars():
    lines = BAND_COUNT * model.BAND_LINES
    last = cases.workload().config.bands * model.BAND_LINES
    return [model.Edge(item.winding, item.y_start, lines if item.y_end == last else item.y_end,
                       item.x_start, item.slope) for item in cases.workload().edges]


def rectangles():
    return cases.rectangle_rows(np.random.default_rng(10), BAND_COUNT)


ARTWORKS = {"texture": texture, "bars": bars, "rectangles": rectangles}


# ONE PRINT

def run_print(job):
    artwork, pixels, lines, lanes, noise = job
    edges = ARTWORKS[artwork]()
    case = cases.Case("grid", model.Config(band_count=BAND_COUNT), edges, placement=(4 * pixels, lines, 32768))
    words = model.display_words(cases.case_bands(case))
    image = model.print_image(edges, BAND_COUNT, case.placements())
    seed = 1000 * list(ARTWORKS).index(artwork) + 10 * (lines + 4) + pixels + 4
    image = model.camera_noise(image, noise, seed)
    result = model.run_label(case.config, words, image, lanes)
    settled = result.bands[FIRST_SETTLED:]
    off = any(trace.y_offset != lines or abs(trace.x_offset - 4 * pixels) > 1 for trace in settled)
    tiles = sum(1 for record in result.records if (record >> 16) & 0xFF >= 4 * FIRST_SETTLED)
    # Tile row 16 is blurred across the y step into band 4, so it shows the step rather than the fit
    later = sum(1 for record in result.records if (record >> 16) & 0xFF > 4 * FIRST_SETTLED)
    return artwork, lanes, pixels, lines, off, tiles, later, [trace.x_offset for trace in result.bands], \
        [trace.y_offset for trace in result.bands]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[41, 16])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--noise", type=int, default=0, help="camera noise amplitude in levels")
    parser.add_argument("--list", action="store_true", help="print every print that is off")
    arguments = parser.parse_args()
    jobs = [(artwork, pixels, lines, lanes, arguments.noise) for lanes in arguments.lanes for artwork in ARTWORKS
            for lines in OFFSETS for pixels in OFFSETS]
    with Pool(arguments.threads) as pool:
        results = pool.map(run_print, jobs, chunksize=4)

    for lanes in arguments.lanes:
        total_off = 0
        total_tiles = 0
        total_later = 0
        for artwork in ARTWORKS:
            rows = [row for row in results if row[0] == artwork and row[1] == lanes]
            off = [row for row in rows if row[4]]
            tiles = sum(row[5] for row in rows)
            later = sum(row[6] for row in rows)
            total_off += len(off)
            total_tiles += tiles
            total_later += later
            print(f"{lanes} lanes, {artwork}: {len(off)} of {len(rows)} prints off in bands "
                  f"{FIRST_SETTLED} to {BAND_COUNT - 1}, {tiles} tiles reported there, {later} from tile row "
                  f"{4 * FIRST_SETTLED + 1}")
            if arguments.list:
                for row in off:
                    print(f"  print {row[2]:+d} px {row[3]:+d} lines: X {row[7]} Y {row[8]}")
        print(f"{lanes} lanes: {total_off} prints off, {total_tiles} tiles, {total_later} from tile row "
              f"{4 * FIRST_SETTLED + 1}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
