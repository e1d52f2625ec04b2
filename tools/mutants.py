#!/usr/bin/env python3
# Planted-fault table and runner
import argparse
import csv
import fnmatch
import io
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = "tests/cases/mutants.csv"
SCRATCH = "build/mutants"
COLUMNS = ["id", "seed", "file", "line", "original", "operator", "mutated", "check", "scope", "status", "note"]
STATUSES = ("open", "caught", "missed", "equivalent", "gone", "unbuildable", "timed-out")
RECORDED = ("caught", "missed", "gone", "unbuildable", "timed-out")

# A row of scope ci runs in make ci and every other row in make full only.
# make mutants runs both.
SCOPES = ("ci", "full")
MAX_JOBS = 8
SYNTHESIS_WAIT = 3600

# A row may take four times its baseline, and at least five minutes, before
# it counts as hung. The check's own limit still applies.
ROW_FACTOR = 4
ROW_FLOOR = 300


# Checks, each a Makefile target run in the copy
@dataclass
class Check:
    targets: list
    tools: list
    limit: int
    variables: dict = field(default_factory=dict)
    build_steps: tuple = ()
    watch: str = ""
    jobs: int = 1
    synthesis: bool = False
    indented: bool = False


# Every testbench counts a line that begins with FAIL as a failure and ends
# non-zero, so a row may stop there. A fault that floods the transmit path
# otherwise slows tb_eth from half a minute to over six.
def testbench(name, limit=600):
    return Check(["test-tb"], ["iverilog", "vvp"], limit,
                 {"TB_ICARUS": name, "TB_VERILATOR": ""}, (f"build-{name}",), f"{name}.log")


# A Verilator build compiles its C++ two files at a time, so that several
# rows can build side by side
def verilator_testbench(name, limit):
    return Check(["test-tb"], ["verilator"], limit,
                 {"TB_ICARUS": "", "TB_VERILATOR": name, "VERILATOR_JOBS": "2"},
                 (f"build-{name}",), f"{name}.log")


CHECKS = {
    "tb_eth": testbench("tb_eth"),
    "tb_reset_ctrl": testbench("tb_reset_ctrl"),
    "tb_clock_gen": testbench("tb_clock_gen"),
    "tb_top_smoke": testbench("tb_top_smoke"),
    "tb_sdram": testbench("tb_sdram"),
    "tb_secded": testbench("tb_secded"),
    "tb_mem_hub": testbench("tb_mem_hub"),
    "tb_control": testbench("tb_control"),
    "tb_flash": testbench("tb_flash", 900),
    "tb_result_path": testbench("tb_result_path", 1200),
    "tb_tile_scheduler": testbench("tb_tile_scheduler", 1800),
    "tb_score_datapath": testbench("tb_score_datapath", 2400),
    "tb_score_datapath_verilator": verilator_testbench("tb_score_datapath_verilator", 1200),
    # The trace comparison indents the FAIL line of a stream whose testbench
    # failed, and it would otherwise run its other streams to their ends
    "issue-trace": Check(["test-issue"], ["iverilog", "vvp"], 900, watch="issue-trace.log", indented=True),
    "pins": Check(["pins"], [], 300),
    "lint": Check(["lint"], ["verilator"], 900, jobs=4),
    "synth": Check(["synth"], ["yosys"], 1200, synthesis=True),
    "pack": Check(["synth", "pack"], ["yosys", "nextpnr-ecp5"], 1800, synthesis=True),
    "pytest-model": Check(["test-model"], [], 1200),
    "pytest-tools": Check(["test-tools"], [], 600),
}

# Files whose checks run in CI as constraints or flow settings
SETTINGS = ("constraints/*", "tools/pinplan.csv", "flow/*", "Makefile")


# SystemVerilog operators work on the code before any line comment, and a
# line with a string or block comment is left alone
def code_of(line):
    if '"' in line or "/*" in line or "*/" in line:
        return None
    code = line.split("//", 1)[0]
    return code if code.strip() else None


def depths(code):
    level = 0
    result = []
    for char in code:
        if char == ")":
            level -= 1
        result.append(level)
        if char == "(":
            level += 1
    return result


def splice(line, start, end, text):
    return line[:start] + text + line[end:]


def negate_condition(line, context):
    code = code_of(line)
    if code is None:
        return []
    variants = []
    for match in re.finditer(r"\bif\s*\(", code):
        start = match.end() - 1
        level = 0
        for index in range(start, len(code)):
            level += {"(": 1, ")": -1}.get(code[index], 0)
            if level == 0:
                inner = code[start + 1:index]
                variants.append(splice(line, start, index + 1, f"(!({inner}))"))
                break
    return variants


def swap_logic(line, context):
    code = code_of(line)
    if code is None:
        return []
    return [splice(line, m.start(), m.end(), "||" if m.group() == "&&" else "&&")
            for m in re.finditer(r"&&|\|\|", code)]


def flip_equality(line, context):
    code = code_of(line)
    if code is None:
        return []
    return [splice(line, m.start(), m.end(), "!=" if m.group() == "==" else "==")
            for m in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code)]


RELATIONAL = re.compile(r"<<|>>|->|<=|>=|<|>")
BOUNDARY = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}


def shift_boundary(line, context):
    code = code_of(line)
    if code is None:
        return []
    level = depths(code)
    return [splice(line, m.start(), m.end(), BOUNDARY[m.group()])
            for m in RELATIONAL.finditer(code)
            if m.group() in BOUNDARY and level[m.start()] > 0]


LITERAL = re.compile(r"(==|!=|<=|>=|<|>)(\s*)(?:(\d+)'([dDhH])([0-9a-fA-F_]+)|(\d+)(?![\d'.]))")


def bump_literal(line, context):
    code = code_of(line)
    if code is None:
        return []
    level = depths(code)
    variants = []
    for m in LITERAL.finditer(code):
        if level[m.start()] == 0 or m.group(1) in ("<<", ">>"):
            continue
        if m.group(6) is not None:
            value = int(m.group(6))
            text = str(value + 1)
            start = m.start(6)
        else:
            width = int(m.group(3))
            base = 16 if m.group(4) in "hH" else 10
            value = int(m.group(5).replace("_", ""), base)
            value = value + 1 if value + 1 < (1 << width) else value - 1
            digits = f"{value:X}" if base == 16 else str(value)
            text = f"{m.group(3)}'{m.group(4)}{digits}"
            start = m.start(3)
        variants.append(splice(line, start, m.end(), text))
    return variants


CONSTANT = re.compile(r"(<=|(?<![=!<>])=)(\s*)(1'b0|1'b1|'0|'1)(\s*;)")
COMPLEMENT = {"1'b0": "1'b1", "1'b1": "1'b0", "'0": "'1", "'1": "'0"}


def invert_constant(line, context):
    code = code_of(line)
    if code is None:
        return []
    level = depths(code)
    return [splice(line, m.start(3), m.end(3), COMPLEMENT[m.group(3)])
            for m in CONSTANT.finditer(code) if level[m.start()] == 0]


# Constraint operators
IO_SWAP = {"LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33"}


def swap_io_type(line, context):
    if context["kind"] == "lpf":
        found = re.search(r"IO_TYPE=(LVCMOS33|LVCMOS25)\b", line)
        if not line.startswith("IOBUF") or not found:
            return []
        return [splice(line, found.start(1), found.end(1), IO_SWAP[found.group(1)])]
    row = pinplan_row(line)
    if row is None or row["io_type"] not in IO_SWAP:
        return []
    row["io_type"] = IO_SWAP[row["io_type"]]
    return [pinplan_line(row)]


def move_site(line, context):
    if context["kind"] == "lpf":
        found = re.match(r'LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"([^"]+)"', line)
        if not found:
            return []
        site = found.group(1)
        return [splice(line, found.start(1), found.end(1), pin) for pin in free_pins(site, context)]
    row = pinplan_row(line)
    if row is None:
        return []
    variants = []
    for pin in free_pins(row["pin"], context):
        moved = dict(row, pin=pin)
        variants.append(pinplan_line(moved))
    return variants


def drop_frequency(line, context):
    return [""] if re.match(r"FREQUENCY\s", line) else []


def shift_frequency(line, context):
    found = re.match(r'(FREQUENCY\s+\w+\s+"[^"]+"\s+)([0-9.]+)(\s*MHz)', line)
    if not found:
        return []
    value = found.group(2)
    whole, _, fraction = value.partition(".")
    shifted = str(int(whole) + 1) + (f".{fraction}" if fraction else "")
    return [splice(line, found.start(2), found.end(2), shifted)]


# Flow operators skip comments and messages
FLOW_FLAGS = ("-nowidelut", "-assert", "--pack-only", "-Wall")


def setting(line):
    stripped = line.lstrip()
    return not (stripped.startswith("#") or stripped.startswith("echo"))


def change_device(line, context):
    if not setting(line):
        return []
    return [line[:m.start()] + "--45k" + line[m.end():] for m in re.finditer(r"--85k\b", line)]


def change_package(line, context):
    if not setting(line):
        return []
    return [line[:m.start()] + "CABGA381" + line[m.end():] for m in re.finditer(r"\bCABGA554\b", line)]


def change_speed(line, context):
    if not setting(line):
        return []
    return [line[:m.start(1)] + "8" + line[m.end(1):] for m in re.finditer(r"--speed\s+(7)\b", line)]


def drop_flag(line, context):
    if not setting(line):
        return []
    variants = []
    for flag in FLOW_FLAGS:
        for m in re.finditer(r"\s" + re.escape(flag) + r"(?=\s|$)", line):
            variants.append(line[:m.start()] + line[m.end():])
    return variants


def drop_waiver(line, context):
    return [""] if line.lstrip().startswith("lint_off") else []


OPERATORS = {
    "sv": {
        "negate-condition": negate_condition,
        "swap-logic": swap_logic,
        "flip-equality": flip_equality,
        "shift-boundary": shift_boundary,
        "bump-literal": bump_literal,
        "invert-constant": invert_constant,
    },
    "lpf": {
        "swap-io-type": swap_io_type,
        "move-site": move_site,
        "drop-frequency": drop_frequency,
        "shift-frequency": shift_frequency,
    },
    "pinplan": {
        "swap-io-type": swap_io_type,
        "move-site": move_site,
    },
    "flow": {
        "change-device": change_device,
        "change-package": change_package,
        "change-speed": change_speed,
        "drop-flag": drop_flag,
    },
    "waiver": {
        "drop-waiver": drop_waiver,
    },
}
ALL_OPERATORS = sorted({name for table in OPERATORS.values() for name in table})


def kind_of(path):
    if path.endswith(".sv"):
        return "sv"
    if path.endswith(".lpf"):
        return "lpf"
    if path == "tools/pinplan.csv":
        return "pinplan"
    if path.endswith(".vlt"):
        return "waiver"
    if path.startswith("flow/") and path.endswith(".sh") or path == "Makefile":
        return "flow"
    return None


# Pin plan rows
PINPLAN_FIELDS = None


def pinplan_row(line):
    if PINPLAN_FIELDS is None or line.startswith("port,"):
        return None
    values = next(csv.reader([line]))
    if len(values) != len(PINPLAN_FIELDS):
        return None
    row = dict(zip(PINPLAN_FIELDS, values))
    return row if pinplan_line(row) == line else None


def pinplan_line(row):
    buffer = io.StringIO()
    csv.writer(buffer, lineterminator="").writerow([row[name] for name in PINPLAN_FIELDS])
    return buffer.getvalue()


def free_pins(site, context):
    device, used = context["device"], context["used"]
    if site not in device:
        return []
    bank = device[site]["bank"]
    return sorted(pin for pin, data in device.items() if data["bank"] == bank and pin not in used)


def pin_context(root):
    global PINPLAN_FIELDS
    sys.path.insert(0, str(root / "tools"))
    import pinplan
    with open(root / "tools/pinplan.csv", newline="") as handle:
        reader = csv.DictReader(handle)
        PINPLAN_FIELDS = reader.fieldnames
        used = {row["pin"] for row in reader}
    return {"device": pinplan.load_iodb(pinplan.IODB), "used": used}


# Table
def read_table(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise ValueError(f"{path}: columns are {reader.fieldnames}, expected {COLUMNS}")
        return list(reader)


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def tracked_files(root):
    result = subprocess.run(["git", "-C", str(root), "ls-files", "-z"],
                            capture_output=True, text=True, check=True)
    return [name for name in result.stdout.split("\0") if name]


# Draw
def draw(args):
    root = ROOT
    table_path = root / args.table
    rows = read_table(table_path) if table_path.exists() else []
    taken = {(row["file"], row["line"]) for row in rows}

    # Collect the lines where an operator applies
    files = [name for name in tracked_files(root)
             if any(fnmatch.fnmatch(name, pattern) for pattern in args.files) and kind_of(name)]
    if not files:
        print(f"draw: no tracked file with operators matches {' '.join(args.files)}")
        return 1
    kinds = {kind_of(name) for name in files}
    context = pin_context(root) if kinds & {"lpf", "pinplan"} else {}
    candidates = []
    for name in sorted(files):
        context["kind"] = kind_of(name)
        lines = (root / name).read_text().splitlines()
        block = False
        for number, text in enumerate(lines, 1):
            if context["kind"] == "sv":
                inside = block
                if "/*" in text:
                    block = "*/" not in text.split("/*", 1)[1]
                elif block and "*/" in text:
                    block = False
                if inside:
                    continue
            if (name, str(number)) in taken:
                continue
            if args.lines and not any(first <= number <= last for first, last in args.lines):
                continue
            applicable = {}
            for operator, function in sorted(OPERATORS[context["kind"]].items()):
                variants = [variant for variant in function(text, context) if variant != text]
                if variants:
                    applicable[operator] = variants
            if applicable:
                candidates.append((name, number, text, applicable))
    print(f"draw: {len(candidates)} candidate lines in {len(files)} files")
    if len(candidates) < args.count:
        print(f"draw: only {len(candidates)} candidate lines for {args.count} rows")
        return 1

    # Pick lines, then an operator and a site for each
    rng = random.Random(args.seed)
    numbers = [int(row["id"].lstrip("M")) for row in rows if re.fullmatch(r"M\d+", row["id"])]
    next_id = max(numbers, default=0) + 1
    for name, number, text, applicable in rng.sample(candidates, args.count):
        operator = rng.choice(sorted(applicable))
        mutated = rng.choice(applicable[operator])
        row = {"id": f"M{next_id:03d}", "seed": str(args.seed), "file": name, "line": str(number),
               "original": text, "operator": operator, "mutated": mutated,
               "check": args.check, "scope": args.scope, "status": "open", "note": ""}
        rows.append(row)
        next_id += 1
        print(f"draw: {row['id']} {name}:{number} {operator} [{args.check}, {args.scope}]")
        print(f"      - {text.strip()}")
        print(f"      + {mutated.strip() or '(line removed)'}")
    write_table(table_path, rows)
    print(f"draw: {args.count} rows added to {args.table}")
    return 0


# A line range of a draw, N or N-M
def line_range(text):
    found = re.fullmatch(r"(\d+)(?:-(\d+))?", text)
    if not found or int(found.group(2) or found.group(1)) < int(found.group(1)):
        raise argparse.ArgumentTypeError(f"'{text}' is not a line number or a range N-M")
    return int(found.group(1)), int(found.group(2) or found.group(1))


# Copies
def make_copy(root, files, target, synthesis=True):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for name in files:
        source = root / name
        if not source.exists():
            continue
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target / name, follow_symlinks=False)

    # Take the tree's synthesis along for the checks that use it. Its stamp
    # holds the hashes of every input, so a copy whose fault touches one
    # synthesizes again anyway.
    netlist = root / "build" / "synth"
    if synthesis and (netlist / "inputs.sha").exists() and (netlist / "sddmm.json").exists():
        shutil.copytree(netlist, target / "build" / "synth")


def wait_for_synthesis(results, limit):
    """Wait until the results file holds a verdict for synth."""
    deadline = time.time() + limit
    while time.time() < deadline:
        try:
            if any(line.split(" ", 2)[1:2] == ["synth"] for line in results.read_text().splitlines()):
                return
        except OSError:
            pass
        time.sleep(2)
    print(f"mutants: no synth verdict in {results} after {limit}s, so the copies synthesize on their own",
          flush=True)


def apply(row, copy):
    """Apply a row in its copy. Return (line number used, problem or None)."""
    path = copy / row["file"]
    if not path.exists():
        return None, f"{row['file']} is not in the tree"
    with open(path, newline="") as handle:
        lines = handle.read().splitlines(keepends=True)
    original = row["original"]
    wanted = int(row["line"])
    texts = [line.rstrip("\r\n") for line in lines]
    if 1 <= wanted <= len(texts) and texts[wanted - 1] == original:
        index = wanted - 1
    elif texts.count(original) == 1:
        index = texts.index(original)
    else:
        return None, f"original text not at line {wanted} and not found once elsewhere"
    ending = lines[index][len(texts[index]):]
    if row["mutated"] == "":
        del lines[index]
    else:
        lines[index] = row["mutated"] + ending
    with open(path, "w", newline="") as handle:
        handle.write("".join(lines))
    return index + 1, None


# Check runs
def clean_environment():
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEFILES", "MAKEOVERRIDES", "RESULTS", "LOG_DIR"):
        environment.pop(name, None)
    return environment


# Stop a check and every process under it. timeout(1) puts its command in
# a new process group, so killing the group of make alone leaves it running.
def stop_tree(root_pid):
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
    tree = [root_pid]
    for pid in tree:
        tree.extend(children.get(pid, []))
    for pid in tree:
        try:
            os.kill(pid, signal.SIGKILL)
        except ProcessLookupError:
            pass


ACTIVE = set()


def stop_all(signum, frame):
    for pid in list(ACTIVE):
        stop_tree(pid)
    print(f"mutants: stopped by signal {signum}")
    print("0 passed, 1 failed", flush=True)
    os._exit(1)


def first_fail(path, indented=False):
    try:
        with open(path, errors="replace") as handle:
            return next((line.strip() for line in handle
                         if (line.lstrip() if indented else line).startswith("FAIL")), None)
    except OSError:
        return None


def first_fresh_verdict(copy, known):
    try:
        lines = (copy / "build" / "results.txt").read_text().splitlines()
    except OSError:
        return None
    for line in lines:
        parts = line.split(" ", 2)
        if len(parts) >= 2 and parts[0] == "FAIL" and parts[1] not in known:
            return parts[1], parts[2] if len(parts) > 2 else ""
    return None


def run_check(name, copy, python, cap=None, known=frozenset(), early=False, baseline=False):
    """Run one check in a copy. Return (outcome, detail, seconds, failed steps)
    with outcome pass, fail, unbuildable or error. Steps in known failed on the
    unchanged tree and are not counted again."""
    check = CHECKS[name]
    limit = min(check.limit, cap) if cap else check.limit
    missing = [tool for tool in ["make"] + check.tools if shutil.which(tool) is None]
    if missing:
        return "error", f"missing tool {' '.join(missing)}", 0, []
    command = ["make", "--no-print-directory", "-k", f"-j{check.jobs}", "-C", str(copy)] + check.targets
    command += [f"PYTHON={python}"] + [f"{key}={value}" for key, value in check.variables.items()]

    # Line-buffer the simulator and Python so that the first failure
    # reaches the log
    environment = clean_environment()
    watched = copy / "build" / "logs" / check.watch if early and check.watch else None
    if watched and shutil.which("stdbuf"):
        command = ["stdbuf", "-oL"] + command
    if watched:
        environment["PYTHONUNBUFFERED"] = "1"
    log_path = copy / "build" / "mutants-check.log"
    log_path.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                   env=environment, start_new_session=True)
        ACTIVE.add(process.pid)
        try:
            while True:
                try:
                    status = process.wait(timeout=1)
                    break
                except subprocess.TimeoutExpired:
                    if time.time() - start > limit:
                        raise
                failure = first_fail(watched, check.indented) if watched else None
                if failure:
                    stop_tree(process.pid)
                    process.wait()
                    step = check.watch.removesuffix(".log")
                    return ("fail", f"{step} stopped at its first failure: {failure[:120]}",
                            time.time() - start, [step])

                # Stop at the first step that fails and passed on the unchanged tree
                fresh = first_fresh_verdict(copy, known) if early else None
                if fresh:
                    stop_tree(process.pid)
                    process.wait()
                    step, reason = fresh
                    seconds = time.time() - start
                    detail = f"{step} {reason}".strip()
                    if "timed out" in reason or reason.strip() in ("exit code 126", "exit code 127"):
                        return "error", detail, seconds, [step]
                    detail += first_error(copy / "build" / "logs" / f"{step}.log") + ", others stopped"
                    if step in check.build_steps:
                        return "unbuildable", detail, seconds, [step]
                    return "fail", detail, seconds, [step]
        except subprocess.TimeoutExpired:
            stop_tree(process.pid)
            process.wait()
            return "error", f"timed out after {limit}s", time.time() - start, []
        finally:
            ACTIVE.discard(process.pid)
    seconds = time.time() - start

    # Read the verdicts that run_check.sh recorded
    verdicts = []
    results = copy / "build" / "results.txt"
    if results.exists():
        for line in results.read_text().splitlines():
            parts = line.split(" ", 2)
            if len(parts) < 2 or parts[0] not in ("PASS", "FAIL"):
                return "error", f"unparsed verdict line '{line}'", seconds, []
            verdicts.append((parts[0], parts[1], parts[2] if len(parts) > 2 else ""))
    if not verdicts:
        return "error", f"no verdict recorded, make exit code {status}", seconds, []
    failures = [(step, reason) for verdict, step, reason in verdicts if verdict == "FAIL"]
    for step, reason in failures:
        if "timed out" in reason:
            return "error", f"{step} {reason}", seconds, []
        if reason.strip() in ("exit code 126", "exit code 127"):
            return "error", f"{step} could not start a command ({reason.strip()})", seconds, []
    if status != 0 and not failures:
        return "error", f"make exit code {status} with every step passing", seconds, []

    # Judge only the steps that passed on the unchanged tree
    failed_steps = [step for step, _ in failures]
    fresh = [(step, reason) for step, reason in failures if step not in known]
    passed = [step for verdict, step, _ in verdicts if verdict == "PASS"]
    if baseline and not passed:
        return "error", f"no step passed, {failures[0][0]} {failures[0][1]}".strip(), seconds, failed_steps
    if not fresh:
        detail = f"{len(passed)} steps passed"
        if failures:
            detail += f", {' '.join(failed_steps)} failed as on the unchanged tree"
        return "pass", detail, seconds, failed_steps
    step, reason = fresh[0]
    detail = f"{step} {reason}".strip() + first_error(copy / "build" / "logs" / f"{step}.log")
    if any(step in check.build_steps for step, _ in fresh):
        return "unbuildable", detail, seconds, failed_steps
    return "fail", detail, seconds, failed_steps


def first_error(path):
    try:
        lines = path.read_text(errors="replace").splitlines()
    except OSError:
        return ""
    for pattern in (r"\s*(FAIL|ERROR|%Error)\b", r".*\berror\b"):
        for line in lines:
            if re.match(pattern, line, re.I if pattern.startswith(".") else 0):
                return f": {line.strip()[:120]}"
    return ""


def row_limit(base_seconds, cap=None):
    limit = max(ROW_FLOOR, int(ROW_FACTOR * base_seconds))
    return min(limit, cap) if cap else limit


# A row that runs past its limit hung its check, which neither catches the
# fault nor passes it
def row_verdict(outcome, detail):
    if outcome == "error" and "timed out" in detail:
        return "timed-out"
    return {"fail": "caught", "pass": "missed"}.get(outcome, outcome)


def is_setting(path):
    return any(fnmatch.fnmatch(path, pattern) for pattern in SETTINGS)


def problem_of(row, identifiers):
    if identifiers.count(row["id"]) > 1:
        return f"id {row['id']} is used twice"
    if row["check"] not in CHECKS:
        return f"unknown check '{row['check']}'"
    if row["scope"] not in SCOPES:
        return f"unknown scope '{row['scope']}'"
    if row["operator"] not in ALL_OPERATORS:
        return f"unknown operator '{row['operator']}'"
    if row["status"] not in STATUSES:
        return f"unknown status '{row['status']}'"
    if not row["line"].isdigit():
        return f"line '{row['line']}' is not a number"
    return None


# A row whose scope is not known belongs to every run, so that its error
# shows wherever the table is run
def selected(rows, scope, chosen=None):
    return [row for row in rows
            if (scope == "all" or row["scope"] == scope or row["scope"] not in SCOPES)
            and (not chosen or row["id"] in chosen)]


def table_rules(rows, outcomes, scope):
    """Failures of the table rules among the rows of one run."""
    runnable = [row for row in rows if outcomes[row["id"]][0] in ("caught", "missed")]
    failures = []
    if scope == "full" and not runnable:
        failures.append("no runnable row of scope full")
    if scope in ("ci", "all"):
        in_ci = [row for row in runnable if row["scope"] == "ci"]
        if len(in_ci) < 3:
            failures.append("fewer than three runnable rows of scope ci")
        if not any(is_setting(row["file"]) for row in in_ci):
            failures.append("no runnable row of scope ci in constraints or flow settings")
    return failures


def run(args):
    root = ROOT
    python = args.python or sys.executable
    try:
        table = read_table(root / args.table)
        files = tracked_files(root)
    except (OSError, ValueError, csv.Error, subprocess.CalledProcessError) as error:
        print(f"mutants: cannot start: {error}")
        print("0 passed, 1 failed")
        return 1
    signal.signal(signal.SIGTERM, stop_all)
    scratch = root / (args.scratch or f"{SCRATCH}/{args.scope}")
    scratch.mkdir(parents=True, exist_ok=True)
    rows = selected(table, args.scope, args.rows)
    print(f"mutants: {len(table)} rows in {args.table}, {len(rows)} of them in this run "
          f"(scope {args.scope}{', chosen rows' if args.rows else ''}), {len(files)} tracked files")
    missing = sorted(set(args.rows or ()) - {row["id"] for row in rows})
    if missing:
        print(f"mutants: FAIL no row {' '.join(missing)} of scope {args.scope} in {args.table}")
        print("0 passed, 1 failed")
        return 1

    # Sort rows into those to run and those to report only
    outcomes = {}
    pending = []
    identifiers = [row["id"] for row in table]
    for row in rows:
        problem = problem_of(row, identifiers)
        if problem:
            outcomes[row["id"]] = ("error", problem, 0)
        elif row["status"] == "equivalent":
            outcomes[row["id"]] = ("equivalent", row["note"] or "no reason given", 0)
        else:
            pending.append(row)

    jobs = max(1, min(args.jobs, MAX_JOBS))
    verdicts = Path(args.synthesis_verdict) if args.synthesis_verdict else None

    # Checks that take the tree's synthesis along wait for its verdict when
    # synthesis runs beside this runner
    def copy_for(name, target):
        if verdicts is not None and CHECKS[name].synthesis:
            wait_for_synthesis(verdicts, SYNTHESIS_WAIT)
        make_copy(root, files, target, CHECKS[name].synthesis)

    # Run every check once on the unchanged tree, and each row as soon as
    # the baseline of its check is known
    needed = sorted({row["check"] for row in pending}, key=lambda name: -CHECKS[name].limit)
    baseline = {}

    def unchanged(name):
        copy_for(name, scratch / f"base-{name}")
        outcome, detail, seconds, failed_steps = run_check(name, scratch / f"base-{name}", python,
                                                           args.limit, baseline=True)
        if outcome == "unbuildable":
            outcome, detail = "error", f"does not build: {detail}"
        elif outcome == "fail":
            print(f"mutants: WARNING baseline {name} fails in {' '.join(failed_steps)}, "
                  f"so only its other steps can catch a fault")
            outcome = "pass"
        print(f"mutants: baseline {name} {outcome} ({seconds:.0f}s) {detail}", flush=True)
        return outcome, detail, set(failed_steps), seconds

    # Apply and run each row in its own copy
    def mutant(row):
        outcome, detail, known, base_seconds = baseline[row["check"]].result()
        if outcome != "pass":
            return "error", f"check {row['check']} cannot run on the unchanged tree: {detail}", 0
        copy = scratch / row["id"]
        copy_for(row["check"], copy)
        used, problem = apply(row, copy)
        if problem:
            return "gone", problem, 0
        # A fault in a synthesis input synthesizes again, which its baseline
        # did not, so those checks keep their own limit
        limit = args.limit if CHECKS[row["check"]].synthesis else row_limit(base_seconds, args.limit)
        outcome, detail, seconds, _ = run_check(row["check"], copy, python, limit, known, not args.full)
        if used != int(row["line"]):
            detail += f" (line now {used})"
        return row_verdict(outcome, detail), detail, seconds

    def report(row, result):
        verdict, detail, seconds = result
        print(f"{row['id']:5s} {verdict:11s} {row['file']}:{row['line']} {row['operator']} "
              f"[{row['check']}] ({seconds:.0f}s) {detail}", flush=True)

    # Baselines and rows have pools of their own, because a row waits for its
    # baseline and would otherwise hold a place that the baseline needs
    if needed:
        print(f"mutants: baseline of {', '.join(needed)} on the unchanged tree, {jobs} at a time", flush=True)
    order = sorted(pending, key=lambda row: -CHECKS[row["check"]].limit)
    with ThreadPoolExecutor(max_workers=jobs) as base_pool, ThreadPoolExecutor(max_workers=jobs) as row_pool:
        for name in needed:
            baseline[name] = base_pool.submit(unchanged, name)
        futures = {row_pool.submit(mutant, row): row for row in order}
        for future in as_completed(futures):
            row = futures[future]
            outcomes[row["id"]] = future.result()
            report(row, outcomes[row["id"]])
    for row in rows:
        if row["id"] in outcomes and row not in pending:
            report(row, outcomes[row["id"]])

    # Count, then apply the table rules. A run of chosen rows judges only
    # those rows.
    passed = sum(1 for verdict, _, _ in outcomes.values() if verdict == "caught")
    failed = sum(1 for verdict, _, _ in outcomes.values() if verdict in ("missed", "timed-out", "error"))
    runnable = [row for row in rows if outcomes[row["id"]][0] in ("caught", "missed")]
    settings = [row for row in runnable if is_setting(row["file"])]
    skipped = sum(1 for v, _, _ in outcomes.values() if v in ("equivalent", "gone", "unbuildable"))
    print(f"mutants: {len(runnable)} runnable rows, {len(settings)} of them in constraints or flow settings, "
          f"{skipped} not run (equivalent, gone or unbuildable)")
    for failure in [] if args.rows else table_rules(rows, outcomes, args.scope):
        print(f"mutants: FAIL {failure}")
        failed += 1

    # The committed table must hold the verdicts of this run. An open row is
    # not judged yet, and any other recorded status that differs is stale.
    stale = [row for row in rows if row["status"] in RECORDED and outcomes[row["id"]][0] in RECORDED
             and outcomes[row["id"]][0] != row["status"]]
    for row in stale:
        print(f"mutants: FAIL {row['id']} is {row['status']} in {args.table} but {outcomes[row['id']][0]} "
              f"in this run")
    if stale and not args.update:
        print("mutants: write the verdicts back with run --update and commit the table")
        failed += 1
    opened = [row["id"] for row in rows if row["status"] == "open"]
    if opened and not args.update:
        print(f"mutants: {' '.join(opened)} open in {args.table}, verdicts not yet recorded")

    # Record the outcome
    with open(scratch / "results.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["id", "verdict", "detail", "seconds"])
        for row in rows:
            verdict, detail, seconds = outcomes[row["id"]]
            writer.writerow([row["id"], verdict, detail, f"{seconds:.0f}"])
    if args.update:
        for row in rows:
            verdict, detail, _ = outcomes[row["id"]]
            if verdict in RECORDED and verdict != row["status"]:
                row["status"] = verdict
                row["note"] = detail
        write_table(root / args.table, table)
        print(f"mutants: statuses written to {args.table}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


# Runner self-test on a table of known bad rows
def selftest(args):
    root = ROOT
    scratch = Path(args.scratch)
    (root / scratch).mkdir(parents=True, exist_ok=True)
    lpf = "constraints/sddmm.lpf"
    lines = (root / lpf).read_text().splitlines()
    frequency = next((n, text) for n, text in enumerate(lines, 1) if text.startswith("FREQUENCY"))
    iobuf = next((n, text) for n, text in enumerate(lines, 1) if "IO_TYPE=LVCMOS33" in text)

    # A no-op, an unknown check, a vanished line, one real fault, and a
    # vanished line recorded as caught, which makes the table out of date.
    # S6 repeats the real fault in scope full, so only the second run sees it.
    def row(identifier, number, original, operator, mutated, check, status="open", scope="ci"):
        return {"id": identifier, "seed": "", "file": lpf, "line": str(number), "original": original,
                "operator": operator, "mutated": mutated, "check": check, "scope": scope,
                "status": status, "note": ""}
    swapped = iobuf[1].replace("LVCMOS33", "LVCMOS25")
    rows = [
        row("S1", frequency[0], frequency[1], "shift-frequency", frequency[1], "pins"),
        row("S2", iobuf[0], iobuf[1], "swap-io-type", swapped, "no-such-check"),
        row("S3", 1, "FREQUENCY PORT \"no_such_port\" 1 MHz;", "drop-frequency", "", "pins"),
        row("S4", iobuf[0], iobuf[1], "swap-io-type", swapped, "pins"),
        row("S5", 2, "FREQUENCY PORT \"no_such_port\" 2 MHz;", "drop-frequency", "", "pins", "caught"),
        row("S6", iobuf[0], iobuf[1], "swap-io-type", swapped, "pins", scope="full"),
    ]
    table = scratch / "table.csv"
    write_table(root / table, rows)
    print(f"selftest: {len(rows)} rows in {table}")

    def run_scope(scope):
        command = [args.python or sys.executable, str(Path(__file__).resolve()), "run", "--scope", scope,
                   "--table", str(table), "--scratch", str(scratch / f"copies-{scope}")]
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=600)
        print("".join(f"    {line}\n" for line in result.stdout.splitlines()), end="")
        verdicts = {}
        for line in result.stdout.splitlines():
            found = re.match(r"(S\d)\s+(\S+)", line)
            if found:
                verdicts[found.group(1)] = found.group(2)
        last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
        return result, verdicts, last

    passed = failed = 0

    def judge(ok, text):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f"selftest: {'pass' if ok else 'FAIL'} {text}")

    # Rows of scope ci
    result, verdicts, last = run_scope("ci")
    expected = {"S1": "missed", "S2": "error", "S3": "gone", "S4": "caught", "S5": "gone", "S6": "no line"}
    for identifier, wanted in expected.items():
        got = verdicts.get(identifier, "no line")
        judge(got == wanted, f"{identifier} reported {got}, expected {wanted} in scope ci")
    stale = any(line.startswith("mutants: FAIL S5 is caught") for line in result.stdout.splitlines())
    judge(stale, "S5 reported as out of date in the table")
    judge(result.returncode != 0 and last == "1 passed, 4 failed",
          f"runner exits {result.returncode} with '{last}', expected non-zero and '1 passed, 4 failed'")

    # Rows of scope full
    result, verdicts, last = run_scope("full")
    judge(verdicts == {"S6": "caught"}, f"scope full reported {verdicts}, expected S6 caught alone")
    judge(result.returncode == 0 and last == "1 passed, 0 failed",
          f"runner exits {result.returncode} with '{last}', expected 0 and '1 passed, 0 failed'")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    drawing = commands.add_parser("draw", help="append seeded rows to the table")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--files", nargs="+", required=True, help="glob patterns of tracked files")
    drawing.add_argument("--check", required=True, choices=sorted(CHECKS))
    drawing.add_argument("--scope", required=True, choices=SCOPES, help="where the rows run")
    drawing.add_argument("--lines", nargs="+", type=line_range, metavar="N-M",
                         help="draw only from these lines of each file, so that a function sharing its "
                              "file with others can be drawn alone")
    drawing.add_argument("--table", default=TABLE)

    running = commands.add_parser("run", help="run every row in its own copy")
    running.add_argument("--table", default=TABLE)
    running.add_argument("--scratch", help=f"folder of the copies, {SCRATCH}/SCOPE unless given")
    running.add_argument("--jobs", type=int, default=2, help=f"rows side by side, at most {MAX_JOBS}")
    running.add_argument("--python")
    running.add_argument("--limit", type=int, help="cap on every check's time limit in seconds")
    running.add_argument("--full", action="store_true", help="run every testbench to its end")
    running.add_argument("--update", action="store_true", help="write the statuses back to the table")
    running.add_argument("--scope", choices=SCOPES + ("all",), default="all",
                         help="run only the rows of this scope")
    running.add_argument("--rows", nargs="+", metavar="ID", help="run only these rows")
    running.add_argument("--synthesis-verdict", metavar="RESULTS",
                         help="verdict file of a synthesis that runs beside this runner, to wait for")

    testing = commands.add_parser("selftest", help="run the runner on known bad rows")
    testing.add_argument("--scratch", default=f"{SCRATCH}/selftest")
    testing.add_argument("--python")

    args = parser.parse_args()
    return {"draw": draw, "run": run, "selftest": selftest}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
