# Planted-fault runner on made-up rows
import csv
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))

import mutants  # noqa: E402

RUNNER = ROOT / "tools" / "mutants.py"
SV = {"kind": "sv"}
FLOW = {"kind": "flow"}


def row(identifier, scope="full", check="tb_eth", status="open", file="rtl/eth/crc32.sv", note=""):
    return {"id": identifier, "seed": "1", "file": file, "line": "1", "original": "a", "operator": "swap-logic",
            "mutated": "b", "check": check, "scope": scope, "status": status, "note": note}


def runner(*arguments):
    result = subprocess.run([sys.executable, str(RUNNER)] + [str(a) for a in arguments], cwd=ROOT,
                            capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


# Operators
def test_negate_condition_wraps_the_whole_condition():
    assert mutants.negate_condition("    if (a && (b || c)) begin", SV) == ["    if (!(a && (b || c))) begin"]


def test_operators_leave_comments_and_strings_alone():
    assert mutants.swap_logic("  // a && b", SV) == []
    assert mutants.flip_equality('  $display("a == b");', SV) == []
    assert mutants.swap_logic("  x = a && b; // c || d", SV) == ["  x = a || b; // c || d"]


def test_each_site_of_a_line_is_a_variant():
    assert mutants.flip_equality("  x = (a == 1) && (b != 2);", SV) == [
        "  x = (a != 1) && (b != 2);", "  x = (a == 1) && (b == 2);"]


def test_shift_boundary_skips_assignments_and_shifts():
    assert mutants.shift_boundary("  q <= d;", SV) == []
    assert mutants.shift_boundary("  x = (a << 2) < b;", SV) == []
    assert mutants.shift_boundary("  x = ((a << 2) < b);", SV) == ["  x = ((a << 2) <= b);"]


def test_bump_literal_keeps_the_width():
    assert mutants.bump_literal("    if (phase != 2'd0) begin", SV) == ["    if (phase != 2'd1) begin"]
    assert mutants.bump_literal("  if (count == 4'hF) x = 1;", SV) == ["  if (count == 4'hE) x = 1;"]
    assert mutants.bump_literal("  if (count < 12) x = 1;", SV) == ["  if (count < 13) x = 1;"]


def test_invert_constant_takes_assignments_only():
    assert mutants.invert_constant("  valid <= 1'b0;", SV) == ["  valid <= 1'b1;"]
    assert mutants.invert_constant("  if (valid == 1'b0) x = y;", SV) == []


def test_flow_operators_skip_comments_and_messages():
    assert mutants.change_speed("device=(--85k --package CABGA554 --speed 7)", FLOW) == [
        "device=(--85k --package CABGA554 --speed 8)"]
    assert mutants.change_device("# --85k", FLOW) == []
    assert mutants.drop_flag('echo "synth -nowidelut"', FLOW) == []
    assert mutants.drop_flag("synth_ecp5 -nowidelut -top x", FLOW) == ["synth_ecp5 -top x"]


# Table and scopes
def test_a_table_without_the_scope_column_is_refused(tmp_path):
    path = tmp_path / "table.csv"
    columns = [name for name in mutants.COLUMNS if name != "scope"]
    path.write_text(",".join(columns) + "\n")
    with pytest.raises(ValueError, match="columns"):
        mutants.read_table(path)


def test_scopes_select_their_own_rows():
    rows = [row("M1", "ci"), row("M2", "full"), row("M3", "nightly")]
    assert [r["id"] for r in mutants.selected(rows, "ci")] == ["M1", "M3"]
    assert [r["id"] for r in mutants.selected(rows, "full")] == ["M2", "M3"]
    assert [r["id"] for r in mutants.selected(rows, "all")] == ["M1", "M2", "M3"]
    assert [r["id"] for r in mutants.selected(rows, "all", ["M2"])] == ["M2"]
    assert mutants.problem_of(rows[2], ["M1", "M2", "M3"]) == "unknown scope 'nightly'"


def test_ci_rules_need_three_rows_and_a_setting():
    rows = [row("M1", "ci"), row("M2", "ci"), row("M3", "full"), row("M4", "ci", file="flow/pnr.sh")]
    caught = {r["id"]: ("caught", "", 0) for r in rows}
    assert mutants.table_rules(rows, caught, "all") == []
    assert mutants.table_rules(rows[:3], caught, "all") == [
        "fewer than three runnable rows of scope ci",
        "no runnable row of scope ci in constraints or flow settings"]

    # Rows of scope full have no rule of their own beyond one runnable row
    assert mutants.table_rules(rows[2:3], caught, "full") == []
    assert mutants.table_rules(rows[2:3], {"M3": ("equivalent", "", 0)}, "full") == [
        "no runnable row of scope full"]


# Draw and run
def test_draw_needs_a_scope(tmp_path):
    result = runner("draw", "--seed", 1, "--count", 1, "--files", "rtl/eth/crc32.sv", "--check", "tb_eth",
                    "--table", tmp_path / "table.csv")
    assert result.returncode != 0
    assert "--scope" in result.stderr


def test_draws_with_one_seed_give_the_same_rows(tmp_path):
    tables = []
    for name in ("first.csv", "second.csv"):
        result = runner("draw", "--seed", 5, "--count", 3, "--files", "rtl/eth/*.sv", "--check", "tb_eth",
                        "--scope", "full", "--table", tmp_path / name)
        assert result.returncode == 0
        tables.append(mutants.read_table(tmp_path / name))
    assert tables[0] == tables[1]
    assert [r["id"] for r in tables[0]] == ["M001", "M002", "M003"]
    assert {(r["scope"], r["status"], r["check"]) for r in tables[0]} == {("full", "open", "tb_eth")}

    # A later draw only adds rows, on lines without one
    result = runner("draw", "--seed", 5, "--count", 2, "--files", "rtl/eth/*.sv", "--check", "tb_eth",
                    "--scope", "ci", "--table", tmp_path / "first.csv")
    rows = mutants.read_table(tmp_path / "first.csv")
    assert rows[:3] == tables[0]
    assert [r["scope"] for r in rows[3:]] == ["ci", "ci"]
    assert len({(r["file"], r["line"]) for r in rows}) == 5


def test_a_draw_keeps_to_its_lines(tmp_path):
    table = tmp_path / "table.csv"
    source = "rtl/core/score_lane.sv"
    texts = (ROOT / source).read_text().splitlines()
    usable = [n for n, text in enumerate(texts, 1)
              if any(v != text for f in mutants.OPERATORS["sv"].values() for v in f(text, SV))]
    inside = [n for n in usable if 200 <= n <= 280]
    result = runner("draw", "--seed", 3, "--count", 2, "--files", source, "--lines", "200-280",
                    "--check", "tb_score_datapath_verilator", "--scope", "full", "--table", table)
    assert result.returncode == 0
    assert f"draw: {len(inside)} candidate lines in 1 files" in result.stdout
    assert all(200 <= int(r["line"]) <= 280 for r in mutants.read_table(table))

    # More rows than the lines can give, and ranges that do not parse
    result = runner("draw", "--seed", 3, "--count", 2, "--files", source, "--lines", str(inside[0]),
                    "--check", "tb_score_datapath_verilator", "--scope", "full", "--table", tmp_path / "one.csv")
    assert result.returncode != 0 and "only 1 candidate lines for 2 rows" in result.stdout
    for bad in ("90-80", "x"):
        result = runner("draw", "--seed", 3, "--count", 1, "--files", source, "--lines", bad,
                        "--check", "tb_score_datapath_verilator", "--scope", "full", "--table", tmp_path / "bad.csv")
        assert result.returncode != 0 and "not a line number or a range" in result.stderr


def test_a_run_of_one_scope_leaves_the_other_alone(tmp_path):
    table = tmp_path / "table.csv"
    rows = [row("M1", "ci", check="no-such-check"), row("M2", "full", status="equivalent", note="same logic")]
    mutants.write_table(table, rows)
    before = table.read_text()
    result = runner("run", "--scope", "full", "--update", "--table", table, "--scratch", tmp_path / "copies")
    assert "M1" not in result.stdout
    assert "M2    equivalent" in result.stdout
    assert "mutants: FAIL no runnable row of scope full" in result.stdout
    assert result.stdout.strip().splitlines()[-1] == "0 passed, 1 failed"
    assert result.returncode != 0
    assert table.read_text() == before

    # The ci run sees the unknown check and fails its rules as well
    result = runner("run", "--scope", "ci", "--table", table, "--scratch", tmp_path / "copies")
    assert "M1    error" in result.stdout and "M2" not in result.stdout
    assert result.stdout.strip().splitlines()[-1] == "0 passed, 3 failed"


def test_every_check_names_a_make_target():
    makefile = (ROOT / "Makefile").read_text()
    for name, check in mutants.CHECKS.items():
        for target in check.targets:
            assert f"\n{target}:" in makefile or f" {target}:" in makefile or f"{target}: " in makefile, name
        for variable in check.variables:
            assert variable in makefile, name


def test_committed_table_reads_and_names_known_checks():
    rows = mutants.read_table(ROOT / mutants.TABLE)
    identifiers = [r["id"] for r in rows]
    assert all(mutants.problem_of(r, identifiers) is None for r in rows)
    assert len([r for r in rows if r["scope"] == "ci"]) >= 3


def test_a_hung_row_is_timed_out_and_fails_the_run():
    assert mutants.row_verdict("error", "timed out after 300s") == "timed-out"
    assert mutants.row_verdict("error", "tb_x timed out after 1200s") == "timed-out"
    assert mutants.row_verdict("error", "missing tool vvp") == "error"
    assert mutants.row_verdict("fail", "FAIL") == "caught"
    assert mutants.row_verdict("pass", "2 steps passed") == "missed"
    assert "timed-out" in mutants.RECORDED


def test_row_limit_follows_the_baseline():
    assert mutants.row_limit(10) == mutants.ROW_FLOOR
    assert mutants.row_limit(200) == 800
    assert mutants.row_limit(200, 500) == 500


def test_an_indented_fail_stops_only_the_checks_that_ask_for_it(tmp_path):
    log = tmp_path / "check.log"
    log.write_text("run: gates\n  FAIL: exit code 1\nFAIL: 3 differences\n")
    assert mutants.first_fail(log, indented=True) == "FAIL: exit code 1"
    assert mutants.first_fail(log) == "FAIL: 3 differences"
    log.write_text("    FAIL expected by the model check\n")
    assert mutants.first_fail(log) is None
