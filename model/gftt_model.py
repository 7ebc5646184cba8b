import math

import numpy as np

SCORE_SHIFT = {3: 4, 5: 5, 7: 6}
CELL_SIZE = 64
HEAP_DEPTH = 6
SQUARE_SIZE = 4
MIN_WIDTH = 32
MAX_WIDTH = 1280
MIN_HEIGHT = 16
MAX_HEIGHT = 800
MAX_MARGIN = 255


def legal_size(width, height):
    return MIN_WIDTH <= width <= MAX_WIDTH and MIN_HEIGHT <= height <= MAX_HEIGHT


def half_window(window):
    if window not in SCORE_SHIFT:
        raise ValueError(f"WINDOW must be 3, 5 or 7, not {window}")
    return window // 2


def border(window):
    return half_window(window) + 2


def candidate_edge(window, margin=0):
    if not 0 <= margin <= MAX_MARGIN:
        raise ValueError(f"margin must be 0 .. {MAX_MARGIN}, not {margin}")
    return max(border(window), margin)


def _isqrt_array(values):
    # float sqrt is within one of the true root below 2^52, the two
    # correction steps make it exact
    root = np.floor(np.sqrt(values.astype(np.float64))).astype(np.int64)
    root -= (root * root > values).astype(np.int64)
    root += ((root + 1) * (root + 1) <= values).astype(np.int64)
    root -= (root * root > values).astype(np.int64)
    return root


def tensor_sums(image, window):
    h = half_window(window)
    pixels = np.asarray(image, dtype=np.int64)
    height, width = pixels.shape

    # gradients, defined for 1 <= x <= W-2 and 1 <= y <= H-2
    grad_x = np.zeros((height, width), dtype=np.int64)
    grad_y = np.zeros((height, width), dtype=np.int64)
    grad_x[1:-1, 1:-1] = pixels[1:-1, 2:] - pixels[1:-1, :-2]
    grad_y[1:-1, 1:-1] = pixels[2:, 1:-1] - pixels[:-2, 1:-1]

    # products
    xx = grad_x * grad_x
    xy = grad_x * grad_y
    yy = grad_y * grad_y

    # window sums at centres h+1 .. W-2-h and h+1 .. H-2-h
    top, bottom = h + 1, height - 2 - h
    left, right = h + 1, width - 2 - h
    shape = (max(bottom - top + 1, 0), max(right - left + 1, 0))
    sums = [np.zeros(shape, dtype=np.int64) for _ in range(3)]
    if shape[0] and shape[1]:
        for dy in range(-h, h + 1):
            rows = slice(top + dy, bottom + 1 + dy)
            for dx in range(-h, h + 1):
                columns = slice(left + dx, right + 1 + dx)
                sums[0] += xx[rows, columns]
                sums[1] += xy[rows, columns]
                sums[2] += yy[rows, columns]
    return (top, left), sums


def score_map(image, window):
    (top, left), (a, b, c) = tensor_sums(image, window)
    height, width = np.asarray(image).shape
    scores = np.zeros((height, width), dtype=np.int64)
    if a.size == 0:
        return scores

    # smaller eigenvalue, exact
    difference = a - c
    d = difference * difference + 4 * b * b
    root = _isqrt_array(d)
    smaller = (a + c - root) >> 1
    score = smaller >> SCORE_SHIFT[window]
    if score.max() > 0xFFFF:
        raise AssertionError("score exceeds 16 bits")

    scores[top:top + a.shape[0], left:left + a.shape[1]] = score
    return scores


def code_of(score):
    if not 1 <= score <= 0xFFFF:
        raise ValueError(f"code is defined for scores 1 .. 65535, not {score}")
    position = score.bit_length() - 1
    mantissa = ((score << (15 - position)) >> 11) & 0xF
    return (position << 4) | mantissa


def candidates(image, window, threshold, margin=0):
    return strict_maxima(score_map(image, window), window, threshold, margin)


def strict_maxima(scores, window, threshold, margin=0):
    scores = np.asarray(scores, dtype=np.int64)
    height, width = scores.shape
    edge = candidate_edge(window, margin)
    if width - 2 * edge < 1 or height - 2 * edge < 1:
        return []

    # strict 3x3 maxima above the threshold inside the border and margin,
    # compared with every neighbour, also those outside the margin
    centre = scores[edge:height - edge, edge:width - edge]
    keep = centre > threshold
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            if dy == 0 and dx == 0:
                continue
            neighbour = scores[edge + dy:height - edge + dy, edge + dx:width - edge + dx]
            keep &= centre > neighbour

    rows, columns = np.nonzero(keep)
    return [
        (int(x) + edge, int(y) + edge, int(centre[y, x]))
        for y, x in zip(rows, columns)
    ]


def cell_best(cands):
    heaps = {}
    for x, y, score in cands:
        cell = (x // CELL_SIZE, y // CELL_SIZE)
        heap = heaps.setdefault(cell, [])
        if len(heap) < HEAP_DEPTH:
            heap.append((x, y, score))
            continue

        # weakest held entry: smallest score, then latest in raster order
        weakest = max(range(HEAP_DEPTH), key=lambda k: (-heap[k][2], heap[k][1], heap[k][0]))
        if score > heap[weakest][2]:
            heap[weakest] = (x, y, score)

    kept = [entry for heap in heaps.values() for entry in heap]
    kept.sort(key=lambda entry: (entry[1], entry[0]))
    return kept


def disc_spans(radius):
    return [(j, math.isqrt(radius * radius - j * j)) for j in range(-radius, radius + 1)]


def disc(radius):
    return [
        (i, j)
        for j, reach in disc_spans(radius)
        for i in range(-reach, reach + 1)
    ]


class OccupancyGrid:
    def __init__(self, width, height, distance):
        self.columns = -(-width // SQUARE_SIZE)
        self.rows = -(-height // SQUARE_SIZE)
        self.bits = np.zeros((self.rows, self.columns), dtype=bool)
        self.spans = disc_spans(distance >> 2)

    def marked(self, x, y):
        return bool(self.bits[y // SQUARE_SIZE, x // SQUARE_SIZE])

    def mark(self, x, y):
        square_x = x // SQUARE_SIZE
        square_y = y // SQUARE_SIZE
        for j, reach in self.spans:
            row = square_y + j
            if 0 <= row < self.rows:
                first = max(square_x - reach, 0)
                last = min(square_x + reach, self.columns - 1)
                if first <= last:
                    self.bits[row, first:last + 1] = True

    def words(self, width):
        # RAM contents: grid row g in RAM g mod 4, 64 squares a word
        per_row = -(-width // 256)
        memories = [dict() for _ in range(4)]
        for g in range(self.rows):
            for word in range(per_row):
                value = 0
                for bit in range(64):
                    column = word * 64 + bit
                    if column < self.columns and self.bits[g, column]:
                        value |= 1 << bit
                memories[g % 4][(g >> 2) * per_row + word] = value
        return memories


def walk_order(kept):
    return sorted(kept, key=lambda entry: (-code_of(entry[2]), entry[1], entry[0]))


def walk(kept, width, height, distance, budget, tracked):
    grid = OccupancyGrid(width, height, distance)

    # tracked features first
    for x, y in tracked:
        if not (0 <= x <= 0xFFFF and 0 <= y <= 0xFFFF):
            raise ValueError(f"tracked position ({x}, {y}) is not 16 bits")
        if x < width and y < height:
            grid.mark(x, y)

    accepted = []
    if budget == 0:
        return accepted
    for x, y, score in walk_order(kept):
        if grid.marked(x, y):
            continue
        accepted.append((x, y, code_of(score)))
        grid.mark(x, y)
        if len(accepted) == budget:
            break
    return accepted


def frame_features(image, window, threshold, distance, budget, tracked, margin=0):
    height, width = np.asarray(image).shape
    kept = cell_best(candidates(image, window, threshold, margin))
    return walk(kept, width, height, distance, budget, tracked)


def feature_word(frame_number, last, camera, code, y, x):
    return (
        ((frame_number & 0xFFFF) << 32)
        | ((last & 1) << 31)
        | ((camera & 0x3) << 29)
        | ((code & 0xFF) << 21)
        | ((y & 0x3FF) << 11)
        | (x & 0x7FF)
    )


def output_words(features, frame_number, camera):
    if not features:
        return [feature_word(frame_number, 1, camera, 0, 0, 0)]
    final = len(features) - 1
    return [
        feature_word(frame_number, int(k == final), camera, code, y, x)
        for k, (x, y, code) in enumerate(features)
    ]


def split_word(word):
    return {
        "frame": (word >> 32) & 0xFFFF,
        "last": (word >> 31) & 1,
        "camera": (word >> 29) & 0x3,
        "code": (word >> 21) & 0xFF,
        "y": (word >> 11) & 0x3FF,
        "x": word & 0x7FF,
    }


def sequence_words(frames, window):
    # frames: dicts with image, camera, threshold, distance, budget, tracked
    # and optionally margin, in input order after a core reset
    started = [0, 0, 0, 0]
    words = []
    for frame in frames:
        camera = frame["camera"]
        features = frame_features(
            frame["image"], window, frame["threshold"], frame["distance"],
            frame["budget"], frame["tracked"], frame.get("margin", 0),
        )
        words += output_words(features, started[camera], camera)
        started[camera] = (started[camera] + 1) & 0xFFFF
    return words
