"""Worked examples of the function document, run through the model."""

from cmu_model import (
    EMPTY_SPAN,
    NORTH,
    SIZE_MAX,
    SOUTH,
    Descriptor,
    empty_descriptor,
    field,
    merge_window,
    run_tile,
    run_unit,
    split_stream,
    stream_keys,
)


def run(root, span, grown=EMPTY_SPAN, parity=0, size=1, cross=0, boundary=0):
    return Descriptor(root, parity, size, span[0], span[1], grown[0], grown[1], cross, boundary)


def chain(count, parities):
    """North and south runs of four sites, each sharing its last site with the next."""
    north = []
    south = []
    for index in range(count):
        first = 3 * index
        grown = EMPTY_SPAN if index == 0 else (first, first)
        desc = run(30 + index, (first, first + 3), grown, parities[index], size=1)
        (north if index % 2 == 0 else south).append(desc)
    return north, south


def test_descriptor_fields():
    desc = run(0x2A5, (3, 17), (4, 9), parity=1, size=12345, cross=1, boundary=0)
    word = desc.encode()
    assert field(word, 47, 38) == 0x2A5
    assert field(word, 36, 22) == 12345
    assert field(word, 21, 17) == 3
    assert field(word, 6, 2) == 9
    assert Descriptor.decode(word) == desc
    assert empty_descriptor(1).empty


def test_early_exit():
    north = [run(3, (5, 8), parity=1)]
    south = [run(9, (7, 10), parity=1)]
    tile = run_tile(2, north, south)
    assert tile.regrows == 1
    assert tile.rounds == 2
    assert [record.label for record in tile.records] == [3, 3]
    assert [(record.rfirst, record.rlast) for record in tile.records] == [(5, 8), (7, 10)]

    sets, words, odd_sets = merge_window(tile.records)
    assert odd_sets == 0
    assert len(words) == 2
    assert sets[0].root == 3 and sets[0].parity == 0


def test_even_group_keeps_its_spans():
    tile = run_tile(1, [run(6, (0, 3), (2, 3), parity=1)], [run(7, (2, 5), (2, 2), parity=1)])
    assert tile.regrows == 0
    assert {(record.rfirst, record.rlast) for record in tile.records} == {EMPTY_SPAN}


def test_set_over_two_cuts():
    cut2 = run_tile(2, [run(5, (6, 9), (6, 9), 1, 4, cross=1)], [run(2, (8, 10), (8, 10), 0, 3)])
    cut3 = run_tile(3, [run(8, (14, 16), (14, 16), 0, 6, boundary=1)], [run(5, (12, 14), (12, 14), 1, 4, cross=1)])
    assert sorted((record.root, record.label) for record in cut2.records) == [(2, 2), (5, 2)]
    assert sorted((record.root, record.label) for record in cut3.records) == [(5, 5), (8, 5)]

    sets, words, odd_sets = merge_window(cut2.records + cut3.records)
    assert len(sets) == 1
    merged = sets[0]
    assert (merged.root, merged.parity, merged.size, merged.boundary) == (2, 1, 13, 1)
    assert odd_sets == 0
    assert len(words) == 4
    assert {field(word, 63, 54) for word in words} == {2}
    assert sorted(field(word, 53, 44) for word in words) == [2, 5, 5, 8]
    assert {field(word, 19, 5) for word in words} == {13}
    assert {field(word, 4, 4) for word in words} == {1}
    assert {field(word, 3, 0) for word in words} == {0}


def test_cross_group_regrows():
    cut1 = run_tile(1, [run(50, (10, 12), (11, 12), 1, 2)], [run(51, (11, 15), (11, 12), 1, 8, cross=1)])
    cut2 = run_tile(2, [run(51, (0, 3), (2, 3), 1, 8, cross=1)], [run(52, (1, 2), (2, 2), 1, 3)])
    assert (cut1.regrows, cut2.regrows) == (1, 1)
    assert {record.root: (record.rfirst, record.rlast) for record in cut1.records} == {50: (10, 12), 51: (11, 15)}

    sets, words, odd_sets = merge_window(cut1.records + cut2.records)
    assert [(merged.root, merged.parity) for merged in sets] == [(50, 1)]
    assert (words, odd_sets) == ([], 1)


def test_chain_is_one_group():
    north = [run(10, (0, 3), (0, 3), 1), run(12, (6, 9), (6, 9), 0)]
    south = [run(11, (3, 6), (3, 6), 0), run(13, (9, 12), (9, 12), 1)]
    tile = run_tile(0, north, south)
    assert {record.label for record in tile.records} == {10}
    assert tile.regrows == 0
    sets, words, _ = merge_window(tile.records)
    assert len(sets) == 1 and len(words) == 4


def test_chain_hits_the_cap():
    north, south = chain(6, [1, 0, 0, 0, 0, 0])
    tile = run_tile(7, north, south)
    assert tile.regrows == 4
    assert tile.rounds == 5
    labels = {record.root: record.label for record in tile.records}
    assert [labels[30 + index] for index in range(6)] == [30, 30, 30, 30, 30, 35]
    regrown = {record.root for record in tile.records if (record.rfirst, record.rlast) != EMPTY_SPAN}
    assert regrown == {30, 31, 32, 33}

    # 5 to 7 act as 4, and a lower cap stops earlier
    assert run_tile(7, north, south, max_rounds=7).regrows == 4
    capped = run_tile(7, north, south, max_rounds=1)
    assert (capped.regrows, capped.rounds) == (1, 2)
    assert run_tile(7, north, south, max_rounds=0).regrows == 0


def test_saturating_size():
    tile = run_tile(0, [run(1, (0, 1), (0, 1), 1, 30000)], [run(2, (1, 2), (1, 2), 1, 3000)])
    sets, _, _ = merge_window(tile.records)
    assert sets[0].size == SIZE_MAX


def test_root_error_closes_window():
    first = run(0x004, (0, 1))
    second = run(0x005, (3, 4))
    following = run(0x204, (0, 1))
    windows, errors, rest = split_stream([(0, first), (0, second), (1, following)])
    assert windows == [[first, second], [following]]
    assert errors == [0]
    assert rest == []


def test_unit_with_missing_last():
    streams = {key: [(1, empty_descriptor(0)), (1, empty_descriptor(1))] for key in stream_keys()}
    streams[(4, NORTH)] = [(0, run(0x011, (2, 3), (2, 3), 0)), (1, run(0x211, (2, 3), (2, 3), 0))]
    results = run_unit(streams)
    assert [result.root_errors for result in results] == [[4], []]
    assert [len(result.words) for result in results] == [1, 1]
    assert field(results[1].words[0], 63, 54) == 0x211
    assert all(result.tiles[4].records[0].side == NORTH for result in results)
    assert SOUTH not in {record.side for result in results for tile in result.tiles for record in tile.records}
