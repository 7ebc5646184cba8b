#!/usr/bin/env python3
"""Stimulus and expected words of the reset overlap runs, from the reference model.

Writes into OUT:
  frame.hex        the 1280 x 800 frame, eight pixels a word, pixel 8k + i at bits 8i + 7 to 8i
  prelude.hex      the frame sent under the set X before the resets of the overlap run
  tracked.hex      the number of tracked words, then the {y16, x16} words of the frame's set
  sets.hex         the sets X and Y, {margin8, threshold16, distance8, budget11, width11, height10}
  expected_wN.hex  for WINDOW N, the number of output words, then the words of the frame under the reset set
  prelude_wN.hex   for WINDOW N, the same for the prelude frame under X
"""

import argparse
import functools
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))
import gftt_model as model  # noqa: E402
from gen_cases import render  # noqa: E402

WINDOWS = (3, 7)
CAMERA = 1

# threshold, distance, budget, width, height, margin
RESET_SET = (256, 8, 256, 1280, 800, 0)
SET_X = (150, 12, 40, 128, 64, 6)
SET_Y = (1000, 20, 2047, 1280, 32, 40)

FRAME = {"send": (1280, 800), "seed": 29, "background": 20, "blocks": 1, "noise": 7, "rects": []}
PRELUDE = {"send": (128, 64), "seed": 31, "background": 20, "blocks": 1, "noise": 7, "rects": []}


def image_of(frame):
    width, height = frame["send"]
    return render(frame)[:height, :width]


def pack(cfg):
    threshold, distance, budget, width, height, margin = cfg
    return (margin << 56) | (threshold << 40) | (distance << 32) | (budget << 21) | (width << 10) | height


@functools.lru_cache(maxsize=None)
def kept(name, window, threshold, margin):
    image = IMAGES[name]
    return model.cell_best(model.candidates(image, window, threshold, margin))


def words_of(name, window, cfg, tracked):
    threshold, distance, budget, width, height, margin = cfg
    assert IMAGES[name].shape == (height, width)
    features = model.walk(kept(name, window, threshold, margin), width, height, distance, budget, tracked)
    return model.output_words(features, 0, CAMERA)


def with_size(cfg, size):
    return cfg[:3] + size + cfg[5:]


def alternatives(window):
    """Sets that differ from the reset set in one field, or in several as X and Y do, at the frame's size.

    Thresholds below about 2,000 are left out, because the budget ends the walk at scores above that.
    """
    threshold, distance, budget, width, height, margin = RESET_SET
    edge = model.border(window) + 1
    yield "X", with_size(SET_X, (width, height))
    yield "Y", with_size(SET_Y, (width, height))
    for other in (3000, 20000):
        yield "threshold %d" % other, (other, distance, budget, width, height, margin)
    for other in (0, 4, 12, 255):
        yield "distance %d" % other, (threshold, other, budget, width, height, margin)
    for other in (0, 255, 257, 2047):
        yield "budget %d" % other, (threshold, distance, other, width, height, margin)
    for other in (edge, 16, 255):
        yield "margin %d" % other, (threshold, distance, budget, width, height, other)


def tracked_set(window):
    """Two words beside features of the frame without a set, one right of the frame and one below it."""
    plain = words_of("frame", window, RESET_SET, [])
    first = model.split_word(plain[0])
    tenth = model.split_word(plain[9])
    return [
        ((first["y"] + 2) << 16) | (first["x"] + 5),
        ((tenth["y"] - 6) << 16) | tenth["x"],
        (5 << 16) | 1280,
        (0xFFFF << 16) | 3,
    ]


def write_words(path, words, digits):
    path.write_text("".join("%0*x\n" % (digits, w) for w in words))


def write_pixels(path, image):
    flat = image.reshape(-1).astype(int).tolist()
    assert len(flat) % 8 == 0
    lines = []
    for start in range(0, len(flat), 8):
        word = 0
        for index, value in enumerate(flat[start:start + 8]):
            word |= value << (8 * index)
        lines.append("%016x\n" % word)
    path.write_text("".join(lines))


IMAGES = {"frame": image_of(FRAME), "prelude": image_of(PRELUDE)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("out", type=Path)
    out = parser.parse_args().out
    out.mkdir(parents=True, exist_ok=True)

    # one tracked set for both windows, taken beside the features of WINDOW 3
    tracked = tracked_set(3)
    points = [(w & 0xFFFF, w >> 16) for w in tracked]

    for window in WINDOWS:
        expected = words_of("frame", window, RESET_SET, points)
        assert len(expected) == RESET_SET[2], "the budget must end the walk"
        assert expected != words_of("frame", window, RESET_SET, []), "the tracked set must change the frame"
        for name, cfg in alternatives(window):
            assert words_of("frame", window, cfg, points) != expected, \
                "WINDOW %d: %s gives the words of the reset set" % (window, name)
        prelude = words_of("prelude", window, SET_X, [])
        assert len(prelude) > 3, "the prelude frame must give features"
        write_words(out / ("expected_w%d.hex" % window), [len(expected)] + expected, 12)
        write_words(out / ("prelude_w%d.hex" % window), [len(prelude)] + prelude, 12)
        print("WINDOW %d: %d words under the reset set, %d in the prelude frame" % (window, len(expected), len(prelude)))

    write_pixels(out / "frame.hex", IMAGES["frame"])
    write_pixels(out / "prelude.hex", IMAGES["prelude"])
    write_words(out / "tracked.hex", [len(tracked)] + tracked, 8)
    write_words(out / "sets.hex", [pack(SET_X), pack(SET_Y)], 16)


if __name__ == "__main__":
    main()
