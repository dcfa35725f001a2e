import multiprocessing
import random
import sys
import time

import numpy as np

from writeback_model import SLOT, STEPS, WORD, occupancy

TILES = 64
WORKERS = 4
SPAN = 65                   # interval codes per end, empty interval is code 0
CODES = SPAN * SPAN         # map key is full interval x CODES + outer interval
FULL, HALF, QUARTER = 0, 1, 2


# DENSITY RULE AS WRITTEN
def levels(gaze_x, gaze_y, r_full, r_half, offset, tile_row):
    result = []
    for column in range(TILES):
        distance = max(abs(offset + column - gaze_x), abs(tile_row - gaze_y))
        result.append(FULL if distance <= r_full else HALF if distance <= r_half else QUARTER)
    return result


def map_key(levels_row):
    full = [c for c in range(TILES) if levels_row[c] == FULL]
    outer = [c for c in range(TILES) if levels_row[c] != QUARTER]
    return interval_code(full) * CODES + interval_code(outer)


def interval_code(columns):
    if not columns:
        return 0
    assert columns == list(range(columns[0], columns[-1] + 1))
    return columns[0] * SPAN + columns[-1] + 1


def clipped_code(center, radius):
    low = np.maximum(center - radius, 0)
    high = np.minimum(center + radius, TILES - 1)
    return np.where(low <= high, low * SPAN + high + 1, 0)


def decode_full(key):
    code = key // CODES
    if code == 0:
        return [False] * TILES
    low, high = divmod(code, SPAN)
    return [low <= c <= high - 1 for c in range(TILES)]


# MAP ENUMERATION
# The 2^40 sets are not run one by one. A map depends on a set only through g = gaze_x - offset,
# the two radii and which of three cases the tile-row distance d falls in, and consecutive tile
# rows have distances d and d + 1 in either order. Every g, r_full and r_half with every case pair
# that they allow therefore gives every map and every consecutive pair, and check_reduction
# confirms this both ways.
# Cases by tile-row distance: 0 with full tiles, 1 half only, 2 all quarter.
def case_pairs():
    r_full, r_half = (grid.ravel() for grid in np.meshgrid(np.arange(256), np.arange(256), indexing="ij"))
    distance = np.arange(256)
    case = np.where(distance[None, :] <= r_full[:, None], 0,
                    np.where(distance[None, :] <= r_half[:, None], 1, 2))
    present = np.zeros((r_full.size, 3, 3), bool)
    where = np.full((r_full.size, 3, 3, 2), -1)     # distances on tile rows t and t+1
    for d in range(255):
        for near, far in ((d, d + 1), (d + 1, d)):
            first, second = case[:, near], case[:, far]
            new = ~present[np.arange(r_full.size), first, second]
            index = np.nonzero(new)[0]
            present[index, first[index], second[index]] = True
            where[index, first[index], second[index]] = (near, far)
    single = np.zeros((r_full.size, 3), bool)
    single_where = np.full((r_full.size, 3), -1)
    for d in range(255, -1, -1):
        single[np.arange(r_full.size), case[:, d]] = True
        single_where[np.arange(r_full.size), case[:, d]] = d
    return r_full, r_half, present, where, single, single_where


def enumerate_maps():
    """Every producible map and consecutive pair, each with one witness (g, r_full, r_half, d, d')."""
    r_full, r_half, present, where, single, single_where = case_pairs()
    outer = np.maximum(r_full, r_half)
    maps, pairs = {}, {}
    for g in sorted(range(-255, 256), key=lambda value: (abs(value), value)):
        keys = np.stack([clipped_code(g, r_full) * CODES + clipped_code(g, outer),
                         clipped_code(g, r_half),
                         np.zeros_like(r_full)], axis=1)
        for case in range(3):
            index = np.nonzero(single[:, case])[0]
            unique, first = np.unique(keys[index, case], return_index=True)
            for key, row in zip(unique.tolist(), index[first].tolist()):
                if key not in maps:
                    maps[key] = (g, int(r_full[row]), int(r_half[row]), int(single_where[row, case]))
        for first_case in range(3):
            for second_case in range(3):
                index = np.nonzero(present[:, first_case, second_case])[0]
                pair_keys = keys[index, first_case] * CODES * CODES + keys[index, second_case]
                unique, first = np.unique(pair_keys, return_index=True)
                for key, row in zip(unique.tolist(), index[first].tolist()):
                    if key not in pairs:
                        near, far = where[row, first_case, second_case]
                        pairs[key] = (g, int(r_full[row]), int(r_half[row]), int(near), int(far))
    return maps, pairs


def witness_set(g, r_full, r_half, near, far=None):
    """A configuration set and tile row t that give distance near on t and far on t+1."""
    gaze_x, offset = (g, 0) if g >= 0 else (0, -g)
    if far is None:
        return (gaze_x, 0, r_full, r_half, offset, near), near
    if far == near + 1:
        return (gaze_x, 0, r_full, r_half, offset, near + 1), near
    return (gaze_x, near, r_full, r_half, offset, 1), 0


def check_reduction(maps, pairs, samples, seed):
    for key, (g, r_full, r_half, near, far) in pairs.items():
        config, tile_row = witness_set(g, r_full, r_half, near, far)
        gaze_x, gaze_y, _, _, offset, tile_rows_m1 = config
        assert tile_row + 1 <= tile_rows_m1 and max(config) <= 255 and min(config) >= 0
        first = map_key(levels(gaze_x, gaze_y, r_full, r_half, offset, tile_row))
        second = map_key(levels(gaze_x, gaze_y, r_full, r_half, offset, tile_row + 1))
        assert first * CODES * CODES + second == key, (key, config)
    for key, (g, r_full, r_half, distance) in maps.items():
        config, tile_row = witness_set(g, r_full, r_half, distance)
        assert map_key(levels(*config[:5], tile_row)) == key

    # Random sets, half of them with values near the ends of their ranges.
    rng = random.Random(seed)
    for _ in range(samples):
        config = [rng.choice([0, 1, 2, 253, 254, 255, rng.randrange(256)]) if rng.random() < 0.5
                  else rng.randrange(256) for _ in range(6)]
        gaze_x, gaze_y, r_full, r_half, offset, tile_rows_m1 = config
        keys = [map_key(levels(gaze_x, gaze_y, r_full, r_half, offset, t)) for t in range(tile_rows_m1 + 1)]
        assert all(key in maps for key in keys), config
        assert all(a * CODES * CODES + b in pairs for a, b in zip(keys, keys[1:])), config


# ROW WINDOWS
def windows(maps, pairs):
    """Model windows as full-rate masks, deduplicated, each with a witness set and its first row."""
    found = {}

    def add(window, config, first_row):
        masks = tuple(tuple(decode_full(key)) for key in window)
        found.setdefault(masks, (config, first_row))

    for key, (g, r_full, r_half, distance) in sorted(maps.items()):
        config, t = witness_set(g, r_full, r_half, distance)
        add((key, key, key), config, 16 * t)
        add((key, key), config, 16 * t + 14)
        add((key,), config, 16 * t + 15)
    for key, (g, r_full, r_half, near, far) in sorted(pairs.items()):
        first, second = divmod(key, CODES * CODES)
        config, t = witness_set(g, r_full, r_half, near, far)
        add((first, first, second), config, 16 * t + 14)
        add((first, second, second), config, 16 * t + 15)
    return found


def window_occupancy(args):
    masks, latency = args
    maps = [[0 if full else 1 for full in mask] for mask in masks]
    rows = [row_queue(mask, latency, index + 1 < len(masks)) for index, mask in enumerate(masks)]
    return occupancy(maps, latency, 2), rows


# ONE ROW OF THE MODEL
def row_queue(full, latency, followed):
    """Peak of one row's queue and the cycle of its last write-back, from the row's first step.

    The row's CENTER pair is read in its full-rate slots, then as the next row's ABOVE pair in
    every slot when a next row follows, and is free after that.
    """
    waiting = peak = 0
    last = -1
    for cycle in range(3 * STEPS):
        step = cycle - latency
        if 0 <= step < STEPS and WORD[step] is not None and not full[WORD[step] // 4]:
            waiting += 1
        peak = max(peak, waiting)
        if cycle < STEPS:
            busy = SLOT[cycle] is not None and full[SLOT[cycle] // 4]
        else:
            busy = followed and cycle < 2 * STEPS and SLOT[cycle - STEPS] is not None
        if waiting and not busy:
            waiting -= 1
            last = cycle
    assert waiting == 0
    return peak, last


# ARBITRARY PATTERNS
def pattern_bound(latency, followed, objective):
    """Largest peak (objective 0) or latest last write (1) of a row over all 2^64 patterns.

    The state at a cycle is the queue length and the levels of the tiles that later cycles still
    look at, at most four, so the states stay few. Each state keeps the best value so far and a
    pattern that reaches it.
    """
    horizon = 3 * STEPS
    arrival = [None] * horizon
    center = [None] * horizon
    for cycle in range(horizon):
        step = cycle - latency
        if 0 <= step < STEPS and WORD[step] is not None:
            arrival[cycle] = WORD[step] // 4
        if cycle < STEPS and SLOT[cycle] is not None:
            center[cycle] = SLOT[cycle] // 4
    last_use = {}
    for cycle in range(horizon):
        for tile in (arrival[cycle], center[cycle]):
            if tile is not None:
                last_use[tile] = cycle

    states = {(0, ()): (-1 if objective else 0, 0)}
    decided = []
    for cycle in range(horizon):
        for tile in (center[cycle], arrival[cycle]):
            if tile is not None and tile not in decided:
                decided.append(tile)
                branched = {}
                for (waiting, bits), (value, pattern) in states.items():
                    for full in (0, 1):
                        branched[(waiting, bits + (full,))] = (value, pattern | full << tile)
                states = branched
        above = followed and STEPS <= cycle < 2 * STEPS and SLOT[cycle - STEPS] is not None
        advanced = {}
        for (waiting, bits), (value, pattern) in states.items():
            level = dict(zip(decided, bits))
            if arrival[cycle] is not None and not level[arrival[cycle]]:
                waiting += 1
            busy = above or (center[cycle] is not None and level[center[cycle]])
            if objective == 0:
                value = max(value, waiting)
            if waiting and not busy:
                waiting -= 1
                if objective == 1:
                    value = cycle
            keep = tuple(bit for tile, bit in zip(decided, bits) if last_use[tile] > cycle)
            state = (waiting, keep)
            if state not in advanced or advanced[state][0] < value:
                advanced[state] = (value, pattern)
        decided = [tile for tile in decided if last_use[tile] > cycle]
        states = advanced
    assert all(waiting == 0 for waiting, _ in states)
    value, pattern = max(states.values())
    return value, [bool(pattern >> tile & 1) for tile in range(TILES)]


def describe(mask):
    runs, start = [], 0
    for column in range(1, TILES + 1):
        if column == TILES or mask[column] != mask[start]:
            runs.append(f"{start}-{column - 1} {'full' if mask[start] else 'low'}")
            start = column
    return ", ".join(runs)


def main(latencies):
    began = time.perf_counter()
    maps, pairs = enumerate_maps()
    check_reduction(maps, pairs, samples=3000, seed=1)
    found = windows(maps, pairs)
    print(f"{len(maps)} tile-row maps, {len(pairs)} consecutive pairs, "
          f"{len(found)} distinct windows as the model sees them ({time.perf_counter() - began:.0f} s)")

    with multiprocessing.Pool(WORKERS) as pool:
        for latency in latencies:
            order = sorted(found)
            results = pool.map(window_occupancy, [(masks, latency) for masks in order], chunksize=16)

            # per-row figures against the model, and no overlap between rows of one parity
            first_arrival = min(step for step in range(STEPS) if WORD[step] is not None) + latency
            for masks, (peak, rows) in zip(order, results):
                assert peak == max(row_peak for row_peak, _ in rows), masks
                assert all(last < 2 * STEPS + first_arrival for _, last in rows), masks
            bound = max(peak for peak, _ in results)
            drain = max(last for _, rows in results for _, last in rows[:-1]) - STEPS

            worst = [(found[masks], masks, rows) for masks, (peak, rows) in zip(order, results) if peak == bound]
            (config, first_row), masks, rows = min(worst, key=lambda item: (max(item[0][0]), item[0]))
            row = first_row + max(range(len(rows)), key=lambda index: rows[index][0])
            print(f"latency {latency}: producible maps, at most {bound} words in a queue, "
                  f"{len(worst)} windows reach it")
            print("  worst set gaze_x {} gaze_y {} r_full {} r_half {} offset {} tile_rows_m1 {}".format(*config)
                  + f", row {row} (tile row {row // 16}, {'even' if row % 2 == 0 else 'odd'} queue)")
            print(f"  map of that row: {describe(masks[row - first_row])}")
            print(f"  last write-back of a row {drain} cycles after the next row's first step")

            peak, pattern = pattern_bound(latency, True, 0)
            alone, _ = pattern_bound(latency, False, 0)
            late, _ = pattern_bound(latency, True, 1)
            assert row_queue(pattern, latency, True)[0] == peak
            assert occupancy([[0 if full else 1 for full in pattern]] * 3, latency, 2) == peak
            assert late < 2 * STEPS + first_arrival
            print(f"latency {latency}: arbitrary patterns, at most {peak} words in a queue "
                  f"({alone} on the last row of a strip), for example {describe(pattern)}")
            print(f"  last write-back of a row at most {late - STEPS} cycles after the next row's first step")
    print(f"run time {time.perf_counter() - began:.0f} s")


if __name__ == "__main__":
    main([int(arg) for arg in sys.argv[1:]] or [13])
