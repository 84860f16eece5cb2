"""Tomura-QM target check on good and bad reports"""
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "check_targets.py"
REPORT = """Utilization: {utilization}% (cells 9313 um2, macros 20336 um2, core 55807 um2)
SLVT share: {slvt}% (3330 of 56812 cells, taps aside)
"""


def run(tmp_path, utilization, slvt, pending=""):
    report = tmp_path / "report.txt"
    report.write_text(REPORT.format(utilization=utilization, slvt=slvt))
    rows = tmp_path / "pending"
    rows.write_text(pending)
    return subprocess.run([sys.executable, str(SCRIPT), str(report), "--pending", str(rows)],
                          capture_output=True, text=True)


def test_targets_met(tmp_path):
    assert run(tmp_path, 53.1, 5.9).returncode == 0


def test_slvt_over_cap_fails(tmp_path):
    result = run(tmp_path, 53.1, 35.0)
    assert result.returncode == 1
    assert "FAIL  SLVT share 35.0%" in result.stdout


def test_utilization_far_off_fails(tmp_path):
    assert run(tmp_path, 61.0, 5.9).returncode == 1


def test_pending_miss_is_open(tmp_path):
    result = run(tmp_path, 53.1, 35.0, "slvt_share    35% while the repair is open\n")
    assert result.returncode == 0
    assert "open  SLVT share" in result.stdout


def test_missing_line_fails(tmp_path):
    report = tmp_path / "report.txt"
    report.write_text("Utilization: 53.1%\n")
    result = subprocess.run([sys.executable, str(SCRIPT), str(report)], capture_output=True, text=True)
    assert result.returncode != 0
