#!/usr/bin/env python3
"""Four-state run of one unit's synthesized netlist in Icarus."""

from __future__ import annotations

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
REGISTER = re.compile(r"^\s*reg\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|\S+?)\s*(=\s*[^;]+)?;")
CELL_LEFT = re.compile(r"^\s*\\?\$\S+\s")


class UnitNetlistError(Exception):
    pass


def say(text: str):
    print(f"unit_netlist: {text}", flush=True)


def run(command: list[str], what: str, timeout: float, log: Path) -> subprocess.CompletedProcess:
    if not shutil.which(command[0]):
        raise UnitNetlistError(f"{command[0]} not found")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        raise UnitNetlistError(f"{what} timed out after {timeout:.0f} s") from error
    log.write_text(result.stdout + result.stderr)
    return result


# Synthesize the unit with generic cells and write it as Verilog. Flip-flops
# keep their initial values as register initializers, so every other one
# starts unknown in Icarus. Clock enables and synchronous resets are turned
# back into multiplexers before writing, because a flip-flop written with
# "if (enable)" holds its value when the enable is unknown, where the
# device may load either value.
def synthesize(top: str, parameters: list[str], sources: list[Path], out: Path, timeout: float) -> Path:
    for path in sources:
        if not path.is_file():
            raise UnitNetlistError(f"source {path} not found")
    netlist = out / f"{top}_netlist.v"
    overrides = " ".join(f"-G {value}" for value in parameters)
    script = (f"read_slang --top {top} {overrides} {' '.join(str(path) for path in sources)}; "
              f"hierarchy -check -top {top}; synth -flatten -top {top}; dffunmap; opt_clean; check -assert; "
              f"write_verilog -noattr {netlist}")
    say(f"synthesizing {top} ({', '.join(parameters) or 'default parameters'})")
    netlist.unlink(missing_ok=True)
    result = run(["yosys", "-q", "-p", script], "synthesis", timeout, out / "yosys.log")
    if result.returncode != 0 or not netlist.is_file():
        tail = (result.stderr or result.stdout).strip().splitlines()[-5:]
        raise UnitNetlistError(f"yosys failed on {top}: {' / '.join(tail)}")
    return netlist


# Count the register bits with and without an initial value, and refuse a
# netlist that still holds a Yosys internal cell
def census(netlist: Path) -> tuple[int, int]:
    unknown = initialized = 0
    for number, line in enumerate(netlist.read_text().splitlines(), 1):
        if CELL_LEFT.match(line):
            raise UnitNetlistError(f"{netlist}:{number} holds an unmapped cell: {line.strip()}")
        match = REGISTER.match(line)
        if not match:
            continue
        bits = abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 1
        if match.group(4):
            initialized += bits
        else:
            unknown += bits
    if unknown + initialized == 0:
        raise UnitNetlistError(f"{netlist} holds no register")
    return unknown, initialized


def simulate(netlist: Path, testbenches: list[Path], bench_top: str, plusargs: list[str], out: Path,
             timeout: float) -> list[str]:
    for path in testbenches:
        if not path.is_file():
            raise UnitNetlistError(f"testbench {path} not found")
    image = out / f"{bench_top}.vvp"
    image.unlink(missing_ok=True)
    result = run(["iverilog", "-g2012", "-s", bench_top, "-o", str(image), str(netlist)] +
                 [str(path) for path in testbenches], "iverilog", timeout, out / "iverilog.log")
    if result.returncode != 0:
        raise UnitNetlistError(f"iverilog failed: {(result.stderr or result.stdout).strip()[-1500:]}")
    say(f"running {bench_top} on the netlist")
    start = time.monotonic()
    result = run(["vvp", "-N", str(image)] + [f"+{value}" for value in plusargs], "simulation", timeout,
                 out / "vvp.log")
    lines = result.stdout.splitlines()
    for line in lines:
        print(f"  {line}", flush=True)
    say(f"simulation exit code {result.returncode} after {time.monotonic() - start:.0f} s")
    if result.returncode != 0:
        raise UnitNetlistError(f"{bench_top} exited with code {result.returncode}")
    return lines


def verdict(lines: list[str]) -> tuple[int, int]:
    summaries = [SUMMARY.match(line.strip()) for line in lines]
    summaries = [match for match in summaries if match]
    if not summaries:
        raise UnitNetlistError("the testbench printed no pass count")
    passed, failed = int(summaries[-1].group(1)), int(summaries[-1].group(2))
    if passed == 0 or failed != 0:
        raise UnitNetlistError(f"testbench reported {passed} passed, {failed} failed")
    return passed, failed


def main(argv: list[str] | None = None) -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="unit to synthesize")
    parser.add_argument("--param", action="append", default=[], metavar="NAME=VALUE",
                        help="parameter of the unit, baked into the netlist")
    parser.add_argument("--testbench", required=True, type=Path, action="append",
                        help="testbench file, given once for each file")
    parser.add_argument("--bench-top", help="top module of the testbench (default: the last file's stem)")
    parser.add_argument("--plusarg", action="append", default=[], help="run argument, without the +")
    parser.add_argument("--out", required=True, type=Path, help="work folder")
    parser.add_argument("--timeout", type=float, default=600.0, help="limit of each tool run in seconds")
    parser.add_argument("sources", nargs="+", type=Path, help="packages and RTL files")
    arguments = parser.parse_args(argv)

    for value in arguments.param:
        if not re.fullmatch(r"[A-Za-z_]\w*=\S+", value):
            parser.error(f"--param {value!r} is not NAME=VALUE")
    bench_top = arguments.bench_top or arguments.testbench[-1].stem
    arguments.out.mkdir(parents=True, exist_ok=True)
    try:
        netlist = synthesize(arguments.top, arguments.param, arguments.sources, arguments.out, arguments.timeout)
        unknown, initialized = census(netlist)
        say(f"{netlist}: {unknown + initialized} register bits, {initialized} with an initial value, "
            f"{unknown} starting unknown")
        lines = simulate(netlist, arguments.testbench, bench_top, arguments.plusarg, arguments.out,
                         arguments.timeout)
        passed, failed = verdict(lines)
    except UnitNetlistError as error:
        say(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"netlist: {passed} passed, {failed} failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
