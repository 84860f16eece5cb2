"""Tomura-QM speed grade round report on good and bad rounds"""
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "grade_report.py"
FIGURES = "setup WNS {0} ps, TNS -10.0 ps at SS; hold WNS 8.8 ps func, 8.8 ps shift at FF; memory pins' hold 20.5 ps at FF"
CAUSES = """Causes ({0} round 1): failing setup ends at SS
  cause         ends        TNS      WNS     wire  worst end (start)
  memory           0        0.0        -        -
  logic            1      -10.0    -10.0     40um  u_a/D (u_b/QN)
"""
LOG = "\n".join([
    "Before: " + FIGURES.format(-105.0),
    CAUSES.format("before"),
    "After setup repair: " + FIGURES.format(-20.0),
    "After hold repair: " + FIGURES.format(-20.0),
    "Cumulative: {added} cells added, 0 moved, 0 removed from the base layout; share {share}% of 66000 placed cells "
    "(base 65989); stop at 2.90%",
    "Supply wiring (after round 1): 114264 shapes below the frozen layers, equal to the base layout",
    "After: " + FIGURES.format(-10.0),
    CAUSES.format("after"),
])
HEADER = "instance,change,before,after\n"
SWAP = "u_enqueue.g1,threshold,NAND2x1_ASAP7_75t_R,NAND2x1_ASAP7_75t_SL\n"


def run(tmp_path, changes, added=0, share="0.00", log=None, slvt=None):
    (tmp_path / "round.log").write_text(log if log is not None else LOG.format(added=added, share=share))
    (tmp_path / "changes.csv").write_text(HEADER + changes)
    command = [sys.executable, str(SCRIPT), str(tmp_path / "round.log"), str(tmp_path / "changes.csv"), "--round", "1"]
    if slvt:
        (tmp_path / "report.txt").write_text(f"SLVT share: {slvt}% (100 of 1000 cells, taps aside)\n")
        command += ["--slvt", str(tmp_path / "report.txt")]
    return subprocess.run(command, capture_output=True, text=True)


def test_swap_round_passes(tmp_path):
    result = run(tmp_path, SWAP, slvt="10.0")
    assert result.returncode == 0, result.stdout
    assert "1 threshold" in result.stdout
    assert "SLVT share after the round: 10.0%" in result.stdout


def test_added_register_fails(tmp_path):
    result = run(tmp_path, SWAP + "eco_flop,added,,SDFHx1_ASAP7_75t_R\n", added=1, share="0.01")
    assert result.returncode == 1
    assert "registers added" in result.stdout


def test_budget_reached_fails(tmp_path):
    result = run(tmp_path, SWAP, share="3.00")
    assert result.returncode == 1
    assert "reaches the budget" in result.stdout


def test_slvt_over_bar_fails(tmp_path):
    assert run(tmp_path, SWAP, slvt="28.5").returncode == 1


def test_missing_stage_fails(tmp_path):
    log = LOG.format(added=0, share="0.00").replace("After hold repair", "After hold")
    result = run(tmp_path, SWAP, log=log)
    assert result.returncode == 1
    assert "After hold repair" in (result.stdout + result.stderr)
