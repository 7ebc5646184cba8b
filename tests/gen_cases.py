#!/usr/bin/env python3
"""Writes the testbench scripts tests/cases/<test>.hex from the reference model.

With --margin-cases DIR it writes only the scripts of the margin register, DIR/margin.hex
and DIR/margin_workload.hex, for the testbench of release 1.2.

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
  10           configuration {margin8, threshold16, distance8, budget11, width11, height10}
               written for the frame, with margin 0 in the runs of release 1.1
  11           number of tracked sets
  12           when the sets are offered: [63:62] 0 at once, 1 after pixel [31:0] of
               this frame, 2 after pixel [31:0] of the previous frame
  13           number of expected output words [15:0], and of the other allowed outcome [31:16]
  14           STATUS flags expected after the frame (bit 0 framing, bit 1 camera)
  15           output words accepted before a core reset (FLAG_RESET_OUTPUT), or core
               cycles from the commit's data byte to the pix_sof transfer, signed [31:0]
               (FLAG_COMMIT_SOF)

  rectangle    x0[10:0], y0[20:11], x1[31:21], y1[41:32], level[50:42] signed,
               noise mask[58:51]
  tracked set  camera << 16 | word count, then the {y16, x16} words
  expected     the expected output words, then those of the other allowed outcome

A record of the margin run may expect the words of a copy other than the one that it
writes: the copy loaded before a commit that comes after its pix_sof or is refused, or
either of the two copies around a commit that meets its pix_sof.

A pixel is the background, plus a textured block pattern, plus hashed noise,
plus every rectangle that holds it, clamped to 0..255. The testbench computes
the same integer formula.
"""

import argparse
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
FLAG_COMMIT_SOF = 64
FLAG_RING_RESET = 128
FLAG_REFUSE = 256
FLAG_KEEP_MARGIN = 512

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
          error=ERROR_NONE, error_param=0, cut=0, flags=0, offer=(OFFER_AT_ONCE, 0), reset_output=0, margin=0):
    return {
        "config": cfg, "margin": margin, "send": (cfg[3], cfg[4]), "camera": camera, "seed": seed, "blocks": blocks,
        "noise": noise, "background": background, "rects": list(rects),
        "sets": tracked if tracked is not None else [(camera, [outside(cfg)])],
        "error": error, "error_param": error_param, "cut": cut, "flags": flags, "offer": offer,
        "reset_output": reset_output, "status": 0, "copies": None, "offset": 0,
    }


def outside(cfg):
    return (0xFFFF << 16) | cfg[3]


def word(x, y):
    return ((y & 0xFFFF) << 16) | (x & 0xFFFF)


def features_marked(frame, points):
    """Features with discs marked around the given points, even outside the frame (clipped to the grid)."""
    threshold, distance, budget, width, height = frame["config"]
    kept = model.cell_best(model.candidates(processed_image(frame), WINDOW, threshold, frame["margin"]))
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
    return model.frame_features(processed_image(frame), WINDOW, threshold, distance, budget, tracked,
                                frame["margin"])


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
        item["alternative"] = []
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
        copies = item["copies"] or [(item["config"], item["margin"])]
        outcomes = [model.output_words(features_of(dict(item, config=cfg, margin=margin)), number, item["camera"])
                    for cfg, margin in copies]
        words = outcomes[0]
        item["alternative"] = outcomes[1] if len(outcomes) > 1 else []
        assert not item["alternative"] or item["alternative"][0] != words[0], "the first word must tell the outcomes apart"
        if item["flags"] & FLAG_RESET_OUTPUT:
            assert len(words) > item["reset_output"] + 1
            words = words[:item["reset_output"]]
            numbers = [0, 0, 0, 0]
        item["expected"] = words
    return frames


# script

def pack_config(cfg, margin=0):
    threshold, distance, budget, width, height = cfg
    return (margin << 56) | (threshold << 40) | (distance << 32) | (budget << 21) | (width << 10) | height


def script(frames):
    words = [len(frames)]
    for index, item in enumerate(frames):
        width, height = item["send"]
        kind, pixel = item["offer"]
        final_word = item["offset"] & MASK32 if item["flags"] & FLAG_COMMIT_SOF else item["reset_output"]
        words += [
            (0xF5 << 56) | index, width, height, item["camera"],
            item["seed"] | (item["blocks"] << 32) | (item["noise"] << 40) | (item["background"] << 48),
            len(item["rects"]), item["error"], item["error_param"], item["cut"], item["flags"],
            pack_config(item["config"], item["margin"]), len(item["sets"]), (kind << 62) | pixel,
            len(item["expected"]) | (len(item["alternative"]) << 16), item["status"], final_word,
        ]
        for x0, y0, x1, y1, level, noise in item["rects"]:
            words.append(x0 | (y0 << 11) | (x1 << 21) | (y1 << 32) | ((level & 0x1FF) << 42) | (noise << 51))
        for camera, tracked in item["sets"]:
            words.append((camera << 16) | len(tracked))
            words += tracked
        words += item["expected"] + item["alternative"]
    return words


def write(name, frames, folder=OUT):
    sequence(frames)
    lines = ["// generated by tests/gen_cases.py from the reference model, do not edit"]
    lines += ["%016x" % w for w in script(frames)]
    (folder / (name + ".hex")).write_text("\n".join(lines) + "\n")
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


def workload(margin=0):
    cfg = config(10, 12, 100, 192, 64)
    frames = [frame(cfg, camera, seed=101 + k, blocks=1, noise=7, background=20, margin=margin)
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


# margin runs

def peak(x, y, level):
    return (x - 1, y - 1, x + 2, y + 2, level, 0)


def in_margin(item, x, y, margin=None):
    edge = model.candidate_edge(WINDOW, item["margin"] if margin is None else margin)
    width, height = item["send"]
    return edge <= x <= width - 1 - edge and edge <= y <= height - 1 - edge


def positions(features):
    return sorted((f[0], f[1]) for f in features)


def masked_positions(item):
    """Candidates if the scores outside the margin were cleared before the 3 x 3 comparison."""
    scores = model.score_map(processed_image(item), WINDOW)
    height, width = scores.shape
    edge = model.candidate_edge(WINDOW, item["margin"])
    masked = np.zeros_like(scores)
    masked[edge:height - edge, edge:width - edge] = scores[edge:height - edge, edge:width - edge]
    return positions(model.strict_maxima(masked, WINDOW, item["config"][0], item["margin"]))


def margin_edge_frame(cfg, margin, columns, rows, camera, middles):
    """Peaks at the crossings of the given columns and rows, and where they meet the frame's middle."""
    width, height = cfg[3], cfg[4]
    points = [(x, y) for x in columns for y in rows]
    points += [(x, height // 2) for x in columns] + [(width // 2, y) for y in rows][:middles - 2]
    rects = [peak(x, y, 100 + 6 * k) for k, (x, y) in enumerate(points)]
    item = frame(cfg, camera, background=60, rects=rects, margin=margin)
    assert positions(features_of(dict(item, margin=0))) == sorted(p for p in points if in_margin(item, *p, margin=0))
    assert positions(features_of(item)) == sorted(p for p in points if in_margin(item, *p))
    return item


def margin_edges(margin, width, height, sides, camera):
    edge = model.candidate_edge(WINDOW, margin)
    columns = {"outer": (edge - 1, width - edge), "inner": (edge, width - 1 - edge)}
    rows = {"outer": (edge - 1, height - edge), "inner": (edge, height - 1 - edge)}
    cfg = config(0, 3, 2047, width, height)
    frames = []
    for column_side, row_side in sides:
        # a cell keeps six, so small frames, which lie in two cells, get four middle peaks and large ones two
        item = margin_edge_frame(cfg, margin, columns[column_side], rows[row_side], (camera + len(frames)) % 4,
                                 4 if width <= 128 else 2)
        if column_side == row_side == "outer" and edge > BORDER:
            assert masked_positions(item) != positions(features_of(item)), "an outer peak must hide its inner neighbour"
        if column_side == row_side == "inner":
            assert len(features_of(item)) == len(item["rects"])
        frames.append(item)
    frames[0]["flags"] = FLAG_CONFIGURE
    return frames


def textured(cfg, camera, seed, margin, flags=0):
    return frame(cfg, camera, seed=seed, blocks=1, noise=7, background=20, flags=flags, margin=margin)


def differs(item, margin):
    return features_of(item) != features_of(dict(item, margin=margin))


def margin_run():
    frames = []

    # candidates on both sides of every edge of the margin
    every = [(column, row) for column in ("outer", "inner") for row in ("outer", "inner")]
    for margin in (2, 3, 4, 10):
        frames += margin_edges(margin, 96, 48, every, len(frames))
    for margin in (69, 130):
        size = 2 * margin + 24
        frames += margin_edges(margin, size, size, [("outer", "outer"), ("inner", "inner")], len(frames))

    # margins that leave two rows, none, and the largest margin
    cfg = config(0, 3, 2047, 192, 64)
    inner = [(31, 31), (160, 32), (70, 32), (120, 31)]
    outer = [(50, 30), (140, 33)]
    item = frame(cfg, 0, background=60, rects=[peak(x, y, 100 + 10 * k) for k, (x, y) in enumerate(inner + outer)],
                 flags=FLAG_CONFIGURE, margin=31)
    assert positions(features_of(item)) == sorted(inner)
    assert len(features_of(dict(item, margin=0))) == 6
    frames.append(item)
    outer = [(30, 31), (161, 32), (60, 33), (130, 30)]
    item = frame(cfg, 1, background=60, rects=[peak(x, y, 100 + 10 * k) for k, (x, y) in enumerate(outer + [(96, 32)])],
                 margin=31)
    assert positions(features_of(item)) == [(96, 32)]
    frames.append(item)
    cfg = config(10, 12, 100, 192, 64)
    for k in range(2):
        item = textured(cfg, 2 + k, 900 + 3 * k, 32, FLAG_CONFIGURE if k == 0 else 0)
        assert features_of(item) == [] and features_of(dict(item, margin=0)) and features_of(dict(item, margin=31))
        frames.append(item)
    item = textured(config(10, 12, 100, 96, 48), 0, 902, 255, FLAG_CONFIGURE)
    assert features_of(item) == [] and features_of(dict(item, margin=0))
    frames.append(item)

    # commits of another margin and threshold after, around and before the pix_sof transfer
    copies = [(config(0, 3, 2047, 96, 16), 0), (config(2000, 3, 2047, 96, 16), 5)]
    rects = [peak(4, 8, 140), peak(40, 8, 110), peak(80, 8, 60)]
    sweep = frame(copies[0][0], 0, background=60, rects=rects)
    mixes = [features_of(dict(sweep, config=cfg, margin=margin)) for cfg in (c[0] for c in copies)
             for margin in (c[1] for c in copies)]
    assert len({tuple(f) for f in mixes}) == 4, "a frame that mixes two copies must show it"
    loaded = copies[0]
    for k, offset in enumerate([None, -400, None, -1] + list(range(24)) + [None]):
        written = loaded
        if offset is not None:
            written = copies[1] if loaded == copies[0] else copies[0]
        item = dict(sweep, config=written[0], margin=written[1], camera=k % 4, rects=list(rects),
                    sets=[(k % 4, [outside(written[0])])])
        if k == 0:
            item["flags"] = FLAG_CONFIGURE
        elif offset is not None:
            item["flags"] = FLAG_COMMIT_SOF
            item["offset"] = offset
            item["copies"] = [loaded] if offset < 0 else [written, loaded]
        loaded = written
        frames.append(item)

    # a ring reset in mid-frame, and a commit of MARGIN's reset value
    cfg = config(10, 12, 100, 96, 48)
    group = [textured(cfg, 1, 910, 10, FLAG_CONFIGURE | FLAG_RING_RESET), textured(cfg, 2, 911, 10),
             textured(cfg, 3, 912, 0, FLAG_CONFIGURE | FLAG_KEEP_MARGIN)]
    assert differs(group[0], 0) and differs(group[1], 0) and differs(group[2], 10)
    frames += group

    # a core reset in mid-frame after a refused commit of another margin
    group = [textured(cfg, 0, 920, 10, FLAG_CONFIGURE), textured(cfg, 0, 921, 4, FLAG_REFUSE),
             textured(cfg, 0, 922, 10)]
    group[1]["cut"] = 96 * 20 + 7
    assert differs(group[2], 4) and differs(group[2], 0)
    frames += group
    return frames


def margin_workload():
    frames = workload(margin=12)
    assert all(differs(item, 0) for item in frames)
    return frames


MARGIN_RUNS = {
    "margin": margin_run,
    "margin_workload": margin_workload,
}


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
    parser = argparse.ArgumentParser(description="testbench scripts from the reference model")
    parser.add_argument("names", nargs="*", help="runs to write into tests/cases (default: all of release 1.1)")
    parser.add_argument("--margin-cases", type=Path, metavar="DIR",
                        help="write only the runs of the margin register, into DIR")
    options = parser.parse_args()
    if options.margin_cases:
        if options.names:
            parser.error("--margin-cases writes the margin runs alone")
        options.margin_cases.mkdir(parents=True, exist_ok=True)
        for name, build in MARGIN_RUNS.items():
            write(name, build(), options.margin_cases)
        return

    OUT.mkdir(parents=True, exist_ok=True)
    names = options.names or list(RUNS)
    for name in names:
        write(name, RUNS[name]())


if __name__ == "__main__":
    main()
