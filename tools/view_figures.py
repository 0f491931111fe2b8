#!/usr/bin/env python3
"""Clock and port figures of a revision's timing models, for the integration notes.

Usage: view_figures.py VIEW_DIR [DESIGN]

Reads VIEW_DIR/DESIGN_{slow,typ,fast}.lib (default DESIGN: occlusion), as
``make views`` or ``make views-eco`` writes them, and prints the two tables
of doc/integration.rst that come from the models: clock insertion and pin
capacitance, and port arcs with outputs at 20 fF. The tables there are this
script's output. Every figure must be found in every corner: a missing file,
pin, arc or table, or a line that does not parse, stops it with exit 1.
"""
import bisect
import re
import sys

CORNERS = ("slow", "typ", "fast")
LOAD_PF = 0.020


class ViewError(Exception):
    pass


def tokens(text):
    """Split Liberty text into groups, attributes, braces."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return text


def parse_groups(text):
    """Return a tree of (name, args, attrs, children) from Liberty text."""
    pos = 0
    root = ("root", "", {}, [])
    stack = [root]
    head = re.compile(r'\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(([^)]*)\)\s*\{')
    attr = re.compile(r'\s*([A-Za-z_][A-Za-z0-9_]*)\s*:\s*([^;]*);')
    complex_attr = re.compile(r'\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(([^)]*)\)\s*;')
    close = re.compile(r'\s*\}')
    while True:
        while pos < len(text) and text[pos].isspace():
            pos += 1
        if pos >= len(text):
            break
        m = head.match(text, pos)
        if m:
            node = (m.group(1), m.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(node)
            stack.append(node)
            pos = m.end()
            continue
        m = close.match(text, pos)
        if m:
            if len(stack) == 1:
                raise ViewError(f"unbalanced brace at offset {pos}")
            stack.pop()
            pos = m.end()
            continue
        m = attr.match(text, pos)
        if m:
            stack[-1][2][m.group(1)] = m.group(2).strip().strip('"')
            pos = m.end()
            continue
        m = complex_attr.match(text, pos)
        if m:
            stack[-1][2][m.group(1)] = m.group(2).strip()
            pos = m.end()
            continue
        raise ViewError(f"line does not parse: {text[pos:pos + 60]!r}")
    if len(stack) != 1:
        raise ViewError("file ends inside a group")
    return root


def numbers(s):
    return [float(x) for x in s.replace('"', "").replace("\\", "").split(",") if x.strip()]


def table_value(group, load):
    """A table's value at one load: scalar, or linear in index_1."""
    if "values" not in group[2]:
        raise ViewError(f"table {group[0]} has no values")
    vals = numbers(group[2]["values"])
    if group[1] == "scalar" or "index_1" not in group[2]:
        if len(vals) != 1:
            raise ViewError(f"table {group[0]} without index has {len(vals)} values")
        return vals[0]
    idx = numbers(group[2]["index_1"])
    if len(idx) != len(vals) or len(idx) < 2:
        raise ViewError(f"table {group[0]}: {len(idx)} indices for {len(vals)} values")
    i = min(max(bisect.bisect_left(idx, load), 1), len(idx) - 1)
    x0, x1, y0, y1 = idx[i - 1], idx[i], vals[i - 1], vals[i]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as e:
        raise ViewError(f"cannot read {path}: {e}")
    root = parse_groups(tokens(text))
    libs = [g for g in root[3] if g[0] == "library"]
    cells = [c for lib in libs for c in lib[3] if c[0] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, expected 1")
    pins = {}

    def walk(node):
        for child in node[3]:
            if child[0] == "pin":
                pins[child[1]] = child
            elif child[0] == "bus":
                walk(child)
    walk(cells[0])
    if not pins:
        raise ViewError(f"{path}: no pins")
    return pins


def arcs(pin, timing_type, related=None):
    out = []
    for g in pin[3]:
        if g[0] != "timing" or g[2].get("timing_type") != timing_type:
            continue
        if related is not None and g[2].get("related_pin") != related:
            continue
        out.append(g)
    return out


def tables(arc, names):
    found = [t for t in arc[3] if t[0] in names]
    if not found:
        raise ViewError(f"arc {arc[2].get('timing_type')} has none of {names}")
    return [table_value(t, LOAD_PF) for t in found]


def base(name):
    return name.split("[")[0]


def figures(pins):
    f = {}
    for clk in ("core_clk", "reg_clk"):
        if clk not in pins:
            raise ViewError(f"no pin {clk}")
        lo = arcs(pins[clk], "min_clock_tree_path")
        hi = arcs(pins[clk], "max_clock_tree_path")
        if len(lo) != 1 or len(hi) != 1:
            raise ViewError(f"{clk}: clock tree arcs missing")
        f[f"{clk} insertion"] = (min(tables(lo[0], ["cell_rise"])), max(tables(hi[0], ["cell_rise"])))
        cap = pins[clk][2].get("capacitance")
        if cap is None:
            raise ViewError(f"{clk}: no capacitance")
        f[f"{clk} cap"] = (float(cap),)

    def span(key, selected, timing_type, related, names):
        vals = []
        for name in selected:
            got = arcs(pins[name], timing_type, related)
            if not got:
                raise ViewError(f"{name}: no {timing_type} arc to {related}")
            for a in got:
                vals += tables(a, names)
        if not vals:
            raise ViewError(f"{key}: no pins")
        f[key] = (min(vals), max(vals))

    def sel(direction, prefixes, exclude=()):
        return sorted(n for n, p in pins.items()
                      if p[2].get("direction") == direction
                      and any(base(n) == q or (q.endswith("*") and base(n).startswith(q[:-1])) for q in prefixes)
                      and base(n) not in exclude)

    core_out = sel("output", ["vec_ready", "lab_*", "hist_*"])
    reg_out = sel("output", ["reg_ack", "reg_rdata"])
    core_in = sel("input", ["vec_*", "lab_ready", "hist_*"])
    reg_in = sel("input", ["reg_*"], exclude=("reg_clk", "reg_rst_n"))
    delay = ["cell_rise", "cell_fall"]
    constraint = ["rise_constraint", "fall_constraint"]
    span("core out", core_out, "rising_edge", "core_clk", delay)
    span("reg out", reg_out, "rising_edge", "reg_clk", delay)
    span("core setup", core_in, "setup_rising", "core_clk", constraint)
    span("core hold", core_in, "hold_rising", "core_clk", constraint)
    span("reg setup", reg_in, "setup_rising", "reg_clk", constraint)
    span("reg hold", reg_in, "hold_rising", "reg_clk", constraint)
    f["counts"] = (len(core_out), len(reg_out), len(core_in), len(reg_in))
    return f


ROWS_CLOCK = [
    ("``core_clk`` insertion to its sinks, rising edge (ns)", "core_clk insertion"),
    ("``reg_clk`` insertion to its sinks, rising edge (ns)", "reg_clk insertion"),
    ("``core_clk`` pin capacitance (pF)", "core_clk cap"),
    ("``reg_clk`` pin capacitance (pF)", "reg_clk cap"),
]
ROWS_PORT = [
    ("``core_clk`` to ``vec_ready``, ``lab_*``, ``hist_*`` outputs", "core out"),
    ("``reg_clk`` to ``reg_ack``, ``reg_rdata``", "reg out"),
    ("Setup of ``vec_*``, ``lab_ready``, ``hist_*`` inputs", "core setup"),
    ("Hold of ``vec_*``, ``lab_ready``, ``hist_*`` inputs", "core hold"),
    ("Setup of ``reg_*`` inputs", "reg setup"),
    ("Hold of ``reg_*`` inputs", "reg hold"),
]


def cell(v):
    if len(v) == 1:
        return f"{v[0]:.3f}"
    return f"{v[0]:.2f} to {v[1]:.2f}"


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__, file=sys.stderr)
        return 2
    view_dir = argv[1]
    design = argv[2] if len(argv) == 3 else "occlusion"
    try:
        per = {c: figures(read_pins(f"{view_dir}/{design}_{c}.lib")) for c in CORNERS}
    except ViewError as e:
        print(f"view_figures: FAIL: {e}", file=sys.stderr)
        return 1
    counts = {per[c]["counts"] for c in CORNERS}
    if len(counts) != 1:
        print(f"view_figures: FAIL: corners disagree on the pins: {counts}", file=sys.stderr)
        return 1
    n = counts.pop()
    print(f".. Generated by tools/view_figures.py from {view_dir} ({n[0]} core_clk and {n[1]} reg_clk"
          f" outputs, {n[2]} core_clk and {n[3]} reg_clk inputs)")
    for title, rows in (("Clock pins", ROWS_CLOCK), (f"Port arcs, outputs at {LOAD_PF * 1000:.0f} fF (ns)", ROWS_PORT)):
        print(f"\n{title}")
        for label, key in rows:
            print(f"   * - {label}")
            for c in CORNERS:
                print(f"     - {cell(per[c][key])}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
