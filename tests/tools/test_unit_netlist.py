# Four-state netlist run of one unit
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools/unit_netlist.py"
CASE = ROOT / "tests/cases/unit_netlist"
FAULT_LINE = "    if (state == RUN)\n"
FIXED_LINE = "    if (!rst && state == RUN)\n"


def require_tools():
    for tool in ("yosys", "iverilog", "vvp"):
        assert shutil.which(tool), f"{tool} not found"


def run_tool(tmp_path, *arguments, source=None, testbench=None):
    require_tools()
    command = [sys.executable, str(TOOL), "--top", "start_state",
               "--testbench", str(testbench or CASE / "tb_start_state.sv"),
               "--out", str(tmp_path / "out"), *arguments, str(source or CASE / "start_state.sv")]
    print("unit_netlist test:", " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    print(result.stdout[-3000:], result.stderr[-2000:])
    return result


def fixed_copy(tmp_path):
    text = (CASE / "start_state.sv").read_text()
    assert text.count(FAULT_LINE) == 1, "start_state.sv no longer holds the flag load"
    path = tmp_path / "start_state.sv"
    path.write_text(text.replace(FAULT_LINE, FIXED_LINE))
    return path


def test_flag_loaded_in_reset_is_caught(tmp_path):
    # The flag's enable is unknown at power-up, so only a multiplexer form
    # of the flip-flop carries the unknown on to the start state
    result = run_tool(tmp_path)
    assert result.returncode == 1
    assert "output unknown" in result.stdout
    assert result.stdout.strip().splitlines()[-1] == "0 passed, 1 failed"
    assert "1 with an initial value" in result.stdout


def test_flag_loaded_after_reset_passes(tmp_path):
    result = run_tool(tmp_path, source=fixed_copy(tmp_path))
    assert result.returncode == 0, result.stdout
    last = result.stdout.strip().splitlines()[-1]
    assert last.startswith("netlist: ") and last.endswith(" passed, 0 failed")
    assert not last.startswith("netlist: 0 passed")


def test_missing_source_fails(tmp_path):
    result = run_tool(tmp_path, source=tmp_path / "absent.sv")
    assert result.returncode == 1
    assert "not found" in result.stdout


def test_unknown_top_fails(tmp_path):
    result = run_tool(tmp_path, "--top", "no_such_unit")
    assert result.returncode == 1
    assert "yosys failed" in result.stdout


def test_testbench_without_pass_count_fails(tmp_path):
    bench = tmp_path / "tb_quiet.sv"
    bench.write_text("module tb_quiet;\n  logic clk = 0, rst = 1;\n  logic [1:0] command;\n  logic done;\n"
                     "  start_state dut (.clk, .rst, .command, .done);\n"
                     "  initial begin #10 $display(\"done\"); $finish(0); end\nendmodule\n")
    result = run_tool(tmp_path, source=fixed_copy(tmp_path), testbench=bench)
    assert result.returncode == 1
    assert "no pass count" in result.stdout


def test_malformed_parameter_is_refused(tmp_path):
    result = run_tool(tmp_path, "--param", "WIDTH")
    assert result.returncode == 2
    assert "NAME=VALUE" in result.stderr
