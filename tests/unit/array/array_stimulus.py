#!/usr/bin/env python3
"""Random column entries for cand_window and proj_rank, with the model's ranking of every sub-block."""

import argparse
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


def band_words(words, diff_thr):
    """The two words as the ingest writes them, field-1 valid only where the fields agree."""
    newer = model.decode_vector(words[0])
    older = model.decode_vector(words[1])
    distance = abs(older["mv_x"] - newer["mv_x"]) + abs(older["mv_y"] - newer["mv_y"])
    if newer["valid"] and distance <= diff_thr:
        return words
    return [words[0], words[1] & ~(1 << 31)]


def random_column(rng, setting, cand_cols):
    """Inside bit, vector word and band word of every window row of both fields."""
    # Inside-frame belongs to the block row, so both fields share it.
    inside = [1 if rng.random() < 0.9 else 0 for _ in range(5)]
    words = [random_block(rng, row, setting, cand_cols) for row in range(5)]
    band = [band_words(pair, setting["diff_thr"]) for pair in words]
    return [(inside[entry % 5], words[entry % 5][entry // 5], band[entry % 5][entry // 5])
            for entry in range(ENTRIES)]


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
    band = [band_words(pair, diff_thr) for pair in words]
    return [(inside[entry % 5], words[entry % 5][entry // 5], band[entry % 5][entry // 5])
            for entry in range(ENTRIES)]


def outside_column(rng):
    # No SRAM read, so the vector bus carries whatever it held.
    words = [rng.getrandbits(32) for _ in range(ENTRIES)]
    return [(0, word, word) for word in words]


# ENTRY SEQUENCE

def row_entries(rng, setting, cand_cols, hy, blocks):
    """Column entries of one sub-block row of blocks 0 to blocks - 1, some with a
    run of columns of one motion."""
    read = {}
    pan = pan_motion(rng, setting, cand_cols) if rng.random() < 0.3 else None
    pan_start = rng.randrange(-cand_cols, blocks)

    def column(number):
        if not 0 <= number < model.BLOCK_COLS:
            return outside_column(rng)
        if number not in read:
            if pan and pan_start <= number < pan_start + cand_cols + 3:
                read[number] = pan_column(rng, setting, pan)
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

def covering_vectors(cands, hx, hy, phase, cand_cols):
    """Valid candidates that cover the sub-block, before the field agreement."""
    left = left_columns(cand_cols, hx)
    found = {}
    for index, (inside, word) in enumerate(cands):
        vector = model.decode_vector(word)
        if not (inside and vector["valid"]):
            continue
        field, rest = divmod(index, 5 * cand_cols)
        row, column = divmod(rest, cand_cols)
        multiplier = phase + 256 * field
        ox = 32 * (column - left) + model.project(multiplier, vector["mv_x"]) - 16 * hx
        oy = 32 * (row - 2) + model.project(multiplier, vector["mv_y"]) - 16 * hy
        if -32 < ox < 16 and -32 < oy < 16:
            found[index] = (vector["mv_x"], vector["mv_y"])
    return found


def field_distance(cands, index, cand_cols):
    """Distance of a field-1 candidate from the field-0 vector of its block, None without one."""
    inside, word = cands[index - 5 * cand_cols]
    newer = model.decode_vector(word)
    if not (inside and newer["valid"]):
        return None
    older = model.decode_vector(cands[index][1])
    return abs(older["mv_x"] - newer["mv_x"]) + abs(older["mv_y"] - newer["mv_y"])


def field0_vectors(cands, cand_cols):
    """Valid field-0 candidates by index, whether they cover or not."""
    found = {}
    for index, (inside, word) in enumerate(cands[:5 * cand_cols]):
        vector = model.decode_vector(word)
        if inside and vector["valid"]:
            found[index] = (vector["mv_x"], vector["mv_y"])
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


def count_cases(counts, cands, tag, setting, result, cand_cols):
    diff_thr = setting["diff_thr"]
    covering = covering_vectors(cands, tag["hx"], tag["hy"], setting["phase"], cand_cols)
    taking_part = {}
    for index, vector in covering.items():
        if index < 5 * cand_cols:
            taking_part[index] = vector
            continue
        distance = field_distance(cands, index, cand_cols)
        if distance is None:
            counts["older_alone"] += 1
        elif distance <= diff_thr:
            counts["older_at_threshold"] += distance == diff_thr
            taking_part[index] = vector
        elif distance == diff_thr + 1:
            counts["older_over_threshold"] += 1
        else:
            counts["older_apart"] += 1

    # Holes: without a background from the two passes, the field-0 neighbour on a side
    # that the own block leaves is the background when it is valid, does not cover the
    # sub-block and lies more than DIFF_THR from the own block. The lower index wins.
    own_index = 2 * cand_cols + left_columns(cand_cols, tag["hx"])
    newer = field0_vectors(cands, cand_cols)
    open_to_hole = not result["has_bg"] or result["hole"]
    if open_to_hole and own_index in newer:
        own_x, own_y = newer[own_index]
        sides = leaving_sides(cands, tag["hx"], tag["hy"], setting["phase"], cand_cols)
        qualifying = []
        masked_neighbours = 0
        for side, index in sides:
            if index is None:
                counts["hole_odd_no_left" if side == "left" else "hole_even_no_right"] += 1
                continue
            if index not in newer:
                counts["hole_neighbour_invalid"] += 1
                continue
            x, y = newer[index]
            apart = abs(x - own_x) + abs(y - own_y) > diff_thr
            if index in covering:
                counts["hole_neighbour_covers"] += apart
            elif not apart:
                counts["hole_neighbour_masked"] += 1
                masked_neighbours += 1
            else:
                qualifying.append((index, side))
        chosen = qualifying[0][0] if qualifying else None
        if chosen != (result["bg_index"] if result["hole"] else None):
            counts["hole_disagrees"] += 1
        older_parting = [index for index, (x, y) in taking_part_older(cands, cand_cols, diff_thr)
                         if abs(x - own_x) + abs(y - own_y) > diff_thr]
        counts["hole"] += result["hole"]
        counts["odd_hole"] += result["hole"] and tag["hx"]
        counts["hole_with_fg"] += result["hole"] and result["has_fg"]
        if qualifying:
            counts["hole_" + qualifying[0][1]] += 1
            counts["hole_two_sides"] += len(qualifying) > 1
            counts["hole_second_side"] += qualifying[0][1] != sides[0][0]
        else:
            counts["hole_in_one_motion"] += masked_neighbours > 0
            counts["hole_older_only"] += bool(sides) and bool(older_parting)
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

    if result["has_fg"]:
        fg_x, fg_y = taking_part[result["fg_index"]]
        distances = [abs(x - fg_x) + abs(y - fg_y)
                     for index, (x, y) in taking_part.items() if index != result["fg_index"]]
        counts["masked"] += any(d <= diff_thr for d in distances)
        counts["edge"] += any(abs(d - diff_thr) <= 1 or 254 <= d <= 257 for d in distances)


def leaving_sides(cands, hx, hy, phase, cand_cols):
    """Sides of the sub-block that the own block leaves, in index order, each with the
    index of the field-0 neighbour there, or None when the window holds none."""
    left = left_columns(cand_cols, hx)
    own = model.decode_vector(cands[2 * cand_cols + left][1])
    ox = model.project(phase, own["mv_x"]) - 16 * hx
    oy = model.project(phase, own["mv_y"]) - 16 * hy
    sides = []
    if oy > 0:
        sides.append(("above", cand_cols + left))
    if ox > 0:
        sides.append(("left", 2 * cand_cols + left - 1 if left > 0 else None))
    if ox < -16:
        sides.append(("right", 2 * cand_cols + left + 1 if left + 1 < cand_cols else None))
    if oy < -16:
        sides.append(("below", 3 * cand_cols + left))
    return sides


def taking_part_older(cands, cand_cols, diff_thr):
    """Valid field-1 candidates that agree with the field-0 vector of their block."""
    found = []
    for index in range(5 * cand_cols, 10 * cand_cols):
        inside, word = cands[index]
        vector = model.decode_vector(word)
        if not (inside and vector["valid"]):
            continue
        distance = field_distance(cands, index, cand_cols)
        if distance is not None and distance <= diff_thr:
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

    window = [(None, [(0, 0, 0)] * ENTRIES)] * cand_cols
    stimulus = []
    expected = []
    counts = dict.fromkeys(["sub_blocks", "fg", "bg", "hole", "odd_hole", "reload", "no_entry",
                            "masked", "edge", "older_alone", "older_at_threshold",
                            "older_over_threshold", "older_apart", "hole_with_fg", "hole_above",
                            "hole_left", "hole_right", "hole_below", "hole_two_sides",
                            "hole_second_side", "hole_neighbour_covers", "hole_neighbour_masked",
                            "hole_neighbour_invalid", "hole_odd_no_left", "hole_even_no_right",
                            "hole_in_one_motion", "hole_older_only", "hole_growth",
                            "hole_position_sign", "hole_disagrees", "no_hole_without_own",
                            "older_vector_sign", "projection_sign"], 0)
    for cycle, frame in zip(cycles, shown):
        word = pack_settings(settings[frame]) << 320
        if "column" in cycle:
            inside = 0
            for entry, (row_inside, _, vector) in enumerate(cycle["column"]):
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

        # The model ranks the vectors as they arrived, before the ingest's field agreement.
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
    print("covering field-1 candidates: without a field-0 vector %d, at DIFF_THR %d, "
          "at DIFF_THR + 1 %d, further apart %d"
          % (counts["older_alone"], counts["older_at_threshold"],
             counts["older_over_threshold"], counts["older_apart"]))
    print("holes: with a foreground %d, by side above %d, left %d, right %d, below %d, "
          "with two sides %d, from the second side %d"
          % (counts["hole_with_fg"], counts["hole_above"], counts["hole_left"],
             counts["hole_right"], counts["hole_below"], counts["hole_two_sides"],
             counts["hole_second_side"]))
    print("hole neighbours left out: covering %d, within DIFF_THR %d, invalid %d, outside the "
          "window left of an odd half %d, right of an even half %d"
          % (counts["hole_neighbour_covers"], counts["hole_neighbour_masked"],
             counts["hole_neighbour_invalid"], counts["hole_odd_no_left"],
             counts["hole_even_no_right"]))
    print("holes: in one motion %d, differing in field 1 only %d, with growth %d, signed "
          "otherwise by position %d; uncovered without an own block %d"
          % (counts["hole_in_one_motion"], counts["hole_older_only"], counts["hole_growth"],
             counts["hole_position_sign"], counts["no_hole_without_own"]))
    print("growth axes whose sign the older vector turns %d, that the projection would turn %d"
          % (counts["older_vector_sign"], counts["projection_sign"]))

    # Each case of the field agreement, the hole and the growth sign must occur. With
    # two columns every reload is of a column inside the frame.
    needed = ["hole", "odd_hole", "reload", "older_alone", "older_at_threshold",
              "older_over_threshold", "older_apart", "hole_with_fg", "hole_above", "hole_left",
              "hole_right", "hole_below", "hole_two_sides", "hole_second_side",
              "hole_neighbour_covers", "hole_neighbour_masked", "hole_neighbour_invalid",
              "hole_in_one_motion", "hole_older_only", "hole_growth", "hole_position_sign",
              "no_hole_without_own", "older_vector_sign", "projection_sign"]
    if cand_cols > 2:
        needed.append("no_entry")
    else:
        needed.extend(["hole_odd_no_left", "hole_even_no_right"])
    missing = [name for name in needed if counts[name] == 0]
    if missing:
        sys.exit("no sub-block exercises: %s" % ", ".join(missing))
    if counts["hole_disagrees"]:
        sys.exit("the side rule and the model differ on %d holes" % counts["hole_disagrees"])


if __name__ == "__main__":
    main()
