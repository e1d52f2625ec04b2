#!/usr/bin/env python3
"""Line coverage of the RTL."""

from __future__ import annotations

import argparse
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# Testbenches left out of the coverage run
SKIPPED_TESTBENCHES = {
    "tb_dp16kd": "instantiates only the DP16KD model of tests/tb/prims, no RTL",
    "tb_dp16kd_verilator": "instantiates only the DP16KD model of tests/tb/prims, no RTL",
    "tb_top_smoke": "the four-state power-up run of the top level that tb_top drives, which under "
                    "Verilator's two states checks nothing more",
    "tb_score_datapath": "runs as its Verilator twin tb_score_datapath_verilator, the same bench",
    "tb_mem_hub": "under Verilator the run stops at a reset_bridge check in its SDRAM-side reset "
                  "section, which passes under Icarus; driving the resets on the falling edge did "
                  "not cure it",
    "tb_rate": "the rate runs of make rate-full, whose build takes a generated port list and a "
               "memory image of its own; its top level is the one that tb_top drives",
    "tb_frame_fifo": "under Verilator each receive FIFO's first frame reads byte 2 again in place of "
                     "byte 3 of its first word, which Icarus does not show and the receive path of "
                     "every tb_top run does not show either; the cause is not found",
    "tb_sdram": "Verilator 5.046 rejects the delayed tristate assignments of its board traces "
                "(Unsupported tristate construct)",
}

# RTL files that no build of the design compiles
SKIPPED_FILES = {
    "rtl/top/sddmm_engine_stub.sv": "stands in for the engine only when ENGINE_STUB is defined",
}

# Units of the specification by module
UNITS = [
    ("Issue unit", ["issue_unit", "issue_ring"]),
    ("Crossbars", ["lane_crossbar", "crossbar_slice"]),
    ("Lanes", ["score_lane", "lane_multiplier", "lane_pair_alu", "score_datapath"]),
    ("Feature banks and SECDED", ["feature_side", "feature_bank", "secded_check", "secded_encode"]),
    ("Scheduler and loaders", ["tile_scheduler", "edge_fetch", "edge_queue", "feature_loader", "sched_fifo"]),
    ("Result path", ["result_path", "result_replay", "result_ram", "histogram", "flag_queue",
                     "frame_builder", "checkpoint_unit"]),
    ("SDRAM controller and capture", ["sdram_ctrl", "sdram_phy", "sdram_capture"]),
    ("Hub", ["mem_hub"]),
    ("MACs and handler", ["rgmii_rx", "rgmii_tx", "crc32", "rx_frame_fifo", "tx_frame_fifo", "tx_arbiter",
                          "frame_handler", "response_queue"]),
    ("Control and pass sequencing", ["control", "mdio_master", "rxc_monitor"]),
    ("Flash engine and watchdog", ["flash_unit", "flash_engine", "flash_sequencer", "spi_master",
                                   "boot_watchdog"]),
    ("Resets and clocks", ["reset_ctrl", "clock_gen", "reset_bridge", "reset_copy", "sync_bits"]),
    ("Shared FIFOs, RAMs and top level", ["async_fifo", "block_ram_sdp", "skid_buffer", "sddmm_pkg",
                                          "sddmm_engine", "sddmm_top"]),
]
OTHER_UNIT = "Not assigned to a unit"

PROCEDURAL = re.compile(r"^\s*(always\w*|initial|final|function|task)\b", re.MULTILINE)
FUNCTION = re.compile(r"^\s*function\b[^;]*?(\w+)\s*\(", re.MULTILINE)
BLOCK_LIMIT = 40


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, message):
        print(("PASS " if ok else "FAIL ") + message, flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def read_verdicts(path):
    verdicts = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            fields = line.split(maxsplit=2)
            if len(fields) >= 2:
                verdicts[fields[1]] = fields[0]
    return verdicts


def parse_points(path):
    """Yield (fields, count) for every point of a Verilator coverage data file."""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("C '"):
            continue
        match = re.match(r"C '(.*)' (\d+)$", line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed coverage line")
        fields = {}
        for item in match.group(1).split("\001")[1:]:
            key, _, value = item.partition("\002")
            fields[key] = value
        yield fields, int(match.group(2))


def line_spec(text):
    lines = set()
    for part in filter(None, text.split(",")):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def parse_info(path):
    """Line hit counts by source file from an lcov info file."""
    hits = defaultdict(dict)
    source = None
    for line in path.read_text().splitlines():
        if line.startswith("SF:"):
            source = line[3:]
        elif line.startswith("DA:") and source is not None:
            number, count = line[3:].split(",")[:2]
            hits[source][int(number)] = max(hits[source].get(int(number), 0), int(count))
    return hits


def elaboration_functions(text):
    """Line ranges of the functions that only localparams and parameters call."""
    lines = text.splitlines()
    ranges = {}
    for match in FUNCTION.finditer(text):
        name = match.group(1)
        first = text.count("\n", 0, match.start()) + 1
        last = next((number for number in range(first, len(lines) + 1)
                     if re.match(r"\s*endfunction\b", lines[number - 1])), None)
        calls = [line for number, line in enumerate(lines, 1)
                 if re.search(rf"\b{name}\s*\(", line) and not first <= number <= (last or first)]
        if last and calls and all(re.match(r"\s*(localparam|parameter)\b", line) for line in calls):
            ranges[name] = (first, last)
    return ranges


def relative(name, root):
    path = Path(name)
    if path.is_absolute():
        try:
            return str(path.resolve().relative_to(root))
        except ValueError:
            return name
    return str(Path(name))


def percent(covered, total):
    return f"{100.0 * covered / total:.1f}" if total else "-"


def command_report(arguments):
    root = Path.cwd().resolve()
    directory = Path(arguments.dir)
    checks = Checks()
    runs = arguments.runs.split()
    testbenches = arguments.testbenches.split()
    skipped = arguments.skipped.split()

    # check the list of testbenches
    for name in skipped:
        checks.check(name in SKIPPED_TESTBENCHES, f"{name} left out, reason: "
                     + SKIPPED_TESTBENCHES.get(name, "none given"))
    missing = [name for name in testbenches if name not in runs and name not in skipped]
    checks.check(not missing, "every testbench runs or is left out with a reason"
                 + (": not " + ", ".join(missing) if missing else ""))

    # check every run and its data file
    verdicts = read_verdicts(directory / "results.txt")
    data_files = []
    for name in runs:
        data = directory / "data" / f"{name}.dat"
        verdict = verdicts.get(name, "no verdict")
        present = data.is_file() and data.stat().st_size > 0
        if checks.check(verdict == "PASS" and present,
                        f"{name}: {verdict}, " + ("data file" if present else "no data file")) and present:
            data_files.append(data)

    # merge the data files
    tool = shutil.which("verilator_coverage")
    if not checks.check(tool is not None, "verilator_coverage found"):
        return finish(checks)
    merged = directory / "merged.dat"
    info = directory / "merged.info"
    for path in (merged, info):
        path.unlink(missing_ok=True)
    if data_files:
        result = subprocess.run([tool, "--write", str(merged), "--write-info", str(info)]
                                + [str(path) for path in data_files], capture_output=True, text=True)
        checks.check(result.returncode == 0 and merged.is_file() and info.is_file(),
                     f"merged {len(data_files)} data files" + (": " + result.stderr.strip()
                                                              if result.returncode else ""))
    if not (merged.is_file() and info.is_file()):
        checks.check(False, "no merged coverage data")
        return finish(checks)

    # count the lines of every RTL file
    sources = [relative(name, root) for name in arguments.sources]
    hits = {relative(name, root): lines for name, lines in parse_info(info).items()}
    files = {}
    no_points = []
    constant = []
    for source in sources:
        if source in SKIPPED_FILES:
            continue
        lines = hits.get(source, {})
        for name, (first, last) in elaboration_functions(Path(source).read_text()).items():
            dropped = [number for number in lines if first <= number <= last]
            for number in dropped:
                del lines[number]
            constant.append(f"{source}:{first}-{last} {name} ({len(dropped)} lines)")
        if not lines:
            text = Path(source).read_text()
            ranges = elaboration_functions(text).values()
            text = "\n".join(line for number, line in enumerate(text.splitlines(), 1)
                             if not any(first <= number <= last for first, last in ranges))
            if checks.check(not PROCEDURAL.search(text), f"{source}: line points or no procedural code"):
                no_points.append(source)
            continue
        files[source] = (len(lines), sum(1 for count in lines.values() if count))

    # find the uncovered blocks
    blocks = {}
    try:
        for fields, count in parse_points(merged):
            source = relative(fields.get("f", ""), root)
            if source not in files:
                continue
            key = (source, fields.get("S", fields.get("l", "")), fields.get("o", ""))
            blocks[key] = max(blocks.get(key, 0), count)
    except ValueError as error:
        checks.check(False, str(error))
    dead = defaultdict(set)
    for (source, spec, kind), count in blocks.items():
        if not count:
            dead[source].update(line for line in line_spec(spec) if hits[source].get(line, 1) == 0)
    uncovered = []
    for source, lines in dead.items():
        block = []
        for line in sorted(lines):
            # start a new block after any line that ran
            if block and any(hits[source].get(number, 0) for number in range(block[-1] + 1, line)):
                uncovered.append((len(block), source, block[0], block[-1]))
                block = []
            block.append(line)
        if block:
            uncovered.append((len(block), source, block[0], block[-1]))
    uncovered.sort(key=lambda block: (-block[0], block[1], block[2]))

    # sum by unit
    unit_of = {module: unit for unit, modules in UNITS for module in modules}
    units = defaultdict(lambda: [0, 0])
    for source, (total, covered) in files.items():
        unit = unit_of.get(Path(source).stem, OTHER_UNIT)
        units[unit][0] += total
        units[unit][1] += covered
    total = sum(lines for lines, _ in files.values())
    covered = sum(count for _, count in files.values())
    figure = 100.0 * covered / total if total else 0.0

    # write the summary
    out = [f"Line coverage of rtl/ by Verilator --coverage-line, {len(data_files)} of {len(runs)} runs merged",
           f"Total: {covered} of {total} lines, {figure:.1f}% (minimum {arguments.min:g}%)", "",
           f"{'Unit':36} {'Lines':>6} {'Hit':>6} {'Percent':>8}"]
    for unit in [name for name, _ in UNITS] + [OTHER_UNIT]:
        if unit in units:
            lines, hit = units[unit]
            out.append(f"{unit:36} {lines:6} {hit:6} {percent(hit, lines):>8}")
    out += ["", f"{'File':36} {'Lines':>6} {'Hit':>6} {'Percent':>8}"]
    for source in sorted(files):
        lines, hit = files[source]
        out.append(f"{source:36} {lines:6} {hit:6} {percent(hit, lines):>8}")
    out += ["", "Files without counted line points (continuous assignments only):"]
    out += [f"  {source}" for source in no_points] or ["  none"]
    out += ["", "Functions run only at elaboration, for localparams (not counted):"]
    out += [f"  {entry}" for entry in constant] or ["  none"]
    out += ["", "Files left out:"]
    out += [f"  {source}: {reason}" for source, reason in SKIPPED_FILES.items()]
    out += ["", "Testbenches left out:"]
    out += [f"  {name}: {SKIPPED_TESTBENCHES.get(name, 'no reason given')}" for name in skipped] or ["  none"]
    out += ["", f"Largest uncovered blocks ({min(len(uncovered), BLOCK_LIMIT)} of {len(uncovered)}):",
            f"{'Lines':>6}  Block"]
    out += [f"{size:6}  {source}:{first}-{last}" for size, source, first, last in uncovered[:BLOCK_LIMIT]]
    (directory / "summary.txt").write_text("\n".join(out) + "\n")
    (directory / "uncovered.txt").write_text("".join(
        f"{size} {source}:{first}-{last}\n" for size, source, first, last in uncovered))
    print("\n".join(out))
    print(f"coverage: summary in {directory / 'summary.txt'}, every uncovered block in "
          f"{directory / 'uncovered.txt'}")

    checks.check(total > 0 and figure >= arguments.min,
                 f"line coverage {figure:.1f}% against a minimum of {arguments.min:g}%")
    return finish(checks)


def finish(checks):
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    report = commands.add_parser("report", help="merge the data files and write the table by unit")
    report.add_argument("--dir", default="build/coverage")
    report.add_argument("--min", type=float, default=90.0, help="lowest total line coverage in percent")
    report.add_argument("--runs", required=True, help="names of the runs, each with DIR/data/NAME.dat")
    report.add_argument("--testbenches", default="", help="every testbench of the Makefile")
    report.add_argument("--skipped", default="", help="testbenches left out")
    report.add_argument("sources", nargs="+", help="the RTL files")
    report.set_defaults(action=command_report)
    arguments = parser.parse_args()
    return arguments.action(arguments)


if __name__ == "__main__":
    sys.exit(main())
