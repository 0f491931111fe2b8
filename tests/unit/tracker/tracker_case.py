#!/usr/bin/env python3
"""Rank results, history words and expected outputs for the boundary tracker testbench."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import occlusion_model as model  # noqa: E402

# Profiles: 0 runs every port at full rate, 1 stalls at random, 2 stalls most cycles.
FRAMES = [
    {"hist_en": 0, "rows": 2, "k_frame": 2, "k_row": 2, "profile": 0},
    {"hist_en": 1, "rows": 2, "k_frame": 1, "k_row": 3, "profile": 1},
    {"hist_en": 1, "rows": 1, "k_frame": 3, "k_row": 1, "profile": 2},
    {"hist_en": 0, "rows": 1, "k_frame": 5, "k_row": 4, "profile": 1},
    {"hist_en": 1, "rows": 1, "k_frame": 0, "k_row": 0, "profile": 0},
    {"hist_en": 1, "rows": 1, "k_frame": 15, "k_row": 15, "profile": 1},
    {"hist_en": 1, "rows": 1, "k_frame": 4, "k_row": 7, "profile": 2},
]


# STIMULUS

def thresholds(rng):
    return rng.choice([16, rng.randrange(64), rng.randrange(4096)])


def rank_result(rng, hole=False):
    """A rank result. A hole has its own block as foreground and a field-0 background
    unless it lies inside one motion; results with a background and no foreground, which
    the ranking never gives, are driven too, since the tracker takes its inputs as they
    come. A hole's growth is minus a distance along one axis, at most 8,191, and larger
    values are driven too, for the saturation."""
    has_fg = rng.random() < (0.3 if hole else 0.9)
    has_bg = rng.random() < 0.8 if hole else has_fg and rng.random() < 0.8
    result = {"has_fg": int(has_fg), "has_bg": int(has_bg), "hole": int(hole and has_bg),
              "fg_index": model.NO_INDEX, "bg_index": model.NO_INDEX,
              "fg_conf": 0, "bg_conf": 0, "growth": 0}
    if has_fg:
        result["fg_index"] = rng.randrange(30)
        result["fg_conf"] = rng.randrange(64)
    if has_bg:
        result["bg_index"] = rng.randrange(15 if hole else 30)
        result["bg_conf"] = rng.randrange(64)
        pick = rng.random()
        if hole:
            if pick < 0.6:
                result["growth"] = -rng.randint(1, 300)
            elif pick < 0.9:
                result["growth"] = -rng.randint(1, 12286)
            else:
                result["growth"] = rng.choice([-1, -8192, -8193, -12286])
        elif pick < 0.6:
            result["growth"] = rng.randint(-300, 300)
        elif pick < 0.9:
            result["growth"] = rng.randint(-32768, 32767)
        else:
            result["growth"] = rng.choice([-32768, 32767, 8191, 8192, -8192, -8193, -12286, 12286])
    return result


def rank_results(rng, length):
    """Rank results with runs of holes, as behind a moving object."""
    results = []
    while len(results) < length:
        if rng.random() < 0.03:
            results.extend(rank_result(rng, hole=True) for _ in range(rng.randrange(1, 9)))
        else:
            results.append(rank_result(rng))
    return results[:length]


def frame_set(setting):
    return ((setting["hist_use"] & 1)
            | (setting["k_frame"] & 0xF) << 10
            | (setting["k_row"] & 0xF) << 14
            | (setting["t_cover"] & 0xFFF) << 26
            | (setting["t_uncover"] & 0xFFF) << 38
            | (setting["rows"] & 0x1FF) << 50)


def subblock_word(result, n, frame_length):
    column = n % model.SUB_COLS
    row = n // model.SUB_COLS
    fields = [
        (result["growth"] & 0xFFFF, 16),
        (result["bg_conf"], 6),
        (result["fg_conf"], 6),
        (result["bg_index"], 6),
        (result["fg_index"], 6),
        (result["has_bg"], 1),
        (result["has_fg"], 1),
        (column & 1, 1),
        (row & 1, 1),
        (int(column == 0), 1),
        (int(n == 0), 1),
        (int(n == frame_length - 1), 1),
        # not a port: marks a hole without a foreground for the testbench's own check
        (int(not result["has_fg"] and result["has_bg"]), 1),
    ]
    word = 0
    shift = 0
    for value, bits in fields:
        word |= value << shift
        shift += bits
    return word


# CASE

def build(seed):
    rng = random.Random(seed)
    frames = []
    subblocks = []
    history_in = []
    labels = []
    history_out = []
    previous_r = None

    # Words before the first start mark are dropped by the block.
    history_in.extend((0, rng.getrandbits(32)) for _ in range(5))

    for index, plan in enumerate(FRAMES):
        setting = dict(plan)
        setting["t_cover"] = thresholds(rng)
        setting["t_uncover"] = thresholds(rng)
        setting["hist_use"] = plan["hist_en"] if index > 0 else 0
        length = model.SUB_COLS * 2 * plan["rows"]
        ranks = rank_results(rng, length)

        history = None
        if setting["hist_use"]:
            history = previous_r[:length]
            words = model.history_words(history)
            history_in.extend((0, rng.getrandbits(32)) for _ in range(rng.randrange(4)))
            # A start mark inside a frame's words is an ordinary word.
            stray = rng.randrange(1, len(words))
            for n, word in enumerate(words):
                history_in.append((int(n == 0 or n == stray), word))

        frame_labels, r_values = model.track_frame(ranks, history, setting)
        frames.append((plan["profile"], frame_set(setting)))
        subblocks.extend(subblock_word(result, n, length) for n, result in enumerate(ranks))
        for n, label in enumerate(frame_labels):
            labels.append((int(n == 0), label))
        for n, word in enumerate(model.history_words(r_values)):
            history_out.append((int(n == 0), word))
        previous_r = r_values

    return frames, subblocks, history_in, labels, history_out


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    frames, subblocks, history_in, labels, history_out = build(args.seed)
    counts = [len(frames), len(subblocks), len(history_in), len(history_out)]
    write_hex(args.out / "counts.hex", counts, 8)
    write_hex(args.out / "frames.hex", [profile << 59 | value for profile, value in frames], 16)
    write_hex(args.out / "subblocks.hex", subblocks, 12)
    write_hex(args.out / "history_in.hex", [sof << 32 | word for sof, word in history_in], 9)
    write_hex(args.out / "labels.hex", [sof << 40 | word for sof, word in labels], 11)
    write_hex(args.out / "history_out.hex", [sof << 32 | word for sof, word in history_out], 9)


if __name__ == "__main__":
    main()
