import math

import numpy as np
import pytest

import gftt_model as model


def step_image(width, height, column, row, level):
    image = np.zeros((height, width), dtype=np.int64)
    image[row:, column:] = level
    return image


def direct_score(image, window, x, y):
    h = window // 2
    a = b = c = 0
    for v in range(y - h, y + h + 1):
        for u in range(x - h, x + h + 1):
            gx = int(image[v, u + 1]) - int(image[v, u - 1])
            gy = int(image[v + 1, u]) - int(image[v - 1, u])
            a += gx * gx
            b += gx * gy
            c += gy * gy
    root = math.isqrt((a - c) ** 2 + 4 * b * b)
    return ((a + c - root) >> 1) >> model.SCORE_SHIFT[window]


# step corner at (16, 16), contrast v = 150, WINDOW 3
# corner window: a = c = 4v^2, b = v^2, so r = 2v^2 and lambda = 3v^2 = 67,500
@pytest.mark.parametrize(
    "x, y, expected",
    [
        (16, 16, 67500 >> 4),
        (17, 17, 45000 >> 4),
        (17, 16, (180000 - 100623) >> 1 >> 4),
        (16, 17, (180000 - 100623) >> 1 >> 4),
        (15, 16, (135000 - 63639) >> 1 >> 4),
        (15, 15, 22500 >> 4),
        (3, 3, 0),
        (30, 30, 0),
    ],
)
def test_step_corner_scores(x, y, expected):
    scores = model.score_map(step_image(32, 32, 16, 16, 150), 3)
    assert scores[y, x] == expected


def test_step_corner_gives_one_candidate():
    image = step_image(32, 32, 16, 16, 150)
    assert model.candidates(image, 3, 0) == [(16, 16, 4218)]
    assert model.code_of(4218) == 0xC0


def test_contrast_150_peak_does_not_saturate():
    # WINDOW 5 peak at (17, 17): a = c = 8v^2, b = v^2, lambda = 7v^2 = 157,500
    image = step_image(32, 32, 16, 16, 150)
    scores = model.score_map(image, 5)
    assert scores.max() == 157500 >> 5
    assert model.candidates(image, 5, 256) == [(17, 17, 4921)]


def test_score_outside_scored_region_is_zero():
    image = np.random.default_rng(3).integers(0, 256, size=(20, 40))
    scores = model.score_map(image, 7)
    assert not scores[:4, :].any()
    assert not scores[16:, :].any()
    assert not scores[:, :4].any()
    assert not scores[:, 36:].any()
    assert scores[4:16, 4:36].all()


@pytest.mark.parametrize("window", [3, 5, 7])
def test_score_map_matches_direct_sums(window):
    image = np.random.default_rng(window).integers(0, 256, size=(18, 34))
    scores = model.score_map(image, window)
    h = window // 2
    for y in range(h + 1, 18 - 1 - h):
        for x in range(h + 1, 34 - 1 - h):
            assert scores[y, x] == direct_score(image, window, x, y)


@pytest.mark.parametrize("window", [3, 5, 7])
def test_score_shift_is_least_without_saturation(window):
    largest = window * window * 255 * 255
    shift = model.SCORE_SHIFT[window]
    assert largest >> shift <= 0xFFFF
    assert largest >> (shift - 1) > 0xFFFF


@pytest.mark.parametrize(
    "score, code",
    [
        (1, 0x00),
        (2, 0x10),
        (3, 0x18),
        (15, 0x3E),
        (16, 0x40),
        (31, 0x4F),
        (32, 0x50),
        (33, 0x50),
        (34, 0x51),
        (32768, 0xF0),
        (65535, 0xFF),
    ],
)
def test_code_boundaries(score, code):
    assert model.code_of(score) == code


def test_code_is_monotonic():
    codes = [model.code_of(score) for score in range(1, 0x10000)]
    assert all(later >= earlier for earlier, later in zip(codes, codes[1:]))
    assert codes[-1] == 0xFF


@pytest.mark.parametrize("score", [0, 0x10000])
def test_code_rejects_out_of_range(score):
    with pytest.raises(ValueError):
        model.code_of(score)


def test_disc_radius_0_and_1():
    assert model.disc(0) == [(0, 0)]
    assert sorted(model.disc(1)) == sorted([(0, -1), (-1, 0), (0, 0), (1, 0), (0, 1)])


def test_disc_radius_2():
    expected = {(i, j) for i in range(-2, 3) for j in range(-2, 3)} - {
        (-2, -2), (-2, -1), (-2, 1), (-2, 2), (2, -2), (2, -1), (2, 1), (2, 2),
        (-1, -2), (1, -2), (-1, 2), (1, 2),
    }
    assert sorted(model.disc(2)) == sorted(expected)
    assert len(model.disc(2)) == 13


def test_disc_radius_3():
    offsets = model.disc(3)
    assert len(offsets) == 29
    assert (3, 0) in offsets and (0, -3) in offsets
    assert (2, 2) in offsets
    assert (3, 1) not in offsets and (2, 3) not in offsets


def test_best_six_replaces_latest_of_smallest():
    cands = [
        (10, 10, 5), (20, 10, 5), (30, 10, 5), (70, 10, 1),
        (10, 20, 5), (20, 20, 5), (30, 20, 5),
        (10, 30, 5),
        (20, 30, 6),
        (30, 30, 6),
        (40, 40, 5),
    ]
    assert model.cell_best(cands) == [
        (10, 10, 5), (20, 10, 5), (30, 10, 5), (70, 10, 1),
        (10, 20, 5), (20, 30, 6), (30, 30, 6),
    ]


def test_best_six_replaces_unique_smallest():
    cands = [(8, 8, 9), (12, 8, 3), (16, 8, 9), (20, 8, 9), (24, 8, 9), (28, 8, 9), (8, 12, 4)]
    assert model.cell_best(cands) == [
        (8, 8, 9), (16, 8, 9), (20, 8, 9), (24, 8, 9), (28, 8, 9), (8, 12, 4),
    ]


def test_best_six_matches_sorted_selection():
    rng = np.random.default_rng(11)
    positions = sorted({(int(x), int(y)) for x, y in rng.integers(0, 192, size=(400, 2))},
                       key=lambda p: (p[1], p[0]))
    cands = [(x, y, int(rng.integers(1, 8))) for x, y in positions]
    expected = []
    for cell in {(x // 64, y // 64) for x, y, _ in cands}:
        members = [c for c in cands if (c[0] // 64, c[1] // 64) == cell]
        members.sort(key=lambda c: (-c[2], c[1], c[0]))
        expected += members[:6]
    expected.sort(key=lambda c: (c[1], c[0]))
    assert model.cell_best(cands) == expected


def test_walk_orders_by_code_then_raster():
    kept = [(40, 40, 32), (8, 60, 33), (100, 80, 34)]
    assert model.walk(kept, 128, 128, 0, 3, []) == [(100, 80, 0x51), (40, 40, 0x50), (8, 60, 0x50)]


def test_walk_drops_inside_disc_and_keeps_raster_winner():
    kept = [(40, 40, 32), (8, 60, 33)]
    assert model.walk(kept, 128, 128, 100, 5, []) == [(40, 40, 0x50)]


def test_walk_budget():
    kept = [(8, 8, 100), (60, 8, 90), (8, 60, 80)]
    assert model.walk(kept, 128, 128, 0, 2, []) == [(8, 8, model.code_of(100)), (60, 8, model.code_of(90))]
    assert model.walk(kept, 128, 128, 0, 0, []) == []


def test_tracked_inside_marks_and_outside_does_not():
    kept = [(40, 40, 500), (124, 4, 400)]
    tracked = [(41, 42), (128, 5)]
    assert model.walk(kept, 128, 128, 8, 10, tracked) == [(124, 4, model.code_of(400))]


def test_grid_word_mapping():
    grid = model.OccupancyGrid(1280, 800, 0)
    grid.mark(300, 100)
    memories = grid.words(1280)
    assert memories[1][31] == 1 << 11
    assert sum(bin(word).count("1") for memory in memories for word in memory.values()) == 1
    assert max(memories[0]) == 249


def test_empty_frame_word():
    assert model.output_words([], 5, 2) == [(5 << 32) | (1 << 31) | (2 << 29)]


def test_word_fields_and_last_flag():
    words = model.output_words([(1279, 799, 0xAB), (5, 6, 0x12)], 0xFFFF, 3)
    assert words[0] == (0xFFFF << 32) | (3 << 29) | (0xAB << 21) | (799 << 11) | 1279
    assert model.split_word(words[1]) == {"frame": 0xFFFF, "last": 1, "camera": 3, "code": 0x12, "y": 6, "x": 5}


def test_frame_numbers_per_camera():
    blank = np.zeros((32, 32), dtype=np.int64)
    frame = {"image": blank, "threshold": 256, "distance": 8, "budget": 4, "tracked": [(0xFFFF, 0xFFFF)]}
    cameras = [0, 1, 0, 0, 2]
    words = model.sequence_words([dict(frame, camera=camera) for camera in cameras], 5)
    assert [(model.split_word(word)["camera"], model.split_word(word)["frame"]) for word in words] == [
        (0, 0), (1, 0), (0, 1), (0, 2), (2, 0),
    ]


@pytest.mark.parametrize(
    "width, height, legal",
    [(32, 16, True), (1280, 800, True), (31, 16, False), (32, 15, False), (1281, 800, False), (1280, 801, False)],
)
def test_legal_size(width, height, legal):
    assert model.legal_size(width, height) is legal


def test_maxima_are_strict_and_inside_border():
    scores = np.zeros((16, 32), dtype=np.int64)
    scores[6, 8] = 50
    scores[6, 9] = 50
    scores[8, 20] = 40
    scores[8, 21] = 39
    scores[2, 12] = 90
    scores[10, 29] = 90
    assert model.strict_maxima(scores, 3, 0) == [(20, 8, 40)]
    assert model.strict_maxima(scores, 3, 40) == []


def peak_map(width, height, peaks):
    scores = np.zeros((height, width), dtype=np.int64)
    for x, y in peaks:
        scores[y, x] = 50
    return scores


@pytest.mark.parametrize("margin", [2, 3, 4, 10])
def test_margin_edges(margin):
    width, height = 64, 48
    edge = max(model.border(3), margin)
    outer = {"x": (edge - 1, width - edge), "y": (edge - 1, height - edge)}
    inner = {"x": (edge, width - 1 - edge), "y": (edge, height - 1 - edge)}
    for columns in (outer["x"], inner["x"]):
        for rows in (outer["y"], inner["y"]):
            peaks = [(x, y) for x in columns for y in rows]
            peaks += [(x, height // 2) for x in columns] + [(width // 2, y) for y in rows]
            found = [(x, y) for x, y, _ in model.strict_maxima(peak_map(width, height, peaks), 3, 0, margin)]
            assert found == sorted(
                [(x, y) for x, y in peaks if edge <= x <= width - 1 - edge and edge <= y <= height - 1 - edge],
                key=lambda p: (p[1], p[0]))
            if columns == inner["x"] and rows == inner["y"]:
                assert len(found) == 8


@pytest.mark.parametrize("window", [3, 5, 7])
def test_margin_up_to_border_is_unchanged(window):
    image = np.random.default_rng(20 + window).integers(0, 256, size=(40, 72))
    plain = model.candidates(image, window, 0)
    assert plain
    for margin in range(model.border(window) + 1):
        assert model.candidates(image, window, 0, margin) == plain
    assert model.candidates(image, window, 0, model.border(window) + 1) != plain


@pytest.mark.parametrize(
    "width, height, margin, left",
    [(32, 40, 15, True), (32, 40, 16, False), (40, 16, 7, True), (40, 16, 8, False), (1280, 800, 255, True)],
)
def test_margin_that_leaves_no_position(width, height, margin, left):
    scores = np.zeros((height, width), dtype=np.int64)
    scores[1:-1, 1:-1] = np.random.default_rng(5).integers(1, 1000, size=(height - 2, width - 2))
    found = model.strict_maxima(scores, 3, 0, margin)
    assert bool(found) is left
    assert all(margin <= x <= width - 1 - margin and margin <= y <= height - 1 - margin for x, y, _ in found)


def test_margin_keeps_neighbours_outside():
    # the peak outside the margin still suppresses its lower neighbour inside
    scores = peak_map(48, 48, [(9, 20), (30, 30)])
    scores[20, 10] = 40
    assert model.strict_maxima(scores, 3, 0) == [(9, 20, 50), (30, 30, 50)]
    assert model.strict_maxima(scores, 3, 0, 10) == [(30, 30, 50)]


def test_margin_out_of_range():
    with pytest.raises(ValueError):
        model.strict_maxima(np.zeros((16, 32), dtype=np.int64), 3, 0, 256)


def test_margin_in_frame_sequence():
    image = np.zeros((64, 64), dtype=np.int64)
    image[5:8, 5:8] = 120
    image[30:33, 30:33] = 120
    frame = {"image": image, "camera": 1, "threshold": 0, "distance": 0, "budget": 10, "tracked": []}
    plain = model.sequence_words([frame], 3)
    assert plain == model.sequence_words([dict(frame, margin=3)], 3)
    assert len(plain) == 2
    narrow = model.sequence_words([dict(frame, margin=7)], 3)
    assert [(model.split_word(w)["x"], model.split_word(w)["y"]) for w in narrow] == [(31, 31)]
