#!/usr/bin/env python3
"""Full-size issue-rate runs of the cycle model."""

import argparse
import json
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from dataclasses import fields, replace
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from sddmm import cyclemodel, workload  # noqa: E402

TARGET = 0.92
CHOSEN_WINDOW = cyclemodel.Params.window
CHOSEN_AGE_BOUND = cyclemodel.Params.age_bound
LOOSE = 1.0

# Workload variants by name
CASES = {
    "reference-user": dict(order="user"),
    "reference-shuffled": dict(order="shuffled"),
    "unbalanced-user": dict(order="user", balanced=False),
    "unbalanced-shuffled": dict(order="shuffled", balanced=False),
    "unbalanced-ranked-user": dict(order="user", balanced=False, ranked_items=True),
    "unbalanced-ranked-shuffled": dict(order="shuffled", balanced=False, ranked_items=True),
    "one-residue-user": dict(order="user", residues=(0,)),
    "one-residue-shuffled": dict(order="shuffled", residues=(0,)),
    "alternating-user": dict(order="user", residues=(0, 1)),
    "alternating-shuffled": dict(order="shuffled", residues=(0, 1)),
    "short-tiles-user": dict(order="user", candidates=32),
    "short-tiles-shuffled": dict(order="shuffled", candidates=32),
    "zipf-1.2-shuffled": dict(order="shuffled", zipf_exponent=1.2),
}
GATED = ("reference-user", "reference-shuffled")

MODES = {
    "issue": dict(boundary=False),
    "boundary": dict(boundary=True, refresh=False),
    "refresh": dict(boundary=True, refresh=True),
}


def log(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def build_entries(name, seed, threads):
    spec = dict(CASES[name])
    residues = spec.pop("residues", None)
    cfg = workload.WorkloadConfig(seed=seed, **spec)
    work = workload.generate(cfg, threads=threads)
    if residues is not None:
        work = workload.with_item_residues(work, residues)
    return cyclemodel.entries_from_workload(work), work


def run_case(job):
    name, seed, windows, age_bounds, modes, chosen_window, chosen_age, loose, threads, changes = job
    begin = time.monotonic()
    entries, work = build_entries(name, seed, threads)
    log(f"{name}: {len(entries)} edges in {work.tiles.size} tiles, "
        f"generated in {time.monotonic() - begin:.1f} s")
    rows = []
    runs = [(window, chosen_age, mode, None) for window in windows for mode in modes]
    runs += [(chosen_window, age, "issue", None) for age in age_bounds if age != chosen_age]
    if loose:
        runs.append((chosen_window, chosen_age, "boundary", LOOSE))
    for window, age_bound, mode, fraction in runs:
        params = cyclemodel.Params(window=window, age_bound=age_bound, **MODES[mode], **changes)
        if fraction is not None:
            params = replace(params, flagged_fraction=fraction)
        result = cyclemodel.simulate(entries, params)
        tile_cycles = result.tile_cycles
        bursts = result.grants.get("read_bursts", 0) + result.grants.get("write_bursts", 0)
        row = {
            "case": name,
            "seed": seed,
            "window": window,
            "age_bound": age_bound,
            "mode": mode,
            "flagged_fraction": params.flagged_fraction,
            "edges": result.edges,
            "tiles": int(work.tiles.size),
            "cycles": result.cycles,
            "edges_per_cycle": result.edges_per_cycle,
            "tile_cycles_median": float(sorted(tile_cycles)[len(tile_cycles) // 2]),
            "tile_cycles_max": int(tile_cycles.max()),
            "bus_busy": (bursts * cyclemodel.BURST / (result.grants["rounds"] * cyclemodel.ROUND)
                         if params.boundary and result.grants.get("rounds") else 0.0),
            "stalls": result.stalls,
            "grants": result.grants,
            "seconds": result.seconds,
        }
        rows.append(row)
        log(f"{name} W={window} age={age_bound} {mode} flagged={params.flagged_fraction}: "
            f"{result.cycles} cycles, {result.edges_per_cycle:.4f} edges a cycle "
            f"({result.seconds:.1f} s)")
    return rows


def table(rows):
    lines = ["| Case | W | Age bound | Mode | Flagged | Cycles | Edges a cycle |",
             "|---|---|---|---|---|---|---|"]
    for row in rows:
        lines.append(f"| {row['case']} | {row['window']} | {row['age_bound']} | {row['mode']} | "
                     f"{row['flagged_fraction']:g} | {row['cycles']:,} | {row['edges_per_cycle']:.4f} |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=",".join(CASES),
                        help="comma-separated case names (default: all)")
    parser.add_argument("--windows", default="4,5,6,8,16",
                        help="window sizes run on the reference cases")
    parser.add_argument("--age-bounds", default="16,24,64",
                        help="age bounds run on the reference cases at the chosen window")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--window", type=int, default=CHOSEN_WINDOW,
                        help="window size held to the target")
    parser.add_argument("--age-bound", type=int, default=CHOSEN_AGE_BOUND,
                        help="age bound held to the target")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override an integer or flag model parameter, such as loader_lines=8")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="processes side by side (at most 4)")
    parser.add_argument("--out", default=str(ROOT / "build" / "cycle" / "results.json"))
    args = parser.parse_args()

    chosen_window, chosen_age = args.window, args.age_bound
    names = [name for name in args.cases.split(",") if name]
    unknown = [name for name in names if name not in CASES]
    if unknown:
        print(f"FAIL: unknown case {', '.join(unknown)}", file=sys.stderr)
        return 2
    modes = [mode for mode in args.modes.split(",") if mode]
    if any(mode not in MODES for mode in modes):
        print(f"FAIL: modes must be among {', '.join(MODES)}", file=sys.stderr)
        return 2
    windows = sorted({int(x) for x in args.windows.split(",") if x} | {chosen_window})
    age_bounds = [int(x) for x in args.age_bounds.split(",") if x]
    jobs = max(1, min(args.jobs, 4, len(names)))

    # Collect parameter overrides
    changes = {}
    integers = {f.name for f in fields(cyclemodel.Params) if f.type in ("int", int, "bool", bool)}
    for item in args.set:
        key, _, value = item.partition("=")
        if key not in integers - {"window", "age_bound", "boundary", "refresh"} \
                or not value.lstrip("-").isdigit():
            print(f"FAIL: --set {item}: not an integer or flag model parameter", file=sys.stderr)
            return 2
        changes[key] = int(value)

    log(f"cycle model runs: {len(names)} cases, W {windows}, chosen W={chosen_window} "
        f"age bound {chosen_age}, seed {args.seed}, "
        f"overrides {args.set or 'none'}, {jobs} processes")
    cyclemodel.load_kernel()
    begin = time.monotonic()
    work_items = [(name, args.seed, windows if name in GATED else [chosen_window],
                   age_bounds if name in GATED else [], modes, chosen_window, chosen_age,
                   name in GATED, 1, changes)
                  for name in names]
    rows = []
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        for case_rows in pool.map(run_case, work_items):
            rows.extend(case_rows)
    elapsed = time.monotonic() - begin

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps({"seed": args.seed, "window": chosen_window,
                               "age_bound": chosen_age, "seconds": elapsed,
                               "overrides": args.set,
                               "rows": rows}, indent=1))
    print(table(rows))
    log(f"wrote {out} after {elapsed:.0f} s")

    # Hold the chosen parameters to the target
    passed = failed = 0
    for name in GATED:
        if name not in names:
            continue
        for mode in ("boundary", "refresh"):
            if mode not in modes:
                continue
            match = [row for row in rows if row["case"] == name and row["mode"] == mode
                     and row["window"] == chosen_window and row["age_bound"] == chosen_age
                     and row["flagged_fraction"] == cyclemodel.Params.flagged_fraction]
            if len(match) != 1:
                print(f"FAIL: {name} {mode} has {len(match)} results, expected 1")
                failed += 1
                continue
            rate = match[0]["edges_per_cycle"]
            if rate >= TARGET:
                passed += 1
                verdict = "pass"
            else:
                failed += 1
                verdict = "FAIL"
            print(f"{verdict}: {name} {mode} W={chosen_window} age bound {chosen_age}: "
                  f"{rate:.4f} edges a cycle against {TARGET}")
    if passed + failed == 0:
        print("FAIL: no reference case ran in boundary or refresh mode, nothing was checked")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
