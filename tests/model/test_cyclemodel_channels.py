"""SDRAM channel and hub rules of the cycle model"""

import numpy as np
import pytest

from sddmm import cyclemodel as cm
from sddmm import workload as wl


def small_workload():
    cfg = wl.reduced_config(users=2048, items=2048, candidates=8, order="shuffled")
    return wl.generate(cfg, threads=2)


def channel_line(bank, row, column=0):
    return (row << 7) | (bank << 5) | column


def serve(lines, params=cm.Params(), limit=2000):
    """Queue read lines at clk_sdr cycle 0 and return the round of each line's second burst."""
    channel = cm._Channel(params)
    for number, line in enumerate(lines):
        channel.fifo.append([cm.CLIENT_ITEM, line, False, 0, 0, number])
    stats = [0] * 4
    finished = []
    for round_number in range(limit):
        before = len(channel.done)
        channel.step(round_number, params, params.timer_rounds, stats)
        if len(channel.done) > before:
            finished.append(round_number)
        if len(finished) == len(lines):
            return finished, stats
    raise AssertionError(f"{len(finished)} of {len(lines)} lines served in {limit} rounds")


def test_timer_rounds_follow_the_controller():
    # A timer of D cycles holds its command for ceil(D / 4) rounds, at least one
    assert cm.rounds_for(2) == 1 and cm.rounds_for(3) == 1 and cm.rounds_for(8) == 2
    assert cm.rounds_for(9) == 3 and cm.rounds_for(12) == 3
    rounds = cm.Params().timer_rounds
    assert rounds == {"rcd": 1, "rp": 1, "ras": 2, "rc": 3, "rrd": 1, "rfc": 3,
                      "burst": 2, "write_pre": 3, "turn": 3}


def test_clock_ratio():
    assert cm.sdr_after(9) == 16 and cm.core_after(16) == 9
    assert cm.sdr_after(1) == 2 and cm.core_after(1) == 1


def test_row_hits_in_other_banks_keep_the_bus_busy():
    # Activate, then a burst every two rounds
    finished, stats = serve([channel_line(0, 5, 0), channel_line(1, 9, 0), channel_line(0, 5, 1)])
    print(f"second bursts in rounds {finished}")
    assert finished == [4, 8, 12]
    assert stats[0] == 6


def test_next_bank_is_precharged_during_the_bursts():
    # Bank 1 is open on row 3 when its next line wants row 9. The look-ahead
    # precharges it during the line in bank 0, so no round is lost
    finished, _ = serve([channel_line(1, 3), channel_line(0, 5), channel_line(1, 9)])
    print(f"second bursts in rounds {finished}")
    assert finished == [4, 8, 12]


def test_same_bank_other_row_costs_two_rounds():
    # The second line waits for the first line's bursts, a precharge and an
    # activate in its own bank, because the look-ahead serves other banks only
    finished, _ = serve([channel_line(2, 5), channel_line(2, 6)])
    print(f"second bursts in rounds {finished}")
    assert finished == [4, 10]


def test_alternating_rows_of_one_bank_lose_a_third_of_the_bus():
    lines = [channel_line(0, row & 1, row >> 1) for row in range(64)]
    finished, _ = serve(lines)
    spread = (finished[-1] - finished[0]) / (len(lines) - 1)
    other_banks = serve([channel_line(number & 1, 0, number >> 1) for number in range(64)])[0]
    print(f"rounds a line: one bank {spread:.2f}, two banks "
          f"{(other_banks[-1] - other_banks[0]) / 63:.2f}")
    assert spread == pytest.approx(6.0, abs=0.1)
    assert (other_banks[-1] - other_banks[0]) / 63 == pytest.approx(4.0, abs=0.1)


def test_idle_channel_refreshes_on_the_interval():
    params = cm.Params()
    channel = cm._Channel(params)
    stats = [0] * 4
    for round_number in range(2000):
        channel.step(round_number, params, params.timer_rounds, stats)
    due = [params.refresh_interval + (params.refresh_interval + 1) * k for k in range(10)]
    expected = sum(1 for cycle in due if cycle // cm.ROUND + 1 < 2000)
    print(f"{stats[2]} refreshes in 2000 rounds, expected {expected}")
    assert stats[2] == expected


def test_write_after_read_waits_for_the_turnaround():
    params = cm.Params()
    channel = cm._Channel(params)
    channel.fifo.append([cm.CLIENT_ITEM, channel_line(0, 1), False, 0, 0, 0])
    channel.fifo.append([cm.CLIENT_HOST, channel_line(1, 1), True, 0, 0, 0])
    stats = [0] * 4
    bursts = []
    for round_number in range(40):
        before = stats[0] + stats[1]
        channel.step(round_number, params, params.timer_rounds, stats)
        if stats[0] + stats[1] > before:
            bursts.append(round_number)
    print(f"bursts in rounds {bursts}")
    # read, read, then the write three rounds after the last read; its
    # beats are collected for eight cycles before it is queued
    assert bursts[:2] == [2, 4] and bursts[2] - bursts[1] >= 3
    assert stats == [2, 2, 0, 40]


@pytest.mark.parametrize("engine", ["c", "python"])
def test_refresh_writes_slow_the_first_block_loads(engine):
    # The frame handler streams a write line's beats every third cycle and
    # its channel takes no other request meanwhile, so the item loader,
    # which asks for the lines of both channels in turn, waits
    entries = cm.entries_from_workload(small_workload())
    quiet = cm.simulate(entries, cm.Params(), engine=engine)
    loaded = cm.simulate(entries, cm.Params(refresh=True), engine=engine)
    fast = cm.simulate(entries, cm.Params(refresh=True, host_beat_cycles=1), engine=engine)
    first = [result.load_done["item"][0] for result in (quiet, loaded, fast)]
    print(f"item block 0 complete in cycle {first[0]} without the refresh, {first[1]} with it, "
          f"{first[2]} with a beat a cycle")
    assert first[1] > 1.3 * first[0]
    assert first[2] < first[1]
    assert loaded.grants["host"] > 0 and loaded.grants["write_bursts"] > 2 * quiet.grants["write_bursts"]


def test_every_client_is_served():
    entries = cm.entries_from_workload(small_workload())
    result = cm.simulate(entries, cm.Params(refresh=True))
    tiles = len(entries.tile_count)
    lines = int(np.sum((entries.tile_count + 15) // 16))
    assert result.grants["table"] == 1
    assert result.grants["edge"] == lines
    assert result.grants["item"] == cm.BLOCK_LINES * int(entries.item_load.sum())
    assert result.grants["checkpoint"] <= cm.Params().checkpoint_lines * tiles
    assert result.grants["read_bursts"] >= 2 * (lines + result.grants["item"] + result.grants["user"])


@pytest.mark.parametrize("changes", [dict(t_rcd=-1), dict(request_crossing=-2),
                                     dict(host_beat_cycles=0), dict(checkpoint_lines=33),
                                     dict(refresh_base=0x490_0010), dict(refresh_interval=0)])
def test_bad_channel_parameters_are_refused(changes):
    with pytest.raises(ValueError):
        cm.Params(**changes)


def ring_run(takes, rows=64):
    queue = cm._EdgeQueue(cm.Params().edge_ring)
    queue.write(2 * rows)
    presented = []
    for wanted in takes:
        take = min(wanted, queue.presented)
        presented.append(queue.presented)
        queue.step(take)
    return presented


def test_edge_ring_keeps_two_edges_a_cycle():
    # Three cycles to fill, then two entries in every cycle
    presented = ring_run([2] * 40)
    print(f"presented {presented}")
    assert presented[:3] == [0, 0, 0] and set(presented[4:]) == {2}


def test_edge_ring_finds_one_entry_after_an_odd_take():
    # One single take leaves an odd count, and double takes then meet a
    # cycle in which the ring holds one entry
    presented = ring_run([2] * 10 + [1] + [2] * 10)
    print(f"presented {presented}")
    assert 1 in presented[11:]
    assert ring_run([2] * 21)[11:].count(1) == 0


def test_edge_ring_memory_counts_unread_rows():
    queue = cm._EdgeQueue(8)
    queue.write(17)
    assert list(queue.rows) == [2] * 8 + [1] and queue.memory_edges == 17
    for _ in range(12):
        queue.step(0)
        assert queue.count <= 8 and queue.memory_edges == 17 - queue.count - queue.landing
    assert queue.count + queue.landing + 2 * bool(queue.pending) > 6


def test_edge_lines_enter_the_queue_in_arrival_order():
    # Lines of the two channels overtake each other, so edges reach the
    # window out of list order, while every edge still starts once
    entries = cm.entries_from_workload(small_workload())
    result = cm.simulate(entries, cm.Params(refresh=True), trace=True)
    order = result.trace[np.argsort(result.trace[:, 0], kind="stable"), 3]
    lines = order // cm.EDGES_PER_LINE
    backwards = int(np.sum(np.diff(lines) < -1))
    print(f"{backwards} starts of an earlier line after a later one")
    assert backwards > 0
    assert np.array_equal(np.sort(result.trace[:, 3]), np.arange(len(entries)))
