#!/usr/bin/env python3
"""Random column entries for cand_window and proj_rank, with the model's ranking of every sub-block."""

import argparse
import collections
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import occlusion_model as model  # noqa: E402

ENTRIES = 10
STIMULUS_DIGITS = 100
EXPECTED_DIGITS = 12


# SETTINGS

def frame_settings(rng):
    # Small phases make large covering vectors, so distances near 256 occur.
    phase = rng.choice([0, 511, rng.randrange(1, 24), rng.randrange(512), rng.randrange(512)])
    diff_thr = rng.choice([rng.randrange(17), rng.randrange(16, 100), rng.randrange(100, 256)])
    return {
        "hist_use": rng.randrange(2),
        "phase": phase,
        "k_frame": rng.randrange(16),
        "k_row": rng.randrange(16),
        "diff_thr": diff_thr,
        "t_cover": rng.randrange(4096),
        "t_uncover": rng.randrange(4096),
        "rows": rng.randrange(1, 271),
        "scatter": rng.choice([0.15, 0.15, 0.15, 0.9]),
    }


def pack_settings(setting):
    return (setting["hist_use"]
            | setting["phase"] << 1
            | setting["k_frame"] << 10
            | setting["k_row"] << 14
            | setting["diff_thr"] << 18
            | setting["t_cover"] << 26
            | setting["t_uncover"] << 38
            | setting["rows"] << 50)


# VECTORS

def clip(value, low, high):
    return max(low, min(high, value))


def left_columns(cand_cols, hx):
    return (cand_cols - hx) // 2


def random_motion(rng, field, row, setting, cand_cols):
    """A vector, most often aimed to cover some sub-block of the window."""
    multiplier = setting["phase"] + 256 * field
    style = rng.random()
    if style < setting["scatter"]:
        return rng.randrange(-4096, 4096), rng.randrange(-2048, 2048)
    if style < setting["scatter"] + 0.05:
        return (rng.choice([-4096, 4095, rng.randrange(-4096, 4096)]),
                rng.choice([-2048, 2047, rng.randrange(-2048, 2048)]))
    hx = rng.randrange(2)
    column = rng.randrange(cand_cols)
    target_x = rng.randrange(-31, 16) - 32 * (column - left_columns(cand_cols, hx)) + 16 * hx
    target_y = rng.randrange(-31, 16) - 32 * (row - 2) + 16 * rng.randrange(2)
    if multiplier == 0:
        return rng.randrange(-24, 25), rng.randrange(-24, 25)
    mv_x = round(target_x * 256 / multiplier) + rng.randrange(-3, 4)
    mv_y = round(target_y * 256 / multiplier) + rng.randrange(-3, 4)
    return clip(mv_x, -4096, 4095), clip(mv_y, -2048, 2047)


def related_motion(rng, motion, diff_thr):
    """A vector at a chosen distance from another, or None for an unrelated one."""
    pick = rng.random()
    if pick < 0.2:
        distance = 0
    elif pick < 0.7:
        distance = max(diff_thr + rng.choice([-1, 0, 0, 1]), 0)
    elif pick < 0.8:
        # Distances that an 8-bit compare would wrap onto DIFF_THR or below it
        distance = rng.choice([255, 256, 257, 256 + diff_thr, 511, 512 + diff_thr])
    else:
        return None
    part_x = rng.randrange(distance + 1)
    mv_x = clip(motion[0] + rng.choice([-1, 1]) * part_x, -4096, 4095)
    mv_y = clip(motion[1] + rng.choice([-1, 1]) * (distance - part_x), -2048, 2047)
    return mv_x, mv_y


def random_word(rng, motion):
    if rng.random() < 0.3:
        conf = rng.choice([40, 50, 63])
    else:
        conf = rng.randrange(64)
    valid = 1 if rng.random() < 0.9 else 0
    return model.vector_word(motion[0], motion[1], conf, valid)


def random_block(rng, row, setting, cand_cols):
    """Field-0 and field-1 words of one block, most often near each other."""
    first = rng.randrange(2)
    motions = [None, None]
    motions[first] = random_motion(rng, first, row, setting, cand_cols)
    motions[1 - first] = (related_motion(rng, motions[first], setting["diff_thr"])
                          or random_motion(rng, 1 - first, row, setting, cand_cols))
    return [random_word(rng, motion) for motion in motions]


def random_column(rng, setting, cand_cols):
    """Inside bit and vector word of every window row of both fields."""
    # Inside-frame belongs to the block row, so both fields share it.
    inside = [1 if rng.random() < 0.9 else 0 for _ in range(5)]
    words = [random_block(rng, row, setting, cand_cols) for row in range(5)]

    # Some field-0 vectors repeat the field-1 vector of a block that overlaps theirs at
    # t-1, so moved older candidates take part. An older vector that moves by a part of
    # a block across is made to stay in its column for some of them.
    for row in range(5):
        older = model.decode_vector(words[row][1])
        motion = (older["mv_x"], older["mv_y"])
        if rng.random() < 0.3:
            motion = (0, motion[1])
            words[row][1] = model.vector_word(0, motion[1], older["conf"], older["valid"])
        under = blocks_at_t1(row, 0, motion)
        if {column for _, column in under} != {0} or rng.random() >= 0.5:
            continue
        for landing_row, _ in under:
            if 0 <= landing_row < 5:
                related = related_motion(rng, motion, setting["diff_thr"])
                if related:
                    words[landing_row][0] = random_word(rng, related)
    return [(inside[entry % 5], words[entry % 5][entry // 5]) for entry in range(ENTRIES)]


def pan_motion(rng, setting, cand_cols):
    """A motion that moves every block of the window off the sub-block, or None when
    the phase is too small for one."""
    reach = 32 * cand_cols + 48
    if setting["phase"] * 4095 < reach * 256:
        return None
    mv_x = -(-reach * 256 // setting["phase"])
    return rng.choice([-1, 1]) * mv_x, rng.randrange(-8, 9)


def pan_column(rng, setting, pan):
    """A column of one motion, some blocks a whole DIFF_THR from it in field 0 and one
    more in field 1, so that only the older field parts from the own block."""
    diff_thr = setting["diff_thr"]
    away = 1 if pan[0] > 0 else -1
    inside = [1 if rng.random() < 0.95 else 0 for _ in range(5)]
    words = []
    for _ in range(5):
        newer = older = pan
        if rng.random() < 0.3 and diff_thr > 0:
            newer = (clip(pan[0] + away * diff_thr, -4096, 4095), pan[1])
            older = (clip(newer[0] + away, -4096, 4095), pan[1])
        conf = rng.randrange(64)
        words.append([model.vector_word(*newer, conf), model.vector_word(*older, conf)])
    return [(inside[entry % 5], words[entry % 5][entry // 5]) for entry in range(ENTRIES)]


def object_scene(rng, setting, cand_cols, start):
    """A box of one motion over a background of another, as motion, background, window
    rows and block columns. Each moves up to 80 quarter pixels at the phase."""
    phase = setting["phase"]

    def component(limit):
        if phase == 0 or rng.random() < 0.3:
            return rng.randrange(-8, 9)
        return clip(round(rng.randrange(-80, 81) * 256 / phase), -limit, limit - 1)

    def motion():
        return component(4096), component(2048)

    box = motion()
    background = (0, 0) if rng.random() < 0.5 else motion()
    # at times a still box over a moving background
    if rng.random() < 0.3:
        box, background = (0, 0), box

    # A background that moves with the box along one axis and parts from it across the
    # other. Behind a box whose blocks spread within DIFF_THR, a hole's growth then
    # differs from the sign of the two blocks' positions.
    if rng.random() < 0.2:
        axis = rng.randrange(2)
        apart = rng.choice([-1, 1]) * (setting["diff_thr"] + 1 + rng.randrange(16))
        along = rng.randrange(3) * (1 if box[axis] >= 0 else -1)
        background = [0, 0]
        background[axis] = box[axis] + along
        background[1 - axis] = box[1 - axis] + apart
        background = (clip(background[0], -4096, 4095), clip(background[1], -2048, 2047))
    top = rng.randrange(5)
    rows = (top, rng.randrange(top, 5))
    first = start + rng.randrange(cand_cols + 2)
    return box, background, rows, (first, first + rng.randrange(cand_cols + 2))


def object_column(rng, setting, scene, number):
    """Window column of a box scene. Field 1 holds the box one frame's motion back, found
    through the blocks that each field-1 block overlaps at t-1. Where those blocks lie
    both in the box and outside it, the block straddles the box's edge and takes either
    motion."""
    box, background, (top, bottom), (first, last) = scene
    diff_thr = setting["diff_thr"]

    def in_box(column, row):
        return first <= column <= last and top <= row <= bottom

    inside = [1 if rng.random() < 0.95 else 0 for _ in range(5)]
    words = []
    for row in range(5):
        covered = {in_box(column, landing_row)
                   for landing_row, column in blocks_at_t1(row, number, box)}
        straddles = len(covered) > 1 and rng.random() < 0.5
        older = box if covered == {True} or straddles else background
        pair = []
        for motion in (box if in_box(number, row) else background, older):
            if rng.random() < 0.4:
                motion = related_motion(rng, motion, diff_thr) or motion
            pair.append(random_word(rng, motion))
        words.append(pair)
    return [(inside[entry % 5], words[entry % 5][entry // 5]) for entry in range(ENTRIES)]


def chain_column(rng, setting, cand_cols):
    """A column whose own block moves a little down (or up), the block above (below) it
    more but within DIFF_THR, and the block beyond that as far as the own block or a
    little further, but apart across. A hole of the own block then takes the block beyond
    as its background, with a growth whose sign the positions would turn."""
    phase = max(setting["phase"], 1)
    diff_thr = setting["diff_thr"]
    sign = rng.choice([-1, 1])

    def down(target):
        return clip(sign * round(target * 256 / phase), -2048, 2047)

    own = (0, down(rng.randrange(17, 25)))
    chain = (rng.randrange(-2, 3), down(rng.randrange(49, 56)))
    beyond = (own[0] + rng.choice([-1, 1]) * (diff_thr + 1 + rng.randrange(8)),
              down(rng.randrange(25, 32)))
    order = [beyond, chain, own] if sign > 0 else [own, chain, beyond]
    inside = [1] * 5
    words = [random_block(rng, row, setting, cand_cols) for row in range(5)]
    for row, motion in zip((0, 1, 2) if sign > 0 else (2, 3, 4), order):
        words[row][0] = model.vector_word(clip(motion[0], -4096, 4095), motion[1], rng.randrange(64))
    return [(inside[entry % 5], words[entry % 5][entry // 5]) for entry in range(ENTRIES)]


def outside_column(rng):
    # No SRAM read, so the vector bus carries whatever it held.
    return [(0, rng.getrandbits(32)) for _ in range(ENTRIES)]


# ENTRY SEQUENCE

def row_entries(rng, setting, cand_cols, hy, blocks):
    """Column entries of one sub-block row of blocks 0 to blocks - 1, some with a
    run of columns of one motion or a box scene."""
    read = {}
    pan = pan_motion(rng, setting, cand_cols) if rng.random() < 0.3 else None
    pan_start = rng.randrange(-cand_cols, blocks)
    scene_start = rng.randrange(-cand_cols, blocks)
    scene = object_scene(rng, setting, cand_cols, scene_start) if rng.random() < 0.5 else None

    def column(number):
        if not 0 <= number < model.BLOCK_COLS:
            return outside_column(rng)
        if number not in read:
            if pan and pan_start <= number < pan_start + cand_cols + 3:
                read[number] = pan_column(rng, setting, pan)
            elif scene and scene_start <= number < scene_start + 2 * cand_cols + 4:
                read[number] = object_column(rng, setting, scene, number)
            elif rng.random() < 0.05:
                read[number] = chain_column(rng, setting, cand_cols)
            else:
                read[number] = random_column(rng, setting, cand_cols)
        return read[number]

    # preload
    left = left_columns(cand_cols, 0)
    entries = [{"number": number, "column": column(number)}
               for number in range(-left, cand_cols - 1 - left)]

    # An entry of the column before it reloads, and one outside the frame then has no entry.
    previous = cand_cols - 2 - left
    for block in range(blocks):
        for hx in (0, 1):
            number = block + cand_cols - 1 - left_columns(cand_cols, hx)
            entry = {"sub_block": {"block": block, "hx": hx, "hy": hy,
                                   "row_start": int(block == 0 and hx == 0)}}
            if number != previous or 0 <= number < model.BLOCK_COLS:
                entry.update(number=number, column=column(number))
            entries.append(entry)
            previous = number
    return entries


def frame_entries(rng, frame, setting, cand_cols):
    """Column entries and sub-blocks of one short frame, in the issue order."""
    entries = []
    for row in range(rng.randrange(2, 5)):
        # Most rows stop after a few blocks, and some run to the right edge.
        blocks = model.BLOCK_COLS if rng.random() < 0.06 else rng.randrange(2, 9)
        entries.extend(row_entries(rng, setting, cand_cols, rng.randrange(2), blocks))
    entries[0]["frame_start"] = 1
    sub_blocks = [entry["sub_block"] for entry in entries if "sub_block" in entry]
    for sub_block in sub_blocks:
        sub_block["frame_start"] = 0
        sub_block["frame_end"] = 0
    sub_blocks[0]["frame_start"] = 1
    sub_blocks[-1]["frame_end"] = 1
    for entry in entries:
        entry["frame"] = frame
    return entries


def schedule(rng, frames, cand_cols):
    """Cycles with idle gaps, and the frame whose settings each cycle sees."""
    settings = [frame_settings(rng) for _ in range(frames)]
    cycles = []
    for frame, setting in enumerate(settings):
        cycles.extend({"frame": frame} for _ in range(3 if frame == 0 else rng.randrange(1, 4)))
        for entry in frame_entries(rng, frame, setting, cand_cols):
            if rng.random() < 0.2:
                cycles.extend({"frame": frame} for _ in range(rng.randrange(1, 3)))
            cycles.append(entry)
    cycles.extend({"frame": frames - 1} for _ in range(12))

    # The issue point takes the next frame's settings right after the last issue
    # of a frame, so they can arrive here up to two cycles ahead of that frame's
    # last entries. They arrive at least three cycles before the next frame's
    # first column, and the projectors rely on that lead.
    shown = [cycle["frame"] for cycle in cycles]
    for index in range(1, len(cycles)):
        if cycles[index]["frame"] != cycles[index - 1]["frame"]:
            last = index - 1
            while "column" not in cycles[last] and "sub_block" not in cycles[last]:
                last -= 1
            first = index
            while "column" not in cycles[first]:
                first += 1
            lead = rng.randrange(max(3 - (first - index), 0), 3)
            for earlier in range(max(last - lead + 1, 0), index):
                shown[earlier] = cycles[index]["frame"]
    return settings, cycles, shown


# EXPECTED RESULTS

def blocks_at_t1(row, column, vector):
    """Window rows and columns of the blocks that a field-1 block overlaps at t-1: one
    or two rows by one or two columns."""
    first_row, first_column = row + (vector[1] >> 5), column + (vector[0] >> 5)
    rows = [first_row] + ([first_row + 1] if vector[1] & 31 else [])
    columns = [first_column] + ([first_column + 1] if vector[0] & 31 else [])
    return [(landing_row, landing_column) for landing_row in rows for landing_column in columns]


def centre_at_t1(row, column, vector):
    """Window row and column of the block that holds a field-1 block's centre at t-1,
    the one block that an agreement check of the centre alone would read."""
    return row + ((vector[1] + 16) >> 5), column + ((vector[0] + 16) >> 5)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def offsets(index, vector, hx, hy, phase, cand_cols):
    """Offset of a candidate's projected block from the sub-block, across and down."""
    left = left_columns(cand_cols, hx)
    field, rest = divmod(index, 5 * cand_cols)
    row, column = divmod(rest, cand_cols)
    multiplier = phase + 256 * field
    return (32 * (column - left) + model.project(multiplier, vector[0]) - 16 * hx,
            32 * (row - 2) + model.project(multiplier, vector[1]) - 16 * hy)


def covering_vectors(cands, hx, hy, phase, cand_cols):
    """Valid candidates that cover the sub-block, before the field agreement, with their
    vectors and costs."""
    found = {}
    for index, (inside, word) in enumerate(cands):
        vector = model.decode_vector(word)
        if not (inside and vector["valid"]):
            continue
        motion = (vector["mv_x"], vector["mv_y"])
        ox, oy = offsets(index, motion, hx, hy, phase, cand_cols)
        if -32 < ox < 16 and -32 < oy < 16:
            found[index] = (motion, abs(ox + 8) + abs(oy + 8) + 63 - vector["conf"])
    return found


def newer_vector(cands, row, column, cand_cols):
    """Valid field-0 vector of a window block, None outside the window or without one."""
    if not (0 <= row < 5 and 0 <= column < cand_cols):
        return None
    inside, word = cands[row * cand_cols + column]
    vector = model.decode_vector(word)
    if not (inside and vector["valid"]):
        return None
    return vector["mv_x"], vector["mv_y"]


def older_distances(cands, index, cand_cols):
    """Distances of a field-1 candidate from the field-0 vectors of the blocks it overlaps
    at t-1 (the largest, None when one is missing), of the block that holds its centre
    there, and of the block it came from, each None without one, and the blocks it
    overlaps."""
    vector = model.decode_vector(cands[index][1])
    older = (vector["mv_x"], vector["mv_y"])
    row, column = divmod(index - 5 * cand_cols, cand_cols)
    under = blocks_at_t1(row, column, older)
    found = []
    for place in under + [centre_at_t1(row, column, older), (row, column)]:
        newer = newer_vector(cands, *place, cand_cols)
        found.append(None if newer is None else distance(older, newer))
    overlap = found[:len(under)]
    largest = None if None in overlap else max(overlap)
    return largest, found[-2], found[-1], under


def field0_vectors(cands, cand_cols):
    """Valid field-0 candidates by index, whether they cover or not."""
    found = {}
    for index in range(5 * cand_cols):
        vector = newer_vector(cands, *divmod(index, cand_cols), cand_cols)
        if vector is not None:
            found[index] = vector
    return found


def positions(cands, index, hx, hy, phase, cand_cols):
    """Block, t-1 and projected positions of a candidate, in quarter pixels."""
    vector = model.decode_vector(cands[index][1])
    field, rest = divmod(index, 5 * cand_cols)
    row, column = divmod(rest, cand_cols)
    block = (32 * column, 32 * row)
    moved = (block[0] + field * vector["mv_x"], block[1] + field * vector["mv_y"])
    multiplier = phase + 256 * field
    projected = (block[0] + model.project(multiplier, vector["mv_x"]) - 16 * hx,
                 block[1] + model.project(multiplier, vector["mv_y"]) - 16 * hy)
    return block, moved, projected


# side, axis, step of window row and column, low side
SIDES = (("above", 1, -1, 0, True), ("left", 0, 0, -1, True), ("right", 0, 0, 1, False),
         ("below", 1, 1, 0, False))


def hole_sides(cands, hx, hy, phase, cand_cols, diff_thr):
    """What each side that the own block leaves gives, in index order: (side, outcome,
    index of the block where the walk stopped, its depth). The walk follows field-0
    neighbours that move with the own block while they leave the sub-block too."""
    left = left_columns(cand_cols, hx)
    own = newer_vector(cands, 2, left, cand_cols)
    found = []
    for side, axis, step_row, step_column, low in SIDES:
        def leaves(offset):
            return offset > 0 if low else offset < -16

        def short(offset):
            return offset <= -32 if low else offset >= 16

        if not leaves(offsets(2 * cand_cols + left, own, hx, hy, phase, cand_cols)[axis]):
            continue
        depth = 1
        while True:
            row, column = 2 + depth * step_row, left + depth * step_column
            index = row * cand_cols + column
            vector = newer_vector(cands, row, column, cand_cols)
            if not (0 <= row < 5 and 0 <= column < cand_cols):
                found.append((side, "window_ends", None, depth))
                break
            if vector is None:
                found.append((side, "invalid", index, depth))
                break
            offset = offsets(index, vector, hx, hy, phase, cand_cols)
            if distance(vector, own) <= diff_thr:
                if leaves(offset[axis]):
                    depth += 1
                    continue
                found.append((side, "one_motion", index, depth))
            elif short(offset[axis]):
                found.append((side, "background", index, depth))
            elif -32 < offset[1 - axis] < 16:
                found.append((side, "covers", index, depth))
            else:
                found.append((side, "misses_across", index, depth))
            break
    return found


def count_cases(counts, cands, tag, setting, result, cand_cols):
    diff_thr = setting["diff_thr"]
    covering = covering_vectors(cands, tag["hx"], tag["hy"], setting["phase"], cand_cols)

    # Field agreement at every block that an older candidate overlaps at t-1, and the
    # cases where the block it came from, or the block of its centre alone, would decide
    # otherwise
    taking_part = {}
    for index, found in covering.items():
        if index < 5 * cand_cols:
            taking_part[index] = found
            continue
        at_t1, at_centre, at_start, under = older_distances(cands, index, cand_cols)
        rows = {row for row, _ in under}
        columns = {column for _, column in under}
        if at_t1 is None:
            counts["older_alone"] += 1
            inside = [0 <= row < 5 and 0 <= column < cand_cols for row, column in under]
            counts["older_part_outside"] += any(inside) and not all(inside)
        elif at_t1 <= diff_thr:
            counts["older_at_threshold"] += at_t1 == diff_thr
            counts["older_moved"] += under != [divmod(index - 5 * cand_cols, cand_cols)]
            counts["older_two_rows"] += len(rows) > 1
            counts["older_two_columns"] += len(columns) > 1
            counts["older_four_blocks"] += len(under) == 4
            taking_part[index] = found
        elif at_t1 == diff_thr + 1:
            counts["older_over_threshold"] += 1
        else:
            counts["older_apart"] += 1
        takes = at_t1 is not None and at_t1 <= diff_thr
        by_start = at_start is not None and at_start <= diff_thr
        by_centre = at_centre is not None and at_centre <= diff_thr
        counts["older_start_disagrees"] += takes and not by_start
        counts["older_start_agrees"] += by_start and not takes
        counts["older_centre_agrees"] += by_centre and not takes

    # Holes: without a background from the two passes, the walk of each side that the own
    # block leaves may end at a background. The lower index wins, and the own block is
    # the foreground.
    own_index = 2 * cand_cols + left_columns(cand_cols, tag["hx"])
    newer = field0_vectors(cands, cand_cols)
    open_to_hole = not result["has_bg"] or result["hole"]
    if open_to_hole and own_index in newer:
        own_x, own_y = newer[own_index]
        sides = hole_sides(cands, tag["hx"], tag["hy"], setting["phase"], cand_cols, diff_thr)
        backgrounds = [found for found in sides if found[1] == "background"]
        chosen = backgrounds[0] if backgrounds else None
        if (chosen[2] if chosen else None) != (result["bg_index"] if result["hole"] else None):
            counts["hole_disagrees"] += 1
        if result["hole"] and (result["fg_index"], result["fg_conf"]) != (
                own_index, model.decode_vector(cands[own_index][1])["conf"]):
            counts["hole_disagrees"] += 1
        for side, outcome, _, depth in sides:
            if outcome == "window_ends" and cand_cols == 2 and depth == 1:
                outcome = "odd_no_left" if side == "left" else "even_no_right"
            counts["hole_" + outcome] += 1
        if chosen:
            counts["hole_" + chosen[0]] += 1
            counts["hole_deep"] += chosen[3] > 1
            counts["hole_two_sides"] += len(backgrounds) > 1
            counts["hole_second_side"] += chosen[0] != sides[0][0]
            if taking_part:
                first_pass = min((cost, index) for index, (_, cost) in taking_part.items())[1]
                counts["hole_fg_replaced"] += first_pass != own_index
            else:
                counts["hole_uncovered"] += 1
        elif sides:
            older = taking_part_older(cands, cand_cols, diff_thr)
            older_parting = [index for index, vector in older
                             if distance(vector, (own_x, own_y)) > diff_thr]
            counts["hole_older_only"] += bool(older_parting)
        counts["hole"] += result["hole"]
        counts["odd_hole"] += result["hole"] and tag["hx"]
        counts["hole_growth"] += result["growth"] != 0 and result["hole"]

        # a growth signed by the positions, as for a covering pair, differs here
        if result["hole"]:
            bg_x, bg_y = newer[result["bg_index"]]
            own_row, own_column = divmod(own_index, cand_cols)
            bg_row, bg_column = divmod(result["bg_index"], cand_cols)
            by_position = (model.sgn(bg_column - own_column) * (own_x - bg_x)
                           + model.sgn(bg_row - own_row) * (own_y - bg_y))
            counts["hole_position_sign"] += by_position != result["growth"]
    elif open_to_hole and newer:
        counts["no_hole_without_own"] += 1

    # Growth signs that the older field's vector, or the positions at t-1 instead of
    # the projected ones, decide.
    if result["has_fg"] and result["has_bg"]:
        fg = positions(cands, result["fg_index"], tag["hx"], tag["hy"], setting["phase"], cand_cols)
        bg = positions(cands, result["bg_index"], tag["hx"], tag["hy"], setting["phase"], cand_cols)
        for axis in (0, 1):
            signs = [model.sgn(bg[kind][axis] - fg[kind][axis]) for kind in range(3)]
            counts["older_vector_sign"] += signs[1] != signs[0]
            counts["projection_sign"] += signs[1] != signs[2]

    # Outside a hole the least cost of the candidates that take part by this walk, the
    # lower index first, must be the model's foreground.
    if result["hole"]:
        return
    first_pass = None
    if taking_part:
        first_pass = min((cost, index) for index, (_, cost) in taking_part.items())[1]
    if first_pass != (result["fg_index"] if result["has_fg"] else None):
        counts["agreement_disagrees"] += 1
    elif result["has_fg"]:
        fg_vector = taking_part[result["fg_index"]][0]
        distances = [distance(vector, fg_vector)
                     for index, (vector, _) in taking_part.items() if index != result["fg_index"]]
        counts["masked"] += any(d <= diff_thr for d in distances)
        counts["edge"] += any(abs(d - diff_thr) <= 1 or 254 <= d <= 257 for d in distances)


def taking_part_older(cands, cand_cols, diff_thr):
    """Valid field-1 candidates that agree with the field-0 vectors of every block they
    overlap at t-1."""
    found = []
    for index in range(5 * cand_cols, 10 * cand_cols):
        inside, word = cands[index]
        vector = model.decode_vector(word)
        if not (inside and vector["valid"]):
            continue
        at_t1, _, _, _ = older_distances(cands, index, cand_cols)
        if at_t1 is not None and at_t1 <= diff_thr:
            found.append((index, (vector["mv_x"], vector["mv_y"])))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cand-cols", type=int, default=3)
    parser.add_argument("--frames", type=int, default=60)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    cand_cols = args.cand_cols

    rng = random.Random(args.seed * 10 + cand_cols)
    settings, cycles, shown = schedule(rng, args.frames, cand_cols)

    window = [(None, [(0, 0)] * ENTRIES)] * cand_cols
    stimulus = []
    expected = []
    counts = collections.Counter()
    for cycle, frame in zip(cycles, shown):
        word = pack_settings(settings[frame]) << 320
        if "column" in cycle:
            inside = 0
            for entry, (row_inside, vector) in enumerate(cycle["column"]):
                word |= vector << (32 * entry)
                inside |= row_inside << (entry % 5)
            word |= inside << 379 | 1 << 384 | cycle.get("frame_start", 0) << 385

            # window shift, or reload of the newest column
            if cycle["number"] == window[-1][0]:
                window = window[:-1] + [(cycle["number"], cycle["column"])]
                counts["reload"] += 1
            else:
                window = window[1:] + [(cycle["number"], cycle["column"])]
        elif "sub_block" in cycle:
            # The bus carries stale data when no column enters.
            word |= rng.getrandbits(320) | rng.getrandbits(5) << 379
            counts["no_entry"] += 1
        if "sub_block" not in cycle:
            stimulus.append(word)
            continue

        tag = cycle["sub_block"]
        word |= (1 << 386 | tag["hx"] << 387 | tag["hy"] << 388 | tag["row_start"] << 389
                 | tag["frame_start"] << 390 | tag["frame_end"] << 391)
        stimulus.append(word)

        left = left_columns(cand_cols, tag["hx"])
        wanted = [tag["block"] + column - left for column in range(cand_cols)]
        assert [number for number, _ in window] == wanted, "window %s, sub-block needs %s" % (
            [number for number, _ in window], wanted)

        # The band buffers hold the vectors as they arrived, and the ranking checks the
        # field agreement.
        setting = settings[cycle["frame"]]
        cands = [window[column][1][entry][:2]
                 for entry in range(ENTRIES) for column in range(cand_cols)]
        result = model.rank(cands, tag["hx"], tag["hy"], setting["phase"],
                            setting["diff_thr"], cand_cols)
        expected.append(result["growth"] & 0xFFFF
                        | result["bg_conf"] << 16
                        | result["fg_conf"] << 22
                        | result["bg_index"] << 28
                        | result["fg_index"] << 34
                        | result["has_bg"] << 40
                        | result["has_fg"] << 41
                        | tag["hx"] << 42 | tag["hy"] << 43 | tag["row_start"] << 44
                        | tag["frame_start"] << 45 | tag["frame_end"] << 46)

        counts["sub_blocks"] += 1
        counts["fg"] += result["has_fg"]
        counts["bg"] += result["has_bg"]
        count_cases(counts, cands, tag, setting, result, cand_cols)

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "stimulus.hex", "w") as handle:
        for word in stimulus:
            handle.write("%0*x\n" % (STIMULUS_DIGITS, word))
    with open(args.out / "expected.hex", "w") as handle:
        for word in expected:
            handle.write("%0*x\n" % (EXPECTED_DIGITS, word))

    print("cand_cols %d: %d cycles, %d sub-blocks, with foreground %d, with background %d, "
          "holes %d (odd %d), reloads %d, sub-blocks without an entry %d"
          % (cand_cols, len(stimulus), counts["sub_blocks"], counts["fg"], counts["bg"],
             counts["hole"], counts["odd_hole"], counts["reload"], counts["no_entry"]))
    print("with another candidate masked %d, with a distance at the threshold or near 256 %d"
          % (counts["masked"], counts["edge"]))
    print("covering field-1 candidates, checked at every block they overlap at t-1: without "
          "a field-0 vector %d (partly outside the window %d), at DIFF_THR %d, at DIFF_THR + 1 "
          "%d, further apart %d, taking part from another block %d, over two rows %d, over two "
          "columns %d, over four blocks %d; decided otherwise by the block they came from: "
          "taking part %d, left out %d; left out although the block of their centre agrees %d"
          % (counts["older_alone"], counts["older_part_outside"], counts["older_at_threshold"],
             counts["older_over_threshold"], counts["older_apart"], counts["older_moved"],
             counts["older_two_rows"], counts["older_two_columns"], counts["older_four_blocks"],
             counts["older_start_disagrees"], counts["older_start_agrees"],
             counts["older_centre_agrees"]))
    print("holes: by side above %d, left %d, right %d, below %d, beyond a block that moves "
          "with the own block %d, with two sides %d, from the second side %d, replacing the "
          "first pass's foreground %d, where nothing covers %d"
          % (counts["hole_above"], counts["hole_left"], counts["hole_right"],
             counts["hole_below"], counts["hole_deep"], counts["hole_two_sides"],
             counts["hole_second_side"], counts["hole_fg_replaced"], counts["hole_uncovered"]))
    print("sides that give nothing: at a block that covers %d, that misses the sub-block along "
          "the other axis only %d, in one motion %d, invalid %d, where the window ends %d, "
          "left of an odd half %d, right of an even half %d"
          % (counts["hole_covers"], counts["hole_misses_across"], counts["hole_one_motion"],
             counts["hole_invalid"], counts["hole_window_ends"], counts["hole_odd_no_left"],
             counts["hole_even_no_right"]))
    print("holes: differing in field 1 only %d, with growth %d, signed otherwise by position %d; "
          "uncovered without an own block %d"
          % (counts["hole_older_only"], counts["hole_growth"], counts["hole_position_sign"],
             counts["no_hole_without_own"]))
    print("growth axes whose sign the older vector turns %d, that the projection would turn %d"
          % (counts["older_vector_sign"], counts["projection_sign"]))

    # Each case of the field agreement, the hole and the growth sign must occur. With
    # two columns every reload is of a column inside the frame, and only there can a
    # covering older block reach past the window at t-1.
    needed = ["hole", "odd_hole", "reload", "older_alone", "older_at_threshold",
              "older_over_threshold", "older_apart", "older_moved", "older_two_rows",
              "older_two_columns", "older_four_blocks", "older_start_disagrees",
              "older_start_agrees", "older_centre_agrees", "hole_above", "hole_left",
              "hole_right", "hole_below", "hole_deep", "hole_two_sides", "hole_second_side",
              "hole_fg_replaced", "hole_uncovered", "hole_covers", "hole_misses_across",
              "hole_one_motion", "hole_invalid", "hole_window_ends", "hole_older_only",
              "hole_growth", "hole_position_sign", "no_hole_without_own", "older_vector_sign",
              "projection_sign"]
    if cand_cols > 2:
        needed.append("no_entry")
    else:
        needed.extend(["hole_odd_no_left", "hole_even_no_right", "older_part_outside"])
    missing = [name for name in needed if counts[name] == 0]
    if missing:
        sys.exit("no sub-block exercises: %s" % ", ".join(missing))
    if counts["agreement_disagrees"]:
        sys.exit("the field agreement and the model differ on %d foregrounds"
                 % counts["agreement_disagrees"])
    if counts["hole_disagrees"]:
        sys.exit("the side rule and the model differ on %d holes" % counts["hole_disagrees"])

if __name__ == "__main__":
    main()
