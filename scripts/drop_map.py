"""Drop maps of a sign-off IR run: small PNGs of the worst drop in each bin, and the hot spots.

usage: python3 scripts/drop_map.py IR_DIR NOMINAL_V PNG [UM_PER_BIN] [PIXELS_PER_BIN]
           [--level tile|top --feeds TSV --report JSON [--sources TOML] [--tile-ir DIR] [--table TXT]]
           [--rail-png STEM]

IR_DIR holds the run's VDD.voltage.csv and VSS.voltage.csv. A bin shows the larger of the VDD drop
and the VSS rise among the instance terminals in it, from blue (none) to red (the worst in the block).
--feeds is written by scripts/odb_feeds.py from the level's final database.
"""

import argparse
import csv
import json
import math
import struct
import sys
import tomllib
import zlib

RAILS = ("VDD", "VSS")
SQUARE_UM = 10.0
HOT_SPOTS = 5
MARGIN = 1.25

# Drop budget per rail, % of the supply at 1.25 times the power-virus power
SHARE_PCT = {"tile": 0.5, "top": 2.5}
UNIT_PCT = 3.0


def fail(message):
    sys.exit(f"drop_map: FAIL: {message}")


# inputs
def read_rail(ir_dir, net, nominal):
    path = f"{ir_dir}/{net}.voltage.csv"
    drops, places = {}, {}
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"no terminals in {path}")
    for number, row in enumerate(rows, start=2):
        try:
            volts = float(row["Voltage"])
            place = (float(row["X location"]), float(row["Y location"]))
            key = row["Instance"]
        except (KeyError, TypeError, ValueError):
            fail(f"{path} line {number}: cannot read {row}")
        drop = (nominal - volts if net == "VDD" else volts) * 1000.0
        places[key] = place
        if drop >= drops.get(key, -math.inf):
            drops[key] = drop
    return drops, places


def read_feeds(path):
    cells, straps = [], {net: [] for net in RAILS}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "cell" and len(fields) == 7:
                    cells.append((fields[1], fields[2], *map(float, fields[3:7])))
                elif fields[0] == "strap" and len(fields) == 7:
                    if fields[1] in straps:
                        straps[fields[1]].append((fields[2], *map(float, fields[3:7])))
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number}: cannot read '{line.strip()}'")
    if not cells:
        fail(f"no instances in {path}")
    return cells, straps


def read_bumps(path):
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    bumps = {}
    for net in RAILS:
        points = power.get("sources", {}).get(net)
        if not points:
            fail(f"no power.sources.{net} in {path}")
        # The feed points of one bump lie within a few um of each other and the bumps 50 um apart.
        groups = []
        for layer, x, y in points:
            for group in groups:
                if abs(group[0][1] - x) < 15 and abs(group[0][2] - y) < 15:
                    group.append((layer, x, y))
                    break
            else:
                groups.append([(layer, x, y)])
        bumps[net] = (points, [(sum(p[1] for p in g) / len(g), sum(p[2] for p in g) / len(g)) for g in groups])
    return bumps


# pictures
def write_png(path, grid, worst, zoom):
    def colour(drop):
        if drop is None:
            return (255, 255, 255)
        level = drop / worst if worst > 0 else 0.0
        return (int(255 * level), int(80 * (1 - abs(2 * level - 1))), int(255 * (1 - level)))

    height, width = len(grid), len(grid[0])
    lines = [bytes(v for drop in grid[row] for v in colour(drop) * zoom) for row in reversed(range(height))]
    raw = b"".join(b"\x00" + line for line in lines for _ in range(zoom))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width * zoom, height * zoom, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def bin_grid(drops, places, um_per_bin, width, height):
    grid = [[None] * width for _ in range(height)]
    for key, (x, y) in places.items():
        column, row = int(x / um_per_bin), int(y / um_per_bin)
        if grid[row][column] is None or drops[key] > grid[row][column]:
            grid[row][column] = drops[key]
    return grid


# hot spots
def hot_squares(drops, places, skip=()):
    squares = {}
    for key, (x, y) in places.items():
        if key in skip:
            continue
        square = (int(x // SQUARE_UM), int(y // SQUARE_UM))
        if square not in squares or drops[key] > drops[squares[square]]:
            squares[square] = key
    return sorted(squares.items(), key=lambda item: -drops[item[1]])[:HOT_SPOTS]


def square_cells(cells, square):
    x0, y0 = square[0] * SQUARE_UM, square[1] * SQUARE_UM
    x1, y1 = x0 + SQUARE_UM, y0 + SQUARE_UM
    counts = {"clkbuf": 0, "ICG": 0, "flops": 0, "cells": 0}
    macros = []
    for name, master, left, bottom, right, top in cells:
        if master.startswith(("fakeram", "cmu_tile")):
            if left < x1 and right > x0 and bottom < y1 and top > y0:
                macros.append(("SRAM " if master.startswith("fakeram") else "tile ") + name)
            continue
        centre_x, centre_y = (left + right) / 2, (bottom + top) / 2
        if not (x0 <= centre_x < x1 and y0 <= centre_y < y1) or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        counts["cells"] += 1
        if "clkbuf" in name:
            counts["clkbuf"] += 1
        elif master.startswith("ICG"):
            counts["ICG"] += 1
        elif master.startswith(("DFF", "SDF")):
            counts["flops"] += 1
    parts = sorted(macros) + [f"{count} {kind}" for kind, count in counts.items() if count]
    return ", ".join(parts) if parts else "no cells"


def distance_to_box(x, y, left, bottom, right, top):
    return math.hypot(max(left - x, 0, x - right), max(bottom - y, 0, y - top))


def nearest_strap(straps, layer, x, y):
    best = None
    for strap_layer, left, bottom, right, top in straps:
        if strap_layer != layer:
            continue
        distance = distance_to_box(x, y, left, bottom, right, top)
        if best is None or distance < best[0]:
            across = f"x {(left + right) / 2:.1f}" if top - bottom > right - left else f"y {(bottom + top) / 2:.1f}"
            best = (distance, across)
    if best is None:
        return f"no {layer} strap"
    return f"{layer} strap at {best[1]}, {best[0]:.1f} um"


def nearest_bump(bumps, x, y):
    points, centres = bumps
    point = min(points, key=lambda p: math.hypot(p[1] - x, p[2] - y))
    centre = min(centres, key=lambda c: math.hypot(c[0] - x, c[1] - y))
    return (f"bump ({centre[0]:.1f}, {centre[1]:.1f}) {math.hypot(centre[0] - x, centre[1] - y):.1f} um, "
            f"feed point {point[0]} ({point[1]:.1f}, {point[2]:.1f}) {math.hypot(point[1] - x, point[2] - y):.1f} um")


def main():
    parser = argparse.ArgumentParser(description="drop maps and hot spots of a sign-off IR run")
    parser.add_argument("ir_dir")
    parser.add_argument("nominal", type=float)
    parser.add_argument("png")
    parser.add_argument("um_per_bin", type=float, nargs="?", default=1.0)
    parser.add_argument("zoom", type=int, nargs="?", default=1)
    parser.add_argument("--level", choices=sorted(SHARE_PCT))
    parser.add_argument("--rail-png")
    parser.add_argument("--feeds")
    parser.add_argument("--sources")
    parser.add_argument("--report")
    parser.add_argument("--tile-ir")
    parser.add_argument("--table")
    args = parser.parse_args()
    if args.level and not (args.feeds and args.report):
        fail("--level needs --feeds and --report")
    if args.level == "top" and not args.sources:
        fail("the top's table needs --sources for the bump feed points")

    rails = {net: read_rail(args.ir_dir, net, args.nominal) for net in RAILS}

    # worst drop per terminal, both rails
    drops, places = {}, {}
    for net in RAILS:
        for key, drop in rails[net][0].items():
            places[key] = rails[net][1][key]
            drops[key] = max(drops.get(key, 0.0), drop)

    # maps
    width = int(max(x for x, _ in places.values()) / args.um_per_bin) + 1
    height = int(max(y for _, y in places.values()) / args.um_per_bin) + 1
    worst = max(drops.values())
    write_png(args.png, bin_grid(drops, places, args.um_per_bin, width, height), worst, args.zoom)
    if args.rail_png:
        for net in RAILS:
            rail_drops, rail_places = rails[net]
            grid = bin_grid(rail_drops, rail_places, args.um_per_bin, width, height)
            write_png(f"{args.rail_png}_{net}.png", grid, max(rail_drops.values()), args.zoom)

    print(f"worst drop {worst:.2f} mV ({100 * worst / (1000 * args.nominal):.3f}% of {args.nominal} V), "
          f"{len(drops)} instances")
    for square, key in hot_squares(drops, places):
        x, y = places[key]
        print(f"hot spot {drops[key]:.2f} mV at ({x:.1f}, {y:.1f}) um, {key}")
    if not args.level:
        return

    # hot-spot tables
    cells, straps = read_feeds(args.feeds)
    masters = {name: master for name, master, *_ in cells}
    # Fillers and tap cells draw no current, so a square is named by its worst loaded cell.
    unloaded = {name for name, master in masters.items() if master.startswith(("FILLER", "TAPCELL", "DECAP"))}
    with open(args.report) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures or "ir_drop_mv" not in figures:
        fail(f"no power_mw or ir_drop_mv in {args.report}")
    bumps = read_bumps(args.sources) if args.level == "top" else None
    supply_mv = 1000 * args.nominal
    share = SHARE_PCT[args.level]
    strap_layer = "M9" if args.level == "top" else "M6"

    lines = [f"{args.level} ({args.ir_dir}): static drop at the power virus, {figures['power_mw']:.3f} mW, "
             f"supply {args.nominal} V"]
    worst_rail = {}
    failed = False
    for net in RAILS:
        rail_drops, rail_places = rails[net]
        worst_rail[net] = max(rail_drops.values())
        title = f"{net} {'drop' if net == 'VDD' else 'rise'}, five worst {SQUARE_UM:.0f} um squares"
        lines += ["", title + " (fillers and taps aside):",
                  f"{'':2} {'square um':<16} {'mV':>6} {'%':>6}  {'worst terminal (master)':<58} "
                  f"{'cells in square':<60} nearest feed"]
        for rank, (square, key) in enumerate(hot_squares(rail_drops, rail_places, unloaded), start=1):
            x, y = rail_places[key]
            corner = f"({square[0] * SQUARE_UM:.0f}, {square[1] * SQUARE_UM:.0f})"
            drop = rail_drops[key]
            terminal = f"{key} ({masters.get(key, 'no master')})"
            feed = nearest_strap(straps[net], strap_layer, x, y)
            if bumps:
                feed = nearest_bump(bumps[net], x, y) + "; " + feed
            lines.append(f"{rank:<2} {corner:<16} {drop:6.2f} {100 * drop / supply_mv:6.3f}  {terminal:<58} "
                         f"{square_cells(cells, square):<60} {feed}")

    # figures against the shares
    limit = share / MARGIN
    lines += ["", f"{'rail':<5} {'worst mV':>9} {'% at PV':>8} {'limit at PV':>12} {'% at 1.25x':>11} "
                  f"{'share at 1.25x':>15}  result"]
    for net in RAILS:
        percent = 100 * worst_rail[net] / supply_mv
        over = MARGIN * percent > share + 1e-9
        failed |= over
        lines.append(f"{net:<5} {worst_rail[net]:9.2f} {percent:8.3f} {limit:12.2f} {MARGIN * percent:11.3f} "
                     f"{share:15.2f}  {'over' if over else 'within'}")
    if abs(max(worst_rail.values()) - figures["ir_drop_mv"]) > 0.01:
        lines.append(f"the worst terminal gives {max(worst_rail.values()):.3f} mV, the report "
                     f"{figures['ir_drop_mv']:.3f} mV")
        failed = True

    # unit: the two levels' drops add
    if args.tile_ir:
        lines += ["", f"unit, tile and top added, at 1.25 times, against {UNIT_PCT}% per rail:"]
        for net in RAILS:
            tile_worst = max(read_rail(args.tile_ir, net, args.nominal)[0].values())
            total = MARGIN * (tile_worst + worst_rail[net])
            over = 100 * total / supply_mv > UNIT_PCT + 1e-9
            failed |= over
            lines.append(f"{net:<5} tile {MARGIN * tile_worst:.2f} mV + top {MARGIN * worst_rail[net]:.2f} mV = "
                         f"{total:.2f} mV, {100 * total / supply_mv:.3f}%  {'over' if over else 'within'}")

    text = "\n".join(lines)
    print()
    print(text)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text + "\n")
    if failed:
        fail("drop over the share, or the table disagrees with the report")


if __name__ == "__main__":
    main()
