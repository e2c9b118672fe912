#!/usr/bin/env python3
"""Reference model of the cluster merge unit, window by window."""

import argparse
import sys
from dataclasses import dataclass

SITES = 25
CUTS = 8
NORTH = 0
SOUTH = 1
ROUNDS_CAP = 4
SIZE_MAX = 32767
EMPTY_SPAN = (31, 0)


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


@dataclass(frozen=True)
class Descriptor:
    root: int
    parity: int
    size: int
    vfirst: int
    vlast: int
    gfirst: int
    glast: int
    cross: int
    boundary: int

    @classmethod
    def decode(cls, word):
        return cls(
            root=field(word, 47, 38),
            parity=field(word, 37, 37),
            size=field(word, 36, 22),
            vfirst=field(word, 21, 17),
            vlast=field(word, 16, 12),
            gfirst=field(word, 11, 7),
            glast=field(word, 6, 2),
            cross=field(word, 1, 1),
            boundary=field(word, 0, 0),
        )

    def encode(self):
        return (
            self.root << 38
            | self.parity << 37
            | self.size << 22
            | self.vfirst << 17
            | self.vlast << 12
            | self.gfirst << 7
            | self.glast << 2
            | self.cross << 1
            | self.boundary
        )

    @property
    def empty(self):
        return self.vfirst > self.vlast

    @property
    def epoch(self):
        return self.root >> 9 & 1

    def sites(self):
        return range(self.vfirst, self.vlast + 1)

    def grown_sites(self):
        return {site for site in self.sites() if self.gfirst <= site <= self.glast}


def empty_descriptor(epoch, vfirst=EMPTY_SPAN[0], vlast=EMPTY_SPAN[1]):
    return Descriptor(epoch << 9, 0, 0, vfirst, vlast, EMPTY_SPAN[0], EMPTY_SPAN[1], 0, 0)


@dataclass(frozen=True)
class Record:
    cut: int
    side: int
    root: int
    label: int
    parity: int
    size: int
    cross: int
    boundary: int
    gfirst: int
    glast: int
    rfirst: int
    rlast: int

    def __str__(self):
        side = "S" if self.side else "N"
        grown = f"{self.gfirst}..{self.glast}"
        regrown = f"{self.rfirst}..{self.rlast}"
        return (
            f"cut {self.cut} {side} root {self.root:#05x} label {self.label:#05x}"
            f" parity {self.parity} size {self.size} cross {self.cross}"
            f" boundary {self.boundary} grown {grown} regrown {regrown}"
        )


@dataclass
class TileResult:
    records: list
    regrows: int
    rounds: int


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        self.parent.setdefault(item, item)
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)


def run_tile(cut, north, south, max_rounds=ROUNDS_CAP):
    """Groups, rounds and member records of one tile for one window."""
    cap = min(max_rounds, ROUNDS_CAP)

    # runs and site owners
    runs = [(NORTH, desc) for desc in north if not desc.empty]
    runs += [(SOUTH, desc) for desc in south if not desc.empty]
    owner = [[None] * SITES, [None] * SITES]
    for index, (side, desc) in enumerate(runs):
        if desc.vlast >= SITES:
            raise ValueError(f"cut {cut}: run {desc} reaches past site {SITES - 1}")
        for site in desc.sites():
            if owner[side][site] is not None:
                raise ValueError(f"cut {cut}: runs overlap at site {site}")
            owner[side][site] = index
    grown = [desc.grown_sites() for _, desc in runs]
    regrown = [False] * len(runs)

    regrows = 0
    rounds = 0
    while True:
        rounds += 1

        # groups of the current grown state
        groups = UnionFind()
        for index in range(len(runs)):
            groups.find(index)
        for site in range(SITES):
            north_run = owner[NORTH][site]
            south_run = owner[SOUTH][site]
            if north_run is None or south_run is None:
                continue
            if site in grown[north_run] and site in grown[south_run]:
                groups.union(north_run, south_run)

        label = {}
        parity = {}
        boundary = {}
        cross = {}
        for index, (_, desc) in enumerate(runs):
            group = groups.find(index)
            label[group] = min(label.get(group, desc.root), desc.root)
            parity[group] = parity.get(group, 0) ^ desc.parity
            boundary[group] = boundary.get(group, 0) | desc.boundary
            cross[group] = cross.get(group, 0) | desc.cross

        # regrow step
        if regrows == cap:
            break
        added = False
        for index, (_, desc) in enumerate(runs):
            group = groups.find(index)
            needs = (parity[group] and not boundary[group]) or cross[group]
            if not needs:
                continue
            span = set(desc.sites())
            if span - grown[index]:
                grown[index] |= span
                regrown[index] = True
                added = True
        if not added:
            break
        regrows += 1

    # member records
    records = []
    for index, (side, desc) in enumerate(runs):
        if regrown[index]:
            rspan = (desc.vfirst, desc.vlast)
        else:
            rspan = EMPTY_SPAN
        records.append(Record(
            cut=cut,
            side=side,
            root=desc.root,
            label=label[groups.find(index)],
            parity=desc.parity,
            size=desc.size,
            cross=desc.cross,
            boundary=desc.boundary,
            gfirst=desc.gfirst,
            glast=desc.glast,
            rfirst=rspan[0],
            rlast=rspan[1],
        ))
    return TileResult(records, regrows, rounds)


@dataclass
class MergedSet:
    root: int
    parity: int
    size: int
    boundary: int
    members: list

    @property
    def emitted(self):
        return self.parity == 0 or self.boundary == 1


@dataclass
class WindowResult:
    tiles: list
    sets: list
    words: list
    odd_sets: int
    root_errors: list


def result_word(record, merged):
    return (
        merged.root << 54
        | record.root << 44
        | record.cut << 41
        | record.side << 40
        | record.gfirst << 35
        | record.glast << 30
        | record.rfirst << 25
        | record.rlast << 20
        | merged.size << 5
        | merged.boundary << 4
    )


def merge_window(records, strict=True):
    """Sets over the records of all tiles, and the expected result words."""
    # cluster data per root
    clusters = {}
    for record in records:
        data = (record.parity, record.size, record.boundary)
        known = clusters.setdefault(record.root, data)
        if known != data:
            message = f"root {record.root:#05x} carries {data} and {known}"
            if strict:
                raise ValueError(message)
            print(f"warning: {message}; the first is used", file=sys.stderr)

    # join root and label
    sets = UnionFind()
    for record in records:
        sets.union(record.root, record.label)

    merged = {}
    for root, (parity, size, boundary) in sorted(clusters.items()):
        top = sets.find(root)
        entry = merged.setdefault(top, MergedSet(top, 0, 0, 0, []))
        entry.parity ^= parity
        entry.size = min(entry.size + size, SIZE_MAX)
        entry.boundary |= boundary
    for record in records:
        merged[sets.find(record.root)].members.append(record)

    words = []
    odd_sets = 0
    for entry in merged.values():
        if entry.emitted:
            words += [result_word(record, entry) for record in entry.members]
        else:
            odd_sets += 1
    return sorted(merged.values(), key=lambda entry: entry.root), sorted(words), odd_sets


def split_stream(items):
    """Cut one (cut, side) stream into windows at last, or at a root error.

    Returns the windows (lists of descriptors), the number of the window
    that each root error closed, and any descriptors after the final last.
    """
    windows = []
    errors = []
    current = []
    for last, desc in items:
        if current and desc.epoch != current[0].epoch:
            errors.append(len(windows))
            windows.append(current)
            current = []
        current.append(desc)
        if last:
            windows.append(current)
            current = []
    return windows, errors, current


def run_unit(streams, max_rounds=ROUNDS_CAP, strict=True):
    """Model the unit on sixteen descriptor streams, keyed by (cut, side)."""
    split = {key: split_stream(streams.get(key, [])) for key in stream_keys()}
    for key, (_, _, rest) in split.items():
        if rest:
            raise ValueError(f"stream {key} ends with {len(rest)} descriptors and no last")
    counts = {len(windows) for windows, _, _ in split.values()}
    if len(counts) != 1:
        raise ValueError(f"streams close different numbers of windows: {sorted(counts)}")

    results = []
    for window in range(counts.pop()):
        tiles = []
        for cut in range(CUTS):
            north = split[(cut, NORTH)][0][window]
            south = split[(cut, SOUTH)][0][window]
            tiles.append(run_tile(cut, north, south, max_rounds))
        records = [record for tile in tiles for record in tile.records]
        sets, words, odd_sets = merge_window(records, strict)
        root_errors = sorted({key[0] for key, (_, errors, _) in split.items() if window in errors})
        results.append(WindowResult(tiles, sets, words, odd_sets, root_errors))
    return results


def stream_keys():
    return [(cut, side) for cut in range(CUTS) for side in (NORTH, SOUTH)]


def read_hex(path):
    """Words of a case file, without comments and the all-ones end line."""
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            if set(text.lower()) == {"f"}:
                break
            words.append(int(text, 16))
    return words


def read_desc_hex(path):
    """Streams of a descriptor file as lists of (last, descriptor), with window tags."""
    streams = {key: [] for key in stream_keys()}
    tags = {key: [] for key in stream_keys()}
    for word in read_hex(path):
        key = (field(word, 55, 52), field(word, 51, 51))
        streams[key].append((field(word, 50, 50), Descriptor.decode(field(word, 47, 0))))
        tags[key].append(field(word, 71, 56))
    return streams, tags


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a descriptor file.")
    parser.add_argument("desc", help="case file NAME.desc.hex")
    parser.add_argument("--max-rounds", type=int, default=ROUNDS_CAP, help="CTRL.MAX_ROUNDS (0 to 7)")
    parser.add_argument("--window", type=int, help="print this window only")
    arguments = parser.parse_args()

    streams, _ = read_desc_hex(arguments.desc)
    results = run_unit(streams, arguments.max_rounds, strict=False)

    for window, result in enumerate(results):
        if arguments.window is not None and window != arguments.window:
            continue
        print(f"window {window}")
        if result.root_errors:
            print(f"  root error at cuts {result.root_errors}")
        for tile in result.tiles:
            if not tile.records:
                continue
            cut = tile.records[0].cut
            print(f"  tile {cut}: {tile.regrows} regrows, {tile.rounds} rounds")
            for record in tile.records:
                print(f"    {record}")
        for entry in result.sets:
            state = "emitted" if entry.emitted else "withheld"
            roots = sorted({record.root for record in entry.members})
            print(
                f"  set {entry.root:#05x} {state}: parity {entry.parity} size {entry.size}"
                f" boundary {entry.boundary} roots {[f'{root:#05x}' for root in roots]}"
            )
        for word in result.words:
            print(f"  word {word:016x}")
        print(f"  odd sets {result.odd_sets}")


if __name__ == "__main__":
    main()
