BLOCK_COLS = 480
SUB_COLS = 2 * BLOCK_COLS
MAX_ROWS = 270
WINDOW_ROWS = 5
NO_INDEX = 63
REVISIONS = ("base", "eco")


# FIELD HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def vector_word(mv_x, mv_y, conf, valid=1):
    return ((mv_x & 0x1FFF)
            | (mv_y & 0xFFF) << 13
            | (conf & 0x3F) << 25
            | (valid & 1) << 31)


def decode_vector(word):
    return {
        "mv_x": signed(word, 13),
        "mv_y": signed(word >> 13, 12),
        "conf": (word >> 25) & 0x3F,
        "valid": (word >> 31) & 1,
    }


def beat(field0_word, field1_word):
    return (field0_word & 0xFFFFFFFF) | (field1_word & 0xFFFFFFFF) << 32


def effective_rows(frame_register):
    rows = frame_register & 0x1FF
    if rows == 0 or rows > MAX_ROWS:
        return MAX_ROWS
    return rows


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def label_word(klass, fg_index, bg_index, fg_conf, bg_conf, r):
    return ((klass & 3)
            | (fg_index & 0x3F) << 2
            | (bg_index & 0x3F) << 8
            | (fg_conf & 0x3F) << 14
            | (bg_conf & 0x3F) << 20
            | (saturate(r, 14) & 0x3FFF) << 26)


def decode_label(word):
    return {
        "class": word & 3,
        "fg_index": (word >> 2) & 0x3F,
        "bg_index": (word >> 8) & 0x3F,
        "fg_conf": (word >> 14) & 0x3F,
        "bg_conf": (word >> 20) & 0x3F,
        "r": signed(word >> 26, 14),
    }


def history_word(even, odd):
    return (even & 0xFFFF) | (odd & 0xFFFF) << 16


def decode_history(word):
    return signed(word, 16), signed(word >> 16, 16)


def setting_fields(ctrl, phase, gain, thresh, frame, conf_thr=None):
    """Settings dict from the register values of a case file.

    conf_thr is the CONF_THR register of the ECO revision's case files.
    """
    fields = {
        "hist_en": ctrl & 1,
        "phase": phase & 0x1FF,
        "k_frame": gain & 0xF,
        "k_row": (gain >> 4) & 0xF,
        "diff_thr": thresh & 0xFF,
        "t_cover": (thresh >> 8) & 0xFFF,
        "t_uncover": (thresh >> 20) & 0xFFF,
        "rows": frame & 0x1FF,
    }
    if conf_thr is not None:
        fields["conf_thr"] = conf_thr & 0x3F
    return fields


def register_values(setting, revision="base"):
    """CTRL, PHASE, GAIN, THRESH and FRAME for a settings dict, and CONF_THR
    after them for the ECO revision."""
    check_revision(revision)
    values = (
        setting["hist_en"] & 1,
        setting["phase"] & 0x1FF,
        (setting["k_frame"] & 0xF) | (setting["k_row"] & 0xF) << 4,
        ((setting["diff_thr"] & 0xFF)
         | (setting["t_cover"] & 0xFFF) << 8
         | (setting["t_uncover"] & 0xFFF) << 20),
        setting["rows"] & 0x1FF,
    )
    if revision == "eco":
        values += (setting.get("conf_thr", 0) & 0x3F,)
    return values


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError("revision %r is not one of %s" % (revision, ", ".join(REVISIONS)))


# ARITHMETIC

def rsh(d, k):
    """Shift right by k, rounding the magnitude up (away from zero)."""
    if d >= 0:
        return (d + (1 << k) - 1) >> k
    return -((-d + (1 << k) - 1) >> k)


def sgn(value):
    return (value > 0) - (value < 0)


def project(m, mv):
    return (m * mv + 128) >> 8


def e_stage(h, g, k_frame):
    return h + rsh(g - h, k_frame)


def loop_step(r_prev, e, k_row):
    return r_prev + rsh(e - r_prev, k_row)


def classify(has_bg, r, t_cover, t_uncover):
    if has_bg and r >= t_cover:
        return 1
    if has_bg and r <= -t_uncover:
        return 2
    return 0


# RANKING

def left_columns(cand_cols, hx):
    """Window columns left of the sub-block's block (CL)."""
    return (cand_cols - hx) // 2


def agrees(older, newer, diff_thr):
    """An older-field vector takes part only when the newer field's vectors
    of the blocks where it lies at t-1 are valid and within DIFF_THR of it."""
    if older is None or newer is None:
        return False
    return abs(older[0] - newer[0]) + abs(older[1] - newer[1]) <= diff_thr


def landing(j, k, mv_x, mv_y):
    """Window rows and columns of the blocks that a field-1 candidate's t-2
    block, moved by its whole vector, overlaps at t-1: one or two of each."""
    rows = [j + (mv_y >> 5)] + ([j + (mv_y >> 5) + 1] if mv_y & 31 else [])
    columns = [k + (mv_x >> 5)] + ([k + (mv_x >> 5) + 1] if mv_x & 31 else [])
    return rows, columns


def _rank(cands, hx, hy, diff_thr, cand_cols, m0, m1):
    """Rank decoded candidates.

    cands[i] is None for an invalid candidate, else (mv_x, mv_y, conf).
    """
    left = left_columns(cand_cols, hx)
    per_field = WINDOW_ROWS * cand_cols
    own_index = 2 * cand_cols + left
    covering = []   # (cost, index, mv_x, mv_y, conf, x, y)
    for i, cand in enumerate(cands):
        if cand is None:
            continue
        mv_x, mv_y, conf = cand
        field, rest = divmod(i, per_field)
        j, k = divmod(rest, cand_cols)
        if field:
            # checked against the newer vectors of every block that the older one
            # overlaps at t-1, all of which must be blocks of the window
            rows, columns = landing(j, k, mv_x, mv_y)
            inside = (all(0 <= row < WINDOW_ROWS for row in rows)
                      and all(0 <= column < cand_cols for column in columns))
            if not (inside and all(agrees(cand, cands[row * cand_cols + column], diff_thr)
                                   for row in rows for column in columns)):
                continue
        x = 32 * k + (mv_x if field else 0)
        y = 32 * j + (mv_y if field else 0)
        m = m1 if field else m0
        ox = 32 * (k - left) + project(m, mv_x) - 16 * hx
        oy = 32 * (j - 2) + project(m, mv_y) - 16 * hy
        if -32 < ox < 16 and -32 < oy < 16:
            cost = abs(ox + 8) + abs(oy + 8) + (63 - conf)
            covering.append((cost, i, mv_x, mv_y, conf, x, y))

    result = {"has_fg": 0, "has_bg": 0, "hole": 0, "fg_index": NO_INDEX,
              "bg_index": NO_INDEX, "fg_conf": 0, "bg_conf": 0, "growth": 0}

    def masked(cand, ref):
        return abs(cand[0] - ref[0]) + abs(cand[1] - ref[1]) <= diff_thr

    if covering:
        # foreground pass
        _, fg_i, fg_x, fg_y, fg_conf, fg_px, fg_py = min(covering)
        result.update(has_fg=1, fg_index=fg_i, fg_conf=fg_conf)
        # background pass over unmasked covering candidates
        unmasked = [c for c in covering if not masked(c[2:4], (fg_x, fg_y))]
        if unmasked:
            _, bg_i, bg_x, bg_y, bg_conf, bg_px, bg_py = min(unmasked)
            growth = (sgn(bg_px - fg_px) * (fg_x - bg_x)
                      + sgn(bg_py - fg_py) * (fg_y - bg_y))
            result.update(has_bg=1, bg_index=bg_i, bg_conf=bg_conf, growth=growth)
            return result

    # hole: without a background from the two passes, a sub-block that the own block
    # leaves on a side may lie in the gap that opens behind it; see plan, section
    # Foreground and background
    own = cands[own_index]
    if own is None:
        return result
    own_x, own_y = own[0], own[1]

    def offsets(j, k, cand):
        # offset of a field-0 block's moved block from the sub-block, across and down
        return (32 * (k - left) + project(m0, cand[0]) - 16 * hx,
                32 * (j - 2) + project(m0, cand[1]) - 16 * hy)

    # (axis, step of j, step of k, low side); in index order of their neighbours
    sides = ((1, -1, 0, True), (0, 0, -1, True), (0, 0, 1, False), (1, 1, 0, False))
    for axis, dj, dk, low in sides:
        def leaves(offset):
            return offset > 0 if low else offset < -16

        def short(offset):
            return offset <= -32 if low else offset >= 16

        # the trailing block: the own block, then each neighbour that moves with it
        if not leaves(offsets(2, left, own)[axis]):
            continue
        step = 1
        while True:
            j, k = 2 + step * dj, left + step * dk
            if not (0 <= j < WINDOW_ROWS and 0 <= k < cand_cols):
                break
            i = j * cand_cols + k
            cand = cands[i]
            if cand is None:
                break
            offset = offsets(j, k, cand)[axis]
            if masked(cand[0:2], (own_x, own_y)):
                if not leaves(offset):
                    break
                step += 1
                continue
            if short(offset):
                # the boundary parts along the axis of that side only; the own
                # block is the foreground, the f of the growth
                if axis == 0:
                    growth = -abs(own_x - cand[0])
                else:
                    growth = -abs(own_y - cand[1])
                result.update(has_fg=1, fg_index=own_index, fg_conf=own[2],
                              has_bg=1, hole=1, bg_index=i, bg_conf=cand[2],
                              growth=growth)
                return result
            break
    return result


def rank(cands, hx, hy, phase, diff_thr, cand_cols=3):
    """Foreground, background and growth of one sub-block.

    cands is a list of (inside, word) pairs in candidate index order.
    """
    assert 2 <= cand_cols <= 4
    assert len(cands) == 2 * WINDOW_ROWS * cand_cols
    decoded = []
    for inside, word in cands:
        vector = decode_vector(word)
        if inside and vector["valid"]:
            decoded.append((vector["mv_x"], vector["mv_y"], vector["conf"]))
        else:
            decoded.append(None)
    phase &= 0x1FF
    return _rank(decoded, hx, hy, diff_thr, cand_cols, phase, phase + 256)


def frame_ranks(beats, setting, cand_cols=3):
    """Rank results of every sub-block of one frame in raster order."""
    rows = effective_rows(setting["rows"])
    assert len(beats) == rows * BLOCK_COLS, "frame length does not match FRAME"
    phase = setting["phase"] & 0x1FF
    diff_thr = setting["diff_thr"] & 0xFF

    # decode both fields of every block
    fields = ([], [])
    for value in beats:
        for f in (0, 1):
            vector = decode_vector(value >> (32 * f))
            if vector["valid"]:
                fields[f].append((vector["mv_x"], vector["mv_y"], vector["conf"]))
            else:
                fields[f].append(None)

    results = []
    for sy in range(2 * rows):
        block_row, hy = sy >> 1, sy & 1
        for sx in range(SUB_COLS):
            block_col, hx = sx >> 1, sx & 1
            left = left_columns(cand_cols, hx)
            cands = []
            for f in (0, 1):
                for j in range(WINDOW_ROWS):
                    row = block_row + j - 2
                    for k in range(cand_cols):
                        col = block_col + k - left
                        if 0 <= row < rows and 0 <= col < BLOCK_COLS:
                            cands.append(fields[f][row * BLOCK_COLS + col])
                        else:
                            cands.append(None)
            results.append(_rank(cands, hx, hy, diff_thr, cand_cols,
                                 phase, phase + 256))
    return results


# TRACKER

def track_frame(ranks, history, setting, revision="base"):
    """Run the tracker over one frame.

    history is the list of h values in raster order, or None when the frame
    does not use history. Returns the labels and the r values. The base
    revision ignores the setting conf_thr.
    """
    check_revision(revision)
    k_frame = setting["k_frame"] & 0xF
    k_row = setting["k_row"] & 0xF
    t_cover = setting["t_cover"] & 0xFFF
    t_uncover = setting["t_uncover"] & 0xFFF
    conf_thr = setting.get("conf_thr", 0) & 0x3F if revision == "eco" else 0

    labels = []
    r_values = []
    r = 0
    for n, result in enumerate(ranks):
        h = history[n] if history is not None else 0
        e = e_stage(h, result["growth"], k_frame)
        column = n % SUB_COLS
        if column == 0:
            r = e
        elif not _hold(result, conf_thr):
            r = loop_step(r, e, k_row)
        klass = classify(result["has_bg"], r, t_cover, t_uncover)
        labels.append(label_word(klass, result["fg_index"], result["bg_index"],
                                 result["fg_conf"], result["bg_conf"], r))
        r_values.append(r)
    return labels, r_values


def _hold(result, conf_thr):
    # CONF_THR = 0 never holds; only a selected vector counts
    if result["has_fg"] and result["fg_conf"] < conf_thr:
        return True
    return bool(result["has_bg"]) and result["bg_conf"] < conf_thr


def history_words(r_values):
    return [history_word(r_values[n], r_values[n + 1])
            for n in range(0, len(r_values), 2)]


def unpack_history(words):
    values = []
    for word in words:
        values.extend(decode_history(word))
    return values


# FRAME SEQUENCE

def run_frames(frames, settings, cand_cols=3, revision="base"):
    """Labels and hist_out words of a frame sequence that starts after reset.

    A frame with hist_en takes h from the hist_out words of the frame before
    it. Frame 0 never uses history. On the ECO revision a settings dict may
    also carry conf_thr, the threshold of the hold (0, the default, never
    holds).
    """
    check_revision(revision)
    assert len(frames) == len(settings)
    all_labels = []
    all_history = []
    previous_words = None
    for index, (beats, setting) in enumerate(zip(frames, settings)):
        rows = effective_rows(setting["rows"])
        history = None
        if index > 0 and setting["hist_en"] & 1:
            needed = SUB_COLS * rows
            if len(previous_words) < needed:
                raise ValueError(
                    "frame %d uses history but the frame before it sent "
                    "%d words, %d needed" % (index, len(previous_words), needed))
            history = unpack_history(previous_words[:needed])
        ranks = frame_ranks(beats, setting, cand_cols)
        labels, r_values = track_frame(ranks, history, setting, revision)
        words = history_words(r_values)
        all_labels.append(labels)
        all_history.append(words)
        previous_words = words
    return all_labels, all_history
