"""Self-consistency of the workload generator and the cycle model."""

import subprocess
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from sddmm import cyclemodel as cm  # noqa: E402
from sddmm import workload as wl  # noqa: E402


def small_workload(order="shuffled", **changes):
    cfg = wl.reduced_config(users=2048, items=2048, candidates=8, order=order, **changes)
    return wl.generate(cfg, threads=2)


def random_stream(count, seed, tiles=3, index_range=1024):
    rng = np.random.default_rng(seed)
    counts = np.full(tiles, count // tiles)
    counts[-1] += count - counts.sum()
    tile = np.repeat(np.arange(tiles), counts).astype(np.int32)
    return cm.Entries(
        user=rng.integers(0, index_range, count).astype(np.int32),
        item=rng.integers(0, index_range, count).astype(np.int32),
        user_copy=(tile & 1).astype(np.uint8),
        item_copy=(tile & 1).astype(np.uint8),
        tile=tile,
    )


def check_rules(entries, trace, window):
    """Return the first rule broken by a start trace, or None.

    This is an independent check of the safety rules: one vector a bank a
    cycle on each side, at most two starts a cycle, 12 lanes of 8 cycles,
    every entry started once, and no start before its fill cycle could
    allow it.
    """
    bank = {}
    lane_busy = {}
    per_cycle = {}
    seen = set()
    for cycle, port, lane, entry in trace.tolist():
        if entry in seen:
            return f"entry {entry} started twice"
        seen.add(entry)
        if cycle < 1 + entry // 2:
            return f"entry {entry} started in cycle {cycle}, before it can be in the window"
        per_cycle[cycle] = per_cycle.get(cycle, 0) + 1
        if per_cycle[cycle] > 2:
            return f"more than two starts in cycle {cycle}"
        if lane_busy.get(lane, -99) > cycle - 8:
            return f"lane {lane} restarted in cycle {cycle}"
        lane_busy[lane] = cycle
        for side, index, copy in (("user", entries.user, entries.user_copy),
                                  ("item", entries.item, entries.item_copy)):
            vector = (int(index[entry]), int(copy[entry]))
            for j in range(8):
                key = (side, (vector[0] + j) % 16, cycle + j)
                if bank.setdefault(key, vector) != vector:
                    return f"{side} bank {key[1]} read by two vectors in cycle {cycle + j}"
    if len(seen) != len(entries):
        return f"{len(seen)} of {len(entries)} entries started"
    return None


def literal_rings(entries, window, age_bound):
    """Return the start trace of the issue rules with literally rotating rings.

    Every ring position holds a mark (vector, copy, count) or None.  Marks
    move up one position a cycle and drop after count 7.
    """
    rings = {"user": [None] * 16, "item": [None] * 16}
    index = {"user": entries.user, "item": entries.item}
    copy = {"user": entries.user_copy, "item": entries.item_copy}
    lanes = [-8] * 12
    pointer = 0
    queue = 0
    held = []
    trace = []
    cycle = 0
    while len(trace) < len(entries):
        def vector(side, entry):
            return int(index[side][entry]), int(copy[side][entry])

        def eligible(entry):
            return all(rings[side][vector(side, entry)[0] % 16] is None for side in rings)

        def collides(entry, first):
            return any(vector(side, entry)[0] % 16 == vector(side, first)[0] % 16
                       and vector(side, entry) != vector(side, first) for side in rings)

        picks = []
        if held and cycle - lanes[pointer] >= 8:
            oldest_aged = cycle - held[0][1] - 1 >= age_bound
            candidates = held[:1] if oldest_aged else held
            chosen = [e for e, _ in candidates if eligible(e)]
            if chosen:
                picks.append(chosen[0])
                if not oldest_aged and cycle - lanes[(pointer + 1) % 12] >= 8:
                    later = [e for e in chosen[1:] if not collides(e, chosen[0])]
                    picks.extend(later[:1])
        free = window - len(held)
        for port, entry in enumerate(picks):
            lane = (pointer + port) % 12
            lanes[lane] = cycle
            trace.append([cycle, port, lane, entry])
            for side in rings:
                v, c = vector(side, entry)
                rings[side][v % 16] = (v, c, 0)
        pointer = (pointer + len(picks)) % 12
        held = [pair for pair in held if pair[0] not in picks]
        for _ in range(min(2, free, len(entries) - queue)):
            held.append((queue, cycle))
            queue += 1
        for side in rings:
            ring = rings[side]
            rings[side] = [None] * 16
            for position, mark in enumerate(ring):
                if mark is not None and mark[2] < 7:
                    rings[side][(position + 1) % 16] = (mark[0], mark[1], mark[2] + 1)
        cycle += 1
    return trace


@pytest.mark.parametrize("window,age_bound,index_range", [(6, 32, 1024), (6, 32, 40), (3, 5, 24),
                                                          (12, 64, 1024)])
def test_rotating_frame_matches_literal_rings(window, age_bound, index_range):
    entries = random_stream(600, seed=window + index_range, index_range=index_range)
    params = cm.Params(window=window, age_bound=age_bound, boundary=False)
    c = cm.simulate(entries, params, trace=True, engine="c")
    literal = literal_rings(entries, window, age_bound)
    shared = sum(1 for a, b in zip(c.trace[:-1], c.trace[1:]) if a[0] == b[0])
    print(f"W={window} age={age_bound} range={index_range}: {c.cycles} cycles, "
          f"{shared} dual starts")
    assert c.trace.tolist() == literal


# Workload generator

def test_blocks_and_tiles_fit_one_copy():
    work = small_workload()
    user, item, _ = wl.unpack_edges(work.edges)
    print(f"{work.edge_count} edges in {work.tiles.size} tiles")
    assert user.max() < 1024 and item.max() < 1024
    assert work.tiles["edge_count"].sum() == work.edge_count
    assert np.bincount(work.user_of_vertex // 1024).max() <= 1024
    assert np.bincount(work.item_of_vertex // 1024).max() <= 1024


def test_candidates_are_distinct_and_complete():
    work = small_workload(order="user")
    cfg = work.cfg
    user, item, _ = wl.unpack_edges(work.edges)
    tile = np.repeat(np.arange(work.tiles.size), work.tiles["edge_count"])
    global_user = work.tiles["user_block"][tile].astype(np.int64) * 1024 + user
    global_item = work.tiles["item_block"][tile].astype(np.int64) * 1024 + item
    pairs = global_user * (1 << 20) + global_item
    assert np.unique(pairs).size == pairs.size
    assert np.all(np.bincount(global_user) == cfg.candidates)


def test_partition_matches_algorithm_12_scan():
    rng = np.random.default_rng(5)
    degree = rng.integers(0, 50, 300)
    blocks, size = 4, 80
    expected = np.empty(300, dtype=np.int64)
    total = [0] * blocks
    count = [0] * blocks
    for vertex in np.argsort(-degree, kind="stable"):
        chosen, least = -1, 1 << 60
        for block in range(blocks):
            if least > total[block] and count[block] < size:
                chosen, least = block, total[block]
        expected[vertex] = chosen * size + count[chosen]
        total[chosen] += int(degree[vertex])
        count[chosen] += 1
    assert np.array_equal(wl.balanced_partition(degree, blocks, size), expected)


def test_generation_is_repeatable_and_thread_independent():
    cfg = wl.reduced_config(users=3000, items=1500, candidates=16, order="shuffled")
    first = wl.generate(cfg, threads=1)
    second = wl.generate(cfg, threads=4)
    assert np.array_equal(first.edges, second.edges)
    assert np.array_equal(first.tiles, second.tiles)
    other = wl.generate(replace(cfg, seed=2), threads=1)
    assert not np.array_equal(first.edges, other.edges)


def test_shuffled_order_permutes_each_tile():
    user_major = small_workload(order="user")
    shuffled = small_workload(order="shuffled")
    assert np.array_equal(user_major.tiles, shuffled.tiles)
    for tile in range(user_major.tiles.size):
        part = user_major.tiles[tile]
        span = slice(int(part["edge_offset"]), int(part["edge_offset"] + part["edge_count"]))
        a, b = user_major.edges[span], shuffled.edges[span]
        assert np.array_equal(np.sort(a), np.sort(b))
        assert not np.array_equal(a, b)
        key = (a & 0x3FF).astype(np.int64) * 1024 + ((a >> 10) & 0x3FF)
        assert np.all(np.diff(key) > 0)


def test_features_by_block():
    work = small_workload()
    whole = work.item_features()
    assert whole.dtype == np.int8 and whole.shape == (work.cfg.item_blocks * 1024, 64)
    assert np.array_equal(whole[1024:2048], work.item_features(1))
    assert whole.min() == -128 and whole.max() == 127
    assert not np.array_equal(work.user_features(0), work.item_features(0))


# C kernel against the Python loop

@pytest.mark.parametrize("window,age_bound", [(2, 4), (6, 8), (8, 32), (16, 64)])
def test_kernels_agree_in_trace_mode(window, age_bound):
    entries = random_stream(1500, seed=window, index_range=64)
    params = cm.Params(window=window, age_bound=age_bound, boundary=False)
    c = cm.simulate(entries, params, trace=True, engine="c")
    py = cm.simulate(entries, params, trace=True, engine="python")
    print(f"W={window} age={age_bound}: {c.cycles} cycles, {c.edges_per_cycle:.3f} edges a cycle")
    assert c.cycles == py.cycles
    assert np.array_equal(c.trace, py.trace)
    assert c.stalls == py.stalls
    assert check_rules(entries, c.trace, window) is None


def test_kernels_agree_with_input_schedule():
    entries = random_stream(800, seed=3, tiles=4)
    schedule = cm.Schedule(
        tile_ready=(((0, 1), (100, 0), (180, 1)), ((0, 0), (40, 1), (300, 0), (320, 1))),
        issue_enable=((0, 1), (50, 0), (61, 1), (200, 0), (203, 1)),
        queue_valid=((0, 1), (10, 0), (25, 1)),
    )
    params = cm.Params(window=8, age_bound=16, boundary=False)
    c = cm.simulate(entries, params, trace=True, engine="c", schedule=schedule)
    py = cm.simulate(entries, params, trace=True, engine="python", schedule=schedule)
    assert np.array_equal(c.trace, py.trace) and c.stalls == py.stalls
    starts = c.trace[:, 0]
    assert not np.any((starts >= 50) & (starts < 61))
    assert not np.any((starts >= 200) & (starts < 203))
    odd = c.trace[entries.tile[c.trace[:, 3]] & 1 == 1, 0]
    assert odd.min() > 40


@pytest.mark.parametrize("refresh,fraction,loader_lines", [(False, 0.01, 16), (True, 0.01, 16),
                                                           (False, 1.0, 16), (True, 1.0, 16),
                                                           (True, 0.01, 4)])
def test_kernels_agree_with_boundary_model(refresh, fraction, loader_lines):
    work = small_workload()
    entries = cm.entries_from_workload(work)
    params = cm.Params(window=8, age_bound=32, refresh=refresh, flagged_fraction=fraction,
                       loader_lines=loader_lines)
    c = cm.simulate(entries, params, trace=True, engine="c")
    py = cm.simulate(entries, params, trace=True, engine="python")
    print(f"refresh={refresh} flagged={fraction}: {c.cycles} cycles, "
          f"{c.edges_per_cycle:.3f} edges a cycle, grants {c.grants}")
    assert c.cycles == py.cycles
    assert np.array_equal(c.trace, py.trace)
    assert c.stalls == py.stalls and c.grants == py.grants
    for side in ("user", "item"):
        assert np.array_equal(c.load_done[side], py.load_done[side])
    assert check_rules(entries, c.trace, 8) is None


@pytest.mark.parametrize("changes", [dict(request_registers=0, return_registers=0, queue_registers=0),
                                     dict(request_registers=3, return_registers=7, queue_registers=5),
                                     dict(user_yields=False, item_head=False),
                                     dict(refresh=True, host_beat_cycles=1, checkpoint_beat_cycles=1),
                                     dict(refresh=True, t_rcd=9, t_rp=9, t_wr=5, refresh_interval=300)])
def test_kernels_agree_on_boundary_registers_and_load_rules(changes):
    entries = cm.entries_from_workload(small_workload())
    params = cm.Params(**changes)
    c = cm.simulate(entries, params, trace=True, engine="c")
    py = cm.simulate(entries, params, trace=True, engine="python")
    assert c.cycles == py.cycles and np.array_equal(c.trace, py.trace)
    assert c.stalls == py.stalls and c.grants == py.grants
    for side in ("user", "item"):
        assert np.array_equal(c.load_done[side], py.load_done[side])


@pytest.mark.parametrize("engine", ["c", "python"])
def test_item_load_waits_for_the_head_tile(engine):
    # With the head rule, tile 1's item load starts only once tile 0 is
    # released, so the user loader of tile 0 meets no item lines
    entries = cm.entries_from_workload(small_workload())
    ahead = cm.simulate(entries, cm.Params(item_head=False), engine=engine)
    rules = cm.simulate(entries, cm.Params(), engine=engine)
    released = max(rules.load_done["user"][0], rules.load_done["item"][0])
    assert rules.load_done["item"][1] >= released + cm.BLOCK_LINES * cm.WORDS_PER_LINE
    assert rules.load_done["user"][0] < ahead.load_done["user"][0]
    # The user loader yields, so the first item block completes first
    assert rules.load_done["item"][0] < rules.load_done["user"][0]


@pytest.mark.parametrize("engine", ["c", "python"])
def test_boundary_registers_delay_the_first_start(engine):
    entries = cm.entries_from_workload(small_workload())
    bare = cm.simulate(entries, cm.Params(request_registers=0, return_registers=0, queue_registers=0),
                       engine=engine)
    registered = cm.simulate(entries, cm.Params(), engine=engine)
    assert registered.tile_first[0] > bare.tile_first[0]


def test_loose_threshold_runs_at_link_rate():
    work = small_workload()
    entries = cm.entries_from_workload(work)
    result = cm.simulate(entries, cm.Params(window=8, flagged_fraction=1.0))
    link = float(cm.Params().link_records)
    steady = work.tiles["edge_count"][1:].sum() / (result.cycles - result.tile_first[1])
    print(f"loose threshold: {steady:.4f} edges a cycle after tile 0, link {link:.4f}")
    assert steady == pytest.approx(link, rel=0.02)


# Directed cases of the issue rules

def stream(rows):
    words = [user | (item << 10) for user, item, _, _, _ in rows]
    return cm.Entries(
        user=np.array([w & 0x3FF for w in words], dtype=np.int32),
        item=np.array([(w >> 10) & 0x3FF for w in words], dtype=np.int32),
        user_copy=np.array([r[2] for r in rows], dtype=np.uint8),
        item_copy=np.array([r[3] for r in rows], dtype=np.uint8),
        tile=np.array([r[4] for r in rows], dtype=np.int32),
    )


def trace_of(rows, window=8, age_bound=32, engine="c"):
    params = cm.Params(window=window, age_bound=age_bound, boundary=False)
    return cm.simulate(stream(rows), params, trace=True, engine=engine).trace.tolist()


@pytest.mark.parametrize("engine", ["c", "python"])
def test_shared_read_needs_equal_copy(engine):
    # Equal item vector and copy share the read, both start in cycle 1
    assert trace_of([(100, 37, 0, 0, 8), (205, 37, 0, 0, 8)], engine=engine) == \
        [[1, 0, 0, 0], [1, 1, 1, 1]]
    # Equal item index in the other copy collides (tile 8 against tile 9)
    assert trace_of([(100, 37, 0, 0, 8), (205, 37, 1, 1, 9)], engine=engine) == \
        [[1, 0, 0, 0], [2, 0, 1, 1]]


@pytest.mark.parametrize("engine", ["c", "python"])
def test_ring_blocks_the_next_position(engine):
    # Item 5 started in cycle 1 reads item bank 6 in cycle 2, so item 22 waits a cycle
    trace = trace_of([(0, 5, 0, 0, 0), (4, 6, 0, 0, 0), (8, 22, 0, 0, 0)], engine=engine)
    assert trace == [[1, 0, 0, 0], [1, 1, 1, 1], [3, 0, 2, 2]]


@pytest.mark.parametrize("engine", ["c", "python"])
def test_lane_limit(engine):
    rows = [(k * 33 % 1024, (k * 65 + 3) % 1024, 0, 0, 0) for k in range(64)]
    trace = np.array(trace_of(rows, window=16, engine=engine))
    counts = np.bincount(trace[:, 0])
    windows = np.convolve(counts, np.ones(8, dtype=int), mode="valid")
    assert windows.max() <= 12
    assert check_rules(stream(rows), trace, 16) is None


def test_rule_checker_catches_a_planted_conflict():
    rows = [(100, 37, 0, 0, 8), (205, 37, 1, 1, 9)]
    good = np.array(trace_of(rows))
    assert check_rules(stream(rows), good, 8) is None
    bad = good.copy()
    bad[1] = [1, 1, 1, 1]
    assert "bank" in check_rules(stream(rows), bad, 8)


def test_trace_command_matches_simulate(tmp_path):
    entries = random_stream(300, seed=9, tiles=2)
    words = entries.user.astype(np.uint32) | (entries.item.astype(np.uint32) << 10)
    stream_file = tmp_path / "stream.txt"
    trace_file = tmp_path / "trace.txt"
    cm.write_stream(stream_file, words, entries.user_copy, entries.item_copy, entries.tile,
                    directives=["# directed", "@issue_enable 30 0", "@issue_enable 34 1"])
    command = [sys.executable, "-m", "sddmm.cyclemodel", "--trace", str(stream_file),
               str(trace_file), "--window", "6", "--age-bound", "16"]
    done = subprocess.run(command, cwd=ROOT, env={"PYTHONPATH": str(ROOT / "model")},
                          capture_output=True, text=True)
    print(done.stdout)
    assert done.returncode == 0, done.stderr
    lines = [line.split() for line in trace_file.read_text().splitlines() if not line.startswith("#")]
    from_file = np.array(lines, dtype=np.int64)
    parsed, schedule = cm.read_stream(stream_file)
    direct = cm.simulate(parsed, cm.Params(window=6, age_bound=16, boundary=False), trace=True,
                         engine="python", schedule=schedule)
    assert np.array_equal(from_file, direct.trace)


def test_stream_reader_refuses_bad_lines(tmp_path):
    bad = tmp_path / "bad.txt"
    bad.write_text("0000abcd 0 1 3\n0000abcd 2 1 3\n")
    with pytest.raises(ValueError, match="bad.txt:2"):
        cm.read_stream(bad)


@pytest.mark.parametrize("engine", ["c", "python"])
def test_a_tile_never_released_is_an_error(engine):
    entries = stream([(0, 5, 0, 0, 0), (1, 6, 0, 0, 1)])
    schedule = cm.Schedule(tile_ready=(((0, 1),), ((0, 0),)))
    params = cm.Params(boundary=False, stall_limit=5000)
    with pytest.raises(RuntimeError, match="no progress"):
        cm.simulate(entries, params, engine=engine, schedule=schedule)


@pytest.mark.parametrize("engine", ["c", "python"])
def test_flag_queue_needs_the_marker_reservation(engine):
    # Every edge flagged: a reservation without pending markers overflows the queue
    work = wl.generate(wl.reduced_config(users=4096, items=4096, candidates=8), threads=2)
    entries = cm.entries_from_workload(work)
    params = cm.Params(flagged_fraction=1.0)
    result = cm.simulate(entries, params, engine=engine)
    print(f"with marker reservation: {result.cycles} cycles, no overflow")
    with pytest.raises(RuntimeError, match="overflow"):
        cm.simulate(entries, replace(params, reserve_markers=False), engine=engine)
