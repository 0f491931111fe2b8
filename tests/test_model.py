import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import occlusion_model as model


def left_columns(cand_cols, hx):
    return (cand_cols - hx) // 2


def candidates(placements, cand_cols=3, inside=True, hx=0):
    """Candidate list with the given vectors and every other one invalid.

    placements maps (field, window row, column offset from the sub-block's
    block) to (mv_x, mv_y, conf).
    """
    cands = [(inside, 0)] * (2 * 5 * cand_cols)
    for (field, row, offset), (mv_x, mv_y, conf) in placements.items():
        cands[index_of(field, row, offset, cand_cols, hx)] = (
            inside, model.vector_word(mv_x, mv_y, conf))
    return cands


def index_of(field, row, offset, cand_cols=3, hx=0):
    return field * 5 * cand_cols + row * cand_cols + offset + left_columns(cand_cols, hx)


def settings(**fields):
    base = {"hist_en": 0, "phase": 128, "k_frame": 2, "k_row": 2, "diff_thr": 8,
            "t_cover": 16, "t_uncover": 16, "rows": 1}
    base.update(fields)
    return base


# ROUNDED SHIFT

@pytest.mark.parametrize("d, k, expected", [
    (0, 4, 0), (7, 0, 7), (-7, 0, -7),
    (1, 4, 1), (-1, 4, -1), (15, 4, 1), (-15, 4, -1),
    (16, 4, 1), (-16, 4, -1), (17, 4, 2), (-17, 4, -2),
    (5, 2, 2), (-5, 2, -2), (1, 15, 1), (-32768, 15, -1), (32767, 15, 1),
])
def test_rsh_rounds_magnitude_up(d, k, expected):
    assert model.rsh(d, k) == expected


def test_rsh_is_odd_symmetric():
    for k in range(16):
        for d in range(-300, 301):
            assert model.rsh(-d, k) == -model.rsh(d, k)


def test_filters_reach_input_without_overshoot():
    for k in range(16):
        for start, target in ((0, 15), (0, -15), (3, -4), (-9, 9), (1000, -1000)):
            value = start
            for _ in range(70000 if k > 10 else 5000):
                step = model.loop_step(value, target, k)
                assert min(value, target) <= step <= max(value, target)
                value = step
                if value == target:
                    break
            assert value == target


# REVIEW R1: BACKGROUND ONLY BY THE TWO-PASS RULE

def test_r1_two_pass_background():
    # costs 20, 30, 31, 50 at PHASE 256 for vectors (0,0), (2,0), (-2,0), (10,20); the
    # older (-2,0) overlaps the own block and the left one at t-1, within DIFF_THR of both
    cands = candidates({
        (0, 2, 0): (0, 0, 59),
        (0, 2, -1): (2, 0, 63),
        (1, 2, 0): (-2, 0, 44),
        (0, 1, 0): (10, 20, 35),
    })
    result = model.rank(cands, hx=0, hy=0, phase=256, diff_thr=4)
    assert result["fg_index"] == index_of(0, 2, 0)
    assert result["bg_index"] == index_of(0, 1, 0)
    assert result["has_bg"] == 1
    assert result["bg_conf"] == 35
    assert result["growth"] == 20


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
def test_r1_mirrored_at_every_width(cand_cols):
    cands = candidates({
        (0, 2, 0): (0, 0, 59),
        (0, 2, 1): (-2, 0, 63),
        (1, 2, 0): (2, 0, 44),
        (0, 1, 0): (-10, 20, 35),
    }, cand_cols, hx=1)
    result = model.rank(cands, hx=1, hy=0, phase=256, diff_thr=4, cand_cols=cand_cols)
    assert result["fg_index"] == index_of(0, 2, 0, cand_cols, hx=1)
    assert result["bg_index"] == index_of(0, 1, 0, cand_cols, hx=1)
    assert result["growth"] == 20


# REVIEW R2: DIRECTION OF GROWTH

def test_r2_converging_is_covering():
    # static background in block 10, foreground in block 11 moving 8 px left
    placements = {}
    for field in (0, 1):
        for row in range(5):
            placements[(field, row, -1)] = (0, 0, 63)
            placements[(field, row, 0)] = (0, 0, 63)
            placements[(field, row, 1)] = (-32, 0, 63)
    result = model.rank(candidates(placements, hx=1), hx=1, hy=0, phase=128, diff_thr=8)
    assert result["fg_index"] == index_of(0, 2, 0, hx=1)
    assert result["bg_index"] == index_of(0, 2, 1, hx=1)
    assert result["growth"] == 32


def test_r2_diverging_is_uncovering():
    # The left block moves 2 px a frame and the own block 6 px, so they part. The left
    # block's older vector overlaps the own block at t-1, which moves apart from it, and
    # takes no part. The pair is the two newer vectors, of equal cost, the lower index first.
    cands = candidates({
        (0, 2, -1): (8, 0, 63),
        (1, 2, -1): (8, 0, 63),
        (0, 2, 0): (24, 0, 63),
        (1, 2, 0): (24, 0, 63),
    })
    result = model.rank(cands, hx=0, hy=0, phase=128, diff_thr=8)
    assert result["fg_index"] == index_of(0, 2, -1)
    assert result["bg_index"] == index_of(0, 2, 0)
    assert result["growth"] == -16


def test_r2_same_block_in_both_fields():
    # The two fields of one block are never a pair: apart they drop the older vector,
    # within DIFF_THR they mask each other. Moved 2 px left, the older vector also
    # overlaps the left block at t-1, which carries it.
    placements = {(0, 2, 0): (0, 0, 63), (1, 2, 0): (-8, 0, 63), (0, 2, -1): (-8, 0, 63)}
    result = model.rank(candidates(placements), hx=0, hy=0, phase=128, diff_thr=4)
    assert result["fg_index"] == index_of(0, 2, 0)
    assert (result["has_bg"], result["bg_index"], result["growth"]) == (0, 63, 0)
    result = model.rank(candidates(placements), hx=0, hy=0, phase=128, diff_thr=8)
    assert result["fg_index"] == index_of(1, 2, 0)
    assert (result["has_bg"], result["bg_index"], result["growth"]) == (0, 63, 0)

    # without the left block's vector the older one is dropped at any DIFF_THR
    del placements[(0, 2, -1)]
    result = model.rank(candidates(placements), hx=0, hy=0, phase=128, diff_thr=255)
    assert result["fg_index"] == index_of(0, 2, 0)


def test_equal_axis_adds_nothing():
    # both blocks lie in one column at t-1, so only the vertical term counts
    cands = candidates({(0, 2, 0): (0, 0, 63), (0, 3, 0): (0, -20, 63)})
    result = model.rank(cands, hx=0, hy=1, phase=256, diff_thr=8)
    assert result["has_bg"] == 1
    assert result["growth"] == 20


# REVIEW R8: VELOCITY FIELD SATURATION

def test_r8_positive_limit():
    cands = candidates({(0, 2, 0): (3839, 2047, 63), (0, 3, 1): (-4096, -2048, 63)}, hx=1)
    result = model.rank(cands, hx=1, hy=1, phase=1, diff_thr=8)
    assert result["growth"] == 12030
    labels, r_values = model.track_frame(
        [result], None, settings(k_frame=0, k_row=0))
    assert r_values == [12030]
    fields = model.decode_label(labels[0])
    assert fields["r"] == 8191
    assert fields["class"] == 1


@pytest.mark.parametrize("own, neighbour, half", [
    ((-4096, -2048), (2, 1), 1), ((-4096, -2048), (3, 0), 1),
    ((4095, 2047), (1, 0), 0), ((4095, 2047), (2, -1), 0)])
def test_r8_negative_limit(own, neighbour, half):
    # a hole whose own block and background part at the limits of both axes, with the
    # background on either side that the own block leaves; only the axis of that side
    # counts, so the growth reaches -8191 across and -4095 down, within the label's range.
    # The own block is carried far out of the window, yet it is the hole's foreground.
    far = (-1 - own[0], -1 - own[1])
    cands = candidates({(0, 2, 0): own + (63,), (0,) + neighbour: far + (63,)}, hx=half)
    result = model.rank(cands, hx=half, hy=half, phase=256, diff_thr=8)
    own_index = index_of(0, 2, 0, hx=half)
    assert (result["has_fg"], result["fg_index"], result["hole"]) == (1, own_index, 1)
    assert result["bg_index"] == index_of(0, *neighbour, hx=half)
    growth = -8191 if neighbour[0] == 2 else -4095
    assert result["growth"] == growth
    labels, r_values = model.track_frame([result], None, settings(k_frame=0, k_row=0))
    assert r_values == [growth]
    fields = model.decode_label(labels[0])
    assert fields["r"] == growth
    assert fields["class"] == 2
    assert (fields["fg_index"], fields["fg_conf"]) == (own_index, 63)


def test_label_word_layout():
    word = model.label_word(2, 5, 33, 61, 7, -3)
    assert word & 0x3 == 2
    assert (word >> 2) & 0x3F == 5
    assert (word >> 8) & 0x3F == 33
    assert (word >> 14) & 0x3F == 61
    assert (word >> 20) & 0x3F == 7
    assert word >> 26 == 0x3FFD
    assert word < 1 << 40


# SECOND REVIEW CASE 1: MIRRORED MOTION

def test_mirrored_motion_converges_symmetrically():
    setting = settings(k_frame=4, k_row=4)
    row = [0] * 40 + [15] * 200 + [0] * 720
    frames = {}
    for sign in (1, -1):
        history = None
        sequence = []
        for _ in range(20):
            ranks = [{"has_fg": 1, "has_bg": 1, "hole": 0, "fg_index": 7, "bg_index": 22,
                      "fg_conf": 63, "bg_conf": 63, "growth": sign * g} for g in row]
            _, r_values = model.track_frame(ranks, history, setting)
            sequence.append(r_values)
            history = r_values
        frames[sign] = sequence
    for positive, negative in zip(frames[1], frames[-1]):
        assert positive == [-r for r in negative]
    assert frames[1][0][100] == 1
    assert [frame[200] for frame in frames[1]][:3] == [1, 2, 3]
    assert frames[1][-1][200] == 15


# SECOND REVIEW CASE 6: NO BACKGROUND

def test_uniform_motion_has_no_background():
    placements = {(f, j, k): (6, -2, 50) for f in (0, 1) for j in range(5) for k in (-1, 0, 1)}
    result = model.rank(candidates(placements, hx=1), hx=1, hy=0, phase=128, diff_thr=0)
    assert result["has_fg"] == 1
    assert result["has_bg"] == 0
    assert (result["bg_index"], result["bg_conf"], result["growth"]) == (63, 0, 0)


def test_no_background_keeps_normal_class():
    ranks = [{"has_fg": 1, "has_bg": 0, "hole": 0, "fg_index": 7, "bg_index": 63,
              "fg_conf": 50, "bg_conf": 0, "growth": 0}] * 960
    labels, r_values = model.track_frame(ranks, [400] * 960, settings(k_frame=1))
    assert r_values[0] == 200
    assert all(model.decode_label(word)["class"] == 0 for word in labels)


def test_no_foreground():
    result = model.rank(candidates({}), hx=0, hy=0, phase=128, diff_thr=8)
    assert result == {"has_fg": 0, "has_bg": 0, "hole": 0, "fg_index": 63, "bg_index": 63,
                      "fg_conf": 0, "bg_conf": 0, "growth": 0}


def test_outside_candidates_ignore_memory():
    placements = {(0, 2, 0): (0, 0, 63)}
    result = model.rank(candidates(placements, inside=False), hx=0, hy=0,
                        phase=128, diff_thr=8)
    assert result["has_fg"] == 0


# WINDOW COLUMNS

def test_window_is_centred_on_the_sub_block():
    # one lone block per probe, aimed at the centre of its sub-block at PHASE 256
    columns = {2: ({-1, 0}, {0, 1}), 3: ({-1, 0, 1}, {-1, 0, 1}),
               4: ({-2, -1, 0, 1}, {-1, 0, 1, 2})}
    probes = [(hx, offset) for hx in (0, 1) for offset in range(-3, 4)]
    words = [0] * 480
    for n, (hx, offset) in enumerate(probes):
        block = 20 + 14 * n
        words[block + offset] = model.vector_word(-8 - 32 * offset + 16 * hx, 0, 63)
    frame = [model.beat(word, 0) for word in words]
    setting = settings(phase=256, rows=1)
    for cand_cols, halves in columns.items():
        ranks = model.frame_ranks(frame, setting, cand_cols)
        for n, (hx, offset) in enumerate(probes):
            result = ranks[2 * (20 + 14 * n) + hx]
            if offset in halves[hx]:
                expected = index_of(0, 2, offset, cand_cols, hx)
            else:
                expected = 63
            assert result["fg_index"] == expected, (cand_cols, hx, offset)


# OLDER FIELD

def test_older_vector_needs_an_agreeing_newer_one():
    # The left block's older vector covers the sub-block, its newer one does not. Moved
    # 1 px right it overlaps the left block and the own block at t-1, and both newer
    # vectors must agree with it. The own block's low confidence keeps it behind.
    older = index_of(1, 2, -1)
    placements = {(0, 2, -1): (-4, 0, 63), (0, 2, 0): (0, 0, 20), (1, 2, -1): (4, 0, 63)}
    result = model.rank(candidates(placements), hx=0, hy=0, phase=128, diff_thr=8)
    assert result["fg_index"] == older
    result = model.rank(candidates(placements), hx=0, hy=0, phase=128, diff_thr=7)
    assert result["fg_index"] == index_of(0, 2, 0)

    # both axes count toward the distance
    placements[(1, 2, -1)] = (4, 1, 63)
    result = model.rank(candidates(placements), hx=0, hy=0, phase=128, diff_thr=8)
    assert result["fg_index"] == index_of(0, 2, 0)

    # the own block counts as much as the left one
    placements.update({(0, 2, -1): (4, 0, 63), (1, 2, -1): (4, 0, 63)})
    for own_x, taken in ((-4, True), (-5, False)):
        placements[(0, 2, 0)] = (own_x, 0, 20)
        result = model.rank(candidates(placements), hx=0, hy=0, phase=128, diff_thr=8)
        assert (result["fg_index"] == older) == taken, own_x

    # an invalid newer vector under either part drops the older one too
    for newer in ((0, 2, -1), (0, 2, 0)):
        result = model.rank(candidates({(1, 2, -1): (4, 0, 63), newer: (4, 0, 20)}), hx=0, hy=0,
                            phase=128, diff_thr=255)
        assert result["fg_index"] != older, newer
    result = model.rank(candidates({(1, 2, -1): (4, 0, 63)}), hx=0, hy=0, phase=128, diff_thr=255)
    assert (result["has_fg"], result["fg_index"]) == (0, 63)


def test_disagreeing_older_vector_is_no_background():
    # background at t-2 just ahead of an object that has covered it since
    placements = {(0, 2, 0): (0, 32, 63), (1, 2, 0): (0, 0, 63),
                  (0, 1, 0): (0, 32, 63), (1, 1, 0): (0, 32, 63)}
    result = model.rank(candidates(placements), hx=0, hy=1, phase=128, diff_thr=8)
    assert result["has_fg"] == 1
    assert (result["has_bg"], result["bg_index"], result["growth"]) == (0, 63, 0)


def test_older_vector_is_checked_where_it_lies_at_t_minus_1():
    # (0, +32) from window row 1 lies at t-1 in the own block's row. At PHASE 0 it covers
    # the sub-block as the own block does, at the same cost.
    older = {(1, 1, 0): (0, 32, 63)}

    # The block it came from still carries its vector, but the own block holds a still
    # object. It takes no part, so it is not the background of that object.
    placements = {**older, (0, 1, 0): (0, 32, 63), (0, 2, 0): (0, 0, 63)}
    result = model.rank(candidates(placements), hx=0, hy=0, phase=0, diff_thr=8)
    assert (result["fg_index"], result["has_bg"], result["bg_index"]) == (index_of(0, 2, 0), 0, 63)

    # the content it carried is still seen in the own block, though the block it came from changed
    placements = {**older, (0, 1, 0): (0, 0, 63), (0, 2, 0): (0, 32, 20)}
    result = model.rank(candidates(placements), hx=0, hy=0, phase=0, diff_thr=8)
    assert result["fg_index"] == index_of(1, 1, 0)

    # A part of a block overlaps two rows at t-1 and needs the newer vector in both, a whole
    # block lies in one. From row 1, +1 and +16 overlap rows 1 and 2, +32 row 2 only; from
    # row 3, -16 and -17 overlap rows 2 and 3, -32 row 2 only.
    for row, mv_y, hy, under in ((1, 1, 0, {1, 2}), (1, 16, 0, {1, 2}), (1, 32, 0, {2}),
                                 (3, -16, 1, {2, 3}), (3, -17, 1, {2, 3}), (3, -32, 1, {2})):
        for newer in ({1}, {2}, {3}, {1, 2}, {2, 3}, {1, 2, 3}):
            placements = {(1, row, 0): (0, mv_y, 63)}
            placements.update({(0, place, 0): (0, mv_y, 20) for place in newer})
            result = model.rank(candidates(placements), hx=0, hy=hy, phase=0, diff_thr=0)
            taken = result["fg_index"] == index_of(1, row, 0)
            assert taken == (under <= newer), (row, mv_y, newer)

    # across alike: -8 from the right block overlaps the own block and the right one
    for newer in ({0}, {1}, {0, 1}):
        placements = {(1, 2, 1): (-8, 0, 63)}
        placements.update({(0, 2, offset): (-8, 0, 20) for offset in newer})
        result = model.rank(candidates(placements, hx=1), hx=1, hy=0, phase=0, diff_thr=0)
        assert (result["fg_index"] == index_of(1, 2, 1, hx=1)) == (newer == {0, 1}), newer


# HOLES

SIDES = {"above": (1, 0), "left": (2, -1), "right": (2, 1), "below": (3, 0)}
NEIGHBOURS = [(row, offset) for row in (1, 2, 3) for offset in (-1, 0, 1) if (row, offset) != (2, 0)]


def hole_rank(placements, diff_thr=8, cand_cols=3, hx=0, hy=0, phase=128):
    return model.rank(candidates(placements, cand_cols, hx=hx), hx=hx, hy=hy, phase=phase,
                      diff_thr=diff_thr, cand_cols=cand_cols)


def test_hole_takes_the_neighbour_that_the_own_block_leaves():
    # (40, 0) at PHASE 128 moves 20 quarter pixels, so it leaves the left part of the
    # sub-block and covers none of it. It is still the hole's foreground.
    own = {(0, 2, 0): (40, 0, 63)}
    result = hole_rank(own)
    assert (result["has_fg"], result["has_bg"], result["hole"], result["bg_index"]) == (0, 0, 0, 63)

    placements = dict(own)
    placements[(0, 2, -1)] = (0, 0, 50)
    assert hole_rank(placements) == {
        "has_fg": 1, "has_bg": 1, "hole": 1, "fg_index": index_of(0, 2, 0),
        "bg_index": index_of(0, 2, -1), "fg_conf": 63, "bg_conf": 50, "growth": -40}

    # still blocks on every other side and corner, of lower and of higher index, take no part
    others = {(0, row, offset): (0, 0, 20)
              for row, offset in NEIGHBOURS if (row, offset) != (2, -1)}
    assert hole_rank({**placements, **others})["bg_index"] == index_of(0, 2, -1)
    result = hole_rank({**own, **others})
    assert (result["has_bg"], result["hole"]) == (0, 0)

    # an older vector of the own block that would cover but disagrees takes no part
    placements[(1, 2, 0)] = (0, 0, 63)
    assert hole_rank(placements)["bg_index"] == index_of(0, 2, -1)
    del placements[(1, 2, 0)]

    # a neighbour whose moved block covers the sub-block stays the foreground
    placements[(0, 2, -1)] = (20, 0, 50)
    result = hole_rank(placements)
    assert (result["fg_index"], result["has_bg"], result["hole"]) == (index_of(0, 2, -1), 0, 0)

    # Within DIFF_THR of the own block the neighbour is one motion with it, and it does not
    # leave the sub-block itself. One more than DIFF_THR apart it parts from the own block.
    slow = {(0, 2, 0): (8, 0, 63), (0, 2, -1): (0, 0, 50)}
    assert hole_rank(slow)["has_bg"] == 0
    assert hole_rank(slow, diff_thr=7)["bg_index"] == index_of(0, 2, -1)

    # At (120, 0) both blocks move past the sub-block. Apart by more than DIFF_THR, the
    # neighbour still does not stay short of it, so no gap opens there.
    moved = {(0, 2, 0): (120, 0, 63), (0, 2, -1): (124, 4, 50)}
    assert hole_rank(moved)["has_bg"] == 0
    assert hole_rank(moved, diff_thr=7)["has_bg"] == 0

    # a field-1 candidate never stands in, even an agreeing one that differs from the own block
    moved[(1, 2, -1)] = (128, 8, 63)
    result = hole_rank(moved)
    assert (result["has_fg"], result["has_bg"], result["hole"]) == (0, 0, 0)
    del moved[(0, 2, -1)]
    result = hole_rank(moved)
    assert (result["has_fg"], result["has_bg"], result["hole"]) == (0, 0, 0)


def test_hole_foreground_is_the_own_block_over_the_first_pass():
    # The right neighbour covers the sub-block alone, so the two passes find it as the
    # foreground and no background. The hole takes the own block instead, since its
    # growth is measured from the own block.
    placements = {(0, 2, 0): (40, 0, 63), (0, 2, 1): (-40, 0, 45), (0, 2, -1): (0, 0, 50)}
    first_pass = hole_rank({(0, 2, 0): (40, 0, 63), (0, 2, 1): (-40, 0, 45)})
    assert (first_pass["fg_index"], first_pass["has_bg"]) == (index_of(0, 2, 1), 0)
    assert hole_rank(placements) == {
        "has_fg": 1, "has_bg": 1, "hole": 1, "fg_index": index_of(0, 2, 0),
        "bg_index": index_of(0, 2, -1), "fg_conf": 63, "bg_conf": 50, "growth": -40}

    # the own block's confidence travels with it
    placements[(0, 2, 0)] = (40, 0, 12)
    result = hole_rank(placements)
    assert (result["fg_index"], result["fg_conf"], result["bg_conf"]) == (index_of(0, 2, 0), 12, 50)

    # with a background from the two passes there is no hole
    placements[(0, 1, 0)] = (0, 20, 30)
    result = hole_rank(placements)
    assert (result["hole"], result["bg_index"]) == (0, index_of(0, 1, 0))


def test_hole_is_classified_by_r():
    # g = -40 at K_FRAME 1, so r = h + rsh(-40 - h, 1) and the thresholds decide
    placements = {(0, 2, 0): (40, 0, 63), (0, 2, -1): (0, 0, 50)}
    result = hole_rank(placements)
    for history, t_uncover, r, klass in ((0, 16, -20, 2), (0, 21, -20, 0), (300, 16, 130, 1),
                                         (-300, 16, -170, 2)):
        labels, r_values = model.track_frame(
            [result], [history], settings(k_frame=1, t_uncover=t_uncover))
        fields = model.decode_label(labels[0])
        assert (r_values[0], fields["class"]) == (r, klass), history
        assert (fields["fg_index"], fields["fg_conf"]) == (index_of(0, 2, 0), 63)
        assert (fields["bg_index"], fields["bg_conf"]) == (index_of(0, 2, -1), 50)


def test_invalid_own_block_makes_no_hole():
    still = {(0, row, offset): (0, 0, 63) for row, offset in SIDES.values()}
    for placements in ({}, {(0, 2, -1): (-40, 0, 63)}, {(1, 2, 0): (40, 0, 63)},
                       {(0, 1, -1): (0, 0, 63), (0, 3, 1): (-40, 0, 63)},
                       {**still, (1, 2, 0): (40, 0, 63)}):
        result = hole_rank(placements)
        assert (result["has_fg"], result["has_bg"], result["hole"]) == (0, 0, 0)
        labels, _ = model.track_frame([result], [300], settings(k_frame=1))
        assert model.decode_label(labels[0])["class"] == 0


LEAVES = [((80, 0), {"left"}), ((-80, 0), {"right"}), ((0, 80), {"above"}), ((0, -80), {"below"}),
          ((80, -40), {"left", "below"}), ((-80, 40), {"right", "above"})]


@pytest.mark.parametrize("own, sides", LEAVES)
@pytest.mark.parametrize("row, offset", NEIGHBOURS)
def test_hole_growth_is_negative_distance_on_every_side(own, sides, row, offset):
    # a still neighbour is the background on each side that the own block leaves, and
    # nowhere else: not on a side it moves to, nor at a corner
    result = hole_rank({(0, 2, 0): own + (63,), (0, row, offset): (0, 0, 63)})
    if (row, offset) in [SIDES[side] for side in sides]:
        assert (result["has_fg"], result["fg_index"], result["hole"]) == (1, index_of(0, 2, 0), 1)
        assert result["bg_index"] == index_of(0, row, offset)
        # only the axis of that side counts
        assert result["growth"] == -abs(own[0] if row == 2 else own[1])
    else:
        assert (result["has_bg"], result["hole"], result["growth"]) == (0, 0, 0)


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
@pytest.mark.parametrize("side, own, hx, hy", [
    ("left", (1, 0), 0, 0), ("right", (-1, 0), 1, 0), ("above", (0, 1), 0, 0),
    ("below", (0, -1), 0, 1)])
def test_hole_from_one_quarter_pixel(cand_cols, side, own, hx, hy):
    # at PHASE 256 the own block moves by its vector, here one quarter pixel past the
    # sub-block's edge, and keeps covering the rest of it
    row, offset = SIDES[side]
    neighbour = (-40 * own[0], -40 * own[1], 40)
    for vector, hole in (((0, 0), 0), (own, 1)):
        result = hole_rank({(0, 2, 0): vector + (63,), (0, row, offset): neighbour},
                           cand_cols=cand_cols, hx=hx, hy=hy, phase=256)
        assert (result["has_fg"], result["fg_index"]) == (1, index_of(0, 2, 0, cand_cols, hx))
        assert (result["has_bg"], result["hole"]) == (hole, hole)
        if hole:
            assert result["bg_index"] == index_of(0, row, offset, cand_cols, hx)
            assert (result["bg_conf"], result["growth"]) == (40, -41)


@pytest.mark.parametrize("side, motion, hx, hy", [
    ("left", (32, 0), 0, 0), ("right", (-32, 0), 1, 0), ("above", (0, 32), 0, 0),
    ("below", (0, -32), 0, 1)])
def test_both_edges_show_from_the_same_phase(side, motion, hx, hy):
    # the trailing sub-block's own block moves away from a still neighbour, and on the
    # leading edge the moving neighbour overlaps a still own block
    row, offset = SIDES[side]
    still = (0, 0, 63)
    moving = motion + (63,)
    shown = []
    for phase in range(257):
        trailing = hole_rank({(0, 2, 0): moving, (0, row, offset): still},
                             hx=hx, hy=hy, phase=phase)
        leading = hole_rank({(0, 2, 0): still, (0, row, offset): moving},
                            hx=hx, hy=hy, phase=phase)
        assert trailing["hole"] == leading["has_bg"], phase
        assert trailing["hole"] == (model.project(phase, sum(motion)) != 0), phase
        shown.append(trailing["hole"])

    # the projection rounds halves up, so +32 moves at PHASE 4 and -32 from PHASE 5
    assert shown.index(1) == (4 if sum(motion) > 0 else 5)


def test_two_columns_hold_one_neighbour_across_in_each_half():
    # Beyond half a block across, the even half leaves toward a right neighbour and the
    # odd half toward a left one. At CC = 2 these lie outside the window, so no hole.
    for hx, own, offset in ((1, (40, 0), -1), (0, (-40, 0), 1)):
        result = hole_rank({(0, 2, 0): own + (63,), (0, 2, offset): (0, 0, 63)}, hx=hx, phase=256)
        assert (result["hole"], result["bg_index"]) == (1, index_of(0, 2, offset, 3, hx))
        result = hole_rank({(0, 2, 0): own + (63,), (0, 2, -offset): (0, 0, 63)}, cand_cols=2,
                           hx=hx, phase=256)
        assert (result["has_bg"], result["hole"]) == (0, 0)


def test_hole_with_two_sides_takes_the_lower_index():
    # (80, -40) at PHASE 128 leaves the left side and the bottom, (-80, 40) the top and the right
    for own, first, second in (((80, -40), "left", "below"), ((-80, 40), "above", "right")):
        placements = {(0, 2, 0): own + (63,), (0,) + SIDES[first]: (0, 0, 30),
                      (0,) + SIDES[second]: (0, 0, 40)}
        result = hole_rank(placements)
        assert (result["bg_index"], result["bg_conf"]) == (index_of(0, *SIDES[first]), 30)
        assert result["growth"] == -abs(own[0] if first in ("left", "right") else own[1])

        # the second side stands in when the first is masked, covers or is invalid
        row, offset = SIDES[first]
        for stand_in in (own + (30,), (-20 * offset, -20 * (row - 2), 30), None):
            placements[(0, row, offset)] = stand_in
            if stand_in is None:
                del placements[(0, row, offset)]
            result = hole_rank(placements)
            assert (result["hole"], result["bg_conf"]) == (1, 40), stand_in
            assert result["bg_index"] == index_of(0, *SIDES[second])


DEEP = {
    # side: own vector, cand_cols, hx, hy, the neighbour that moves with the own block,
    # the block beyond it
    "above": ((0, 80), 3, 0, 0, (1, 0), (0, 0)),
    "left": ((80, 0), 4, 0, 0, (2, -1), (2, -2)),
    "right": ((-80, 0), 4, 1, 0, (2, 1), (2, 2)),
    "below": ((0, -80), 3, 0, 1, (3, 0), (4, 0)),
}


@pytest.mark.parametrize("side", sorted(DEEP))
def test_hole_follows_the_object_to_the_block_beyond(side):
    # At PHASE 128 the own block and its neighbour move 40 quarter pixels, so both leave
    # the sub-block. The still block beyond them stays short of it and parts from both.
    own, cand_cols, hx, hy, with_own, beyond = DEEP[side]
    axis = 0 if side in ("left", "right") else 1

    def rank(beyond_vector, diff_thr=8):
        placements = {(0, 2, 0): own + (63,), (0,) + with_own: own[:axis] + (own[axis] + 4,)
                      + own[axis + 1:] + (63,)}
        if beyond_vector is not None:
            placements[(0,) + beyond] = beyond_vector + (50,)
        return hole_rank(placements, diff_thr, cand_cols, hx, hy)

    result = rank((0, 0))
    assert result == {"has_fg": 1, "has_bg": 1, "hole": 1,
                      "fg_index": index_of(0, 2, 0, cand_cols, hx),
                      "bg_index": index_of(0, *beyond, cand_cols, hx),
                      "fg_conf": 63, "bg_conf": 50, "growth": -80}

    # The block beyond moves on. It still parts while it stays short of the sub-block,
    # and once it reaches into the sub-block there is no hole.
    moving = [0, 0]
    moving[axis] = own[axis] * 3 // 4
    result = rank(tuple(moving))
    assert (result["hole"], result["growth"]) == (1, -abs(own[axis] // 4))
    moving[axis] = own[axis] * 7 // 8
    assert rank(tuple(moving))["hole"] == 0

    # The side gives nothing at an invalid block, at a neighbour apart from the own block
    # that does not stay short, or at one within DIFF_THR that does not leave the sub-block.
    assert rank(None)["has_bg"] == 0
    assert rank((0, 0), diff_thr=3)["has_bg"] == 0
    assert rank((0, 0), diff_thr=80)["has_bg"] == 0

    # a window one column narrower ends at the neighbour
    if axis == 0:
        narrower = hole_rank({(0, 2, 0): own + (63,), (0,) + with_own: own + (63,)}, 8, 3, hx, hy)
        assert narrower["has_bg"] == 0


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
@pytest.mark.parametrize("own, above, across, hx", [
    ((32, 32), (-64, 32), (2, -1), 0), ((-32, 32), (64, 32), (2, 1), 1)])
def test_trailing_corner_takes_the_side_that_parts(cand_cols, own, above, across, hx):
    # (+-32, 32) at PHASE 128 leaves the sub-block across and at the top. The block above
    # moves down as fast as the own block, so it misses the sub-block only across and
    # opens no gap along y. The still block beside it parts across.
    placements = {(0, 2, 0): own + (63,), (0, 1, 0): above + (63,), (0,) + across: (0, 0, 40)}
    result = hole_rank(placements, cand_cols=cand_cols, hx=hx)
    assert (result["hole"], result["fg_index"]) == (1, index_of(0, 2, 0, cand_cols, hx))
    assert (result["bg_index"], result["bg_conf"]) == (index_of(0, *across, cand_cols, hx), 40)
    assert result["growth"] == -32

    # the same corner at the bottom, with the block below moving up as fast
    flipped = {(0, 2, 0): (own[0], -32, 63), (0, 3, 0): (above[0], -32, 63),
               (0,) + across: (0, 0, 40)}
    result = hole_rank(flipped, cand_cols=cand_cols, hx=hx, hy=1)
    assert (result["bg_index"], result["growth"]) == (index_of(0, *across, cand_cols, hx), -32)

    # without the still block nothing parts
    del placements[(0,) + across]
    assert hole_rank(placements, cand_cols=cand_cols, hx=hx)["has_bg"] == 0


def test_growth_takes_older_blocks_at_t_minus_1():
    # An older block right of the own block that moved half a block left overlaps the own
    # block at t-1, which is still. Part of it went under the own block, so it takes no
    # part, and the pair is the two newer vectors: converging.
    cands = candidates({(0, 2, 0): (0, 0, 63), (0, 2, 1): (-16, 0, 63), (1, 2, 1): (-16, 0, 63)})
    result = model.rank(cands, hx=0, hy=0, phase=300, diff_thr=8)
    assert (result["fg_index"], result["bg_index"]) == (index_of(0, 2, 0), index_of(0, 2, 1))
    assert result["growth"] == 16

    # When the own block moves with it too, it lies between the two at t-1 and takes part.
    # The left block moving right is the background. At PHASE 300 its projection has
    # passed the older block's, but at t-1 it lies left of it: converging.
    cands = candidates({(0, 2, 0): (-16, 0, 63), (0, 2, 1): (-16, 0, 63), (1, 2, 1): (-16, 0, 63),
                        (0, 2, -1): (32, 0, 63)})
    result = model.rank(cands, hx=0, hy=0, phase=300, diff_thr=8)
    assert (result["fg_index"], result["bg_index"]) == (index_of(1, 2, 1), index_of(0, 2, -1))
    assert result["growth"] == 48

    # moved 24 left it lies mostly over the own block at t-1, whose vector differs
    cands = candidates({(0, 2, 0): (0, 0, 63), (0, 2, 1): (-24, 0, 63), (1, 2, 1): (-24, 0, 63)})
    result = model.rank(cands, hx=0, hy=0, phase=128, diff_thr=8)
    assert (result["fg_index"], result["has_bg"]) == (index_of(0, 2, 0), 0)

    # Moved 49 left it has passed the own block's left edge by t-1, but still overlaps
    # the own block, so the left block's like vector does not make it a parting background.
    cands = candidates({(0, 2, 0): (0, 0, 63), (0, 2, -1): (-49, 0, 40), (1, 2, 1): (-49, 0, 63)})
    result = model.rank(cands, hx=0, hy=0, phase=1, diff_thr=8)
    assert (result["fg_index"], result["has_bg"]) == (index_of(0, 2, 0), 0)

    # Moved a whole block left it lies exactly on the own block, which carries it. The
    # right block comes faster from the right, level with the older block at t-2 but
    # right of it at t-1: converging.
    cands = candidates({(0, 2, 0): (-32, 0, 60), (0, 2, 1): (-48, 0, 63), (1, 2, 1): (-32, 0, 63)})
    result = model.rank(cands, hx=0, hy=0, phase=128, diff_thr=8)
    assert (result["fg_index"], result["bg_index"]) == (index_of(1, 2, 1), index_of(0, 2, 1))
    assert result["growth"] == 16


# BOUNDARY MOTION

MOTION = {"down": (0, 1), "up": (0, -1), "right": (1, 0), "left": (-1, 0)}


def band_frame(direction, rows, first, last, speed=32):
    """Band of block rows or columns first to last moving over a still background,
    with field 1 holding it one block behind field 0."""
    step_x, step_y = MOTION[direction]
    beats = []
    for row in range(rows):
        for col in range(480):
            place = col if step_x else row
            words = []
            for field in (0, 1):
                moving = first <= place + field * (step_x + step_y) <= last
                words.append(model.vector_word(speed * step_x * moving, speed * step_y * moving, 63))
            beats.append(model.beat(*words))
    return beats


def frame_of(rows, newer, older=None):
    """Beats whose field-0 and field-1 vectors are newer(col, row) and older(col, row),
    each (mv_x, mv_y, conf) or None for an invalid block."""
    older = older or newer
    beats = []
    for row in range(rows):
        for col in range(480):
            words = [0 if vector is None else model.vector_word(*vector)
                     for vector in (newer(col, row), older(col, row))]
            beats.append(model.beat(*words))
    return beats


def object_frame(motion, older_shift, background=(0, 0), rows=9, block_rows=(2, 5),
                 columns=(100, 179), background_conf=63):
    """Object of block columns 100 to 179 (sub-blocks 200 to 359) unless given otherwise,
    over a background, lying older_shift blocks back in field 1."""
    def field(shift_x, shift_y):
        def vector(col, row):
            inside = (columns[0] <= col + shift_x <= columns[1]
                      and block_rows[0] <= row + shift_y <= block_rows[1])
            return motion + (63,) if inside else background + (background_conf,)
        return vector
    return frame_of(rows, field(0, 0), field(*older_shift))


def labelled(labels):
    """(sub-block row, column) of every covering and every uncovering label."""
    places = {1: set(), 2: set()}
    for n, word in enumerate(labels):
        if word & 3:
            places[word & 3].add(divmod(n, 960))
    return places


def label_all(setting):
    return dict(setting, k_frame=0, k_row=0, t_cover=1, t_uncover=1)


def labelled_lines(labels, direction):
    """Sub-block rows (or columns for sideways motion) of each class, with counts."""
    lines = {1: {}, 2: {}}
    for n, word in enumerate(labels):
        klass = word & 3
        if klass:
            line = n % 960 if MOTION[direction][0] else n // 960
            lines[klass][line] = lines[klass].get(line, 0) + 1
    return lines


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
@pytest.mark.parametrize("direction, rows, onto, leaves", [
    ("down", 14, 22, 6), ("up", 14, 5, 21), ("right", 2, 360, 200), ("left", 2, 199, 359)])
def test_band_labels_follow_its_motion(cand_cols, direction, rows, onto, leaves):
    # block rows 3 to 10 or columns 100 to 179, one sub-block of motion at PHASE 128
    first, last = (3, 10) if direction in ("down", "up") else (100, 179)
    setting = settings(phase=128, k_frame=0, k_row=0, diff_thr=8, t_cover=1, t_uncover=1,
                       rows=rows)
    labels, _ = model.run_frames([band_frame(direction, rows, first, last)], [setting], cand_cols)
    lines = labelled_lines(labels[0], direction)
    length = 2 * rows if MOTION[direction][0] else 960
    assert lines[1] == {onto: length}
    assert lines[2] == {leaves: length}


def test_band_with_history_at_reset_settings():
    # r of both edges grows 8, 14, 19, 23 and so on, past both thresholds of 16 in the third frame
    frame = band_frame("down", 6, 2, 3)
    setting = model.setting_fields(0x1, 0x80, 0x22, 0x0100_1008, 6)
    labels, _ = model.run_frames([frame] * 12, [setting] * 12, 2)
    for index, frame_labels in enumerate(labels):
        lines = labelled_lines(frame_labels, "down")
        expected = ({8: 960}, {4: 960}) if index >= 2 else ({}, {})
        assert (lines[1], lines[2]) == expected, index
        onto = [model.decode_label(word)["r"] for word in frame_labels[8 * 960:9 * 960]]
        leaves = [model.decode_label(word)["r"] for word in frame_labels[4 * 960:5 * 960]]
        assert onto == [-r for r in leaves] and len(set(onto)) == 1, index
        assert onto[0] == (8, 14, 19, 23)[index] if index < 4 else onto[0] > 23


# FUNCTION REVIEW OF THE BOUNDARY LABELS

@pytest.mark.parametrize("cand_cols", [2, 3, 4])
@pytest.mark.parametrize("motion", [(32, 0), (48, 0), (0, 96)])
def test_pan_beyond_the_window_gives_no_labels(cand_cols, motion):
    # at PHASE 256 these pans carry blocks past the window's reach, and their holes lie in one motion
    frame = frame_of(4, lambda col, row: motion + (63,))
    setting = label_all(settings(phase=256, rows=4))
    labels, _ = model.run_frames([frame], [setting], cand_cols)
    assert labelled(labels[0]) == {1: set(), 2: set()}


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
def test_pan_with_invalid_blocks_gives_no_labels(cand_cols):
    # block rows 5 and 6 invalid in a pan down, then a 3 x 3 patch in a pan right
    rows_out = frame_of(8, lambda col, row: None if row in (5, 6) else (0, 16, 63))
    patch = frame_of(6, lambda col, row: None if 2 <= row <= 4 and 200 <= col <= 202
                     else (16, 0, 63))
    setting = label_all(settings(phase=256))
    labels, _ = model.run_frames([rows_out, patch], [dict(setting, rows=8), dict(setting, rows=6)],
                                 cand_cols)
    for frame_labels in labels:
        assert labelled(frame_labels) == {1: set(), 2: set()}


@pytest.mark.parametrize("diff_thr, labels_expected", [(8, True), (31, True), (32, False),
                                                       (255, False)])
def test_hole_needs_a_difference_above_diff_thr(diff_thr, labels_expected):
    # the band differs from the background by 32, for the hole as for the covering pair
    setting = label_all(settings(phase=128, diff_thr=diff_thr, rows=6))
    labels, _ = model.run_frames([band_frame("down", 6, 2, 3)], [setting], 2)
    lines = labelled_lines(labels[0], "down")
    if labels_expected:
        assert (lines[1], lines[2]) == ({8: 960}, {4: 960})
    else:
        assert (lines[1], lines[2]) == ({}, {})


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
def test_slow_object_within_diff_thr_gives_no_hole(cand_cols):
    # (0, +8) at PHASE 511 leaves a sub-block row, but is one motion with the background
    frame = object_frame((0, 8), (0, 0), rows=4, block_rows=(1, 2))
    labels, _ = model.run_frames([frame], [label_all(settings(phase=511, rows=4))], cand_cols)
    assert labelled(labels[0]) == {1: set(), 2: set()}


def test_hole_labels_follow_t_uncover_and_gain():
    frame = band_frame("down", 6, 2, 3)

    # the hole's g is -32, so a T_UNCOVER above 32 leaves it normal
    for t_uncover, expected in ((32, {4: 960}), (33, {})):
        setting = dict(label_all(settings(rows=6)), t_uncover=t_uncover)
        labels, _ = model.run_frames([frame], [setting], 2)
        assert labelled_lines(labels[0], "down") == {1: {8: 960}, 2: expected}

    # GAIN shrinks r in the hole as on the covering row
    for k in (1, 3):
        setting = settings(k_frame=k, k_row=k, t_cover=1, t_uncover=1, rows=6)
        labels, _ = model.run_frames([frame], [setting], 2)
        leaves = {model.decode_label(word)["r"] for word in labels[0][4 * 960:5 * 960]}
        onto = {model.decode_label(word)["r"] for word in labels[0][8 * 960:9 * 960]}
        assert (leaves, onto) == ({model.rsh(-32, k)}, {model.rsh(32, k)})
        setting["t_uncover"] = -model.rsh(-32, k) + 1
        labels, _ = model.run_frames([frame], [setting], 2)
        assert labelled_lines(labels[0], "down")[2] == {}


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
def test_low_confidence_outlier_gives_no_labels(cand_cols):
    # reset settings but T_UNCOVER 4095, history on, one vector (+64, 0) at conf 5
    frame = frame_of(3, lambda col, row: (64, 0, 5) if (col, row) == (200, 1) else (0, 0, 63))
    setting = model.setting_fields(0x1, 0x80, 0x22, 0xFFF0_1008, 3)
    labels, _ = model.run_frames([frame] * 3, [setting] * 3, cand_cols)
    for frame_labels in labels:
        assert labelled(frame_labels) == {1: set(), 2: set()}


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
@pytest.mark.parametrize("direction, onto, leaves", [
    ("down", {22, 23, 24}, {6, 7, 8}), ("up", {3, 4, 5}, {19, 20, 21})])
def test_band_passing_its_background_keeps_the_sign(cand_cols, direction, onto, leaves):
    # (0, +-48) at PHASE 256 moves three sub-block rows, so the band's projection passes
    # that of the background block next to it. The third row it leaves lies in the band's
    # second block row. Its window looks past the band's first block row, which moves
    # with it and leaves the row too, to the still block row beyond, so it is uncovering.
    frame = band_frame(direction, 14, 3, 10, speed=48)
    labels, _ = model.run_frames([frame], [label_all(settings(phase=256, rows=14))], cand_cols)
    lines = labelled_lines(labels[0], direction)
    assert lines[1] == dict.fromkeys(onto, 960)
    assert lines[2] == dict.fromkeys(leaves, 960)


@pytest.mark.parametrize("speed", [32, 48])
def test_object_against_opposite_background_has_no_uncovering_inside(speed):
    # the object moves down over a background moving up, both half a block at PHASE 128
    frame = object_frame((0, speed), (0, 1), background=(0, -speed))
    labels, _ = model.run_frames([frame], [label_all(settings(rows=9))], 2)
    places = labelled(labels[0])
    assert places[2] and all(row in (2, 3, 4, 5) for row, _ in places[2])
    assert all(8 <= row <= 13 for row, _ in places[1])
    for row in (11, 12):
        assert {(row, column) for column in range(200, 360)} <= places[1]


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
def test_oblique_motion_has_no_uncovering_on_its_leading_edges(cand_cols):
    # (+32, +8) at PHASE 128 moves one sub-block right and a quarter of one down, so
    # both the left column and the top row are trailing edges
    frame = object_frame((32, 8), (1, 0))
    labels, _ = model.run_frames([frame], [label_all(settings(rows=9))], cand_cols)
    places = labelled(labels[0])
    assert places[2] == ({(row, 200) for row in range(4, 12)}
                         | {(4, column) for column in range(200, 360)})
    assert {(12, column) for column in range(201, 361)} <= places[1]
    assert {(row, 360) for row in range(4, 13)} <= places[1]


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
def test_thin_band_moving_up_is_uncovering_where_it_leaves(cand_cols):
    # block rows 1 and 2 move up one sub-block row at PHASE 128, and the hole's
    # background is the still block below the band
    labels, _ = model.run_frames([band_frame("up", 4, 1, 2)], [label_all(settings(rows=4))],
                                 cand_cols)
    assert labelled_lines(labels[0], "up") == {1: {1: 960}, 2: {5: 960}}


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
def test_object_moving_left_is_uncovering_where_it_leaves(cand_cols):
    # the trailing edge's background is the still block right of the hole
    frame = object_frame((-32, 0), (-1, 0))
    labels, _ = model.run_frames([frame], [label_all(settings(rows=9))], cand_cols)
    assert labelled(labels[0]) == {1: {(row, 199) for row in range(4, 12)},
                                   2: {(row, 359) for row in range(4, 12)}}


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
def test_small_motion_shows_both_edges_at_once(cand_cols):
    # (+16, 0) moves 4, 8 and 16 quarter pixels, less than a whole sub-block at the first two
    frame = object_frame((16, 0), (0, 0), rows=4, block_rows=(1, 2))
    for phase in (64, 128, 256):
        labels, _ = model.run_frames([frame], [label_all(settings(phase=phase, rows=4))],
                                     cand_cols)
        places = labelled(labels[0])
        assert {(row, 360) for row in range(2, 6)} <= places[1], phase
        assert places[2] == {(row, 200) for row in range(2, 6)}, phase


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
@pytest.mark.parametrize("direction, rows, onto, leaves", [
    ("down", 14, 22, 6), ("up", 14, 5, 21), ("right", 2, 360, 200), ("left", 2, 199, 359)])
def test_band_partly_leaving_a_sub_block_is_uncovering(cand_cols, direction, rows, onto, leaves):
    # at PHASE 64 the band moves 8 quarter pixels, a quarter of a block
    first, last = (3, 10) if direction in ("down", "up") else (100, 179)
    setting = label_all(settings(phase=64, rows=rows))
    ranks = model.frame_ranks(band_frame(direction, rows, first, last), setting, cand_cols)
    labels, _ = model.track_frame(ranks, None, setting)
    lines = labelled_lines(labels, direction)
    length = 2 * rows if MOTION[direction][0] else 960
    assert lines == {1: {onto: length}, 2: {leaves: length}}
    assert model.track_frame(ranks, None, dict(setting, conf_thr=0), "eco")[0] == labels


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
@pytest.mark.parametrize("direction", ["down", "up", "right", "left"])
def test_band_edges_show_from_one_quarter_pixel(cand_cols, direction):
    # 32 quarter pixels a frame moves 1 at PHASE 4 (down, right) or 5 (up, left), and
    # 16, half a block, at PHASE 129
    rows = 4 if direction in ("down", "up") else 1
    first, last = (1, 2) if direction in ("down", "up") else (100, 179)
    beats = band_frame(direction, rows, first, last)
    step = sum(MOTION[direction])
    onto, leaves = (2 * last + 2, 2 * first) if step > 0 else (2 * first - 1, 2 * last + 1)
    length = 2 * rows if MOTION[direction][0] else 960
    for phase in (3, 4, 5, 8, 129):
        labels, _ = model.run_frames([beats], [label_all(settings(phase=phase, rows=rows))],
                                     cand_cols)
        lines = labelled_lines(labels[0], direction)
        if model.project(phase, 32 * step) == 0:
            assert lines == {1: {}, 2: {}}, phase
        else:
            assert lines == {1: {onto: length}, 2: {leaves: length}}, phase


def inside_at_both_times(columns, block_rows, shift):
    """Sub-blocks that an object of these blocks covers whole at t-1 and once moved by
    shift quarter pixels."""
    spans = []
    for (first, last), move in zip((columns, block_rows), shift):
        low = max(2 * first, -(-(32 * first + move) // 16))
        high = min(2 * last + 1, (32 * (last + 1) + move) // 16 - 1)
        spans.append(range(low, high + 1))
    return {(sy, sx) for sy in spans[1] for sx in spans[0]}


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
@pytest.mark.parametrize("speed", [64, -64])
def test_object_moving_a_block_is_uncovering_only_where_it_leaves(cand_cols, speed):
    # (+-64, 0) at PHASE 128 moves one block. At CC = 2 the half next to the trailing
    # edge has its neighbour outside the window, so only the other half shows.
    frame = object_frame((speed, 0), (2 if speed > 0 else -2, 0), rows=14, block_rows=(3, 10))
    labels, _ = model.run_frames([frame], [label_all(settings(rows=14))], cand_cols)
    places = labelled(labels[0])
    if speed > 0:
        leaves, onto = (200, 201), (360, 361)
    else:
        leaves, onto = (359, 358), (199, 198)
    halves = 1 if cand_cols == 2 else 2
    assert places[2] == {(row, column) for row in range(6, 22) for column in leaves[:halves]}
    assert places[1] == {(row, column) for row in range(6, 22) for column in onto[:halves]}
    assert not places[2] & inside_at_both_times((100, 179), (3, 10), (speed // 2, 0))


@pytest.mark.parametrize("cand_cols, motion, older_shift, columns", [
    (2, (-64, 0), (-2, 0), (100, 198)), (2, (64, 0), (2, 0), (100, 198)),
    (2, (-134, 0), (-2, 0), (100, 202)), (2, (134, 0), (2, 0), (100, 202)),
    (4, (154, 190), (2, 3), (100, 179)), (4, (-154, -190), (-2, -3), (100, 179))])
def test_object_moving_a_block_or_more_has_no_uncovering_inside(cand_cols, motion, older_shift,
                                                                columns):
    # at PHASE 128 these move 32, 67 and (77, 95) quarter pixels
    frame = object_frame(motion, older_shift, rows=14, block_rows=(3, 10), columns=columns)
    labels, _ = model.run_frames([frame], [label_all(settings(rows=14))], cand_cols)
    shift = tuple(model.project(128, component) for component in motion)
    uncovering = labelled(labels[0])[2]
    assert uncovering
    assert not uncovering & inside_at_both_times(columns, (3, 10), shift)


# UNCOVERED AREAS AND STILL OBJECTS

@pytest.mark.parametrize("cand_cols", [2, 4])
@pytest.mark.parametrize("speed, phase", [(64, 130), (64, 230), (-64, 187), (-64, 255),
                                          (128, 66), (-128, 94), (128, 128)])
def test_box_leaves_uncovering_as_deep_as_it_moves(cand_cols, speed, phase):
    # These move the box by 33 to 64 quarter pixels, up to four sub-block rows. Each row
    # it leaves, wholly or in part, lies in block row 4 or 5 (7 or 6 moving up), whose
    # window holds the still block row beyond the box's trailing edge.
    frame = object_frame((0, speed), (0, speed // 32), rows=12, block_rows=(4, 7))
    labels, _ = model.run_frames([frame], [label_all(settings(phase=phase, rows=12))], cand_cols)
    shift = model.project(phase, speed)
    depth = -(-abs(shift) // 16)
    assert 33 <= abs(shift) <= 64
    if speed > 0:
        leaves, onto = range(8, 8 + depth), range(16, 16 + depth)
    else:
        leaves, onto = range(16 - depth, 16), range(8 - depth, 8)
    places = labelled(labels[0])
    inner = range(204, 356)
    assert {(row, column) for row in leaves for column in inner} <= places[2]
    assert {row for row, column in places[2] if column in inner} == set(leaves)
    assert {row for row, column in places[1] if column in inner} == set(onto)
    assert not places[2] & inside_at_both_times((100, 179), (4, 7), (0, shift))


@pytest.mark.parametrize("speed, phase", [(64, 142), (64, 190), (-64, 143), (-64, 191)])
def test_box_leaves_three_sub_blocks_across_at_four_columns(speed, phase):
    # 36 and 48 quarter pixels across. The third sub-block it leaves is the even half of
    # the box's second column (the odd half moving left), whose four-column window holds
    # the still block beyond the box's trailing edge.
    frame = object_frame((speed, 0), (speed // 32, 0), rows=10, block_rows=(3, 6))
    labels, _ = model.run_frames([frame], [label_all(settings(phase=phase, rows=10))], 4)
    columns = (200, 201, 202) if speed > 0 else (357, 358, 359)
    assert labelled(labels[0])[2] == {(row, column) for row in range(6, 14) for column in columns}


STILL_OBJECT_CASES = (
    [(direction, cand_cols, phase) for direction in ("down", "up") for cand_cols in (2, 4)
     for phase in (5, 46, 127)]
    + [(direction, cand_cols, phase) for direction in ("right", "left") for cand_cols in (2, 3, 4)
       for phase in (5, 46)]
    + [("right", 4, 127), ("left", 4, 127)])


@pytest.mark.parametrize("direction, cand_cols, phase", STILL_OBJECT_CASES)
def test_still_object_over_moving_background(direction, cand_cols, phase):
    # The background moves 32 quarter pixels a frame, alike in both fields, so it moves
    # 1, 6 and 16 at these phases. It covers the object's edge sub-blocks on the side it
    # moves toward and uncovers those beyond the side it leaves, and nothing else. An
    # older background block that lies under the object at t-1 takes no part.
    step = MOTION[direction]
    rows, block_rows = (6, (1, 4)) if step[0] else (8, (2, 5))
    columns = (73, 150)
    background = (32 * step[0], 32 * step[1])
    frame = object_frame((0, 0), (0, 0), background, rows, block_rows, columns)
    labels, _ = model.run_frames([frame], [label_all(settings(phase=phase, rows=rows))], cand_cols)
    shift = model.project(phase, 32 * sum(step))
    assert abs(shift) in (1, 6, 16)
    first, last = columns if step[0] else block_rows
    onto, leaves = (2 * first, 2 * last + 2) if shift > 0 else (2 * last + 1, 2 * first - 1)
    along = block_rows if step[0] else columns
    span = range(2 * along[0], 2 * along[1] + 2)

    def line(number):
        return {(place, number) if step[0] else (number, place) for place in span}

    assert labelled(labels[0]) == {1: line(onto), 2: line(leaves)}


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
@pytest.mark.parametrize("side", ["left", "right"])
def test_trailing_corner_is_uncovering(cand_cols, side):
    # A box moving (+-32, 32) under a block row of another moving (-+64, 32): its top
    # sub-block at the trailing edge parts from the still block beside it, not from the
    # block above, which moves down as fast.
    sign = 1 if side == "left" else -1
    box = (156, 244) if sign > 0 else (141, 264)
    corner = box[0] if sign > 0 else box[1]
    other = (146, 156) if sign > 0 else (264, 274)

    def field(back):
        def vector(col, row):
            if box[0] <= col + back * sign <= box[1] and 3 <= row + back <= 8:
                return (32 * sign, 32, 63)
            if other[0] <= col - 2 * back * sign <= other[1] and 0 <= row + back <= 2:
                return (-64 * sign, 32, 63)
            return (0, 0, 63)
        return vector

    setting = label_all(settings(rows=10))
    beats = frame_of(10, field(0), field(1))
    ranks = model.frame_ranks(beats, setting, cand_cols)
    labels, _ = model.track_frame(ranks, None, setting)
    hx = 0 if sign > 0 else 1
    n = 6 * 960 + 2 * corner + hx
    assert (ranks[n]["hole"], ranks[n]["growth"]) == (1, -32)
    assert ranks[n]["bg_index"] == index_of(0, 2, -sign, cand_cols, hx)
    assert model.decode_label(labels[n])["class"] == 2


# OLDER BLOCKS PARTLY UNDER AN OBJECT AT T-1

def rows_of(rows, columns):
    return {(sy, sx) for sy in rows for sx in columns}


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
@pytest.mark.parametrize("phase, down, up", [(256, 15, -16), (128, 12, -12)])
def test_still_object_over_background_moving_part_of_a_block(cand_cols, phase, down, up):
    # Still boxes of blocks 73 to 150 and 313 to 390, block rows 2 to 5, over a background
    # moving down on the left half of the frame and up on the right. The older background
    # block next to a box's edge lies partly under the box at t-1, so it takes no part.
    # Projected from t-2 it would reach the box's second sub-block row.
    def vector(col, row):
        if (73 <= col <= 150 or 313 <= col <= 390) and 2 <= row <= 5:
            return (0, 0, 63)
        return (0, down if col < 240 else up, 63)

    labels, _ = model.run_frames([frame_of(8, vector)],
                                 [label_all(settings(phase=phase, rows=8))], cand_cols)
    left, right = range(146, 302), range(626, 782)
    assert labelled(labels[0]) == {1: rows_of([4], left) | rows_of([11], right),
                                   2: rows_of([12], left) | rows_of([3], right)}


@pytest.mark.parametrize("cand_cols", [3, 4])
@pytest.mark.parametrize("phase, speed", [(256, -16), (256, 15), (128, -12), (128, 12)])
def test_still_object_over_background_moving_part_of_a_block_across(cand_cols, phase, speed):
    # The same across. At CC = 2 the window of the box's edge sub-block ends at its own
    # block on the side of the background, so the older block never is a candidate there.
    frame = object_frame((0, 0), (0, 0), (speed, 0), rows=4, block_rows=(1, 2), columns=(73, 150))
    labels, _ = model.run_frames([frame], [label_all(settings(phase=phase, rows=4))], cand_cols)
    onto, leaves = (146, 302) if speed > 0 else (301, 145)
    assert labelled(labels[0]) == {1: rows_of(range(2, 6), [onto]),
                                   2: rows_of(range(2, 6), [leaves])}


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
def test_box_over_slower_background_covers_past_its_edge(cand_cols):
    # Blocks 121 to 256 of block row 1 move (+32, 0) over a background moving (+20, 0),
    # and blocks 300 to 435 of block row 2 move (-32, 0) over one moving (-20, 0). The
    # older background block ahead of a box lies partly under it at t-1 and takes no part.
    # At PHASE 128 a box moves one sub-block, onto 514 (599 moving left). At PHASE 256 it
    # moves a block and the background 20 quarter pixels, so the background that it hides
    # after t-1 lies in the second sub-block ahead (515 or 598). The first was hidden at
    # t-1 already. At CC = 2 the second one's window does not reach the box.
    def field(back):
        def vector(col, row):
            sign = 1 if row < 2 else -1
            first = 121 if sign > 0 else 300
            if first <= col + back * sign <= first + 135 and row == (1 if sign > 0 else 2):
                return (32 * sign, 0, 63)
            return (20 * sign, 0, 63)
        return vector

    frame = frame_of(4, field(0), field(1))
    for phase, ahead in ((128, 1), (256, 2)):
        labels, _ = model.run_frames([frame], [label_all(settings(phase=phase, rows=4))],
                                     cand_cols)
        covering = rows_of([2, 3], [513 + ahead]) | rows_of([4, 5], [600 - ahead])
        if phase == 256 and cand_cols == 2:
            covering = set()
        assert labelled(labels[0]) == {1: covering, 2: set()}, phase


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
def test_box_over_slower_background_covers_past_its_edge_down_and_up(cand_cols):
    # Block rows 2 to 4 of blocks 121 to 200 move (0, +32) over a background moving
    # (0, +20), and those of blocks 300 to 379 move (0, -32) over one moving (0, -20).
    # Covering lies on the first sub-block row ahead at PHASE 128 and on the second one
    # at PHASE 256, as across, and the window holds the box at every width.
    def field(back):
        def vector(col, row):
            sign = 1 if col < 240 else -1
            first = 121 if sign > 0 else 300
            if first <= col <= first + 79 and 2 <= row + back * sign <= 4:
                return (0, 32 * sign, 63)
            return (0, 20 * sign, 63)
        return vector

    frame = frame_of(7, field(0), field(1))
    for phase, ahead in ((128, 1), (256, 2)):
        labels, _ = model.run_frames([frame], [label_all(settings(phase=phase, rows=7))],
                                     cand_cols)
        assert labelled(labels[0]) == {
            1: rows_of([9 + ahead], range(242, 402)) | rows_of([4 - ahead], range(600, 760)),
            2: set()}, phase


# ECO REVISION: CONFIDENCE HOLD

def sub_block(growth, fg_conf=63, bg_conf=63, has_fg=1, has_bg=1):
    return {"has_fg": has_fg, "has_bg": has_bg, "hole": 0, "fg_index": 7 if has_fg else 63,
            "bg_index": 22 if has_bg else 63, "fg_conf": fg_conf if has_fg else 0,
            "bg_conf": bg_conf if has_bg else 0, "growth": growth}


def eco_track(ranks, history=None, **fields):
    _, r_values = model.track_frame(ranks, history, settings(**fields), revision="eco")
    return r_values


def test_eco_hold_keeps_previous_value():
    ranks = [sub_block(40), sub_block(-40, bg_conf=19), sub_block(-40, fg_conf=19),
             sub_block(-40, bg_conf=20)] + [sub_block(0)] * 956
    assert eco_track(ranks, k_frame=0, k_row=0, conf_thr=20)[:4] == [40, 40, 40, -40]


def test_eco_held_sub_block_keeps_its_label_and_history_word():
    ranks = [sub_block(40), sub_block(-40, fg_conf=5, bg_conf=9)] + [sub_block(0)] * 958
    labels, r_values = model.track_frame(ranks, None, settings(k_frame=0, k_row=0, conf_thr=20),
                                         revision="eco")
    assert len(labels) == 960
    held = model.decode_label(labels[1])
    assert held["r"] == 40 and held["class"] == 1
    assert (held["fg_index"], held["bg_index"], held["fg_conf"], held["bg_conf"]) == (7, 22, 5, 9)
    assert model.history_words(r_values)[0] == model.history_word(40, 40)


def test_eco_threshold_crossed_within_row():
    # confidence falls below 30 and recovers, and growth moves meanwhile
    confs = [63, 45, 31, 30, 29, 12, 0, 29, 30, 50]
    growth = [64, 32, 16, 8, -8, -16, -32, -64, -48, 24]
    ranks = [sub_block(g, fg_conf=c) for g, c in zip(growth, confs)]
    ranks += [sub_block(g, bg_conf=c) for g, c in ((50, 40), (10, 29), (-30, 30))]
    ranks += [sub_block(0)] * (960 - len(ranks))
    r_values = eco_track(ranks, k_frame=0, k_row=1, conf_thr=30)
    assert r_values[:13] == [64, 48, 32, 20, 20, 20, 20, 20, -14, 5, 28, 28, -1]
    free = eco_track(ranks, k_frame=0, k_row=1, conf_thr=0)
    assert free[:5] == [64, 48, 32, 20, 6]


def test_eco_row_seed_wins():
    # every sub-block would hold, yet each row still starts from its own e
    ranks = [sub_block(17 + n % 7, fg_conf=1) for n in range(1920)]
    r_values = eco_track(ranks, k_frame=0, k_row=0, conf_thr=63)
    assert r_values[0] == 17
    assert set(r_values[:960]) == {17}
    assert r_values[960] == 17 + 960 % 7
    assert set(r_values[960:]) == {17 + 960 % 7}


def test_eco_row_seed_wins_with_history():
    history = [n % 50 for n in range(1920)]
    ranks = [sub_block(100, fg_conf=3, bg_conf=3)] * 1920
    r_values = eco_track(ranks, history, k_frame=1, k_row=2, conf_thr=10)
    for start in (0, 960):
        assert r_values[start] == model.e_stage(history[start], 100, 1)
        assert r_values[start + 1:start + 960] == [r_values[start]] * 959


def test_eco_hold_without_background_counts_foreground_only():
    ranks = [sub_block(9), sub_block(0, has_bg=0), sub_block(0, has_bg=0, fg_conf=29),
             sub_block(0, has_fg=0, has_bg=0)] + [sub_block(0)] * 956
    assert eco_track(ranks, k_frame=0, k_row=0, conf_thr=30)[:4] == [9, 0, 0, 0]
    ranks[1] = sub_block(5, has_bg=1)
    ranks[2] = sub_block(7, has_bg=0, fg_conf=29)
    assert eco_track(ranks, k_frame=0, k_row=0, conf_thr=30)[:3] == [9, 5, 5]

    # the absent background's confidence reads 0 and must not hold
    ranks = [sub_block(9), sub_block(3, has_bg=0, fg_conf=30)] + [sub_block(0)] * 958
    assert eco_track(ranks, k_frame=0, k_row=0, conf_thr=30)[:2] == [9, 3]


def test_eco_sub_block_without_selected_vectors_never_holds():
    # without a foreground or a background g is 0, so e comes from history alone
    history = [0, 20, 40] + [0] * 957
    ranks = [sub_block(40), sub_block(0, has_fg=0, has_bg=0),
             sub_block(0, has_fg=0, has_bg=0)] + [sub_block(0)] * 957
    r_values = eco_track(ranks, history, k_frame=1, k_row=0, conf_thr=63)
    assert r_values[:3] == [20, 10, 20]


def hole(growth, bg_conf, fg_conf=None):
    result = dict(sub_block(growth, bg_conf=bg_conf, has_fg=fg_conf is not None), hole=1)
    if fg_conf is not None:
        result["fg_conf"] = fg_conf
    return result


def test_eco_hole_is_held_by_its_background_confidence():
    # a background without a foreground counts alone, although the ranking gives a hole
    # its own block as the foreground
    ranks = [sub_block(40), hole(-32, 3), hole(-24, 29), hole(-16, 30), hole(-8, 63)]
    ranks += [sub_block(0)] * (960 - len(ranks))
    assert eco_track(ranks, k_frame=0, k_row=0, conf_thr=30)[:5] == [40, 40, 40, -16, -8]
    assert eco_track(ranks, k_frame=0, k_row=0, conf_thr=0)[:5] == [40, -32, -24, -16, -8]

    # with the own block as its foreground a hole counts both
    ranks[1:4] = [hole(-32, 63, fg_conf=29), hole(-24, 29, fg_conf=63), hole(-16, 30, fg_conf=30)]
    assert eco_track(ranks, k_frame=0, k_row=0, conf_thr=30)[:4] == [40, 40, 40, -16]


def test_eco_threshold_63():
    ranks = [sub_block(40), sub_block(-8), sub_block(-16, bg_conf=62),
             sub_block(-24, fg_conf=62), sub_block(-32, has_bg=0),
             sub_block(-40, has_bg=0, fg_conf=62), sub_block(0, has_fg=0, has_bg=0),
             hole(-48, 63), hole(-56, 62)]
    ranks += [sub_block(0)] * (960 - len(ranks))
    r_values = eco_track(ranks, k_frame=0, k_row=0, conf_thr=63)
    assert r_values[:9] == [40, -8, -8, -8, -32, -32, 0, -48, -48]


def test_eco_threshold_zero_is_the_base_revision():
    rng = random.Random(61)
    ranks = []
    for _ in range(1920):
        has_fg = int(rng.random() < 0.9)
        has_bg = has_fg and int(rng.random() < 0.6)
        ranks.append(sub_block(rng.randint(-300, 300) if has_bg else 0, rng.randint(0, 63),
                               rng.randint(0, 63), has_fg, has_bg))
    history = [rng.randint(-500, 500) for _ in range(1920)]
    setting = settings(k_frame=1, k_row=2, rows=1, conf_thr=0)
    base = model.track_frame(ranks, history, setting)
    assert model.track_frame(ranks, history, setting, revision="eco") == base
    held = model.track_frame(ranks, history, dict(setting, conf_thr=32), revision="eco")
    assert held[1] != base[1]


def test_base_revision_ignores_conf_thr():
    ranks = [sub_block(40), sub_block(-40, fg_conf=1)] + [sub_block(0)] * 958
    base = model.track_frame(ranks, None, settings(k_frame=0, k_row=0, conf_thr=63))
    assert base[1][:2] == [40, -40]
    assert base == model.track_frame(ranks, None, settings(k_frame=0, k_row=0))


def test_eco_frames_match_base_at_zero_and_carry_held_history():
    frames = [moving_frame(2, 0), moving_frame(2, -4), moving_frame(2, -8)]
    plain = [settings(rows=2, hist_en=1)] * 3
    base = model.run_frames(frames, plain)
    assert model.run_frames(frames, [dict(s, conf_thr=0) for s in plain], revision="eco") == base
    assert model.run_frames(frames, [dict(s, conf_thr=63) for s in plain]) == base

    # a threshold in the second frame only; the third frame's history is the held r
    thresholds = [dict(s, conf_thr=t) for s, t in zip(plain, (0, 61, 0))]
    labels, words = model.run_frames(frames, thresholds, revision="eco")
    assert labels[0] == base[0][0] and words[0] == base[1][0]
    assert words[1] != base[1][1]
    ranks = model.frame_ranks(frames[1], plain[1])
    _, held = model.track_frame(ranks, model.unpack_history(words[0]), thresholds[1], "eco")
    assert words[1] == model.history_words(held)
    expected, _ = model.track_frame(model.frame_ranks(frames[2], plain[2]),
                                    model.unpack_history(words[1]), plain[2])
    assert labels[2] == expected


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
@pytest.mark.parametrize("speed", [32, -32])
def test_eco_hole_with_doubtful_background_is_held(cand_cols, speed):
    # the background has confidence 20 against CONF_THR 32, the object 63
    frame = object_frame((speed, 0), (1 if speed > 0 else -1, 0), rows=14, block_rows=(3, 10),
                         background_conf=20)
    setting = dict(label_all(settings(rows=14)), conf_thr=32)
    ranks = model.frame_ranks(frame, setting, cand_cols)
    labels, _ = model.track_frame(ranks, None, setting, "eco")
    base, _ = model.track_frame(ranks, None, setting)
    column = 200 if speed > 0 else 359
    for row in range(6, 22):
        n = 960 * row + column
        assert (ranks[n]["hole"], ranks[n]["bg_conf"]) == (1, 20)
        held = model.decode_label(labels[n])
        assert (held["r"], held["class"]) == (model.decode_label(labels[n - 1])["r"], 0)
        assert held["r"] == 0
        assert model.decode_label(base[n])["class"] == 2


@pytest.mark.parametrize("cand_cols", [2, 3, 4])
@pytest.mark.parametrize("speed", [32, -32])
def test_eco_hole_with_doubtful_own_block_is_held(cand_cols, speed):
    # The object has confidence 25 against CONF_THR 32 in field 0 and 63 in field 1, its
    # background 45. At PHASE 159 it moves 20 quarter pixels and covers none of its
    # trailing sub-block. At PHASE 96 it moves 12, and its older block behind the own block
    # covers that sub-block at less cost. At both the hole's foreground is the own block,
    # whose confidence holds it.
    def field(back, conf):
        def vector(col, row):
            if 100 <= col + back * speed // 32 <= 179 and 1 <= row <= 4:
                return (speed, 0, conf)
            return (0, 0, 45)
        return vector

    beats = frame_of(6, field(0, 25), field(1, 63))
    column = 200 if speed > 0 else 359
    for phase, shift in ((159, 20), (96, 12)):
        assert abs(model.project(phase, speed)) == shift
        setting = dict(settings(phase=phase, k_frame=1, k_row=0, t_cover=1, t_uncover=1, rows=6),
                       conf_thr=32)
        ranks = model.frame_ranks(beats, setting, cand_cols)
        labels, _ = model.track_frame(ranks, None, setting, "eco")
        base, _ = model.track_frame(ranks, None, setting)
        for row in range(2, 10):
            n = 960 * row + column
            own = index_of(0, 2, 0, cand_cols, column & 1)
            assert (ranks[n]["hole"], ranks[n]["fg_index"], ranks[n]["fg_conf"]) == (1, own, 25)
            assert ranks[n]["bg_conf"] == 45
            held = model.decode_label(labels[n])
            assert (held["r"], held["class"]) == (model.decode_label(labels[n - 1])["r"], 0)
            assert model.decode_label(base[n])["class"] == 2


def test_revision_is_checked():
    with pytest.raises(ValueError):
        model.track_frame([sub_block(0)] * 960, None, settings(), revision="occlusion_eco")


# CLASSIFICATION AND REGISTERS

def test_class_thresholds_are_inclusive():
    assert model.classify(1, 16, 16, 16) == 1
    assert model.classify(1, 15, 16, 16) == 0
    assert model.classify(1, -16, 16, 16) == 2
    assert model.classify(1, 0, 0, 0) == 1
    assert model.classify(0, 100, 16, 16) == 0


@pytest.mark.parametrize("value, rows", [(0, 270), (1, 1), (270, 270), (271, 270),
                                         (511, 270), (512 + 3, 3)])
def test_effective_rows(value, rows):
    assert model.effective_rows(value) == rows


def test_register_round_trip():
    setting = settings(hist_en=1, phase=300, k_frame=3, k_row=9, diff_thr=200,
                       t_cover=4095, t_uncover=17, rows=5)
    assert model.setting_fields(*model.register_values(setting)) == setting
    eco = dict(setting, conf_thr=45)
    assert model.register_values(eco, "eco") == model.register_values(setting) + (45,)
    assert model.setting_fields(*model.register_values(eco, "eco")) == eco
    assert model.register_values(settings(hist_en=0, phase=128, k_frame=2, k_row=2,
                                          diff_thr=8, t_cover=16, t_uncover=16,
                                          rows=270)) == (0, 128, 0x22, 0x01001008, 270)


# FRAMES AND HISTORY

def moving_frame(rows, offset):
    beats = []
    for row in range(rows):
        for col in range(480):
            moving = 100 + offset <= col < 140 + offset and row == 0
            vector = model.vector_word(-24 if moving else 4, 0, 60)
            beats.append(model.beat(vector, vector))
    return beats


def test_run_frames_sizes_and_history():
    setting_list = [settings(rows=2, hist_en=1), settings(rows=1, hist_en=1)]
    frames = [moving_frame(2, 0), moving_frame(1, -4)]
    labels, words = model.run_frames(frames, setting_list)
    assert [len(frame) for frame in labels] == [3840, 1920]
    assert [len(frame) for frame in words] == [1920, 960]
    ranks = model.frame_ranks(frames[1], setting_list[1])
    history = model.unpack_history(words[0][:960])
    expected, _ = model.track_frame(ranks, history, setting_list[1])
    assert labels[1] == expected
    assert labels[1] != model.track_frame(ranks, None, setting_list[1])[0]


def test_first_frame_ignores_hist_en():
    frame = moving_frame(1, 0)
    with_enable, _ = model.run_frames([frame], [settings(hist_en=1)])
    without, _ = model.run_frames([frame], [settings(hist_en=0)])
    assert with_enable == without


def test_history_shortfall_is_refused():
    with pytest.raises(ValueError):
        model.run_frames([moving_frame(1, 0), moving_frame(2, 0)],
                         [settings(rows=1), settings(rows=2, hist_en=1)])


def test_row_seed_restarts_each_row():
    frame = moving_frame(2, 0)
    setting = settings(rows=2)
    ranks = model.frame_ranks(frame, setting)
    _, r_values = model.track_frame(ranks, None, setting)
    for start in range(0, len(ranks), 960):
        assert r_values[start] == model.rsh(ranks[start]["growth"], 2)


# CASE FILES

@pytest.mark.parametrize("revision, folder", [("base", "cases"), ("eco", "cases_eco")])
def test_cases_are_current(tmp_path, revision, folder):
    import subprocess
    tests = os.path.dirname(os.path.abspath(__file__))
    subprocess.run([sys.executable, os.path.join(tests, "gen_cases.py"), "--revision", revision,
                    "--out", str(tmp_path)], check=True, stdout=subprocess.DEVNULL)
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(n for n in os.listdir(os.path.join(tests, folder))
                           if n.split(".")[-1] in ("cfg", "vec", "lab", "hist"))
    for name in names:
        with open(tmp_path / name) as fresh, open(os.path.join(tests, folder, name)) as kept:
            assert fresh.read() == kept.read(), name
