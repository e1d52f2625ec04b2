# ALU54B arc check on good and faulty dumps
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "tools" / "alu_arcs.py"
sys.path.insert(0, str(ROOT / "tools"))
import alu_arcs  # noqa: E402


def arc(driver, delay, user_type="TRELLIS_FF"):
    return dict(net=driver + ".R0", driver=driver, port="R0", user=driver + "_held", user_port="DI",
                user_type=user_type, delay=delay)


def good():
    return dict(alus=["alu_a", "alu_b"], arcs=[arc("alu_a", 1.9), arc("alu_b", 2.4)])


def check(tmp_path, data, expect=2):
    dump = tmp_path / "dump.json"
    if data is not None:
        dump.write_text(json.dumps(data))
    report = tmp_path / "report.txt"
    command = [sys.executable, CHECK, "--dump", dump, "--out", report]
    if expect is not None:
        command += ["--expect", str(expect)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, report.read_text()


def test_budget_follows_the_clock():
    assert 9.0 < alu_arcs.BUDGET_NS < alu_arcs.PERIOD_NS


def test_good_dump_passes(tmp_path):
    status, text = check(tmp_path, good())
    assert status == 0
    assert "2.400 ns  alu_b.R0" in text
    assert text.rstrip().endswith("alu_arcs: pass")


def test_slow_arc_fails(tmp_path):
    data = good()
    data["arcs"][1]["delay"] = alu_arcs.BUDGET_NS + 0.01
    status, text = check(tmp_path, data)
    assert status == 1 and "over" in text


def test_unrouted_arc_fails(tmp_path):
    data = good()
    data["arcs"][0]["delay"] = None
    status, text = check(tmp_path, data)
    assert status == 1 and "unrouted arc alu_a.R0" in text


def test_logic_behind_the_alu_fails(tmp_path):
    data = good()
    data["arcs"][0]["user_type"] = "TRELLIS_COMB"
    status, text = check(tmp_path, data)
    assert status == 1 and "not a flip-flop" in text


def test_silent_alu_fails(tmp_path):
    data = good()
    data["arcs"].pop()
    status, text = check(tmp_path, data)
    assert status == 1 and "alu_b drives no routed arc" in text


def test_wrong_count_fails(tmp_path):
    status, text = check(tmp_path, good(), expect=48)
    assert status == 1 and "2 ALU54B in the design, expected 48" in text


def test_missing_dump_fails(tmp_path):
    status, text = check(tmp_path, None)
    assert status == 1 and "no readable arc dump" in text


def test_failed_dump_fails(tmp_path):
    status, text = check(tmp_path, dict(error="Traceback: boom"))
    assert status == 1 and "dump failed inside nextpnr" in text
