"""Tomura-QM functional ECO 1 report, on good and wrong inputs"""
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "eco1_report.py"

LOG = """Before: setup WNS 6.0 ps, TNS 0.0 ps at SS; hold WNS 8.8 ps func, 8.8 ps shift at FF
Chains before: 10 10 10 10 10 10 10 10 5
Spares: 2 groups of 8 cells and a tie cell, 18 cells
Chains after: 10 10 42 11 10 10 10 10 5 (count into chain 2)
After: setup WNS 6.0 ps, TNS 0.0 ps at SS; hold WNS 8.8 ps func, 8.8 ps shift at FF
New paths (func): setup 24.4 ps, hold 18.3 ps at their 100 ends
New paths (shift): setup 8913.4 ps, hold 18.3 ps at their 100 ends
"""

SHARE = "Cumulative: 300 cells added, 0 moved, 0 removed from the base layout; share 0.45% of 66000 placed cells (base 65700)\n"


def write(tmp_path, log=LOG, share=SHARE, extra_changes=()):
    flops = [f"u_config.starved_cells[{bit}]$_SDFFE_PP0P_" for bit in range(32)] + ["u_enqueue.ptr_starved$_SDFF_PP0_"]
    changes = ["instance,change,before,after"]
    changes += [f"{name},added,,SDFHx1_ASAP7_75t_R" for name in flops]
    changes += ["eco1_g0,added,,NAND2x1_ASAP7_75t_R", "spare_g0_tie,added,,TIELOx1_ASAP7_75t_R",
                "u_config.core_rsp_data[0]$_DFFE_PP_,rewired,SDFHx1_ASAP7_75t_R,SDFHx1_ASAP7_75t_R"]
    changes += list(extra_changes)
    (tmp_path / "changes.csv").write_text("\n".join(changes) + "\n")
    (tmp_path / "rerouted.txt").write_text("eco1_n1\neco1_n2\n")
    spares = ["# generated", "instance,cell,x_um,y_um,orientation"]
    spares += [f"spare_g{i // 9}_c{i},NAND2x1_ASAP7_75t_R,1.0,2.0,R0" for i in range(18)]
    (tmp_path / "spares.csv").write_text("\n".join(spares) + "\n")
    arrivals = ["flop,leaf,corner,arrival_ps,launch_ps,capture_ps"]
    arrivals += [f"{name},clknet_leaf_1_clk,{corner},300.0,302.0,298.5" for name in flops for corner in ("SS", "FF")]
    (tmp_path / "clock_arrival.csv").write_text("\n".join(arrivals) + "\n")
    (tmp_path / "stage.log").write_text(log)
    (tmp_path / "share.txt").write_text(share)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "stage.log"), str(tmp_path),
                           str(tmp_path / "share.txt")], capture_output=True, text=True)


def test_good_change_passes(tmp_path):
    result = write(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "eco1_report: PASS" in result.stdout
    assert "u_config.core_rsp_data[0]$_DFFE_PP_,rewired" in result.stdout


def test_removed_start_cell_fails(tmp_path):
    result = write(tmp_path, extra_changes=["_012345_,removed,NAND2x1_ASAP7_75t_R,"])
    assert result.returncode == 1
    assert "FAIL: 1 start cells removed" in result.stdout


def test_moved_start_cell_fails(tmp_path):
    result = write(tmp_path, share=SHARE.replace("0 moved", "1 moved"))
    assert result.returncode == 1
    assert "start cells moved" in result.stdout


def test_failing_new_path_fails(tmp_path):
    result = write(tmp_path, log=LOG.replace("hold 18.3 ps at their 100 ends\nNew paths (shift)", "hold -0.4 ps at their 100 ends\nNew paths (shift)"))
    assert result.returncode == 1
    assert "new paths in mode func" in result.stdout


def test_chain_grown_too_far_fails(tmp_path):
    result = write(tmp_path, log=LOG.replace("10 10 42 11", "10 10 44 9"))
    assert result.returncode == 1
    assert "longest chain grows by 34" in result.stdout


def test_missing_line_fails(tmp_path):
    result = write(tmp_path, log=LOG.replace("New paths (shift)", "Paths (shift)"))
    assert result.returncode == 1
    assert "no new paths (shift) line" in result.stdout
