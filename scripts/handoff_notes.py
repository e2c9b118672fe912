#!/usr/bin/env python3
"""Notes of a hand-off folder: the modes of the timing views and, for the unit, where the tiles' parasitics go."""

import argparse
import re
import sys


def fail(message):
    print(f"handoff_notes: FAIL: {message}")
    sys.exit(1)


VIEWS = """\
{level} timing views

{level}_SS.lib, {level}_TT.lib and {level}_FF.lib are written by write_timing_model in OpenROAD, one corner a
session, from the final database and its parasitics with constraints/{level}.sdc in func mode (scan_en and
scan_mode held low, clk at 1000 ps). The input driver of the SDC is left out of them, so the
parent's own driver is timed once. The port budgets are the block's own and are not part of the views.

The shift mode has no view. It is timed on the netlist {level}.v with the corner's parasitics
({level}_<corner>.spef) and {level}_shift.sdc, which holds scan_en and scan_mode high and runs clk at
10000 ps.{tile_note}
{level}_func.sdc times the func mode the same way, which can serve to check the views.

Both modes are timed with the SEQ libraries of liberty/ in place of the kit's files of the same names,
and shift mode needs them. The kit's clock gates (ICG cells) give CLK to GCLK a falling arc with the
condition when "(ENA) + (!ENA * SE)". With scan_en held high that condition is true, and OpenSTA then
disables the unconditional arc that carries the rising GCLK edge, so every register behind a clock gate
goes untimed in shift mode. The copies leave out that one condition and are otherwise the kit's files.
"""

TILE_VIEWS_NOTE = "\nThe tiles are cells of cmu_tile_<corner>.lib there, as sign-off times them."

PARASITICS = """\
{level} parasitics

{level}_<corner>.spef holds the top's nets, with the tiles as cells. Each tile's own nets are in
cmu_tile_<corner>.spef, which is read once per tile instance under that instance's path. A tile is then
timed from cmu_tile.v rather than from cmu_tile_<corner>.lib.

Tile instances of {level}.v:
{instances}

In OpenSTA, after read_verilog {level}.v cmu_tile.v and link_design {level}:

read_spef {level}_SS.spef
{commands}

The three corners' files hold the same values, because ASAP7 has one set of extraction rules.
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="hand-off folder")
    args = parser.parse_args()

    netlist = open(args.netlist).read()
    instances = re.findall(r"^\s*cmu_tile\s+(\S+)\s*\(", netlist, re.M)
    tile_note = TILE_VIEWS_NOTE if args.level == "cmu" else ""
    with open(f"{args.out}/{args.level}_views.txt", "w") as handle:
        handle.write(VIEWS.format(level=args.level, tile_note=tile_note))

    if args.level != "cmu":
        print(f"handoff_notes: {args.level}_views.txt")
        return
    if len(instances) != 8:
        fail(f"found {len(instances)} cmu_tile instances in {args.netlist}, expected 8")
    with open(f"{args.out}/{args.level}_parasitics.txt", "w") as handle:
        handle.write(PARASITICS.format(
            level=args.level,
            instances="\n".join(f"  {name}" for name in instances),
            commands="\n".join(f"read_spef -path {name} cmu_tile_SS.spef" for name in instances)))
    print(f"handoff_notes: {args.level}_views.txt, {args.level}_parasitics.txt with {', '.join(instances)}")


if __name__ == "__main__":
    main()
