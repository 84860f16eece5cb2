"""Tomura-QM cumulative cell count of the timing rounds, on good and wrong inputs"""
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "eco_share.py"


def layout(cells, extra=""):
    """A DEF with taps, fillers and a macro beside the given (name, master, x, y) cells"""
    lines = [f"- {name} {master} + PLACED ( {x} {y} ) N ;" for name, master, x, y in cells]
    lines += ["- TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;",
              "- FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 10 0 ) N ;",
              "- u_macro fakeram7_2048x39 + FIXED ( 100 100 ) N ;"]
    lines += [line for line in extra.splitlines() if line]
    return "VERSION 5.8 ;\nCOMPONENTS %d ;\n%s\nEND COMPONENTS\nEND DESIGN\n" % (len(lines), "\n".join(lines))


BASE = [(f"g{i}", "NAND2x1_ASAP7_75t_R", 54 * i, 270) for i in range(100)]


def run(tmp_path, cells, stop="0.03", extra="", base=BASE):
    (tmp_path / "base.def").write_text(layout(base))
    (tmp_path / "round.def").write_text(layout(cells, extra))
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "base.def"), str(tmp_path / "round.def"),
                           "--stop", stop, "--list", str(tmp_path / "list.csv")], capture_output=True, text=True)


def test_swaps_count_nothing(tmp_path):
    cells = [(name, "NAND2x1_ASAP7_75t_SL", x, y) for name, _, x, y in BASE]
    result = run(tmp_path, cells)
    assert result.returncode == 0, result.stdout
    assert "0 cells added, 0 moved" in result.stdout
    assert "of 100 placed cells (base 100)" in result.stdout


def test_two_added_pass(tmp_path):
    cells = BASE + [("hold1", "BUFx2_ASAP7_75t_R", 0, 540), ("hold2", "BUFx2_ASAP7_75t_R", 54, 540)]
    result = run(tmp_path, cells)
    assert result.returncode == 0, result.stdout
    assert "share 1.96% of 102 placed cells" in result.stdout


def test_budget_reached_fails(tmp_path):
    cells = [(name, master, x + 1 if i < 2 else x, y) for i, (name, master, x, y) in enumerate(BASE)]
    cells += [("hold1", "BUFx2_ASAP7_75t_R", 0, 540)]
    assert run(tmp_path, cells).returncode == 0
    cells += [("hold2", "BUFx2_ASAP7_75t_R", 54, 540)]
    result = run(tmp_path, cells)
    assert result.returncode == 1
    assert "reaches the stop" in result.stdout
    assert (tmp_path / "list.csv").read_text().count("moved") == 2


def test_removed_cell_fails(tmp_path):
    result = run(tmp_path, BASE[1:])
    assert result.returncode == 1
    assert "base cells removed" in result.stdout


def test_wrong_count_fails(tmp_path):
    (tmp_path / "base.def").write_text(layout(BASE))
    (tmp_path / "round.def").write_text(layout(BASE).replace("COMPONENTS 103", "COMPONENTS 104"))
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "base.def"), str(tmp_path / "round.def")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "declares 104" in result.stdout


def test_missing_section_fails(tmp_path):
    (tmp_path / "base.def").write_text(layout(BASE))
    (tmp_path / "round.def").write_text("VERSION 5.8 ;\nEND DESIGN\n")
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "base.def"), str(tmp_path / "round.def")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "no COMPONENTS section" in result.stdout


def test_unreadable_line_fails(tmp_path):
    result = run(tmp_path, BASE, extra="- broken")
    assert result.returncode == 1

