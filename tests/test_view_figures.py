"""tools/view_figures.py on small hand-written Liberty views: figures, and exit 1 on bad input."""
import subprocess
import sys
from pathlib import Path

TOOL = Path(__file__).resolve().parent.parent / "tools" / "view_figures.py"

CLOCK = """
    pin("{name}") {{
      direction : input;
      clock : true;
      capacitance : {cap};
      timing() {{
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {{ values("{lo}"); }}
      }}
      timing() {{
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {{ values("{hi}"); }}
      }}
    }}"""

OUTPUT = """
    pin("{name}") {{
      direction : output;
      timing() {{
        related_pin : "{clk}";
        timing_type : rising_edge;
        cell_rise(template_1) {{
          index_1("0.00100, 0.03100");
          values("1.0, 1.3");
        }}
        cell_fall(template_1) {{
          index_1("0.00100, 0.03100");
          values("1.1, 1.4");
        }}
      }}
    }}"""

INPUT = """
    pin("{name}") {{
      direction : input;
      timing() {{
        related_pin : "{clk}";
        timing_type : setup_rising;
        rise_constraint(scalar) {{ values("0.5"); }}
        fall_constraint(scalar) {{ values("-0.2"); }}
      }}
      {hold}
    }}"""

HOLD = """timing() {{
        related_pin : "{clk}";
        timing_type : hold_rising;
        rise_constraint(scalar) {{ values("0.3"); }}
      }}"""


def lib(hold=True, extra=""):
    pins = [
        CLOCK.format(name="core_clk", cap="0.1", lo="2.0", hi="2.5"),
        CLOCK.format(name="reg_clk", cap="0.06", lo="0.7", hi="0.8"),
        OUTPUT.format(name="vec_ready", clk="core_clk"),
        OUTPUT.format(name="reg_ack", clk="reg_clk"),
        INPUT.format(name="vec_valid", clk="core_clk", hold=HOLD.format(clk="core_clk") if hold else ""),
        INPUT.format(name="reg_req", clk="reg_clk", hold=HOLD.format(clk="reg_clk")),
    ]
    return ("library (occlusion) {\n  lu_table_template(template_1) {\n"
            "    variable_1 : total_output_net_capacitance;\n  }\n"
            "  cell (occlusion) {" + "".join(pins) + extra + "\n  }\n}\n")


def run(tmp_path, **kw):
    for corner in ("slow", "typ", "fast"):
        (tmp_path / f"occlusion_{corner}.lib").write_text(lib(**kw))
    return subprocess.run([sys.executable, str(TOOL), str(tmp_path)], capture_output=True, text=True)


def test_figures_of_good_views(tmp_path):
    r = run(tmp_path)
    assert r.returncode == 0, r.stderr
    out = r.stdout
    assert "2.00 to 2.50" in out          # core_clk insertion
    assert "0.100" in out and "0.060" in out
    assert "1.19 to 1.29" in out          # output arcs at 20 fF: 1.0 + 0.3 * 19 / 30, 1.1 + ...
    assert "-0.20 to 0.50" in out         # setup
    assert "0.30 to 0.30" in out          # hold


def test_missing_hold_arc_fails(tmp_path):
    r = run(tmp_path, hold=False)
    assert r.returncode == 1
    assert "vec_valid: no hold_rising arc" in r.stderr


def test_unparsed_line_fails(tmp_path):
    r = run(tmp_path, extra="\n    this is not liberty\n")
    assert r.returncode == 1
    assert "does not parse" in r.stderr


def test_missing_corner_fails(tmp_path):
    run(tmp_path)
    (tmp_path / "occlusion_typ.lib").unlink()
    r = subprocess.run([sys.executable, str(TOOL), str(tmp_path)], capture_output=True, text=True)
    assert r.returncode == 1
    assert "cannot read" in r.stderr
