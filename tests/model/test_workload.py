"""Reference workload generator"""

import numpy as np
import pytest

from sddmm import workload as w

USERS, ITEMS, CANDIDATES = 2_048, 3_000, 32


@pytest.fixture(scope="module")
def user_order():
    return w.generate(w.reduced_config(users=USERS, items=ITEMS, candidates=CANDIDATES, seed=4))


@pytest.fixture(scope="module")
def shuffled():
    return w.generate(w.reduced_config(users=USERS, items=ITEMS, candidates=CANDIDATES, seed=4, order="shuffled"))


def global_edges(work):
    """Return (user, item, spare) with block-global indices, tile by tile."""
    users, items, spares = [], [], []
    for tile in work.tiles:
        first, count = int(tile["edge_offset"]), int(tile["edge_count"])
        words = work.edges[first:first + count].astype(np.int64)
        users.append(int(tile["user_block"]) * 1024 + (words & 0x3FF))
        items.append(int(tile["item_block"]) * 1024 + ((words >> 10) & 0x3FF))
        spares.append(words >> 20)
    return np.concatenate(users), np.concatenate(items), np.concatenate(spares)


def test_sizes(user_order):
    assert user_order.edge_count == USERS * CANDIDATES == len(user_order.edges)
    assert user_order.cfg.user_blocks == 2 and user_order.cfg.item_blocks == 3
    assert int(user_order.tiles["edge_count"].sum()) == USERS * CANDIDATES
    assert user_order.user_features(0).shape == (1024, 64) and user_order.item_features(2).shape == (1024, 64)
    assert user_order.user_features(0).dtype == np.int8


def test_every_user_has_distinct_candidates(user_order):
    users, items, _ = global_edges(user_order)
    assert np.array_equal(np.bincount(users, minlength=USERS), np.full(USERS, CANDIDATES))
    pairs = users * 4096 + items
    assert len(np.unique(pairs)) == len(pairs)
    assert items.max() < 3 * 1024


def test_tiles_in_table_order(user_order):
    tiles = user_order.tiles
    keys = [(int(tile["user_block"]), int(tile["item_block"])) for tile in tiles]
    assert keys == sorted(keys) and len(set(keys)) == len(keys)
    assert all(int(tile["edge_count"]) > 0 for tile in tiles)
    offsets = np.concatenate([[0], np.cumsum(tiles["edge_count"])[:-1]])
    assert np.array_equal(tiles["edge_offset"], offsets)


def test_user_major_inside_tile(user_order):
    for tile in user_order.tiles:
        first, count = int(tile["edge_offset"]), int(tile["edge_count"])
        words = user_order.edges[first:first + count].astype(np.int64)
        key = (words & 0x3FF) * 1024 + ((words >> 10) & 0x3FF)
        assert np.all(np.diff(key) > 0)


def test_shuffled_is_permutation_of_each_tile(user_order, shuffled):
    assert np.array_equal(user_order.tiles, shuffled.tiles)
    moved = 0
    for tile in user_order.tiles:
        part = slice(int(tile["edge_offset"]), int(tile["edge_offset"]) + int(tile["edge_count"]))
        assert np.array_equal(np.sort(user_order.edges[part]), np.sort(shuffled.edges[part]))
        moved += int(np.count_nonzero(user_order.edges[part] != shuffled.edges[part]))
    assert moved > 0.9 * len(user_order.edges)


def test_deterministic_by_seed(user_order):
    again = w.generate(w.reduced_config(users=USERS, items=ITEMS, candidates=CANDIDATES, seed=4), threads=1)
    assert np.array_equal(again.edges, user_order.edges) and np.array_equal(again.tiles, user_order.tiles)
    assert np.array_equal(again.item_features(1), user_order.item_features(1))
    other = w.generate(w.reduced_config(users=USERS, items=ITEMS, candidates=CANDIDATES, seed=5))
    assert not np.array_equal(other.edges, user_order.edges)


def test_item_blocks_balanced(user_order):
    _, items, _ = global_edges(user_order)
    degree = np.bincount(items, minlength=3 * 1024)
    sums = degree.reshape(3, 1024).sum(axis=1)
    assert sums.max() - sums.min() <= degree.max()
    print(f"item block degree sums {list(sums)}, largest item degree {degree.max()}")

    # plain ranges of item number are far from balanced under Zipf popularity
    plain = w.generate(w.reduced_config(users=USERS, items=ITEMS, candidates=CANDIDATES, seed=4, balanced=False))
    _, plain_items, _ = global_edges(plain)
    plain_sums = np.bincount(plain_items, minlength=3 * 1024).reshape(3, 1024).sum(axis=1)
    assert plain_sums.max() - plain_sums.min() > sums.max() - sums.min()


def test_balanced_partition_small_case():
    # greedy by descending degree into the lightest block with room
    degree = np.array([10, 9, 8, 6, 2, 1])
    assert list(w.balanced_partition(degree, 2, 3)) == [0, 3, 4, 1, 2, 5]


def test_balanced_partition_limits():
    rng = np.random.default_rng(2)
    degree = rng.zipf(1.5, 3_000).clip(max=5_000)
    index = np.asarray(w.balanced_partition(degree, 3, 1024))
    assert len(np.unique(index)) == 3_000
    blocks = index // 1024
    assert np.bincount(blocks, minlength=3).max() <= 1024
    sums = np.bincount(blocks, weights=degree, minlength=3)
    assert sums.max() - sums.min() <= degree.max()
