"""Tomura-QM target check on good and bad reports"""
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "check_targets.py"
REPORT = """Utilization: {utilization}% (cells 9313 um2, macros 20336 um2, core 55807 um2)
SLVT share: {slvt}% (3330 of 56812 cells, taps aside)
"""
SIZING = "Sized utilization: {sized}% (cells 9149.000 um2, macros 20336.000 um2, core 311.634 x 181.980 um, site 0.054 um)\n"


def run(tmp_path, utilization, slvt, pending="", sized="51.9950"):
    report = tmp_path / "report.txt"
    report.write_text(REPORT.format(utilization=utilization, slvt=slvt))
    sizing = tmp_path / "sizing.txt"
    sizing.write_text(SIZING.format(sized=sized))
    rows = tmp_path / "pending"
    rows.write_text(pending)
    return subprocess.run([sys.executable, str(SCRIPT), str(report), "--sizing", str(sizing), "--pending", str(rows)],
                          capture_output=True, text=True)


def test_targets_met(tmp_path):
    assert run(tmp_path, 53.1, 5.9).returncode == 0


def test_slvt_over_cap_fails(tmp_path):
    result = run(tmp_path, 53.1, 35.0)
    assert result.returncode == 1
    assert "FAIL  SLVT share 35.0%" in result.stdout


def test_layout_growth_is_reported(tmp_path):
    result = run(tmp_path, 54.1, 5.9)
    assert result.returncode == 0
    assert "layout utilization 54.1%, +2.1 points over the sized figure" in result.stdout


def test_sized_over_target_fails(tmp_path):
    result = run(tmp_path, 54.1, 5.9, sized="52.0500")
    assert result.returncode == 1
    assert "FAIL  sized utilization 52.050%" in result.stdout


def test_sized_more_than_a_column_under_fails(tmp_path):
    assert run(tmp_path, 54.1, 5.9, sized="51.9800").returncode == 1


def test_missing_sizing_line_fails(tmp_path):
    assert run(tmp_path, 54.1, 5.9, sized="n/a").returncode != 0


def test_pending_miss_is_open(tmp_path):
    result = run(tmp_path, 53.1, 35.0, "slvt_share    35% while the repair is open\n")
    assert result.returncode == 0
    assert "open  SLVT share" in result.stdout


def test_missing_line_fails(tmp_path):
    report = tmp_path / "report.txt"
    report.write_text("Utilization: 53.1%\n")
    sizing = tmp_path / "sizing.txt"
    sizing.write_text(SIZING.format(sized="51.9950"))
    result = subprocess.run([sys.executable, str(SCRIPT), str(report), "--sizing", str(sizing)],
                            capture_output=True, text=True)
    assert result.returncode != 0
