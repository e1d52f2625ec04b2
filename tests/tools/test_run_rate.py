"""Tests of the pass rate harness: instance, ranges, image, residual settings and the frame check."""

import dataclasses
import json
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))
sys.path.insert(0, str(ROOT / "model"))

import run_rate  # noqa: E402
from sddmm import card, codec, cyclemodel  # noqa: E402
from sddmm import formats as f  # noqa: E402

TOP = """module sddmm_top (
  input  logic        clk_ref,
  input  logic        board_reset_n,
  input  logic        rgmii_rxc,
  output logic [3:0]  rgmii_txd,
  inout  wire  [31:0] sdram_a_dq
EXTRA);
endmodule
"""


def write_top(tmp_path, extra=""):
    top = tmp_path / "sddmm_top.sv"
    top.write_text(TOP.replace("EXTRA", extra))
    return top


def test_instance_connects_every_port(tmp_path):
    out = tmp_path / "instance.svh"
    assert run_rate.write_instance(out, write_top(tmp_path)) == 0
    text = out.read_text()
    assert "wire [3:0] rgmii_txd;" in text and "wire [31:0] sdram_a_dq;" in text
    assert ".rgmii_rxc (rgmii_rxc)" in text and ".clk_ref (clk_ref)" in text
    assert "wire clk_ref" not in text and "wire board_reset_n" not in text


def test_second_reference_pin_takes_the_oscillator(tmp_path):
    out = tmp_path / "instance.svh"
    top = write_top(tmp_path, "  , input  logic        clk_ref_sdr\n")
    assert run_rate.write_instance(out, top) == 0
    assert ".clk_ref_sdr (clk_ref)" in out.read_text()


def test_unknown_input_is_refused(tmp_path):
    out = tmp_path / "instance.svh"
    top = write_top(tmp_path, "  , input  logic        spare_in\n")
    assert run_rate.write_instance(out, top) == 1
    assert not out.exists()


def test_ranges_start_on_table_lines():
    assert run_rate.split(1024, 4) == [(0, 256), (256, 256), (512, 256), (768, 256)]
    ranges = run_rate.split(1024, 6)
    assert all(first % 4 == 0 for first, _ in ranges)
    assert sum(count for _, count in ranges) == 1024


@pytest.fixture(scope="module")
def smoke(tmp_path_factory):
    root = tmp_path_factory.mktemp("rate")
    out = root / "smoke"
    summary = run_rate.prepare("smoke", out, None, image_root=root)
    return root, out, summary


def test_image_lines_alternate_between_channels(smoke):
    root, _, _ = smoke
    image = run_rate.image_dir(root, "smoke")
    loaded = run_rate.Loaded(image)
    words, entries = run_rate.card_image(loaded.work)
    channel_a = np.array([int(line, 16) for line in (image / "channel_a.hex").read_text().split()[:64]])
    channel_b = np.array([int(line, 16) for line in (image / "channel_b.hex").read_text().split()[:64]])
    lines = words.reshape(-1, 16)
    assert np.array_equal(channel_a, lines[0:8:2].reshape(-1))
    assert np.array_equal(channel_b, lines[1:8:2].reshape(-1))
    assert entries[0].edge_address == run_rate.EDGE_BASE


def write_log(path, frames, figures):
    lines = [f"C {1000 * index} {codec.encode_card_frame(message).hex()}" for index, message in enumerate(frames)]
    lines += [f"R {name} {value}" for name, value in figures.items()]
    lines += [f"T {tile} {100 * tile} {100 * tile + 90} 1" for tile in range(figures["tiles"])]
    path.write_text("\n".join(lines) + "\n")


def read_backs(summary, expected, script="script.txt"):
    """Answers to the RESIDUAL_SUM read and the checkpoint line reads after the pass end."""
    _, count, _ = summary["ranges"][script]
    total = expected.residual_sum
    sequence = summary["sum_reads"][script]
    answers = [codec.RegReadResponse(sequence, f.OK, (total & 0xFFFF_FFFF, total >> 32))]
    for index, tile in enumerate(run_rate.checkpoint_reads(count)):
        address = expected.config.checkpoint_address(tile) + run_rate.CHECKPOINT_LINE
        line = expected.checkpoints[tile].pack()[run_rate.CHECKPOINT_LINE:run_rate.CHECKPOINT_LINE + f.LINE_BYTES]
        answers.append(codec.MemReadResponse(sequence + 1 + index, f.OK, address, line))
    return answers


def good_run(summary):
    first, count, edges = summary["ranges"]["script.txt"]
    expected = run_rate.expected_pass(summary, first, count)
    start = codec.PassResponse(f.PASS_START, 2, f.OK, 1, 1, f.RUNNING)
    figures = dict(pass_cycles=2 * edges, starts=edges, first_start=100, last_start=2 * edges - 50,
                   dual_cycles=0, single_cycles=0, held_allowed=0, held_reservation=0,
                   window_empty=0, blocked=0, queue_dry=0, tiles=count)
    return [start] + card.legal_flag_frames(expected, seed=3) + read_backs(summary, expected), figures


def test_smoke_case_scores_by_residual(smoke):
    _, _, summary = smoke
    first, count, edges = summary["ranges"]["script.txt"]
    expected = run_rate.expected_pass(summary, first, count)
    counts = run_rate.flag_counts(expected)
    assert expected.config.residual_ctrl == 3 and expected.config.residual_limit == run_rate.RESIDUAL_THRESHOLD
    assert expected.residual_sum > 1 << 32
    assert counts["records"] == sum(tile.record_count for tile in expected.tiles.values())
    assert counts["residual_only"] == sum(tile.residual_only for tile in expected.tiles.values()) > 0
    assert run_rate.RESIDUAL_FRACTION_BAND[0] <= counts["residual_flagged"] / edges <= run_rate.RESIDUAL_FRACTION_BAND[1]
    flags = run_rate.range_flags(summary, first, count)
    assert int(flags.sum()) == counts["records"]


def test_check_passes_a_legal_run(smoke, tmp_path):
    _, out, summary = smoke
    frames, figures = good_run(summary)
    log = tmp_path / "good.log"
    write_log(log, frames, figures)
    assert run_rate.check(out, "script.txt", log) == 0
    result = json.loads(log.with_suffix(".json").read_text())
    assert result["rate"] == pytest.approx(0.5)
    assert result["residual_sum"] > 0 and result["residual_flagged"] > 0


def test_check_fails_a_changed_record(smoke, tmp_path):
    _, out, summary = smoke
    frames, figures = good_run(summary)
    index = next(i for i, message in enumerate(frames) if isinstance(message, codec.Flags) and message.records)
    records = list(frames[index].records)
    records[0] ^= 1 << 12
    frames[index] = codec.Flags(frames[index].sequence, frames[index].pass_number, frames[index].run_number,
                                tuple(records), frames[index].marker)
    log = tmp_path / "changed.log"
    write_log(log, frames, figures)
    assert run_rate.check(out, "script.txt", log) == 1


def test_check_fails_a_lost_frame_and_a_missing_figure(smoke, tmp_path):
    _, out, summary = smoke
    frames, figures = good_run(summary)
    log = tmp_path / "lost.log"
    write_log(log, frames[:1] + frames[2:], figures)
    assert run_rate.check(out, "script.txt", log) == 1
    del figures["last_start"]
    write_log(log, frames, figures)
    assert run_rate.check(out, "script.txt", log) == 1


def test_check_fails_a_short_start_count(smoke, tmp_path):
    _, out, summary = smoke
    frames, figures = good_run(summary)
    figures["starts"] -= 1
    log = tmp_path / "short.log"
    write_log(log, frames, figures)
    assert run_rate.check(out, "script.txt", log) == 1


def copy_case(out, tmp_path, **changes):
    """A copy of a prepared case whose case.json takes other register values."""
    other = tmp_path / "case"
    other.mkdir()
    summary = json.loads((out / "case.json").read_text())
    summary.update(changes)
    (other / "case.json").write_text(json.dumps(summary))
    return other


def test_check_fails_a_wrong_residual_threshold_in_the_model(smoke, tmp_path):
    _, out, summary = smoke
    frames, figures = good_run(summary)
    log = tmp_path / "threshold.log"
    write_log(log, frames, figures)
    residual = dict(summary["residual"], threshold=summary["residual"]["threshold"] + 100_000)
    assert run_rate.check(copy_case(out, tmp_path, residual=residual), "script.txt", log) == 1


def test_check_fails_a_model_without_the_sum(smoke, tmp_path):
    _, out, summary = smoke
    frames, figures = good_run(summary)
    log = tmp_path / "flags_only.log"
    write_log(log, frames, figures)
    residual = dict(summary["residual"], control=f.RESIDUAL_FLAG_ENABLE)
    assert run_rate.check(copy_case(out, tmp_path, residual=residual), "script.txt", log) == 1


def test_check_fails_a_wrong_pass_end_sum(smoke, tmp_path):
    _, out, summary = smoke
    frames, figures = good_run(summary)
    index = next(i for i, message in enumerate(frames) if isinstance(message, codec.PassEnd))
    frames[index] = dataclasses.replace(frames[index], residual_sum=frames[index].residual_sum + 1)
    log = tmp_path / "pass_end.log"
    write_log(log, frames, figures)
    assert run_rate.check(out, "script.txt", log) == 1
    faults = json.loads(log.with_suffix(".json").read_text())["faults"]
    assert any("pass-end residual sum" in fault for fault in faults)


def test_check_fails_a_wrong_or_missing_register_sum(smoke, tmp_path):
    _, out, summary = smoke
    frames, figures = good_run(summary)
    index = next(i for i, message in enumerate(frames) if isinstance(message, codec.RegReadResponse))
    low, high = frames[index].values
    log = tmp_path / "register.log"
    write_log(log, frames[:index] + [dataclasses.replace(frames[index], values=(low, high ^ 1))]
              + frames[index + 1:], figures)
    assert run_rate.check(out, "script.txt", log) == 1
    write_log(log, frames[:index] + frames[index + 1:], figures)
    assert run_rate.check(out, "script.txt", log) == 1

    # A retried read answered twice passes only with the same words
    write_log(log, frames[:index + 1] + frames[index:], figures)
    assert run_rate.check(out, "script.txt", log) == 0
    write_log(log, frames[:index + 1] + [dataclasses.replace(frames[index], values=(low ^ 1, high))]
              + frames[index + 1:], figures)
    assert run_rate.check(out, "script.txt", log) == 1


def test_check_fails_a_wrong_or_missing_checkpoint(smoke, tmp_path):
    _, out, summary = smoke
    frames, figures = good_run(summary)
    index = [i for i, message in enumerate(frames) if isinstance(message, codec.MemReadResponse)][1]
    data = bytearray(frames[index].data)
    data[24] ^= 0x01
    log = tmp_path / "checkpoint.log"
    write_log(log, frames[:index] + [dataclasses.replace(frames[index], data=bytes(data))]
              + frames[index + 1:], figures)
    assert run_rate.check(out, "script.txt", log) == 1
    faults = json.loads(log.with_suffix(".json").read_text())["faults"]
    assert any("residual_sum" in fault for fault in faults)
    write_log(log, frames[:index] + frames[index + 1:], figures)
    assert run_rate.check(out, "script.txt", log) == 1


def test_release_1_0_case_leaves_the_residual_registers_at_reset(smoke):
    _, _, summary = smoke
    case = dict(run_rate.CASES["release_1_0"])
    config = run_rate.pass_config(case, run_rate.Loaded(Path(summary["image"])).work.cfg, 0, 4)
    written = run_rate.pass_registers(case, config)
    assert config.residual_ctrl == 0 and not any(name.startswith("RESIDUAL") for name in written)
    assert len(written) == 12
    assert "RESIDUAL_CTRL" in run_rate.pass_registers(run_rate.CASES["shuffled"], config)


def test_residual_alone_case_needs_every_edge_flagged(smoke, tmp_path, monkeypatch):
    root, _, _ = smoke
    alone = dict(run_rate.CASES["residual"], workload="smoke")
    monkeypatch.setitem(run_rate.CASES, "smoke_alone", alone)
    out = tmp_path / "alone"
    summary = run_rate.prepare("smoke_alone", out, None, image_root=root)
    first, count, edges = summary["ranges"]["script.txt"]
    expected = run_rate.expected_pass(summary, first, count)
    assert run_rate.flag_counts(expected)["residual_only"] == edges
    frames, figures = good_run(summary)
    log = tmp_path / "alone.log"
    write_log(log, frames, figures)
    assert run_rate.check(out, "script.txt", log) == 0

    # A threshold above some square leaves edges unflagged, and the check says so
    squares = run_rate.workload_squares(run_rate.Loaded(Path(summary["image"])).work,
                                        run_rate.RESIDUAL_SHIFT_CODE, run_rate.RESIDUAL_SCALE)
    residual = dict(summary["residual"], threshold=int(squares.min()) + 1)
    other = copy_case(out, tmp_path, residual=residual)
    expected = run_rate.expected_pass(json.loads((other / "case.json").read_text()), first, count)
    frames = frames[:1] + card.legal_flag_frames(expected, seed=3) + read_backs(summary, expected)
    write_log(log, frames, figures)
    assert run_rate.check(other, "script.txt", log) == 1
    faults = json.loads(log.with_suffix(".json").read_text())["faults"]
    assert any("by residual alone" in fault for fault in faults)


def test_fraction_threshold_is_the_smallest_square():
    squares = np.arange(1, 1001, dtype=np.int64) ** 2
    assert run_rate.fraction_threshold(squares, 0.01) == 991 ** 2
    assert run_rate.fraction_threshold(np.full(100, 25, dtype=np.int64), 0.01) == 36
    assert np.count_nonzero(squares >= run_rate.fraction_threshold(squares, 0.05)) == 50


def test_lane_latency_follows_the_rtl(tmp_path):
    latency, faults = run_rate.lane_latency()
    assert not faults and latency == cyclemodel.RESULT_LATENCY
    package = tmp_path / "sddmm_pkg.sv"
    cycles = cyclemodel.RESIDUAL_CYCLES + 2
    package.write_text(f"package sddmm_pkg;\n  localparam int RESIDUAL_CYCLES = {cycles};\nendpackage\n")
    assert run_rate.lane_latency(package)[1]
    package.write_text("package sddmm_pkg;\nendpackage\n")
    assert run_rate.lane_latency(package)[1]
