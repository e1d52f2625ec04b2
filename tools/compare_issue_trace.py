#!/usr/bin/env python3
"""Issue unit start traces: reference rules, test streams and comparison."""

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys

BANKS = 16
LANES = 12
LANE_CYCLES = 8
ISSUE_WIDTH = 2


def read_stream(path):
    """Entries and input changes; a change holds from its cycle on."""
    entries = []
    changes = {"tile_ready": [], "issue_enable": [], "queue_valid": []}
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"FAIL: cannot read stream {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            try:
                if text[0] == "@tile_ready" and len(text) == 4:
                    cycle, parity, value = (int(field) for field in text[1:])
                    if cycle < 0 or parity not in (0, 1) or value not in (0, 1):
                        raise ValueError
                    changes["tile_ready"].append((cycle, parity, value))
                elif text[0] in ("@issue_enable", "@queue_valid") and len(text) == 3:
                    cycle, value = (int(field) for field in text[1:])
                    if cycle < 0 or value not in (0, 1):
                        raise ValueError
                    changes[text[0][1:]].append((cycle, value))
                elif len(text) == 4 and not text[0].startswith("@"):
                    edge = int(text[0], 16)
                    user_copy, item_copy, tile = (int(field) for field in text[1:])
                    if edge >> 32 or user_copy not in (0, 1) or item_copy not in (0, 1) or tile >> 12:
                        raise ValueError
                    entries.append((edge, user_copy, item_copy, tile))
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f"FAIL: {path}:{number}: cannot parse {line.strip()!r}")
    for events in changes.values():
        events.sort(key=lambda event: event[0])
    return entries, changes


def package_parameters(path):
    """WINDOW and AGE_BOUND of the shared package."""
    values = {}
    try:
        with open(path) as package:
            for line in package:
                match = re.match(r"\s*localparam\s+int\s+(WINDOW|AGE_BOUND)\s*=\s*(\d+)\s*;", line)
                if match:
                    values[match.group(1)] = int(match.group(2))
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error.strerror}")
    if set(values) != {"WINDOW", "AGE_BOUND"}:
        sys.exit(f"FAIL: WINDOW or AGE_BOUND missing in {path}")
    return values["WINDOW"], values["AGE_BOUND"]


def read_trace(path):
    starts = []
    try:
        trace = open(path)
    except OSError as error:
        sys.exit(f"FAIL: cannot read trace {path}: {error.strerror}")
    with trace:
        for number, line in enumerate(trace, 1):
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            if len(text) != 4:
                sys.exit(f"{path}:{number}: expected 4 fields, got {len(text)}")
            try:
                starts.append(tuple(int(field) for field in text))
            except ValueError:
                sys.exit(f"{path}:{number}: cannot parse {line.strip()!r}")
    return starts


def write_trace(path, starts):
    with open(path, "w") as trace:
        for start in starts:
            trace.write("%d %d %d %d\n" % start)


def reference(entries, changes, window, age_bound):
    """Start trace of the issue rules, taken one cycle at a time."""
    def user(entry):
        return entry[0] & 0x3FF, entry[1]

    def item(entry):
        return (entry[0] >> 10) & 0x3FF, entry[2]

    def collides(a, b):
        for side in (user, item):
            (index_a, copy_a), (index_b, copy_b) = side(a), side(b)
            if index_a % BANKS == index_b % BANKS and (index_a, copy_a) != (index_b, copy_b):
                return True
        return False

    def level(events, cycle, default=1):
        value = default
        for event in events:
            if event[0] <= cycle:
                value = event[-1]
        return value

    statistics = {"bound": 0, "gated": 0, "disabled": 0}
    marks = []                 # (start cycle, user position, item position)
    last_start = [-LANE_CYCLES] * LANES
    pointer = 0
    queue = 0
    slots = []                 # (sequence, cycle appended)
    starts = []
    cycle = 0
    idle = 0
    while queue < len(entries) or slots:
        tile_ready = [level([e for e in changes["tile_ready"] if e[1] == parity], cycle)
                      for parity in (0, 1)]
        issue_enable = level(changes["issue_enable"], cycle)
        queue_valid = level(changes["queue_valid"], cycle)

        busy_user, busy_item = set(), set()
        marks = [mark for mark in marks if cycle - mark[0] < LANE_CYCLES]
        for start, user_position, item_position in marks:
            busy_user.add((user_position + cycle - start) % BANKS)
            busy_item.add((item_position + cycle - start) % BANKS)

        def eligible(sequence):
            entry = entries[sequence]
            return (tile_ready[entry[3] & 1] == 1 and
                    user(entry)[0] % BANKS not in busy_user and
                    item(entry)[0] % BANKS not in busy_item)

        # picks
        picks = []
        if slots and tile_ready[entries[slots[0][0]][3] & 1] == 0:
            statistics["gated"] += 1
        if not issue_enable:
            statistics["disabled"] += 1
        elif slots and cycle - (slots[0][1] + 1) >= age_bound:
            statistics["bound"] += 1
            if eligible(slots[0][0]):
                picks = [slots[0][0]]
        else:
            for sequence, _ in slots:
                if not eligible(sequence):
                    continue
                if not picks:
                    picks.append(sequence)
                elif not collides(entries[picks[0]], entries[sequence]):
                    picks.append(sequence)
                    break

        # lanes
        granted = []
        for port, sequence in enumerate(picks):
            lane = (pointer + port) % LANES
            if cycle - last_start[lane] < LANE_CYCLES:
                break
            granted.append((port, lane, sequence))

        # starts and fill
        free = window - len(slots)
        for port, lane, sequence in granted:
            starts.append((cycle, port, lane, sequence))
            last_start[lane] = cycle
            entry = entries[sequence]
            marks.append((cycle, user(entry)[0] % BANKS, item(entry)[0] % BANKS))
            slots = [slot for slot in slots if slot[0] != sequence]
        pointer = (pointer + len(granted)) % LANES
        if queue_valid:
            for _ in range(min(ISSUE_WIDTH, free, len(entries) - queue)):
                slots.append((queue, cycle))
                queue += 1
        idle = 0 if granted else idle + 1
        if idle > 100000:
            sys.exit(f"FAIL: no start for {idle} cycles at cycle {cycle}")
        cycle += 1
    return starts, statistics


def edge_word(user, item, spare):
    return (spare & 0xFFF) << 20 | (item & 0x3FF) << 10 | (user & 0x3FF)


def make_cases(seed):
    """Test streams: name -> (comment, entries)."""
    generator = random.Random(seed)
    cases = {}

    # user-major tile with skewed items
    weights = [1.0 / (rank + 1) for rank in range(1024)]
    edges = []
    for user_index in range(64):
        items = set()
        while len(items) < 16:
            items.add(generator.choices(range(1024), weights)[0])
        edges += [(user_index, item_index) for item_index in sorted(items)]
    cases["user_major"] = ("one tile in user-major order, Zipf items",
                           [(edge_word(u, i, generator.randrange(4096)), 0, 0, 0) for u, i in edges])

    # same edges shuffled
    shuffled = list(edges)
    generator.shuffle(shuffled)
    cases["shuffled"] = ("the user-major tile in shuffled order",
                         [(edge_word(u, i, generator.randrange(4096)), 0, 0, 0) for u, i in shuffled])

    # every item on one bank residue
    cases["one_residue"] = ("every item index on bank residue 5",
                            [(edge_word(generator.randrange(1024), 16 * generator.randrange(64) + 5,
                                        generator.randrange(4096)), 0, 0, 0) for _ in range(512)])

    # tile boundary with equal item indices in different copies
    boundary = []
    for tile in (8, 9):
        for number in range(200):
            user_index = generator.randrange(1024)
            item_index = 37 if number % 3 == 0 else generator.randrange(1024)
            boundary.append((edge_word(user_index, item_index, generator.randrange(4096)),
                             tile % 2, tile % 2, tile))
    cases["tile_boundary"] = ("tiles 8 and 9 back to back, item 37 in both copies",
                              boundary)

    # Short tiles whose last and first edges share an index in different
    # copies, so pick 2 would be a false shared read at every boundary.
    copies = []
    for tile in range(8, 40):
        parity = tile % 2
        if tile % 4 < 2:
            edges = [(100 + 16 * (tile % 4), 900), (301, 650), (205 + tile, 37)]
            first = (205 + tile + 3, 37)
        else:
            edges = [(100, 400 + tile), (301, 650 + tile), (77, 500 + tile)]
            first = (77, 503 + tile)
        if tile > 8:
            edges[0] = first
        copies += [(edge_word(user_index, item_index, tile), parity, parity, tile)
                   for user_index, item_index in edges]
    cases["copy_boundary"] = ("equal indices in different copies at every tile boundary",
                              copies)

    # Each victim shares user bank 0 with the runners and sits on item bank 5,
    # which the runner started in the cycle before always takes, so only the
    # age bound lets it start.
    starve = []
    runner = 0
    for victim in range(4):
        for number in range(62):
            if number == 1:
                starve.append((edge_word(16 * (40 + victim), 16 * victim + 5, 0), 0, 0, 0))
            else:
                starve.append((edge_word(16 * (runner % 40), 16 * (runner % 64) + 4, 0), 0, 0, 0))
                runner += 1
    cases["age_bound"] = ("runners on item bank 4 starve a victim on bank 5 until the age bound",
                          starve)

    # one vector everywhere, so pairs share reads and only the lanes limit
    cases["lane_limit"] = ("every edge on user 300 and item 77, limited by the lanes alone",
                           [(edge_word(300, 77, number), 0, 0, 0) for number in range(240)])

    # tile gates, issue enable and queue gaps over two tiles
    gated = []
    for tile in (20, 21):
        for number in range(150):
            gated.append((edge_word(generator.randrange(1024), generator.randrange(1024),
                                    generator.randrange(4096)), tile % 2, 1 - tile % 2, tile))
    generator.shuffle(gated)
    directives = ["@tile_ready 0 1 0", "@tile_ready 40 1 1",
                  "@issue_enable 60 0", "@issue_enable 71 1",
                  "@queue_valid 90 0", "@queue_valid 97 1",
                  "@tile_ready 120 0 0", "@tile_ready 126 0 1",
                  "@issue_enable 150 0", "@tile_ready 151 1 0", "@issue_enable 152 1",
                  "@tile_ready 153 1 1"]
    cases["gates"] = ("two tiles interleaved, with tile gate, issue enable and queue gaps",
                      gated, directives)
    return cases


def command_reference(arguments):
    entries, changes = read_stream(arguments.stream)
    window, age_bound = package_parameters(arguments.package)
    window = arguments.window or window
    age_bound = arguments.age_bound or age_bound
    print(f"reference: {len(entries)} entries, W={window}, AGE_BOUND={age_bound}")
    if not entries:
        print("FAIL: the stream holds no entries")
        return 1
    starts, statistics = reference(entries, changes, window, age_bound)
    write_trace(arguments.trace, starts)
    print(f"reference: {len(starts)} starts in {starts[-1][0] + 1} cycles, "
          f"age bound held {statistics['bound']} cycles, oldest gated {statistics['gated']}, "
          f"issue disabled {statistics['disabled']}")
    return 0


def command_compare(arguments):
    expected = read_trace(arguments.expected)
    actual = read_trace(arguments.actual)
    print(f"compare: {arguments.expected} ({len(expected)} starts) "
          f"against {arguments.actual} ({len(actual)} starts)")
    differences = 0
    for line, (want, got) in enumerate(zip(expected, actual), 1):
        if want != got:
            differences += 1
            if differences <= arguments.limit:
                print(f"  start {line}: expected {want}, got {got}")
    if len(expected) != len(actual):
        differences += 1
        print(f"  start count differs: expected {len(expected)}, got {len(actual)}")
    if differences > arguments.limit:
        print(f"  ... {differences - arguments.limit} more differences")
    expected_cycles = expected[-1][0] + 1 if expected else 0
    actual_cycles = actual[-1][0] + 1 if actual else 0
    print(f"compare: cycles expected {expected_cycles}, got {actual_cycles}")
    if not expected or not actual:
        print("FAIL: empty trace")
        return 1
    if differences:
        print(f"FAIL: {differences} differences")
        return 1
    print("PASS: traces equal")
    return 0


def command_cases(arguments):
    for name, (comment, entries, *directives) in make_cases(arguments.seed).items():
        path = f"{arguments.directory}/{name}.txt"
        with open(path, "w") as stream:
            stream.write(f"# {comment}\n")
            stream.write(f"# generated by tools/compare_issue_trace.py cases --seed {arguments.seed}\n")
            for line in directives[0] if directives else []:
                stream.write(line + "\n")
            for edge, user_copy, item_copy, tile in entries:
                stream.write(f"{edge:08x} {user_copy} {item_copy} {tile}\n")
        print(f"cases: wrote {path} ({len(entries)} entries)")
    return 0


ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
RTL = ["rtl/common/sddmm_pkg.sv", "rtl/core/issue_ring.sv", "rtl/core/issue_unit.sv",
       "tests/tb/tb_issue_unit.sv"]


def execute(command, log):
    """Run one command from the repository root; False on failure or time-out."""
    print("  $ " + " ".join(command), flush=True)
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"  FAIL: {error}")
        return False, ""
    with open(log, "a") as out:
        out.write(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        print("  FAIL: exit code %d\n    %s" % (result.returncode, "\n    ".join(tail)))
        return False, result.stdout
    return True, result.stdout


def command_run(arguments):
    """Cycle model, RTL testbench and comparison for every stream."""
    window, age_bound = package_parameters(os.path.join(ROOT, RTL[0]))
    window = arguments.window or window
    age_bound = arguments.age_bound or age_bound
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    log = os.path.join(build, "run.log")
    open(log, "w").close()
    streams = sorted(glob.glob(os.path.join(ROOT, arguments.cases, "*.txt")))
    print(f"run: {len(streams)} streams, W={window}, AGE_BOUND={age_bound}, logs in {log}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} not found")
            return 1
    if not streams:
        print("FAIL: no streams in " + arguments.cases)
        return 1

    simulation = os.path.join(build, f"tb_issue_unit_{window}_{age_bound}.vvp")
    ok, _ = execute(["iverilog", "-g2012", "-o", simulation, "-s", "tb_issue_unit",
                     f"-Ptb_issue_unit.W={window}", f"-Ptb_issue_unit.AGE_BOUND={age_bound}"] + RTL,
                    log)
    if not ok:
        return 1

    environment_path = os.path.join(ROOT, "model")
    os.environ["PYTHONPATH"] = environment_path + os.pathsep + os.environ.get("PYTHONPATH", "")
    passed, failed = 0, 0
    for stream in streams:
        name = os.path.splitext(os.path.basename(stream))[0]
        print(f"run: {name}", flush=True)
        model_trace = os.path.join(build, f"{name}.model.txt")
        rtl_trace = os.path.join(build, f"{name}.rtl.txt")
        ok, _ = execute([sys.executable, "-m", "sddmm.cyclemodel", "--trace", stream, model_trace,
                         "--window", str(window), "--age-bound", str(age_bound)], log)
        plusargs = [f"+stream={stream}", f"+trace={rtl_trace}"]
        if ok and name in RESET_CASES:
            plusargs.append(f"+reset_at={RESET_CASES[name]}")
        ok = ok and execute(["vvp", "-n", simulation] + plusargs, log)[0]
        if ok:
            difference = command_compare(argparse.Namespace(expected=model_trace, actual=rtl_trace,
                                                            limit=arguments.limit))
            ok = difference == 0
        if ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


# streams that also take a reset in mid-traffic, at the given cycle
RESET_CASES = {"shuffled": 300}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("reference", help="write the start trace of the issue rules")
    run.add_argument("stream")
    run.add_argument("trace")
    run.add_argument("--window", type=int, help="default: WINDOW of the package")
    run.add_argument("--age-bound", type=int, help="default: AGE_BOUND of the package")
    run.add_argument("--package", default=os.path.join(os.path.dirname(__file__), "..", "rtl",
                                                        "common", "sddmm_pkg.sv"))
    run.set_defaults(action=command_reference)

    compare = commands.add_parser("compare", help="list every difference of two start traces")
    compare.add_argument("expected")
    compare.add_argument("actual")
    compare.add_argument("--limit", type=int, default=20)
    compare.set_defaults(action=command_compare)

    run = commands.add_parser("run", help="compare the RTL with the cycle model on every stream")
    run.add_argument("--cases", default="tests/cases/issue")
    run.add_argument("--build", default=os.path.join(ROOT, "build", "issue", "run"))
    run.add_argument("--window", type=int, help="default: WINDOW of the package")
    run.add_argument("--age-bound", type=int, help="default: AGE_BOUND of the package")
    run.add_argument("--limit", type=int, default=20)
    run.set_defaults(action=command_run)

    cases = commands.add_parser("cases", help="write the test streams")
    cases.add_argument("directory")
    cases.add_argument("--seed", type=int, default=1)
    cases.set_defaults(action=command_cases)

    arguments = parser.parse_args()
    return arguments.action(arguments)


if __name__ == "__main__":
    sys.exit(main())
