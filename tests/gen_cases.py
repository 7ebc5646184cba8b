#!/usr/bin/env python3
"""Writes the testbench scripts tests/cases/<test>.hex from the reference model.

Each script is a list of 64-bit words read by tb/gftt_tb.sv with $readmemh.
Word 0 is the number of frame records. A record is a 16-word header followed
by its rectangles, its tracked sets and its expected output words.

  header word  contents
  0            0xF5 << 56 | record index
  1, 2         width and height of the pixels sent
  3            camera (pix_cam)
  4            seed[31:0], blocks[39:32], noise mask[47:40], background[55:48]
  5            number of rectangles
  6, 7         framing error kind and its pixel index or count
  8            pixel count after which the core is reset (0: none)
  9            flags (see FLAG_*)
  10           applied configuration {threshold16, distance8, budget11, width11, height10}
  11           number of tracked sets
  12           when the sets are offered: [63:62] 0 at once, 1 after pixel [31:0] of
               this frame, 2 after pixel [31:0] of the previous frame
  13           number of expected output words
  14           STATUS flags expected after the frame (bit 0 framing, bit 1 camera)
  15           output words accepted before a core reset (FLAG_RESET_OUTPUT)

  rectangle    x0[10:0], y0[20:11], x1[31:21], y1[41:32], level[50:42] signed,
               noise mask[58:51]
  tracked set  camera << 16 | word count, then the {y16, x16} words

A pixel is the background, plus a textured block pattern, plus hashed noise,
plus every rectangle that holds it, clamped to 0..255. The testbench computes
the same integer formula.
"""

import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import gftt_model as model  # noqa: E402

WINDOW = 3
BORDER = WINDOW // 2 + 2
OUT = ROOT / "tests" / "cases"

FLAG_CONFIGURE = 1
FLAG_DRAIN = 2
FLAG_RESET_BEFORE = 4
FLAG_CONTINUE_CUT = 8
FLAG_RESET_OUTPUT = 16
FLAG_HOLD = 32

ERROR_NONE = 0
ERROR_EARLY_EOF = 1
ERROR_LATE_EOF = 2
ERROR_NO_SOF = 3
ERROR_EOL = 4
ERROR_CAMERA = 5
ERROR_SOF = 6

OFFER_AT_ONCE = 0
OFFER_THIS_FRAME = 1
OFFER_PREVIOUS_FRAME = 2

MASK32 = 0xFFFFFFFF


# image formula

def hash32(a, b, seed):
    a = np.asarray(a, dtype=np.uint64)
    b = np.asarray(b, dtype=np.uint64)
    value = ((a * 0x9E3779B1) ^ (b * 0x85EBCA77) ^ np.uint64((seed * 0xC2B2AE3D) & MASK32)) & MASK32
    value ^= value >> np.uint64(15)
    value = (value * np.uint64(0x2C1B3C6D)) & MASK32
    value ^= value >> np.uint64(12)
    return value


def render(frame, count=None):
    width, height = frame["send"]
    rows = height + (count + width - 1) // width if count else height
    y, x = np.mgrid[0:rows, 0:width]
    seed = frame["seed"]
    value = np.full((rows, width), frame["background"], dtype=np.int64)

    if frame["blocks"]:
        word = hash32(x >> 5, y >> 5, seed).astype(np.int64)
        left = word & 15
        top = (word >> 4) & 15
        box_width = 6 + ((word >> 8) & 15)
        box_height = 6 + ((word >> 12) & 15)
        level = (word >> 16) & 127
        present = ((word >> 23) & 3) != 0
        lx = x & 31
        ly = y & 31
        inside = present & (lx >= left) & (lx < left + box_width) & (ly >= top) & (ly < top + box_height)
        value += np.where(inside, level, 0)
        value += ((x >> 3) + (y >> 2)) & 31

    if frame["noise"]:
        value += (hash32(x, y, seed ^ 0x5A5A5A5A) & frame["noise"]).astype(np.int64)

    for x0, y0, x1, y1, level, noise in frame["rects"]:
        inside = (x >= x0) & (x < x1) & (y >= y0) & (y < y1)
        value += np.where(inside, level, 0)
        if noise:
            value += np.where(inside, (hash32(x, y, seed ^ 0x3C3C3C3C) & noise).astype(np.int64), 0)

    return np.clip(value, 0, 255)


def processed_image(frame):
    width, height = frame["config"][3], frame["config"][4]
    assert tuple(frame["send"]) == (width, height), "sent size differs from the applied size"
    image = render(frame)[:height, :width].copy()
    if frame["error"] == ERROR_EARLY_EOF:
        flat = image.reshape(-1)
        flat[frame["error_param"] + 1:] = 0
    return image


# frames

def config(threshold, distance, budget, width, height):
    assert model.legal_size(width, height)
    return (threshold, distance, budget, width, height)


def frame(cfg, camera, seed=1, blocks=0, noise=0, background=60, rects=(), tracked=None,
          error=ERROR_NONE, error_param=0, cut=0, flags=0, offer=(OFFER_AT_ONCE, 0), reset_output=0):
    return {
        "config": cfg, "send": (cfg[3], cfg[4]), "camera": camera, "seed": seed, "blocks": blocks,
        "noise": noise, "background": background, "rects": list(rects),
        "sets": tracked if tracked is not None else [(camera, [outside(cfg)])],
        "error": error, "error_param": error_param, "cut": cut, "flags": flags, "offer": offer,
        "reset_output": reset_output, "status": 0,
    }


def outside(cfg):
    return (0xFFFF << 16) | cfg[3]


def word(x, y):
    return ((y & 0xFFFF) << 16) | (x & 0xFFFF)


def features_marked(frame, points):
    """Features with discs marked around the given points, even outside the frame (clipped to the grid)."""
    threshold, distance, budget, width, height = frame["config"]
    kept = model.cell_best(model.candidates(processed_image(frame), WINDOW, threshold))
    grid = model.OccupancyGrid(width, height, distance)
    for x, y in points:
        grid.mark(x, y)
    accepted = []
    for x, y, score in model.walk_order(kept):
        if len(accepted) == budget:
            break
        if not grid.marked(x, y):
            accepted.append((x, y, model.code_of(score)))
            grid.mark(x, y)
    return accepted


def features_of(frame, tracked=None):
    threshold, distance, budget, width, height = frame["config"]
    if tracked is None:
        tracked = marked_words(frame)
    return model.frame_features(processed_image(frame), WINDOW, threshold, distance, budget, tracked)


def marked_words(frame):
    points = []
    for camera, words in frame["sets"]:
        if camera == frame["camera"]:
            points += [(w & 0xFFFF, w >> 16) for w in words]
            break
    return points


def sequence(frames):
    """Frame numbers, expected words and STATUS for a list of frames in order of sending."""
    numbers = [0, 0, 0, 0]
    for item in frames:
        if item["flags"] & FLAG_RESET_BEFORE:
            numbers = [0, 0, 0, 0]
        item["expected"] = []
        if item["error"] == ERROR_NO_SOF:
            item["status"] = 1
            continue
        item["status"] = 0 if item["error"] == ERROR_NONE else 1
        if any(camera != item["camera"] for camera, _ in item["sets"][:-1]):
            item["status"] |= 2
        assert item["sets"][-1][0] == item["camera"], "the last set must complete the frame"
        number = numbers[item["camera"]]
        numbers[item["camera"]] += 1
        if item["cut"]:
            numbers = [0, 0, 0, 0]
            continue
        words = model.output_words(features_of(item), number, item["camera"])
        if item["flags"] & FLAG_RESET_OUTPUT:
            assert len(words) > item["reset_output"] + 1
            words = words[:item["reset_output"]]
            numbers = [0, 0, 0, 0]
        item["expected"] = words
    return frames


# script

def pack_config(cfg):
    threshold, distance, budget, width, height = cfg
    return (threshold << 40) | (distance << 32) | (budget << 21) | (width << 10) | height


def script(frames):
    words = [len(frames)]
    for index, item in enumerate(frames):
        width, height = item["send"]
        kind, pixel = item["offer"]
        words += [
            (0xF5 << 56) | index, width, height, item["camera"],
            item["seed"] | (item["blocks"] << 32) | (item["noise"] << 40) | (item["background"] << 48),
            len(item["rects"]), item["error"], item["error_param"], item["cut"], item["flags"],
            pack_config(item["config"]), len(item["sets"]), (kind << 62) | pixel,
            len(item["expected"]), item["status"], item["reset_output"],
        ]
        for x0, y0, x1, y1, level, noise in item["rects"]:
            words.append(x0 | (y0 << 11) | (x1 << 21) | (y1 << 32) | ((level & 0x1FF) << 42) | (noise << 51))
        for camera, tracked in item["sets"]:
            words.append((camera << 16) | len(tracked))
            words += tracked
        words += item["expected"]
    return words


def write(name, frames):
    sequence(frames)
    lines = ["// generated by tests/gen_cases.py from the reference model, do not edit"]
    lines += ["%016x" % w for w in script(frames)]
    (OUT / (name + ".hex")).write_text("\n".join(lines) + "\n")
    total = sum(len(f["expected"]) for f in frames)
    print("%-13s %3d frames %6d words" % (name, len(frames), total))


def lambda_map(image):
    (top, left), (a, b, c) = model.tensor_sums(image, WINDOW)
    root = np.floor(np.sqrt(((a - c) ** 2 + 4 * b * b).astype(np.float64))).astype(np.int64)
    lambdas = np.zeros(image.shape, dtype=np.int64)
    lambdas[top:top + a.shape[0], left:left + a.shape[1]] = (a + c - root) >> 1
    return lambdas


def near(features, x, y, radius):
    return [f for f in features if abs(f[0] - x) <= radius and abs(f[1] - y) <= radius]


def square(x0, y0, size, level, blurred):
    if not blurred:
        return [(x0, y0, x0 + size, y0 + size, level, 0)]
    third = level // 3
    return [(x0 - 1, y0 - 1, x0 + size + 1, y0 + size + 1, third, 0),
            (x0, y0, x0 + size, y0 + size, third, 0),
            (x0 + 1, y0 + 1, x0 + size - 1, y0 + size - 1, level - 2 * third, 0)]


# runs

def beside_pair(frame_now, frame_next):
    """Tracked words: one beside a feature of this frame in its own set, one beside another in the next frame's set."""
    plain = features_of(frame_now, tracked=[])
    assert len(plain) >= 4
    dropped = plain[0]
    kept = plain[-1]
    own = word(dropped[0] + 1, dropped[1] + 1)
    foreign = word(kept[0] + 1, kept[1] - 1)
    frame_now["sets"] = [(frame_now["camera"], [own, outside(frame_now["config"]), word(0xFFFF, 3)])]
    frame_next["sets"] = [(frame_next["camera"], [foreign, word(5, 5)])]
    with_own = features_of(frame_now)
    with_foreign = features_of(frame_now, tracked=[(foreign & 0xFFFF, foreign >> 16)])
    assert (dropped[0], dropped[1]) not in [(f[0], f[1]) for f in with_own]
    assert (kept[0], kept[1]) in [(f[0], f[1]) for f in with_own]
    assert with_foreign != with_own, "the next camera's set must change this frame if it were marked"


def workload():
    cfg = config(10, 12, 100, 192, 64)
    frames = [frame(cfg, camera, seed=101 + k, blocks=1, noise=7, background=20)
              for k, camera in enumerate([0, 1, 2, 3, 0, 1, 2, 3])]
    frames[0]["flags"] = FLAG_CONFIGURE
    for k in range(len(frames) - 1):
        beside_pair(frames[k], frames[k + 1])
    return frames


def big_frames():
    cfg = config(60, 8, 2047, 1280, 800)
    frames = [frame(cfg, camera, seed=7 + camera, blocks=1, noise=7, background=20) for camera in (2, 3)]
    frames[0]["flags"] = FLAG_CONFIGURE
    beside_pair(frames[0], frames[1])
    return frames


def core_reset():
    cfg = config(10, 12, 100, 128, 64)
    grid = [word(x, y) for y in range(4, 64, 12) for x in range(4, 128, 12)]
    spec = [
        (0, {"flags": FLAG_CONFIGURE}),
        (0, {}),
        (1, {"flags": FLAG_DRAIN}),
        (0, {"flags": FLAG_RESET_BEFORE}),
        (1, {}),
        (0, {"cut": 128 * 30 + 17, "flags": FLAG_CONTINUE_CUT, "grid": True}),
        (0, {"flags": FLAG_DRAIN}),
        (2, {"flags": FLAG_RESET_OUTPUT, "reset_output": 3}),
        (2, {}),
        (1, {"flags": FLAG_DRAIN}),
        (3, {"flags": FLAG_RESET_BEFORE, "cut": 128 * 3 + 5}),
        (3, {}),
    ]
    frames = []
    for k, (camera, extra) in enumerate(spec):
        item = frame(cfg, camera, seed=300 + k, blocks=1, noise=7, background=20)
        if extra.pop("grid", False):
            item["sets"] = [(camera, grid)]
        item.update(extra)
        frames.append(item)
    after_cut = frames[6]
    assert features_of(after_cut) != features_of(after_cut, tracked=[(w & 0xFFFF, w >> 16) for w in grid]), \
        "marks left by the cut frame must change the next frame"
    assert all(features_of(item) for item in frames if not item["cut"])
    return frames


def ring_reset():
    cfg = config(10, 12, 100, 128, 64)
    frames = [frame(cfg, k % 4, seed=400 + k, blocks=1, noise=7, background=20) for k in range(8)]
    frames[0]["flags"] = FLAG_CONFIGURE
    for k in (3, 5):
        stray = frame(cfg, 1, seed=450 + k, noise=31, error=ERROR_NO_SOF, flags=FLAG_HOLD | FLAG_DRAIN)
        stray["send"] = (4, 1)
        stray["sets"] = []
        frames.insert(k, stray)
    return frames


def config_run():
    sizes = [
        config(40, 8, 30, 96, 48),
        config(40, 8, 30, 96, 48),
        config(20, 4, 10, 64, 32),
        config(20, 4, 10, 64, 32),
        config(30, 16, 5, 80, 40),
        config(50, 8, 60, 96, 32),
        config(5, 0, 60, 72, 24),
        config(25, 20, 40, 64, 48),
        config(35, 6, 25, 48, 40),
        config(35, 6, 25, 48, 40),
        config(15, 8, 0, 32, 16),
        config(30, 12, 2047, 1280, 16),
        config(20, 8, 30, 96, 48),
    ]
    frames = []
    for k, cfg in enumerate(sizes):
        item = frame(cfg, k % 4, seed=500 + k, blocks=1, noise=7, background=20, flags=FLAG_DRAIN)
        if k in (1, 3, 5, 6, 7, 12):
            item["flags"] |= FLAG_RESET_BEFORE
        frames.append(item)
    for item in frames:
        assert features_of(item) or item["config"][2] == 0
    overtaken = dict(frames[8], config=sizes[8][:2] + (1,) + sizes[8][3:])
    assert features_of(overtaken) != features_of(frames[8]), "the overtaken commit must change record 8"
    newer = dict(frames[12], config=sizes[12][:2] + (1,) + sizes[12][3:])
    assert features_of(newer) != features_of(frames[12]), "the commit cut by the ring reset must change record 12"
    return frames


def backpressure():
    cfg = config(8, 8, 100, 96, 48)
    frames = [frame(cfg, camera, seed=600 + k, blocks=1, noise=7, background=20)
              for k, camera in enumerate([3, 3, 1, 0, 2, 1, 3])]
    frames[0]["flags"] = FLAG_CONFIGURE
    for k in range(len(frames) - 1):
        beside_pair(frames[k], frames[k + 1])
    return frames


def errors():
    cfg = config(10, 12, 100, 64, 32)
    spec = [
        (0, ERROR_NONE, 0, {}),
        (1, ERROR_EARLY_EOF, 64 * 20 + 9, {}),
        (2, ERROR_LATE_EOF, 70, {}),
        (2, ERROR_NO_SOF, 0, {}),
        (3, ERROR_EOL, 64 * 7 + 30, {}),
        (3, ERROR_EOL, 64 * 9 + 63, {}),
        (0, ERROR_CAMERA, 64 * 12 + 3, {}),
        (1, ERROR_SOF, 64 * 15 + 40, {}),
        (2, ERROR_NONE, 0, {"mismatch": True}),
        (0, ERROR_NONE, 0, {}),
    ]
    frames = []
    for k, (camera, kind, param, extra) in enumerate(spec):
        item = frame(cfg, camera, seed=700 + k, blocks=1, noise=7, background=20,
                     error=kind, error_param=param, flags=FLAG_DRAIN)
        if kind == ERROR_NO_SOF:
            item["sets"] = []
        if extra.get("mismatch"):
            other = (camera + 1) % 4
            item["sets"] = [(other, [word(20, 20), word(30, 10), word(40, 20)]), (camera, [word(21, 21)])]
            assert features_of(item) != features_of(item, tracked=[(20, 20), (30, 10), (40, 20), (21, 21)])
        frames.append(item)
    frames[0]["flags"] |= FLAG_CONFIGURE
    return frames


# each patch gives strict maxima at exactly its (1, 1) pixel and the one gap columns to the right
PAIR_PATCH = {
    2: [[0, 120, 40, 40, 80], [40, 80, 120, 120, 0], [120, 80, 80, 0, 120]],
    3: [[40, 120, 0, 0, 120, 80], [40, 120, 120, 0, 80, 120], [80, 80, 80, 80, 40, 0]],
}


def pair_patch(x, y, gap):
    return [(x - 1 + column, y - 1 + row, x + column, y + row, level, 0)
            for row, levels in enumerate(PAIR_PATCH[gap]) for column, level in enumerate(levels) if level]


def dot(x, y):
    return (x, y, x + 1, y + 1, 100, 0)


def edge_frame(gaps):
    """Maxima across the cell edges of a 256 x 128 frame, on band 1's first row and on two later rows."""
    cfg = config(0, 3, 2047, 256, 128)
    rects = []

    # band 0: seven equal dots a cell on separate rows, so the flush has 24 entries to list
    for cell in range(4):
        rects += [dot(cell * 64 + 6 + 8 * k, 5 + 7 * k + 2 * cell) for k in range(7)]

    # band 1: pairs on its first row while band 0 is flushed, heaps filled, then pairs on fetched heaps
    pairs = []
    for row, order in ((64, gaps), (90, gaps[::-1]), (96, gaps)):
        for edge, gap in zip((64, 128, 192), order):
            left = edge - 1 if gap == 2 or row != 64 else edge - 2
            rects += pair_patch(left, row, gap)
            pairs.append((left, row, gap))
    for cell in range(4):
        rects += [dot(cell * 64 + 12 + 8 * k, 72 + 2 * k) for k in range(6)]

    item = frame(cfg, 0, background=100, rects=rects)
    image = processed_image(item)
    listed = model.candidates(image, WINDOW, cfg[0])
    kept = model.cell_best(listed)
    found = [(f[0], f[1]) for f in features_of(item)]
    band_rows = set(k[1] for k in kept if k[1] < 64)
    assert len(band_rows) == 24, "band 0 must list 24 entries on separate rows"
    for x, y, gap in pairs:
        assert (x, y) in found and (x + gap, y) in found, ("pair missing", x, y, gap)
        cells = (x >> 6, (x + gap) >> 6)
        assert cells[0] != cells[1]
        if y > 64:
            # both cells are full, so each member replaces an entry of its own heap
            for cell in cells:
                held = [k for k in listed if k[0] >> 6 == cell and 64 <= k[1] < y]
                assert len(held) >= 6, ("heap not full before the pair", x, y, cell)
    return item


def heap_edges():
    frames = []

    # maxima two and three columns apart across every cell edge
    frames.append(edge_frame((2, 3, 2)))
    frames.append(edge_frame((3, 2, 3)))
    frames[0]["flags"] = FLAG_CONFIGURE

    # one cell wide, peaks on even and odd rows
    cfg = config(0, 3, 2047, 64, 64)
    peaks = [(20, 10), (40, 11), (12, 30), (50, 31), (30, 45), (46, 52)]
    item = frame(cfg, 1, background=80, rects=[(x - 1, y - 1, x + 2, y + 2, 90 + 10 * k, 0) for k, (x, y) in enumerate(peaks)],
                 flags=FLAG_CONFIGURE)
    assert sorted((f[0], f[1]) for f in features_of(item)) == sorted(peaks)
    frames.append(item)
    frames.append(frame(cfg, 1, seed=77, background=100, rects=[(4, 4, 60, 60, -40, 0x80)]))

    # equal scores: the first six stay, a stronger one replaces the latest of the weakest
    cfg = config(0, 3, 2047, 128, 64)
    spots = [(10 + 12 * (k % 4), 10 + 12 * (k // 4), 90) for k in range(8)] + [(34, 46, 120)]
    item = frame(cfg, 2, background=80, rects=[(x - 1, y - 1, x + 2, y + 2, level, 0) for x, y, level in spots],
                 flags=FLAG_CONFIGURE)
    kept = features_of(item)
    assert len(kept) == 6 and (34, 46) in [(f[0], f[1]) for f in kept]
    frames.append(item)
    return frames


def contrast():
    frames = []
    cfg = config(100, 8, 2047, 256, 64)
    for camera, levels in ((0, ((50, 150), (50, 150), (20, 200), (20, 200))),
                           (1, ((200, -150), (220, -200), (0, 255), (0, 255)))):
        background = levels[0][0]
        rects = []
        corners = []
        for k, (base, step) in enumerate(levels):
            x0 = 12 + 60 * k
            rects.append((x0 - 6, 0, x0 + 30, 64, base - background, 0))
            rects += square(x0, 20, 24, step, k % 2 == 1)
            corners += [(x0, 20), (x0 + 23, 20), (x0, 43), (x0 + 23, 43)]
        item = frame(cfg, camera, background=background, rects=rects, flags=FLAG_CONFIGURE if camera == 0 else 0)
        found = features_of(item)
        assert len(found) == len(corners), found
        for x, y in corners:
            assert len(near(found, x, y, 2)) == 1, (x, y, found)

        # at the sharp corners of contrast 200 more than one lambda exceeds 16 bits,
        # so a clipped score would leave no strict maximum there
        lambdas = lambda_map(processed_image(item))
        for k in (2,) if camera == 0 else ():
            x0 = 12 + 60 * k
            for x, y in [(x0, 20), (x0 + 23, 20), (x0, 43), (x0 + 23, 43)]:
                assert (lambdas[y - 2:y + 3, x - 2:x + 3] > 0xFFFF).sum() > 1, (x, y)
        frames.append(item)

    # a small patch whose left maximum has code 161, one step from 162, so its score must be exact
    patch = [[96, 15, 119], [115, 130, 151], [227, 77, 207]]
    rects = [(100 + column, 30 + row, 101 + column, 31 + row, level - 100, 0)
             for row, levels in enumerate(patch) for column, level in enumerate(levels)]
    item = frame(cfg, 2, background=100, rects=rects)
    assert features_of(item) == [(100, 31, 161)], features_of(item)
    frames.append(item)
    return frames


def tracked():
    frames = []
    cfg = config(10, 12, 100, 128, 64)
    frames.append(frame(cfg, 0, seed=800, blocks=1, noise=7, background=20, flags=FLAG_CONFIGURE))
    frames.append(frame(cfg, 1, seed=801, blocks=1, noise=7, background=20))
    frames.append(frame(cfg, 2, seed=802, blocks=1, noise=7, background=20, offer=(OFFER_PREVIOUS_FRAME, 128 * 40)))
    frames.append(frame(cfg, 3, seed=803, blocks=1, noise=7, background=20, offer=(OFFER_THIS_FRAME, 128 * 64)))
    frames.append(frame(cfg, 0, seed=804, blocks=1, noise=7, background=20, offer=(OFFER_THIS_FRAME, 128 * 20)))
    beside_pair(frames[0], frames[1])
    beside_pair(frames[3], frames[4])
    early = features_of(frames[2], tracked=[])[0]
    frames[2]["sets"] = [(2, [word(early[0] + 1, early[1])])]
    assert (early[0], early[1]) not in [(f[0], f[1]) for f in features_of(frames[2])]

    cover = [word(x, y) for y in range(0, 64, 8) for x in range(0, 128, 8)]
    frames.append(frame(cfg, 1, seed=805, blocks=1, noise=7, background=20, tracked=[(1, cover)]))
    assert features_of(frames[-1]) == []

    frames.append(frame(cfg, 2, seed=806, background=90))
    assert features_of(frames[-1]) == []

    # words just past the right and the bottom edge, beside features that their discs would drop
    item = frame(cfg, 1, seed=810, blocks=1, noise=7, background=20)
    right = [f for f in features_of(item, tracked=[]) if f[0] >= 118][0]
    bottom = [f for f in features_of(item, tracked=[]) if f[1] >= 54][0]
    beyond = [(128, right[1]), (bottom[0], 64)]
    item["sets"] = [(1, [word(x, y) for x, y in beyond])]
    assert features_of(item) == features_of(item, tracked=[])
    for point in beyond:
        assert features_marked(item, [point]) != features_of(item)
    frames.append(item)

    cfg = config(10, 40, 100, 128, 64)
    edges = [word(0, 0), word(127, 0), word(0, 63), word(127, 63), word(128, 10), word(10, 64), word(0xFFFF, 0xFFFF)]
    item = frame(cfg, 3, seed=807, blocks=1, noise=7, background=20, flags=FLAG_CONFIGURE,
                 tracked=[(0, [word(60, 30)]), (3, edges)])
    assert features_of(item) != features_of(item, tracked=[])
    frames.append(item)

    cfg = config(10, 255, 100, 128, 64)
    frames.append(frame(cfg, 0, seed=808, blocks=1, noise=7, background=20, flags=FLAG_CONFIGURE))
    assert len(features_of(frames[-1])) == 1

    cfg = config(10, 12, 3, 128, 64)
    frames.append(frame(cfg, 1, seed=809, blocks=1, noise=7, background=20, flags=FLAG_CONFIGURE))
    assert len(features_of(frames[-1])) == 3
    return frames


RUNS = {
    "workload": workload,
    "big_frames": big_frames,
    "core_reset": core_reset,
    "ring_reset": ring_reset,
    "config": config_run,
    "backpressure": backpressure,
    "errors": errors,
    "heap_edges": heap_edges,
    "contrast": contrast,
    "tracked": tracked,
}


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    names = sys.argv[1:] or list(RUNS)
    for name in names:
        write(name, RUNS[name]())


if __name__ == "__main__":
    main()
