"""Tomura-QM port group arcs on a tiny view"""
import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "liberty_ports.py"

# Tables of one input and one output, each corner of a table distinct
TEMPLATES = """
  lu_table_template(check_table) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,40");
  }
  lu_table_template(delay_table) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("1,11");
  }
"""
SWAPPED = """
  lu_table_template(check_table) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1("0,40");
    index_2("0,20");
  }
  lu_table_template(delay_table) {
    variable_1 : total_output_net_capacitance;
    variable_2 : input_net_transition;
    index_1("1,11");
    index_2("0,20");
  }
"""
TIMING = """
      timing() {
        related_pin : "clk";
        timing_type : %s;
        %s(%s) {
          values(%s);
        }
        %s(%s) {
          values(%s);
        }
      }
"""
LIBRARY = """/* tiny view */
library (tiny) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
%s
  cell ("tiny") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("rst_n") {
      direction : input;
    }
    pin("enq_valid") {
      direction : input;
%s%s
    }
    pin("enq_ready") {
      direction : output;
%s
    }
  }
}
"""


def table(rows, swapped):
    if swapped:
        rows = [list(column) for column in zip(*rows)]
    return ", \\\n".join('"' + ",".join(str(value) for value in row) + '"' for row in rows)


def liberty(swapped=False, template="check_table", output=True, hold=True, values=None):
    setup = TIMING % ("setup_rising", "rise_constraint", template, table([[10, 30], [50, 70]], swapped),
                      "fall_constraint", template, table([[0, 20], [40, 60]], swapped))
    hold_arc = TIMING % ("hold_rising", "rise_constraint", "check_table", table([[-10, -30], [-20, -40]], swapped),
                         "fall_constraint", "check_table", table([[-30, -10], [-30, -10]], swapped))
    delay = TIMING % ("rising_edge", "cell_rise", "delay_table", values or table([[100, 200], [140, 240]], swapped),
                      "cell_fall", "delay_table", table([[90, 190], [130, 230]], swapped))
    return LIBRARY % (SWAPPED if swapped else TEMPLATES, setup, hold_arc if hold else "", delay if output else "")


def run(tmp_path, text, *options):
    view = tmp_path / "tiny.lib"
    view.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(view), *options], capture_output=True, text=True)


def rows(stdout, group):
    return [line.split() for line in stdout.splitlines() if line.startswith(group + " ")]


@pytest.mark.parametrize("swapped", [False, True])
def test_interpolated_values(tmp_path, swapped):
    result = run(tmp_path, liberty(swapped), "--load", "5")
    assert result.returncode == 0, result.stdout + result.stderr
    inputs, outputs = rows(result.stdout, "enq_")
    assert inputs == ["enq_", "clk", "1", "35.00", "enq_valid", "-20.00", "enq_valid"]
    assert outputs == ["enq_", "clk", "1", "160.00", "enq_ready"]
    assert rows(result.stdout, "rst_n") == [["rst_n", "no", "arcs"]]
    assert "liberty_ports: PASS" in result.stdout


def test_other_operating_point(tmp_path):
    result = run(tmp_path, liberty(), "--input-slew", "40", "--clock-slew", "20", "--load", "11")
    assert result.returncode == 0, result.stdout + result.stderr
    inputs, outputs = rows(result.stdout, "enq_")
    assert inputs[3] == "70.00" and inputs[5] == "-10.00"
    assert outputs[3] == "240.00"


@pytest.mark.parametrize("text, options, message", [
    (liberty(template="lost_table"), [], "no template lost_table"),
    (liberty(output=False), [], "output enq_ready has no rising_edge arcs"),
    (liberty(hold=False), [], "input enq_valid has no hold_rising arc to clk"),
    (liberty().replace("input_net_transition", "input_transition"), [], "unknown variable input_transition"),
    (liberty(values='"100,200"'), [], "1 x 2 values for indexes of 2 x 2"),
    (liberty(), ["--load", "12"], "12 lies outside 1 to 11"),
    (liberty().replace('cell ("tiny")', 'group ("tiny")'), [], "0 cells"),
])
def test_bad_view_fails(tmp_path, text, options, message):
    result = run(tmp_path, text, *options)
    assert result.returncode != 0
    assert message in result.stdout
    assert "liberty_ports: FAIL, 1 of 1 files" in result.stdout
