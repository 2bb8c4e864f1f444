import argparse
import math
import sys

POSITIONS = 561
PASS_CYCLES = 32
BLOCKS_PER_ROW = 8
BLOCK_ROWS = 4
PERIOD = 512
FULL_LANE_COUNT = 18
BANDS = 8


def period_start(period):
    return PERIOD * (period + 2)


def search(lanes, every_band):
    """Block-row timing over a run of bands at one word a cycle, in cycles from period -2."""
    passes = math.ceil(POSITIONS / lanes)
    row_cycles = BLOCKS_PER_ROW * passes * PASS_CYCLES
    finish = 0
    rows = []
    bands = []
    for band in range(BANDS):
        if not every_band and band % 2:
            continue
        for block_row in range(BLOCK_ROWS):
            base = 64 * band + 16 * block_row
            # Reference row 16k + 4i + 11 takes camera lines up to 64k + 16i + 47, compared in period + 50
            ready = period_start(base + 51)
            start = max(ready, finish)
            finish = start + row_cycles
            # Every pass visits the eight blocks in turn, and block j last reads its scan words in the last
            # pass. Line 64k + 16i + 64 starts to overwrite block j's words 64j cycles into its compare period.
            # Scan rows of odd bands are not written when only even bands are searched.
            scan_overwrite = period_start(base + (67 if every_band else 131))
            reference_overwrite = period_start(base + 99)
            slack = min(min(scan_overwrite + 64 * block, reference_overwrite)
                        - (start + (passes - 1) * BLOCKS_PER_ROW * PASS_CYCLES + PASS_CYCLES * (block + 1))
                        for block in range(BLOCKS_PER_ROW))
            deadline = finish + slack
            rows.append((band, block_row, start - ready, finish - ready, deadline - ready,
                         slack >= 0))
        fit_deadline = period_start(64 * (band + 2) - 3)
        bands.append((band, finish, fit_deadline, finish <= fit_deadline))
    return row_cycles, rows, bands


def report(lanes):
    passes = math.ceil(POSITIONS / lanes)
    block_row = BLOCKS_PER_ROW * passes * PASS_CYCLES
    every_band = lanes >= FULL_LANE_COUNT
    print(f"LANES {lanes}: {passes} passes a block, {block_row} cycles a block row, "
          f"{BLOCK_ROWS * block_row} cycles a band, "
          f"{'every band' if every_band else 'even bands only'} searched")
    ok = True
    for mode in (every_band, not every_band):
        _, rows, bands = search(lanes, mode)
        worst = max(rows, key=lambda row: row[3] - row[4])
        late_rows = [row for row in rows if not row[5]]
        late_fits = [item for item in bands if not item[3]]
        fit_margin = min(deadline - finish for _, finish, deadline, _ in bands) // PERIOD
        name = "every band" if mode else "even bands"
        use = "in use" if mode == every_band else "if used instead"
        if late_rows:
            first = late_rows[0]
            rows_text = (f"block row {first[1]} of band {first[0]} is {first[3] - first[4]} cycles "
                         f"late, LATE")
        else:
            rows_text = (f"every block row done {worst[3]} cycles after it is ready, rows kept for "
                         f"{worst[4]}, in time")
        fits_text = "in time" if not late_fits else f"LATE from band {late_fits[0][0]}"
        print(f"  {name} ({use}): {rows_text}; fit {fits_text}"
              + (f", {fit_margin} periods to spare" if not late_fits else ""))
        if mode == every_band:
            ok = not late_rows and not late_fits
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lanes", nargs="*", type=int)
    arguments = parser.parse_args()
    counts = [16, 18, 48] + [lanes for lanes in arguments.lanes if lanes not in (16, 18, 48)]
    if any(lanes < 1 for lanes in counts):
        parser.error("LANES must be positive")
    results = [report(lanes) for lanes in counts]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
