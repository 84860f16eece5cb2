"""Tomura-QM stepping round report on good and bad rounds"""
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "eco_report.py"
LOG = """Before: setup WNS -12.0 ps, TNS -40.5 ps, hold WNS 9.0 ps, 60000 cells
ECO round 1: added 0 resized 0 threshold 1 moved 0 rewired 0 removed 0
ECO round 1: {touched} cells added or moved, 0.00% of 60000
After: setup WNS 20.1 ps, TNS 0.0 ps, hold WNS 9.0 ps
"""
HEADER = "instance,change,before,after\n"
SWAP = "u_enqueue.g1,threshold,NAND2x1_ASAP7_75t_L,NAND2x1_ASAP7_75t_SL\n"


def run(tmp_path, changes, touched=0):
    log = tmp_path / "round.log"
    log.write_text(LOG.format(touched=touched))
    listing = tmp_path / "changes.csv"
    listing.write_text(HEADER + changes)
    return subprocess.run([sys.executable, str(SCRIPT), str(log), str(listing)], capture_output=True, text=True)


def test_threshold_swap_passes(tmp_path):
    result = run(tmp_path, SWAP)
    assert result.returncode == 0
    assert "1 threshold" in result.stdout


def test_added_register_fails(tmp_path):
    result = run(tmp_path, SWAP + "eco_flop,added,,DFFHQNx1_ASAP7_75t_R\n", touched=1)
    assert result.returncode == 1
    assert "registers added" in result.stdout


def test_touched_macro_fails(tmp_path):
    result = run(tmp_path, SWAP + "u_link.u_bank0,moved,fakeram7_2048x39,fakeram7_2048x39\n", touched=1)
    assert result.returncode == 1


def test_count_mismatch_fails(tmp_path):
    assert run(tmp_path, SWAP, touched=5).returncode == 1


def test_missing_log_line_fails(tmp_path):
    log = tmp_path / "round.log"
    log.write_text("Before: nothing\n")
    listing = tmp_path / "changes.csv"
    listing.write_text(HEADER)
    result = subprocess.run([sys.executable, str(SCRIPT), str(log), str(listing)], capture_output=True, text=True)
    assert result.returncode != 0
