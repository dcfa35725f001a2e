import random
import sys

STEPS = 346
ROWS = 3


def is_slot(step):
    return step < 3 or step % 4 != 0


def is_word(step):
    return step >= 4 and (step - 4) % 4 != 0


SLOT = []
newest = -4
for step in range(STEPS):
    if is_slot(step):
        newest += 1
    SLOT.append(newest if is_slot(step) and 0 <= newest <= 255 else None)
WORD = []
count = 0
for step in range(STEPS):
    WORD.append(count if is_word(step) else None)
    count += is_word(step)
assert sum(slot is not None for slot in SLOT) == 256 and count == 256


def occupancy(maps, latency, queues):
    """Largest number of words waiting in one queue (queues=2) or in the single queue (1)."""
    arrivals = {}
    for row, levels in enumerate(maps):
        for step in range(STEPS):
            if WORD[step] is not None and levels[WORD[step] // 4] != 0:
                arrivals.setdefault(row * STEPS + step + latency, []).append(row)

    def busy(pair, cycle):
        for row, levels in enumerate(maps):
            step = cycle - row * STEPS
            if 0 <= step < STEPS and SLOT[step] is not None:
                if pair in (row - 1, row + 1):
                    return True
                if pair == row and levels[SLOT[step] // 4] == 0:
                    return True
        return False

    waiting = [[] for _ in range(ROWS)]
    peak = 0
    for cycle in range(ROWS * STEPS + 200):
        for row in arrivals.get(cycle, []):
            waiting[row].append(row)
        if queues == 1:
            peak = max(peak, sum(len(words) for words in waiting))
        else:
            peak = max(peak, max(len(waiting[row]) + len(waiting[row + 2]) if row + 2 < ROWS else len(waiting[row])
                                 for row in range(2)))
        if queues == 1:
            pending = [row for row in range(ROWS) if waiting[row]]
            if pending and not busy(pending[0], cycle):
                waiting[pending[0]].pop()
        else:
            for parity in range(2):
                pending = [row for row in range(parity, ROWS, 2) if waiting[row]]
                if pending and not busy(pending[0], cycle):
                    waiting[pending[0]].pop()
    return peak


def search(latency, queues, seed):
    rng = random.Random(seed)
    best = 0
    for start in range(4):
        first = [rng.choice([0, 1, 2]) for _ in range(64)]
        second = [rng.choice([0, 1, 2]) for _ in range(64)]
        current = occupancy([first, first, second], latency, queues)
        for _ in range(150):
            a, b = first[:], second[:]
            for _ in range(rng.randint(1, 4)):
                levels = rng.choice([a, b])
                levels[rng.randrange(64)] = rng.choice([0, 1, 2])
            value = occupancy([a, a, b], latency, queues)
            if value >= current:
                current, first, second = value, a, b
        best = max(best, current)
    return best


if __name__ == "__main__":
    latencies = [int(arg) for arg in sys.argv[1:]] or [12, 13, 14]
    edge = [1, 1, 1] + [0] * 8 + [1] * 53
    for latency in latencies:
        print(f"latency {latency}: single queue {search(latency, 1, 1)} words, "
              f"two queues {search(latency, 2, 1)} words a queue, "
              f"directed map (tiles 0-2 low, 3-10 full, 11-63 low) {occupancy([edge, edge, edge], latency, 2)}")
