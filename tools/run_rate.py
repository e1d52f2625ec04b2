#!/usr/bin/env python3
"""Pass rate of the top level in Verilator on a generated workload."""

from __future__ import annotations

import argparse
import json
import re
import subprocess
import sys
import time
from binascii import hexlify
from dataclasses import asdict, replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tools"))

from sddmm import card  # noqa: E402
from sddmm import codec  # noqa: E402
from sddmm import cyclemodel  # noqa: E402
from sddmm import formats as f  # noqa: E402
from sddmm import reference  # noqa: E402
from sddmm import workload  # noqa: E402
import gen_top_case  # noqa: E402
from gen_top_case import Script  # noqa: E402

# Card memory layout (host interface, Memory formats)
EDGE_BASE = 0x000_0000
EDGE_LIMIT = 0x440_0000
FEATURE_BASE = 0x440_0000
REFRESH_BASE = 0x490_0000
REFRESH_BYTES = 0x50_0000
TABLE_BASE = 0x4E0_0000
CHECKPOINT_BASE = 0x4F0_0000

# Pass registers: about one edge in a hundred of random vectors is flagged
THRESHOLD = 100_000
LOOSE_THRESHOLD = -(1 << 21)
HIST_BASE = -262_144
HIST_SHIFT = 11

# A THRESHOLD above the largest score, 1,048,576, so no edge is flagged by
# its score
SCORE_NEVER = (1 << 21) - 1

# Residual registers for the default rating rule: shift code and scale from
# rating_settings, and the square that flags 0.995% of the shuffled
# workload's edges by residual (2,198 squared, run_rate.py residual)
RESIDUAL_SHIFT_CODE = 2
RESIDUAL_SCALE = 32_768
RESIDUAL_THRESHOLD = 4_831_204
RESIDUAL_FRACTION = 0.01
RESIDUAL_FRACTION_BAND = (0.008, 0.0125)

# Every square of the reference workload reaches 2^21 (the smallest is
# 1,716 squared), so this threshold flags every edge by its residual
RESIDUAL_ALL = 1 << 21

RESIDUAL_ON = dict(control=f.RESIDUAL_FLAG_ENABLE | f.RESIDUAL_SUM_ENABLE, shift_code=RESIDUAL_SHIFT_CODE,
                   scale=RESIDUAL_SCALE, threshold=RESIDUAL_THRESHOLD)
RESIDUAL_ALONE = dict(RESIDUAL_ON, threshold=RESIDUAL_ALL)

# Rates in edges a core cycle: the target, and the flag link rate of the
# specification (Flag link rate), 14.84 million records a second at 75 MHz
TARGET = 0.8
LINK_RATE = 0.198

# Host timing in microseconds, and the slowest rate a range is given time for
READY_TIMEOUT = 3_000
SLOWEST_RATE = 0.15
CORE_MHZ = 75.0

# A refresh frame writes 1,024 bytes and takes 1,074 bytes on the wire, so
# line rate is 119.2 MB/s of feature data
REFRESH_FRAME_BYTES = 1024
REFRESH_WIRE_NS = 1074 * 8.0
LINE_REFRESH_MBPS = 119.2

# Every workload carries ratings of the default rule in its spare fields
WORKLOADS = {
    "smoke": dict(users=2048, items=2048, candidates=8, order="shuffled", ratings=True),
    "shuffled": dict(order="shuffled", ratings=True),
    "user": dict(order="user", ratings=True),
}

# Each case: its workload, score threshold, residual registers (None leaves
# them at reset and writes only the pass registers of release 1.0), whether
# a line-rate refresh runs, the rate it must reach, whether it runs at the
# flag link rate, and whether every edge must be flagged by residual alone
CASES = {
    "smoke": dict(workload="smoke", threshold=THRESHOLD, residual=RESIDUAL_ON, refresh=False,
                  target=None, link_rate=False, residual_alone=False),
    "shuffled": dict(workload="shuffled", threshold=THRESHOLD, residual=RESIDUAL_ON, refresh=False,
                     target=TARGET, link_rate=False, residual_alone=False),
    "user": dict(workload="user", threshold=THRESHOLD, residual=RESIDUAL_ON, refresh=False,
                 target=TARGET, link_rate=False, residual_alone=False),
    "refresh": dict(workload="shuffled", threshold=THRESHOLD, residual=RESIDUAL_ON, refresh=True,
                    target=TARGET, link_rate=False, residual_alone=False),
    "loose": dict(workload="shuffled", threshold=LOOSE_THRESHOLD, residual=RESIDUAL_ON, refresh=False,
                  target=None, link_rate=True, residual_alone=False),
    "residual": dict(workload="shuffled", threshold=SCORE_NEVER, residual=RESIDUAL_ALONE, refresh=False,
                     target=None, link_rate=True, residual_alone=True),
    "release_1_0": dict(workload="shuffled", threshold=THRESHOLD, residual=None, refresh=False,
                        target=TARGET, link_rate=False, residual_alone=False),
}

# Cases of the release run: the shuffled workload in four ranges side by
# side, the first of them again with the residual registers at reset, 64
# tiles in user-major order, with the refresh and flagged by their residual
# alone, and four tiles flagged by their score
FULL_PLAN = (("shuffled", None, 4), ("release_1_0", "0+256", 1), ("user", "0+64", 1),
             ("refresh", "0+64", 1), ("residual", "0+64", 1), ("loose", "0+4", 1))

# Checkpoint fields on line 16 of a slot, read back after the pass end
CHECKPOINT_LINE = 1024

# Largest difference in edges a cycle between the RTL and the cycle model
# on a range, each taken from the pass start to the last start
MODEL_AGREEMENT = 0.02

TB = "tb_rate"
BINARY = ROOT / "build" / "test" / f"{TB}.obj" / TB


def say(message: str):
    print(f"run_rate: {message}", flush=True)


def workload_config(name: str) -> workload.WorkloadConfig:
    return workload.WorkloadConfig(**WORKLOADS[name])


# ---------------------------------------------------------------- instance

PORT = re.compile(r"^\s*,?\s*(input|output|inout)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)", re.M)

# Inputs that the testbench drives, from its own logic or from a model
DRIVEN = ("clk_ref", "board_reset_n", "rgmii_rxc", "rgmii_rx_ctl", "rgmii_rxd", "phy_int_n", "flash_miso")


def top_ports(path: Path) -> list[tuple[str, str, str]]:
    """Return (direction, packed range, name) of every port of the module header."""
    text = path.read_text()
    header = text[text.index("module sddmm_top"):text.index(");")]
    return PORT.findall(header)


def write_instance(out: Path, top: Path = ROOT / "rtl" / "top" / "sddmm_top.sv") -> int:
    """Write the testbench's nets and instance of sddmm_top, connected by port name.

    An input named clk_ref followed by anything else is a further reference
    clock pin and takes clk_ref, since the board has one 25 MHz oscillator.
    Any other input that the testbench does not drive is an error.
    """
    nets, lines = [], []
    for direction, packed, name in top_ports(top):
        if direction == "input" and name not in DRIVEN:
            if not name.startswith("clk_ref"):
                say(f"FAIL: sddmm_top input {name} has no driver in the testbench")
                return 1
            lines.append(f"    .{name} (clk_ref)")
            continue
        if name not in ("clk_ref", "board_reset_n"):
            nets.append(f"  wire {packed + ' ' if packed else ''}{name};")
        lines.append(f"    .{name} ({name})")
    out.parent.mkdir(parents=True, exist_ok=True)
    text = ("// Generated by tools/run_rate.py from the ports of sddmm_top; do not edit\n"
            + "\n".join(nets) + "\n\n  sddmm_top dut (\n" + ",\n".join(lines) + "\n  );\n")
    if not out.exists() or out.read_text() != text:
        out.write_text(text)
    say(f"{len(lines)} ports of sddmm_top connected in {out}")
    return 0


# ---------------------------------------------------------------- image

def image_dir(root: Path, name: str) -> Path:
    return root / f"image-{name}"


def card_image(work: workload.Workload):
    """Return the card memory as little-endian words, and the tile table entries."""
    cfg = work.cfg
    words = np.zeros((TABLE_BASE + f.TILE_ENTRY_BYTES * len(work.tiles) + 63) // 64 * 16, dtype=np.uint32)

    # place edge lists, each on a line
    entries = []
    address = EDGE_BASE
    for row in work.tiles:
        count, first = int(row["edge_count"]), int(row["edge_offset"])
        words[address // 4:address // 4 + count] = work.edges[first:first + count]
        entries.append(f.TileEntry(address, count, int(row["user_block"]), int(row["item_block"])))
        address += -(-4 * count // f.LINE_BYTES) * f.LINE_BYTES
    if address > EDGE_LIMIT:
        raise ValueError(f"edge lists end at 0x{address:x}, beyond 0x{EDGE_LIMIT:x}")

    # place feature image 0: user blocks, then item blocks
    item_base = FEATURE_BASE + cfg.user_blocks * f.BLOCK_BYTES
    for base, features in ((FEATURE_BASE, work.user_features()), (item_base, work.item_features())):
        data = np.ascontiguousarray(features).view("<u4").reshape(-1)
        words[base // 4:base // 4 + data.size] = data

    table = np.frombuffer(b"".join(entry.pack() for entry in entries), dtype="<u4")
    words[TABLE_BASE // 4:TABLE_BASE // 4 + table.size] = table
    return words, entries


def write_channel_hex(path: Path, words: np.ndarray):
    text = np.frombuffer(hexlify(words.astype(">u4").tobytes()), dtype="S8")
    lines = np.empty((text.size, 9), dtype=np.uint8)
    lines[:, :8] = np.frombuffer(text.tobytes(), dtype=np.uint8).reshape(-1, 8)
    lines[:, 8] = ord("\n")
    path.write_bytes(lines.tobytes())


def prepare_image(root: Path, name: str) -> Path:
    """Generate a workload and write its SDRAM image for both channels."""
    out = image_dir(root, name)
    cfg = workload_config(name)
    stamp = json.dumps(asdict(cfg), sort_keys=True)
    if (out / "workload.json").exists() and (out / "workload.json").read_text() == stamp:
        return out
    out.mkdir(parents=True, exist_ok=True)
    begin = time.monotonic()
    say(f"generating the {name} workload")
    work = workload.generate(cfg, progress=lambda text: say(f"  {text}"))
    words, _ = card_image(work)

    # Address bit 6 selects the channel, so lines alternate between A and B
    lines = words.reshape(-1, 16)
    if lines.shape[0] % 2:
        lines = np.vstack([lines, np.zeros((1, 16), dtype=np.uint32)])
    for channel, part in (("a", lines[0::2]), ("b", lines[1::2])):
        write_channel_hex(out / f"channel_{channel}.hex", part.reshape(-1))
    np.save(out / "edges.npy", work.edges)
    np.save(out / "tiles.npy", work.tiles)
    (out / "workload.json").write_text(stamp)
    say(f"{work.edge_count} edges in {len(work.tiles)} tiles written to {out} "
        f"in {time.monotonic() - begin:.0f} s")
    return out


class Loaded:
    """A generated workload read back from its image directory."""

    def __init__(self, directory: Path):
        cfg = workload.WorkloadConfig(**json.loads((directory / "workload.json").read_text()))
        self.work = workload.Workload(cfg, np.load(directory / "tiles.npy"),
                                      np.load(directory / "edges.npy", mmap_mode="r"), None, None)

    def part(self, first: int, count: int) -> workload.Workload:
        work = self.work
        return workload.Workload(work.cfg, work.tiles[first:first + count], work.edges, None, None)


# ---------------------------------------------------------------- case

def range_name(first: int, count: int, total: int) -> str:
    return "script.txt" if first == 0 and count == total else f"script_{first}_{count}.txt"


def split(total: int, parts: int) -> list[tuple[int, int]]:
    """Split the tile table into ranges whose first tiles are multiples of 4.

    TABLE_BASE keeps bits 26:6, so a range starts on a 64-byte line of the
    table, which is four entries.
    """
    size = -(-total // parts)
    size = -(-size // 4) * 4
    return [(first, min(size, total - first)) for first in range(0, total, size)]


def pass_config(case: dict, cfg: workload.WorkloadConfig, first: int, count: int) -> reference.PassConfig:
    item_base = FEATURE_BASE + cfg.user_blocks * f.BLOCK_BYTES
    residual = reference.residual_registers(**case["residual"]) if case["residual"] else {}
    return reference.PassConfig(
        threshold=f.to_unsigned(case["threshold"], f.SCORE_BITS),
        hist_base=f.to_unsigned(HIST_BASE, f.SCORE_BITS), hist_shift=HIST_SHIFT,
        table_base=TABLE_BASE + f.TILE_ENTRY_BYTES * first, tile_count=count,
        user_base=FEATURE_BASE, user_limit=item_base,
        item_base=item_base, item_limit=item_base + cfg.item_blocks * f.BLOCK_BYTES,
        edge_base=EDGE_BASE, edge_limit=EDGE_LIMIT, checkpoint_base=CHECKPOINT_BASE,
        **{name.lower(): value for name, value in residual.items()})


def pass_registers(case: dict, config: reference.PassConfig) -> dict:
    """Register writes of a pass: release 1.0's alone when the residual registers stay at reset."""
    return config.registers(f.RELEASE_1_1 if case["residual"] else f.RELEASE_1_0)


def checkpoint_reads(count: int) -> list[int]:
    """Tiles of a range whose checkpoint line is read back after the pass end."""
    return sorted({0, count // 2, count - 1})


def limit_us(edges: int) -> int:
    return int(edges / SLOWEST_RATE / CORE_MHZ) + 3 * READY_TIMEOUT


def prepare(name: str, out: Path, ranges: list[tuple[int, int]] | None = None,
            image_root: Path | None = None) -> dict:
    """Write the frame image and one host script for each range of a case."""
    case = CASES[name]
    image = prepare_image(image_root or ROOT / "build" / "rate", case["workload"])
    tiles = np.load(image / "tiles.npy")
    cfg = workload.WorkloadConfig(**json.loads((image / "workload.json").read_text()))
    ranges = ranges or [(0, len(tiles))]
    out.mkdir(parents=True, exist_ok=True)

    script = Script()
    scripts = {}
    for first, count in ranges:
        if first % 4 or first + count > len(tiles) or count < 1:
            raise ValueError(f"range {first}+{count} does not fit the table of {len(tiles)} tiles")
        edges = int(tiles["edge_count"][first:first + count].sum())
        config = pass_config(case, cfg, first, count)
        script.lines = []
        script.command("sweep -100 100 400")
        script.note("waiting_for_SDRAM")
        script.command(f"wait_status 00000060 00000060 {READY_TIMEOUT}")
        entries = tuple((f.REG[key], value) for key, value in pass_registers(case, config).items())
        script.request(codec.RegWrite(script.next_sequence(), entries))
        script.note("pass_start")
        script.request(codec.PassStart(script.next_sequence()))
        if case["refresh"]:
            # Cover the pass at the target rate and half as long again
            frames = int(edges / TARGET / CORE_MHZ * 1000.0 / REFRESH_WIRE_NS * 1.5) + 1
            rng = np.random.default_rng([cfg.seed, 11, first])
            data = rng.integers(-128, 128, size=REFRESH_FRAME_BYTES * frames, dtype=np.int8).tobytes()
            sequence = 0x8000
            script.note(f"refresh_{frames}_frames")
            for index in range(frames):
                offset = index * REFRESH_FRAME_BYTES % REFRESH_BYTES
                chunk = data[index * REFRESH_FRAME_BYTES:(index + 1) * REFRESH_FRAME_BYTES]
                frame = script.frame(codec.MemWrite(sequence + index, REFRESH_BASE + offset, chunk))
                script.command(f"send {frame}")
        script.note("waiting_for_pass_end")
        script.command(f"wait_frames {f.PASS_END:02x} 1 {limit_us(edges)}")

        # Read the residual sum, low half first, and the fields of three
        # checkpoints. Refresh frames left after the pass end go out ahead
        # of the reads, so each read waits as long as all of them take.
        timeout = gen_top_case.RESPONSE_TIMEOUT
        if case["refresh"]:
            timeout += int(frames * REFRESH_WIRE_NS / 1000.0)
        script.note("reading_residual_sum_and_checkpoints")
        sum_read = script.next_sequence()
        script.request(codec.RegRead(sum_read, (f.REG["RESIDUAL_SUM_LOW"], f.REG["RESIDUAL_SUM_HIGH"])),
                       timeout=timeout)
        for tile in checkpoint_reads(count):
            script.request(codec.MemRead(script.next_sequence(),
                                         config.checkpoint_address(tile) + CHECKPOINT_LINE, f.LINE_BYTES),
                           timeout=timeout)
        script.note("done")
        script.command("end")
        scripts[range_name(first, count, len(tiles))] = (first, count, edges, script.lines, sum_read)

    header = "Generated by tools/run_rate.py; do not edit"
    with open(out / "frames.hex", "w") as frames:
        frames.write(f"// {header}\n")
        for offset in range(0, len(script.image), 32):
            frames.write(" ".join(f"{byte:02x}" for byte in script.image[offset:offset + 32]) + "\n")
    for script_name, (first, count, edges, lines, _) in scripts.items():
        with open(out / script_name, "w") as text:
            text.write(f"# {header}\n# case {name}, tiles {first} to {first + count - 1}, {edges} edges\n")
            text.write("\n".join(script.definitions + lines) + "\n")
    summary = dict(case=name, image=str(image), ranges={key: value[:3] for key, value in scripts.items()},
                   sum_reads={key: value[4] for key, value in scripts.items()},
                   **{key: value for key, value in case.items()})
    (out / "case.json").write_text(json.dumps(summary, indent=1) + "\n")
    say(f"case {name}: {len(scripts)} ranges written to {out}")
    return summary


# ---------------------------------------------------------------- check

def read_log(path: Path):
    """Return the card frames (time in ns, bytes), R figures, T tile lines and L load lines of a run."""
    frames, figures, tiles, loads = [], {}, [], {"user": [], "item": []}
    for line in path.read_text().splitlines():
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "C":
            frames.append((int(parts[1]), bytes.fromhex(parts[2])))
        elif parts[0] == "R":
            figures[parts[1]] = [int(value) for value in parts[2:]]
        elif parts[0] == "T":
            tiles.append([int(value) for value in parts[1:]])
        elif parts[0] == "L":
            loads[parts[1]].append(int(parts[3]))
    return frames, figures, np.array(tiles, dtype=np.int64).reshape(-1, 4), loads


def expected_pass(summary: dict, first: int, count: int) -> reference.PassResult:
    """Run the bit-exact model over a range with the registers that case.json gives."""
    loaded = Loaded(Path(summary["image"]))
    return reference.run_pass(loaded.part(first, count), pass_config(summary, loaded.work.cfg, first, count))


def flag_counts(expected: reference.PassResult) -> dict:
    """Records of the model's run, split by cause, with the residual recomputed from each record."""
    config = expected.config
    counts = dict(records=0, score_flagged=0, residual_flagged=0, residual_only=0)
    for tile in expected.tiles.values():
        records = tile.records
        score = ((records >> np.uint64(12)) & np.uint64(0x3F_FFFF)).astype(np.int64)
        score = np.where(score >= 1 << 21, score - (1 << 22), score)
        rating = (records & np.uint64(0xFFF)).astype(np.int64)
        by_score = reference.is_flagged(score, config.threshold)
        by_residual = np.zeros(records.size, dtype=bool)
        if config.residual_flag_enable:
            square = reference.edge_square(score, rating, config.residual_shift, config.residual_scale)
            by_residual = reference.residual_flagged(square, config.residual_limit)
        counts["records"] += int(records.size)
        counts["score_flagged"] += int(np.count_nonzero(by_score))
        counts["residual_flagged"] += int(np.count_nonzero(by_residual))
        counts["residual_only"] += int(np.count_nonzero(by_residual & ~by_score))
    return counts


def check_residual(frames, expected: reference.PassResult, summary: dict, script_name: str,
                   run_number: int | None) -> list[str]:
    """Compare the residual sum of the pass end, RESIDUAL_SUM and the checkpoints read with the model's."""
    faults = []
    first, count, _ = summary["ranges"][script_name]
    total = expected.residual_sum
    ends = [message for _, message in frames if isinstance(message, codec.PassEnd)]
    if len(ends) != 1:
        faults.append(f"{len(ends)} pass-end frames")
    elif ends[0].residual_sum != total:
        faults.append(f"pass-end residual sum {ends[0].residual_sum}, model {total}")
    else:
        say(f"residual sum {total} in the pass-end frame equals the model's")

    # RESIDUAL_SUM_LOW then the latched high half
    # A retried read is answered again, so every answer must be the same.
    sequence = summary["sum_reads"][script_name]
    reads = {message for _, message in frames
             if isinstance(message, codec.RegReadResponse) and message.sequence == sequence}
    reads = sorted(reads, key=repr)
    if len(reads) != 1 or reads[0].status != f.OK or len(reads[0].values) != 2:
        faults.append(f"no RESIDUAL_SUM read answered OK with two words ({len(reads)} different answers)")
    else:
        value = reads[0].values[0] | reads[0].values[1] << 32
        if value != total:
            faults.append(f"RESIDUAL_SUM reads {value}, model {total}")
        else:
            say(f"RESIDUAL_SUM reads {value} after the pass end, as the model")

    # Checkpoint fields, line 16 of each slot read
    answers = {(message.address, message.data) for _, message in frames
               if isinstance(message, codec.MemReadResponse) and message.status == f.OK}
    lines = dict(answers)
    if len(lines) != len(answers):
        faults.append("a checkpoint line was answered twice with different data")
    config = expected.config
    for tile in checkpoint_reads(count):
        address = config.checkpoint_address(tile) + CHECKPOINT_LINE
        if address not in lines or len(lines[address]) != f.LINE_BYTES:
            faults.append(f"checkpoint {tile} was not read back")
            continue
        seen = f.Checkpoint.unpack(bytes(CHECKPOINT_LINE) + lines[address])
        model = replace(expected.checkpoints[tile], histogram=seen.histogram)
        if run_number is not None:
            model.run_number = run_number
        differences = [name for name in ("magic", "pass_number", "run_number", "tile", "edges_scored",
                                         "records_flagged", "tile_records", "residual_sum")
                       if getattr(seen, name) != getattr(model, name)]
        if differences:
            faults.append(f"checkpoint {tile} (tile {first + tile} of the table) differs in "
                          f"{', '.join(differences)}: residual sum {seen.residual_sum}, "
                          f"model {model.residual_sum}")
        else:
            say(f"checkpoint {tile}: residual sum {seen.residual_sum} and counters equal the model's")
    return faults


def check(case_dir: Path, script_name: str, log: Path) -> int:
    summary = json.loads((case_dir / "case.json").read_text())
    first, count, edges = summary["ranges"][script_name]
    say(f"checking {log}: tiles {first} to {first + count - 1} of case {summary['case']}")
    expected = expected_pass(summary, first, count)
    frames, figures, tiles, loads = read_log(log)
    faults = []

    # Split the responses from the run's flag and pass-end frames
    decoded, run_frames = [], []
    writes_ok, writes_refused, run_number, start_time, end_time = 0, 0, None, None, None
    for when, frame in frames:
        try:
            message = codec.decode_card_frame(frame)
        except codec.FrameError as error:
            faults.append(f"undecodable card frame at {when} ns: {error}")
            continue
        decoded.append((when, message))
        if isinstance(message, codec.PassResponse):
            if message.request == f.PASS_START and message.status == f.OK:
                run_number, start_time = message.run_number, when
        elif isinstance(message, (codec.Flags, codec.PassEnd)):
            run_frames.append(message)
            if isinstance(message, codec.PassEnd):
                end_time = when
        elif isinstance(message, codec.MemWriteResponse):
            if message.status == f.OK:
                writes_ok += 1
            else:
                writes_refused += 1
        elif isinstance(message, codec.RegWriteResponse) and message.status != f.OK:
            faults.append(f"REG_WRITE refused with status {message.status}")
    if run_number is None:
        faults.append("no PASS_START answered OK")
    else:
        expected.config = replace(expected.config, run_number=run_number)
        try:
            checker = card.check_flag_stream(run_frames, expected)
            say(f"{checker.records} records in {len(run_frames)} frames and the pass-end frame "
                f"agree with the model")
        except card.StreamError as error:
            faults.append(str(error))
    faults += check_residual(decoded, expected, summary, script_name, run_number)

    # Flags by cause, from the model
    counts = flag_counts(expected)
    say(f"model: {counts['records']} records of {edges} edges, {counts['score_flagged']} by score, "
        f"{counts['residual_flagged']} by residual ({100 * counts['residual_flagged'] / edges:.3f}%), "
        f"{counts['residual_only']} by residual alone")
    if summary["residual_alone"] and counts["residual_only"] != edges:
        faults.append(f"the model flags {counts['residual_only']} of {edges} edges by residual alone, "
                      "not every edge")
    if writes_refused:
        faults.append(f"{writes_refused} refresh writes refused")
    refresh_rate = 0.0
    if summary["refresh"] and start_time is not None and end_time is not None:
        writes_in_pass = sum(1 for when, frame in frames
                             if start_time < when < end_time and frame[15] == f.MEM_WRITE | f.RESPONSE_BIT)
        refresh_rate = writes_in_pass * REFRESH_FRAME_BYTES * 1000.0 / (end_time - start_time)
        say(f"{writes_ok} refresh writes answered OK, {writes_in_pass} of them during the pass, "
            f"{refresh_rate:.1f} MB/s")
        if refresh_rate < 0.95 * LINE_REFRESH_MBPS:
            faults.append(f"refresh of {refresh_rate:.1f} MB/s during the pass, below 95% of "
                          f"{LINE_REFRESH_MBPS} MB/s")

    # Rate figures from the testbench
    result = dict(case=summary["case"], script=script_name, first=first, count=count, edges=edges,
                  residual_sum=expected.residual_sum, **counts)
    for key in ("pass_cycles", "starts", "first_start", "last_start", "dual_cycles", "single_cycles",
                "held_allowed", "held_reservation", "window_empty", "blocked", "queue_dry"):
        if key not in figures:
            faults.append(f"the log has no figure {key}")
            continue
        result[key] = figures[key][0]
    if "starts" in result and result["starts"] != edges:
        faults.append(f"{result['starts']} starts for {edges} edges")
    if tiles.shape[0] != count:
        faults.append(f"starts seen in {tiles.shape[0]} tiles of {count}")
    if "pass_cycles" in result:
        result["rate"] = edges / result["pass_cycles"]
        result["refresh_writes"] = writes_ok
        result["refresh_mbps"] = refresh_rate
        say(f"{edges} edges in {result['pass_cycles']} core cycles: {result['rate']:.4f} edges a cycle")
        say(f"first start in cycle {result.get('first_start')}, last in {result.get('last_start')}")
    result["tiles"] = tiles.tolist()
    result["loads"] = loads
    result["faults"] = faults
    log.with_suffix(".json").write_text(json.dumps(result) + "\n")
    for fault in faults:
        say(f"FAIL: {fault}")
    say(f"{'PASS' if not faults else 'FAIL'}: {log}")
    return 1 if faults else 0


# ---------------------------------------------------------------- model

def range_flags(summary: dict, first: int, count: int) -> np.ndarray:
    """Flag of every edge of a range, by score or by residual, in table order."""
    loaded = Loaded(Path(summary["image"]))
    part = loaded.part(first, count)
    config = pass_config(summary, loaded.work.cfg, first, count)
    begin = int(part.tiles["edge_offset"][0])
    flagged = np.empty(int(part.tiles["edge_count"].sum()), dtype=np.uint8)
    users, items = {}, {}
    for tile in range(count):
        row = part.tiles[tile]
        offset = int(row["edge_offset"]) - begin
        block_user, block_item = int(row["user_block"]), int(row["item_block"])
        if block_user not in users:
            users = {block_user: part.user_features(block_user)}
        if block_item not in items:
            items = {block_item: part.item_features(block_item)}
        chunk = np.asarray(part.edges[int(row["edge_offset"]):int(row["edge_offset"]) + int(row["edge_count"])],
                           dtype=np.uint32)
        scores = reference.scores(chunk, users[block_user], items[block_item])
        hit = reference.is_flagged(scores, config.threshold)
        if config.residual_flag_enable:
            squares = reference.residual_squares(chunk, scores, config.residual_shift, config.residual_scale)
            hit |= reference.residual_flagged(squares, config.residual_limit)
        flagged[offset:offset + chunk.size] = hit
    return flagged


def model_range(summary: dict, first: int, count: int) -> cyclemodel.Result:
    """Run the cycle model over the tiles of one range, with the flags that the registers give."""
    loaded = Loaded(Path(summary["image"]))
    part = loaded.part(first, count)
    begin = int(part.tiles["edge_offset"][0])
    end = int(part.tiles["edge_offset"][-1]) + int(part.tiles["edge_count"][-1])
    edges = np.asarray(part.edges[begin:end], dtype=np.uint32)
    flagged = range_flags(summary, first, count)
    entries = replace(cyclemodel.entries_from_tiles(edges, part.tiles), flagged=flagged)
    return cyclemodel.simulate(entries, model_params(loaded.work, first, summary["refresh"]))


def lane_latency(package: Path = ROOT / "rtl" / "common" / "sddmm_pkg.sv") -> tuple[int, list[str]]:
    """Return the cycle model's result latency, and faults where its residual stages differ from the RTL's."""
    latency = cyclemodel.Params().result_latency
    found = re.search(r"localparam\s+int\s+RESIDUAL_CYCLES\s*=\s*(\d+)\s*;", package.read_text())
    if not found:
        return latency, [f"{package} has no RESIDUAL_CYCLES"]
    cycles = int(found.group(1))
    expected = cyclemodel.RESULT_LATENCY_1_0 + cycles + cyclemodel.PORT_COMPARE_CYCLES
    if latency != expected:
        return latency, [f"cycle model result latency {latency}, the RTL's RESIDUAL_CYCLES of {cycles} "
                         f"gives {expected}"]
    return latency, []


def model_params(work: workload.Workload, first: int, refresh: bool) -> cyclemodel.Params:
    """Return the cycle model parameters of a range, with the card memory layout of card_image."""
    lines = -(-4 * work.tiles["edge_count"][:first].astype(np.int64) // f.LINE_BYTES)
    return cyclemodel.Params(
        refresh=refresh,
        edge_base=EDGE_BASE + int(lines.sum()) * f.LINE_BYTES,
        table_base=TABLE_BASE + f.TILE_ENTRY_BYTES * first,
        user_base=FEATURE_BASE,
        item_base=FEATURE_BASE + work.cfg.user_blocks * f.BLOCK_BYTES,
        refresh_base=REFRESH_BASE,
        refresh_bytes=REFRESH_BYTES,
        checkpoint_base=CHECKPOINT_BASE)


def compare(out: Path) -> list[dict]:
    """Compare the cycles of each range that passed with the cycle model on the same tiles.

    The model ends at the last start, so the RTL is taken to its last start
    as well. The RTL's cycles after the last start (lanes, fold, checkpoint,
    last flag frame and the pass-end frame) are reported beside it.
    """
    summary = json.loads((out / "case.json").read_text())
    latency, faults = lane_latency()
    for fault in faults:
        say(f"FAIL: {fault}")
    if faults:
        return []
    say(f"cycle model with a result latency of {latency} cycles (release 1.1 lanes)")
    rows = []
    for script_name, (first, count, edges) in summary["ranges"].items():
        path = out / (Path(script_name).stem + ".json")
        if not path.exists():
            continue
        result = json.loads(path.read_text())
        if result["faults"] or "last_start" not in result:
            continue
        model = model_range(summary, first, count)
        rtl = result["last_start"] + 1
        tiles = np.array(result["tiles"], dtype=np.int64)
        rtl_tile = np.diff(np.append(tiles[:, 1], rtl))
        model_tile = model.tile_cycles
        row = dict(first=first, count=count, edges=edges, rtl_cycles=rtl, model_cycles=model.cycles,
                   rtl_rate=edges / rtl, model_rate=model.edges_per_cycle, result_latency=latency,
                   difference=(edges / rtl) / model.edges_per_cycle - 1.0,
                   rtl_first_start=int(tiles[0, 1]), model_first_start=int(model.tile_first[0]),
                   tile_difference=float(np.abs(rtl_tile[1:] - model_tile[1:]).sum() / max(model_tile[1:].sum(), 1)),
                   drain=result["pass_cycles"] - result["last_start"],
                   rtl_loads={side: result.get("loads", {}).get(side, [])[:2] for side in ("user", "item")},
                   model_loads={side: model.load_done[side][:2].tolist() for side in ("user", "item")})
        rows.append(row)
        say(f"model, tiles {first} to {first + count - 1}: RTL {rtl} cycles to the last start "
            f"({row['rtl_rate']:.4f} edges a cycle), model {model.cycles} ({row['model_rate']:.4f}), "
            f"{100 * row['difference']:+.2f}%; first start RTL {row['rtl_first_start']}, "
            f"model {row['model_first_start']}; tile lengths after the first differ by "
            f"{100 * row['tile_difference']:.2f}%")
    (out / "model.json").write_text(json.dumps(rows, indent=1) + "\n")
    return rows


# ---------------------------------------------------------------- residual

def workload_squares(work: workload.Workload, shift_code: int, scale: int) -> np.ndarray:
    """Squared residual of every edge of a workload, from the bit-exact model."""
    squares = np.empty(work.edge_count, dtype=np.int64)
    users = items = None
    for tile in range(len(work.tiles)):
        row = work.tiles[tile]
        if users is None or users[0] != int(row["user_block"]):
            users = (int(row["user_block"]), work.user_features(int(row["user_block"])))
        if items is None or items[0] != int(row["item_block"]):
            items = (int(row["item_block"]), work.item_features(int(row["item_block"])))
        part = work.tile_slice(tile)
        chunk = np.asarray(work.edges[part], dtype=np.uint32)
        scores = reference.scores(chunk, users[1], items[1])
        squares[part] = reference.residual_squares(chunk, scores, shift_code, scale)
    return squares


def fraction_threshold(squares: np.ndarray, fraction: float) -> int:
    """Smallest square of an integer residual that flags at most the fraction of the edges."""
    allowed = int(fraction * squares.size)
    ordered = np.sort(squares)
    if allowed == 0:
        return int(ordered[-1]) + 1
    magnitude = int(np.ceil(np.sqrt(ordered[-allowed])))
    while np.count_nonzero(squares >= magnitude * magnitude) > allowed:
        magnitude += 1
    while magnitude > 0 and np.count_nonzero(squares >= (magnitude - 1) ** 2) <= allowed:
        magnitude -= 1
    return magnitude * magnitude


def check_residual_settings(name: str = "shuffled", root: Path | None = None) -> int:
    """Derive the residual registers from the model over a workload and compare them with the script's."""
    loaded = Loaded(prepare_image(root or ROOT / "build" / "rate", name))
    cfg = loaded.work.cfg
    faults = []
    settings = workload.rating_settings(cfg.rating_gain, cfg.rating_offset, cfg.rating_noise, RESIDUAL_FRACTION)
    say(f"rating rule: gain {cfg.rating_gain}, offset {cfg.rating_offset}, noise {cfg.rating_noise}; "
        f"rating_settings gives shift code {settings.shift_code}, scale {settings.scale}, "
        f"threshold {settings.threshold}")
    if (settings.shift_code, settings.scale) != (RESIDUAL_SHIFT_CODE, RESIDUAL_SCALE):
        faults.append(f"shift code {RESIDUAL_SHIFT_CODE} and scale {RESIDUAL_SCALE} differ from rating_settings")

    # score every edge of the workload
    begin = time.monotonic()
    squares = workload_squares(loaded.work, RESIDUAL_SHIFT_CODE, RESIDUAL_SCALE)
    derived = fraction_threshold(squares, RESIDUAL_FRACTION)
    flagged = int(np.count_nonzero(squares >= RESIDUAL_THRESHOLD))
    say(f"{squares.size} squares of the {name} workload in {time.monotonic() - begin:.0f} s: "
        f"{int(squares.min())} to {int(squares.max())}, sum {int(squares.sum(dtype=np.uint64))}")
    say(f"smallest threshold flagging at most {100 * RESIDUAL_FRACTION:.1f}% by residual: {derived}; "
        f"{RESIDUAL_THRESHOLD} flags {flagged} edges ({100 * flagged / squares.size:.4f}%)")
    if derived != RESIDUAL_THRESHOLD:
        faults.append(f"residual threshold {RESIDUAL_THRESHOLD}, the model over the workload gives {derived}")
    if int(squares.min()) < RESIDUAL_ALL:
        faults.append(f"a square of {int(squares.min())} lies below {RESIDUAL_ALL}, "
                      "so not every edge is flagged by its residual")
    for fault in faults:
        say(f"FAIL: {fault}")
    say(f"{'PASS' if not faults else 'FAIL'}: residual registers of the {name} workload")
    return 1 if faults else 0


# ---------------------------------------------------------------- run

def build(jobs: int) -> int:
    say("building the testbench")
    return subprocess.run(["make", "--no-print-directory", f"build-{TB}", f"VERILATOR_JOBS={jobs}"],
                          cwd=ROOT).returncode


def launch(runs: list[dict], jobs: int, board_delay: float) -> dict:
    """Run the testbench once for each range, up to jobs side by side, longest first."""
    pending = sorted(runs, key=lambda item: -item["edges"])
    running, results = [], {}
    while pending or running:
        while pending and len(running) < jobs:
            item = pending.pop(0)
            out, stem = item["out"], Path(item["script"]).stem
            command = [str(BINARY), f"+top_case={out}", f"+rate_image={item['image']}",
                       f"+top_script={item['script']}", f"+top_log={out / (stem + '.log')}",
                       f"+limit_us={limit_us(item['edges'])}", f"+board_delay={board_delay}"]
            output = open(out / f"{stem}.out", "w")
            say(f"starting {item['case']}, tiles {item['first']} to {item['first'] + item['count'] - 1} "
                f"({item['edges']} edges)")
            process = subprocess.Popen(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
            running.append((item, process, time.monotonic()))
        time.sleep(5)
        for entry in list(running):
            item, process, started = entry
            if process.poll() is None:
                continue
            running.remove(entry)
            lines = (item["out"] / (Path(item["script"]).stem + ".out")).read_text().strip().splitlines()
            key = (item["case"], item["script"])
            results[key] = dict(status=process.returncode, wall=time.monotonic() - started)
            say(f"{item['case']} {item['script']} ended with status {process.returncode} after "
                f"{results[key]['wall']:.0f} s: {(lines or [''])[-1]}")
    return results


def report(name: str, out: Path, results: dict, wall: float, model: bool) -> tuple[int, int]:
    """Print the rate of one case over its ranges and judge it; return (passed, failed)."""
    case = CASES[name]
    summary = json.loads((out / "case.json").read_text())
    edges = cycles = steady_edges = steady_cycles = 0
    flags = dict(records=0, score_flagged=0, residual_flagged=0, residual_only=0)
    failures = 0
    for script_name, (first, count, _) in summary["ranges"].items():
        path = out / (Path(script_name).stem + ".json")
        run = results.get((name, script_name), {}) if results is not None else dict(status=0)
        if not path.exists() or run.get("status", 1) != 0:
            failures += 1
            say(f"FAIL: {name}, tiles {first} to {first + count - 1} did not pass")
            continue
        result = json.loads(path.read_text())
        if result["faults"]:
            failures += 1
        edges += result["edges"]
        cycles += result["pass_cycles"]
        steady_edges += result["edges"]
        steady_cycles += result["last_start"] - result["first_start"] + 1
        for key in flags:
            flags[key] += result.get(key, 0)
        say(f"{name}, tiles {first:4} to {first + count - 1:4}: {result['edges']:9} edges, "
            f"{result['pass_cycles']:9} cycles, {result['rate']:.4f} edges a cycle, "
            f"first start in cycle {result['first_start']}, "
            f"{result['pass_cycles'] - result['last_start']} cycles after the last start, "
            f"residual sum {result.get('residual_sum')}, wall {run.get('wall', 0):.0f} s")
    rate = edges / cycles if cycles else 0.0
    steady = steady_edges / steady_cycles if steady_cycles else 0.0
    fraction = flags["residual_flagged"] / edges if edges else 0.0
    verdict = dict(case=name, edges=edges, cycles=cycles, rate=rate, steady_rate=steady,
                   ranges=len(summary["ranges"]), failures=failures, wall=wall,
                   residual=summary["residual"], residual_fraction=fraction, **flags)
    say(f"{name}: {edges} edges in {cycles} cycles over {len(summary['ranges'])} ranges, "
        f"{rate:.4f} edges a cycle ({steady:.4f} from first to last start), {wall:.0f} s of wall time")
    say(f"{name}: {flags['records']} records, {flags['score_flagged']} flagged by score, "
        f"{flags['residual_flagged']} by residual ({100 * fraction:.3f}% of the edges), "
        f"{flags['residual_only']} by residual alone")
    passed = failed = 0
    if failures:
        failed += 1
    else:
        passed += 1
    if case["target"] is not None:
        met = rate >= case["target"]
        say(f"{'pass' if met else 'FAIL'}: {name}: {rate:.4f} edges a cycle against {case['target']}")
        passed, failed = passed + met, failed + (not met)
    if case["link_rate"]:
        # The start and the last tile's drain are not at the link rate
        near = abs(steady - LINK_RATE) <= 0.05 * LINK_RATE
        say(f"{'pass' if near else 'FAIL'}: {name}: {steady:.4f} edges a cycle from first to last start, "
            f"within 5% of the link rate {LINK_RATE}")
        passed, failed = passed + near, failed + (not near)
    if case["residual"] and case["residual"]["threshold"] == RESIDUAL_THRESHOLD and not failures:
        low, high = RESIDUAL_FRACTION_BAND
        near = low <= fraction <= high
        say(f"{'pass' if near else 'FAIL'}: {name}: {100 * fraction:.3f}% of the edges flagged by residual, "
            f"against {100 * low:.2f}% to {100 * high:.2f}%")
        passed, failed = passed + near, failed + (not near)
    if model and not failures:
        rows = compare(out)
        worst = max((abs(row["difference"]) for row in rows), default=1.0)
        verdict["model"] = rows
        agree = bool(rows) and worst <= MODEL_AGREEMENT
        say(f"{'pass' if agree else 'FAIL'}: {name}: model and RTL within {100 * worst:.2f}% on every range, "
            f"against {100 * MODEL_AGREEMENT:.1f}%")
        passed, failed = passed + agree, failed + (not agree)
    (out / "summary.json").write_text(json.dumps(verdict, indent=1) + "\n")
    return passed, failed


def run(plan: list[tuple[str, Path, list]], jobs: int, board_delay: float, model: bool,
        settings: bool = False) -> int:
    passed = failed = 0
    if settings:
        settings_failed = check_residual_settings()
        passed, failed = passed + (not settings_failed), failed + settings_failed
    runs = []
    for name, out, ranges in plan:
        summary = prepare(name, out, ranges)
        for script_name, (first, count, edges) in summary["ranges"].items():
            runs.append(dict(case=name, out=out, image=summary["image"], script=script_name,
                             first=first, count=count, edges=edges))
    if not BINARY.exists():
        say(f"FAIL: {BINARY} is missing")
        print("0 passed, 1 failed")
        return 1
    begin = time.monotonic()
    results = launch(runs, jobs, board_delay)
    wall = time.monotonic() - begin
    for name, out, _ in plan:
        case_passed, case_failed = report(name, out, results, wall, model)
        passed, failed = passed + case_passed, failed + case_failed
    say(f"{len(runs)} simulations in {wall:.0f} s of wall time with {jobs} side by side")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


# ---------------------------------------------------------------- main

def parse_ranges(text: str | None, parts: int, total: int) -> list[tuple[int, int]]:
    if text:
        ranges = []
        for item in text.split(","):
            first, count = item.split("+")
            ranges.append((int(first), int(count)))
        return ranges
    return split(total, parts)


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    instance = commands.add_parser("instance", help="write the testbench's instance of sddmm_top")
    instance.add_argument("--out", type=Path, default=ROOT / "build" / "rate" / "tb_rate_instance.svh")
    for name in ("prepare", "run", "report"):
        sub = commands.add_parser(name)
        sub.add_argument("case", choices=sorted(CASES))
        sub.add_argument("--out", type=Path)
        sub.add_argument("--ranges", help="FIRST+COUNT,... (first tiles multiples of 4)")
        sub.add_argument("--parts", type=int, default=1, help="equal ranges over the whole table")
    full = commands.add_parser("full", help="every case of the release at full size")
    for sub in (commands.choices["run"], full):
        sub.add_argument("--jobs", type=int, default=4)
        sub.add_argument("--board-delay", type=float, default=1.0)
        sub.add_argument("--no-build", action="store_true", help="run the testbench as built")
        sub.add_argument("--no-model", action="store_true", help="leave out the cycle model comparison")
    residual = commands.add_parser("residual", help="derive the residual threshold from the model")
    residual.add_argument("workload", nargs="?", default="shuffled", choices=sorted(WORKLOADS))
    checker = commands.add_parser("check")
    checker.add_argument("--case", type=Path, required=True)
    checker.add_argument("--script", required=True)
    checker.add_argument("--log", type=Path, required=True)
    args = parser.parse_args(argv)

    if args.command == "instance":
        return write_instance(args.out)
    if args.command == "check":
        return check(args.case, args.script, args.log)
    if args.command == "residual":
        return check_residual_settings(args.workload)

    # Plan the cases and their ranges
    root = ROOT / "build" / "rate"
    if args.command == "full":
        plan = []
        for name, ranges, parts in FULL_PLAN:
            total = len(np.load(prepare_image(root, CASES[name]["workload"]) / "tiles.npy"))
            plan.append((name, root / name, parse_ranges(ranges, parts, total)))
    else:
        out = args.out or root / args.case
        total = len(np.load(prepare_image(root, CASES[args.case]["workload"]) / "tiles.npy"))
        plan = [(args.case, out, parse_ranges(args.ranges, args.parts, total))]
    if args.command == "prepare":
        prepare(args.case, plan[0][1], plan[0][2])
        return 0
    if args.command == "report":
        passed, failed = report(args.case, plan[0][1], None, 0.0, True)
        print(f"{passed} passed, {failed} failed")
        return 1 if failed else 0
    if not args.no_build and build(args.jobs) != 0:
        say("FAIL: the testbench did not build")
        print("0 passed, 1 failed")
        return 1
    return run(plan, args.jobs, args.board_delay, not args.no_model, args.command == "full")


if __name__ == "__main__":
    sys.exit(main())
