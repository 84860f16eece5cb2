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
