"""Tomura-QM DRC window count on made-up windows, good and bad"""
import pathlib
import subprocess
import sys

import klayout.db as db

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "drc_windows.py"
DIE = (315.954, 186.3)


def window(path, x, y):
    """A window's GDS: the die's outline and a few vias around (x, y) um"""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tomura_qm")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, *DIE))
    for dx in (-2, 0, 2):
        top.shapes(layout.layer(35, 0)).insert(db.DBox(x + dx, y, x + dx + 0.05, y + 0.05))
    top.shapes(layout.layer(25, 0)).insert(db.DBox(x - 30, y, x + 30, y + 0.05))
    layout.write(str(path))


def run(*folders):
    return subprocess.run([sys.executable, str(SCRIPT), *folders], capture_output=True, text=True)


def test_union_counts(tmp_path):
    (tmp_path / "a" / "drc").mkdir(parents=True)
    (tmp_path / "b" / "drc").mkdir(parents=True)
    window(tmp_path / "a" / "drc" / "window0.gds", 5, 5)
    window(tmp_path / "a" / "drc" / "window1.gds", 182.6, 93.1)
    window(tmp_path / "b" / "drc" / "window0.gds", 182.6, 93.1)
    window(tmp_path / "b" / "drc" / "window1.gds", 310, 180)
    result = run(f"a={tmp_path / 'a'}", f"b={tmp_path / 'b'}")
    assert result.returncode == 0, result.stdout
    assert "b: 2 windows, 1 not reached" in result.stdout
    assert "Together: 3 of 608 windows reached" in result.stdout


def test_two_windows_in_one_cell_fail(tmp_path):
    (tmp_path / "a" / "drc").mkdir(parents=True)
    window(tmp_path / "a" / "drc" / "window0.gds", 182.6, 93.1)
    window(tmp_path / "a" / "drc" / "window1.gds", 183.0, 93.5)
    result = run(f"a={tmp_path / 'a'}")
    assert result.returncode == 1
    assert "two windows fall in one grid cell" in result.stdout


def test_run_without_windows_fails(tmp_path):
    (tmp_path / "a" / "drc").mkdir(parents=True)
    result = run(f"a={tmp_path / 'a'}")
    assert result.returncode == 1
    assert "no windows" in result.stdout


def changed_layout(tmp_path):
    """A DEF with a new cell at (5, 5) um and a rerouted net from (180, 90) to (185, 90) um, and their lists"""
    (tmp_path / "eco.def").write_text(
        "VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 315954 186300 ) ;\n"
        "COMPONENTS 2 ;\n- eco1_g0 NAND2x1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;\n"
        "- old INVx1_ASAP7_75t_R + PLACED ( 300000 180000 ) N ;\nEND COMPONENTS\n"
        "NETS 2 ;\n- eco1_n1 ( eco1_g0 Y ) ( old A ) + USE SIGNAL\n  + ROUTED M2 ( 180000 90000 ) ( 185000 * )\n"
        "  NEW M2 ( 185000 90000 ) VIA23 ;\n- other ( old Y ) + USE SIGNAL\n  + ROUTED M2 ( 300000 180000 ) ( 310000 * ) ;\n"
        "END NETS\nEND DESIGN\n")
    (tmp_path / "changes.csv").write_text("instance,change,before,after\neco1_g0,added,,NAND2x1_ASAP7_75t_R\n"
                                          "old,rewired,INVx1_ASAP7_75t_R,INVx1_ASAP7_75t_R\n")
    (tmp_path / "nets.txt").write_text("eco1_n1\n")
    return ["--layout", str(tmp_path / "eco.def"), "--cells", str(tmp_path / "changes.csv"),
            "--nets", str(tmp_path / "nets.txt")]


def test_changed_windows_reached(tmp_path):
    (tmp_path / "a" / "drc").mkdir(parents=True)
    window(tmp_path / "a" / "drc" / "window0.gds", 5, 5)
    window(tmp_path / "a" / "drc" / "window1.gds", 182.6, 93.1)
    result = run(f"a={tmp_path / 'a'}", *changed_layout(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "Changed windows: 2 hold one of 1 new cells or a wire of one of 1 rerouted nets; 2 reached, 0 not reached" in result.stdout


def test_changed_window_missed_fails(tmp_path):
    (tmp_path / "a" / "drc").mkdir(parents=True)
    window(tmp_path / "a" / "drc" / "window0.gds", 182.6, 93.1)
    result = run(f"a={tmp_path / 'a'}", *changed_layout(tmp_path))
    assert result.returncode == 1
    assert "Not reached (row, column): (0,0)" in result.stdout
    assert "1 changed windows were reached by no draw" in result.stdout


def test_earlier_draws_list_counts(tmp_path):
    (tmp_path / "a" / "drc").mkdir(parents=True)
    window(tmp_path / "a" / "drc" / "window0.gds", 182.6, 93.1)
    (tmp_path / "before.txt").write_text("# earlier draws\nNot reached (row, column): (0,0) (9,18)\n")
    result = run(f"a={tmp_path / 'a'}", *changed_layout(tmp_path), "--not-reached-before", str(tmp_path / "before.txt"))
    assert result.returncode == 1
    assert "Earlier draws" in result.stdout and "0 of the changed windows reached, 2 not reached" in result.stdout
    assert "Not reached (row, column): (0,0)" in result.stdout
    (tmp_path / "before.txt").write_text("(9,18)\n")
    result = run(f"a={tmp_path / 'a'}", *changed_layout(tmp_path), "--not-reached-before", str(tmp_path / "before.txt"))
    assert result.returncode == 0, result.stdout
    assert "2 reached, 0 not reached" in result.stdout


def test_earlier_draws_bad_list_fails(tmp_path):
    (tmp_path / "a" / "drc").mkdir(parents=True)
    window(tmp_path / "a" / "drc" / "window0.gds", 182.6, 93.1)
    for text, message in (("(0,0) and more\n", "can't read the line"), ("# nothing\n", "lists no window"),
                          ("(3,3)\n", "listed windows hold no change"), ("(40,2)\n", "lies off the die")):
        (tmp_path / "before.txt").write_text(text)
        result = run(f"a={tmp_path / 'a'}", *changed_layout(tmp_path), "--not-reached-before", str(tmp_path / "before.txt"))
        assert result.returncode == 1, text
        assert message in result.stdout, (text, result.stdout)
