# Placed-path estimate and floorplan scripts on a small design
import os
import pathlib
import re
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
DESIGN = ROOT / "tests" / "cases" / "flow_scripts" / "path_pair.sv"
PINS = ROOT / "tests" / "cases" / "flow_scripts" / "path_pair.lpf"
PLACED_PATHS = ROOT / "tools" / "placed_paths.py"
PINS_FAST = ROOT / "tests" / "cases" / "flow_scripts" / "path_pair_fast.lpf"
FLOORPLAN = ROOT / "flow" / "floorplan.py"
NO_FLOORPLAN = ROOT / "tests" / "cases" / "flow_scripts" / "no_floorplan.py"
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7"]
TIME_LIMIT = 120


def run(args, cwd, env=None):
    """Run one tool, print its command and the end of its output."""
    print("run:", " ".join(str(arg) for arg in args))
    full_env = dict(os.environ)
    full_env.update(env or {})
    result = subprocess.run([str(arg) for arg in args], cwd=cwd, env=full_env,
                            capture_output=True, text=True, timeout=TIME_LIMIT)
    print("exit code", result.returncode)
    print("\n".join((result.stdout + result.stderr).splitlines()[-15:]))
    return result


def nextpnr(args, cwd, env=None):
    return run(["nextpnr-ecp5"] + DEVICE + args, cwd, env)


def placed_paths(netlist, report, cwd, out_of_context=True, count=None):
    env = {"PLACED_PATHS_OUT": str(report)}
    if count is not None:
        env["PLACED_PATHS_COUNT"] = str(count)
    args = ["--json", netlist, "--no-pack", "--no-place", "--no-route", "--run", PLACED_PATHS]
    if out_of_context:
        args.insert(0, "--out-of-context")
    return nextpnr(args, cwd, env)


# Report parsing

TITLE = re.compile(r"^Estimated worst paths after placement \(.*not a timing result\)$")
TOTALS = re.compile(r"^cells (\d+), nets (\d+), endpoints (\d+), combinational cells not reached (\d+)$")
CLOCK = re.compile(r"^== capture clock (\S+): worst (\d+\.\d\d) ns \((\d+\.\d) MHz\), (\d+) endpoints$")
PATH = re.compile(r"^(\d+\.\d\d) ns  (\S+) \((\w+), X(\d+)/Y(\d+)\) -> (\S+)\.(\w+) \(X(\d+)/Y(\d+)\), "
                  r"(\d+) steps, start clock (\S+)$")
PAIRS = "  worst path for each pair of units (start unit -> end unit):"
PAIR = re.compile(r"^  (\d+\.\d\d) ns  (.+) -> (.+)  \((\S+) -> (\S+)\.(\w+), (\d+) steps\)$")
FULL = "  worst path in full:"
OTHER = re.compile(r"^== from I/O cells or another clock: worst (\d+\.\d\d) ns, (\d+) endpoints$")
STEP = re.compile(r"^    (start|\d+\.\d\d) +X *(\d+)/Y *(\d+) (\S+)\.(\w+)(?:  via (\S+))?$")


def parse_report(text):
    """Parse every line of the report, or fail on the first one that does not parse."""
    lines = text.splitlines()
    assert lines, "report is empty"
    assert TITLE.match(lines[0]), "no title line: " + lines[0]
    totals = TOTALS.match(lines[1]) if len(lines) > 1 else None
    assert totals, "no totals line"
    report = {"cells": int(totals.group(1)), "endpoints": int(totals.group(3)),
              "not_reached": int(totals.group(4)), "clocks": {}}
    clock = None
    section = None
    for line in lines[2:]:
        if not line:
            continue
        match = OTHER.match(line)
        if match:
            assert "other" not in report, "second section of other paths"
            clock = {"worst": float(match.group(1)), "endpoints": int(match.group(2)), "paths": []}
            report["other"] = clock
            section = "paths"
            continue
        match = CLOCK.match(line)
        if match:
            clock = {"worst": float(match.group(2)), "mhz": float(match.group(3)),
                     "endpoints": int(match.group(4)), "paths": [], "pairs": [], "full": []}
            assert match.group(1) not in report["clocks"], "clock listed twice: " + match.group(1)
            report["clocks"][match.group(1)] = clock
            section = "paths"
            continue
        assert clock is not None, "line before any clock section: " + line
        if line == PAIRS and "pairs" in clock:
            section = "pairs"
            continue
        if line == FULL:
            section = "full"
            continue
        pattern = {"paths": PATH, "pairs": PAIR, "full": STEP}[section]
        match = pattern.match(line)
        assert match, "cannot parse line: " + line
        if section == "paths":
            clock["paths"].append({"time": float(match.group(1)), "start": match.group(2),
                                   "start_type": match.group(3), "end": match.group(6),
                                   "port": match.group(7), "start_clock": match.group(11)})
        elif section == "pairs":
            clock["pairs"].append(float(match.group(1)))
        else:
            delay = match.group(1)
            clock["full"].append({"delay": None if delay == "start" else float(delay),
                                  "cell": match.group(4), "port": match.group(5)})
    return report


def check_report(text):
    """Parse the report and check that its totals agree with each other."""
    report = parse_report(text)
    assert report["clocks"], "no capture clock section"
    assert report["not_reached"] == 0, "%d combinational cells not reached" % report["not_reached"]
    for name, clock in list(report["clocks"].items()) + [("other paths", report.get("other"))]:
        if clock is not None:
            assert clock["endpoints"] <= report["endpoints"], name + ": more endpoints than the total"
    other = report.get("other")
    if other is not None:
        times = [path["time"] for path in other["paths"]]
        assert times and times == sorted(times, reverse=True), "other paths not listed worst first"
        assert times[0] == other["worst"], "first other path is not the worst"
    for name, clock in report["clocks"].items():
        worst = clock["worst"]
        low, high = 1000.0 / (worst + 0.005) - 0.05, 1000.0 / (worst - 0.005) + 0.05
        assert low <= clock["mhz"] <= high, "%s: %.1f MHz does not match %.2f ns" % (name, clock["mhz"], worst)
        times = [path["time"] for path in clock["paths"]]
        assert times, name + ": no paths listed"
        assert times == sorted(times, reverse=True), name + ": paths not worst first"
        assert times[0] == worst, name + ": first path is not the worst"
        assert len(times) <= clock["endpoints"], name + ": more paths than endpoints"
        assert clock["pairs"] and clock["pairs"][0] == worst, name + ": unit pairs do not start at the worst"
        steps = clock["full"]
        assert steps and steps[0]["delay"] is None, name + ": full path has no start"
        assert all(step["delay"] is not None for step in steps[1:]), name + ": start inside the full path"
        assert sum(step["delay"] for step in steps[1:]) <= worst, name + ": net delays exceed the total"
        first = clock["paths"][0]
        assert (steps[-1]["cell"], steps[-1]["port"]) == (first["end"], first["port"]), \
            name + ": full path does not end at the worst endpoint"
    return report


def check_pair_paths(report):
    """The clock is named and the long path is listed as worse than the short one."""
    assert list(report["clocks"]) == ["clk"], "capture clocks %s, expected clk" % list(report["clocks"])
    paths = report["clocks"]["clk"]["paths"]
    long_paths = [path["time"] for path in paths if path["end"].startswith("long_q")]
    short_paths = [path["time"] for path in paths if path["end"].startswith("short_q")]
    assert long_paths, "long path not listed"
    assert short_paths, "short path not listed"
    assert min(long_paths) > max(short_paths), \
        "long path %.2f ns is not worse than short path %.2f ns" % (min(long_paths), max(short_paths))


# Shared netlists

@pytest.fixture(scope="module")
def netlists(tmp_path_factory):
    """Synthesize the design, then place it and pack it on its own."""
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            pytest.fail(tool + " is not on the PATH")
    work = tmp_path_factory.mktemp("flow_scripts")

    # synthesize
    result = run(["yosys", "-q", "-p", "read_slang %s; synth_ecp5 -top path_pair -nowidelut -json synth.json"
                  % DESIGN], work)
    assert result.returncode == 0, "synthesis failed"

    # place out of context, and pack only
    result = nextpnr(["--out-of-context", "--json", "synth.json", "--seed", "1", "--no-route",
                      "--write", "placed.json"], work)
    assert result.returncode == 0, "placement failed"
    result = nextpnr(["--out-of-context", "--json", "synth.json", "--pack-only", "--write", "packed.json"], work)
    assert result.returncode == 0, "packing failed"
    return work


@pytest.fixture(scope="module")
def pair_report(netlists):
    report = netlists / "placed_paths.txt"
    result = placed_paths("placed.json", report, netlists)
    assert result.returncode == 0, "placed_paths.py failed on a placed netlist"
    assert report.is_file(), "no report written"
    return report.read_text()


# Placed-path estimate

def test_placed_report(pair_report):
    print(pair_report)
    check_pair_paths(check_report(pair_report))


def test_placed_report_before_routing(netlists):
    report = netlists / "pre_route.txt"
    result = nextpnr(["--out-of-context", "--json", "synth.json", "--seed", "1",
                      "--pre-route", PLACED_PATHS], netlists, {"PLACED_PATHS_OUT": str(report)})
    assert result.returncode == 0
    assert report.is_file(), "no report written"
    check_pair_paths(check_report(report.read_text()))


def test_placed_report_count(netlists):
    report = netlists / "one_path.txt"
    result = placed_paths("placed.json", report, netlists, count=1)
    assert result.returncode == 0
    parsed = check_report(report.read_text())
    assert [len(clock["paths"]) for clock in parsed["clocks"].values()] == [1]


def test_unplaced_netlist_fails(netlists):
    report = netlists / "unplaced.txt"
    report.write_text("stale report\n")
    result = placed_paths("packed.json", report, netlists)
    assert result.returncode != 0
    assert report.read_text().startswith("placed_paths: FAILED: ")
    assert "placed_paths: " in result.stderr


def edit_line(text, pattern, change, which=0):
    """Replace one matching line of a report by the lines that change returns."""
    lines = text.splitlines()
    index = [number for number, line in enumerate(lines) if re.match(pattern, line)][which]
    lines[index:index + 1] = change(lines[index])
    return "\n".join(lines) + "\n"


def swap_paths(text):
    lines = text.splitlines()
    first, second = [number for number, line in enumerate(lines) if PATH.match(line)][:2]
    lines[first], lines[second] = lines[second], lines[first]
    return "\n".join(lines) + "\n"


def lower_time(line):
    time = re.match(r"^ *(\d+\.\d\d)", line).group(1)
    return [line.replace(time, "%.2f" % (float(time) - 0.01), 1)]


def add_to_number(after, amount):
    """Add amount to the first number that follows the text after."""
    def change(line):
        return [re.sub(re.escape(after) + r"(\d+)", lambda match: after + str(int(match.group(1)) + amount),
                       line, count=1)]
    return change


REPORT_EDITS = [
    ("clock renamed", "expected clk",
     lambda text: text.replace("capture clock clk:", "capture clock clk_other:")),
    ("paths renamed", "is not worse than",
     lambda text: text.replace("long_q", "swap_q").replace("short_q", "long_q").replace("swap_q", "short_q")),
    ("stray line", "cannot parse line",
     lambda text: edit_line(text, FULL, lambda line: [line, "stray"])),
    ("frequency off", "does not match",
     lambda text: edit_line(text, "== capture", add_to_number("(", 9))),
    ("endpoint total too low", "more endpoints than the total",
     lambda text: edit_line(text, "cells ", lambda line: [re.sub(r"endpoints \d+", "endpoints 1", line)])),
    ("cell not reached", "cells not reached",
     lambda text: text.replace("not reached 0", "not reached 3")),
    ("truncated", "no capture clock section",
     lambda text: "\n".join(text.splitlines()[:3]) + "\n"),
    ("failure line", "no title line",
     lambda text: "placed_paths: FAILED: no endpoints found\n"),
    ("paths out of order", "not worst first", swap_paths),
    ("first path below worst", "first path is not the worst",
     lambda text: edit_line(text, PATH.pattern, lower_time)),
    ("path listed twice", "more paths than endpoints",
     lambda text: edit_line(text, PATH.pattern, lambda line: [line, line], which=-1)),
    ("unit pair below worst", "unit pairs do not start",
     lambda text: edit_line(text, PAIR.pattern, lower_time)),
    ("full path without start", "full path has no start",
     lambda text: edit_line(text, r"^    start", lambda line: [line.replace("start", "0.00 ", 1)])),
    ("second start in full path", "start inside the full path",
     lambda text: edit_line(text, r"^    start", lambda line: [line, line])),
    ("net delay too large", "net delays exceed the total",
     lambda text: edit_line(text, r"^    \d", lambda line: [re.sub(r"^    \S+", "    99.00", line)])),
    ("full path cut short", "does not end at the worst endpoint",
     lambda text: edit_line(text, r"^    \d", lambda line: [], which=-1)),
]


@pytest.mark.parametrize("name, message, edit", REPORT_EDITS, ids=[edit[0] for edit in REPORT_EDITS])
def test_report_check_rejects(pair_report, name, message, edit):
    edited = edit(pair_report)
    assert edited != pair_report, name + ": edit changed nothing"
    with pytest.raises(AssertionError) as caught:
        check_pair_paths(check_report(edited))
    print(name + ": rejected,", caught.value)
    assert message in str(caught.value)


# Report on a design placed on its pins

@pytest.fixture(scope="module")
def pad_report(netlists):
    """The design placed on its pins, reported with room for 20 paths."""
    result = nextpnr(["--json", "synth.json", "--lpf", PINS, "--seed", "1", "--no-route", "--write", "pads.json"],
                     netlists)
    assert result.returncode == 0, "placement on pins failed"
    report = netlists / "pads.txt"
    result = placed_paths("pads.json", report, netlists, out_of_context=False, count=20)
    assert result.returncode == 0
    text = report.read_text()
    print(text)
    return check_report(text)


def test_count_above_ten(pad_report):
    sections = list(pad_report["clocks"].items()) + [("other paths", pad_report.get("other"))]
    sections = [(name, section) for name, section in sections if section is not None]
    assert any(section["endpoints"] > 10 for _, section in sections), "too few endpoints for this test"
    for name, section in sections:
        assert len(section["paths"]) == min(20, section["endpoints"]), "%s: %d paths listed, %d asked for, %d endpoints" % (
            name, len(section["paths"]), 20, section["endpoints"])


def test_paths_start_at_registers(pad_report):
    # pad paths belong in the section of other paths, never in a clock's own
    for name, clock in pad_report["clocks"].items():
        for path in clock["paths"]:
            assert path["start_clock"] == name, "%s: %s starts at %s (%s, clock %s)" % (
                name, path["end"], path["start"], path["start_type"], path["start_clock"])
    assert "other" in pad_report, "no section for the pad paths"


# Floorplan

def test_floorplan_missing_cells_fail(netlists):
    # A run that binds every site needs the full design and is left to the full place and route
    result = nextpnr(["--out-of-context", "--json", "synth.json", "--seed", "1", "--no-route",
                      "--pre-place", FLOORPLAN], netlists)
    assert result.returncode != 0
    messages = [line for line in result.stderr.splitlines() if line.startswith("floorplan:")]
    assert messages, "no floorplan: message"
    assert "no block RAM" in messages[0] or "multipliers" in messages[0], "failed for another reason"


def test_route_shows_floorplan_failure(netlists):
    result = run(["bash", "flow/pnr.sh", "route"], ROOT,
                 {"NETLIST": str(netlists / "synth.json"), "LPF": str(PINS), "OUT": str(netlists / "pnr")})
    output = result.stdout + result.stderr
    assert result.returncode != 0
    assert "route: nextpnr failed" in output
    assert "ERROR" not in output, "nextpnr failed for another reason"
    assert "floorplan:" in output, "the route failure does not name the floorplan"


def test_route_timing_miss_fails_with_summary(netlists):
    # nextpnr ends with an error when a clock misses its target; the route
    # stage still writes the bitstream and a summary that names the miss
    out = netlists / "pnr_fast"
    result = run(["bash", "flow/pnr.sh", "route", "1"], ROOT,
                 {"NETLIST": str(netlists / "synth.json"), "LPF": str(PINS_FAST), "OUT": str(out),
                  "FLOORPLAN": str(NO_FLOORPLAN)})
    output = result.stdout + result.stderr
    assert result.returncode != 0, "a missed clock target passed"
    assert "route: nextpnr failed" not in output, "the timing miss was taken for a failed route"
    summary = (out / "seed1" / "summary.txt").read_text()
    assert re.search(r"^clk +900\.\d\d +\d+\.\d\d +-\d+\.\d+  FAIL$", summary, re.M), "no failing clock line"
    assert "FAIL clk: " in summary
    assert summary.rstrip().endswith("timing: FAIL")
    assert (out / "seed1" / "sddmm.bit").stat().st_size > 0, "no bitstream"


# Unit picture

def test_unit_picture(netlists, tmp_path):
    units = tmp_path / "units.csv"
    env = {"PLACED_PATHS_OUT": str(tmp_path / "paths.txt"), "PLACED_UNITS_OUT": str(units)}
    result = nextpnr(["--out-of-context", "--json", "placed.json", "--no-pack", "--no-place", "--no-route",
                      "--run", PLACED_PATHS], netlists, env)
    assert result.returncode == 0
    lines = units.read_text().splitlines()
    assert lines[0] == "x,y,unit,cells", "no header line"
    assert len(lines) > 1, "no tiles listed"
    for line in lines[1:]:
        x, y, unit, count = line.split(",")
        assert int(x) >= 0 and int(y) >= 0 and int(count) > 0 and unit, "bad line " + line
    picture = tmp_path / "units.png"
    result = run(["python3", ROOT / "tools" / "placement_png.py", "--units", units, picture], ROOT)
    assert result.returncode == 0
    assert picture.read_bytes()[:8] == b"\x89PNG\r\n\x1a\n", "not a PNG file"


def test_unit_picture_without_cells_fails(tmp_path):
    units = tmp_path / "units.csv"
    units.write_text("x,y,unit,cells\n")
    result = run(["python3", ROOT / "tools" / "placement_png.py", "--units", units, tmp_path / "units.png"], ROOT)
    assert result.returncode != 0
    assert "no cells" in result.stdout
