#!/usr/bin/env python3
"""Copies of the kit's SEQ libraries whose clock gates time GCLK in shift mode, for the hand-off sessions."""

import argparse
import os
import re
import sys

VTS = ("LVT", "RVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
SEQ = "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"

# The kit's ICG cells give CLK to GCLK a falling arc under when "(ENA) + (!ENA * SE)" and a second one
# under "(!ENA * !SE)", beside an unconditional arc that carries both edges. Once scan_en is held at 1,
# OpenSTA finds the first condition true and disables the unconditional arc, so the rising GCLK edge is
# lost and every register behind a clock gate goes untimed in shift mode. The copy drops that one when
# line, which leaves the arcs' tables as they are.
CONDITION = "(ENA) + (!ENA * SE)"
WHEN = f'        when : "{CONDITION}";\n'


def fail(message):
    print(f"handoff_liberty: FAIL: {message}")
    sys.exit(1)


def strip_condition(path):
    """The file's text without the condition, and the ICG cells it was taken from."""
    lines = open(path).readlines()
    cell = pin = None
    group = []
    edited, cells = [], []
    kept = []
    for line in lines:
        match = re.match(r"  cell \((\S+)\) \{$", line)
        if match:
            cell, pin = match.group(1), None
            if cell.startswith("ICG"):
                cells.append(cell)
        match = re.match(r"    pin \((\S+)\) \{$", line)
        if match:
            pin = match.group(1)

        # Timing groups of GCLK are held until their closing brace, so that the whole group is checked.
        if group:
            group.append(line)
            if line == "      }\n":
                kept += edit_group(group, cell, edited)
                group = []
            continue
        if cell and cell.startswith("ICG") and pin == "GCLK" and line == "      timing () {\n":
            group = [line]
            continue
        kept.append(line)
    if group:
        fail(f"{path} ends inside a timing group of {cell}")

    if not cells:
        fail(f"no ICG cell in {path}")
    if sorted(edited) != sorted(cells):
        missing = sorted(set(cells) - set(edited))
        twice = sorted({name for name in edited if edited.count(name) > 1})
        if missing:
            fail(f"{path}: no CLK to GCLK arc with the condition \"{CONDITION}\" in {', '.join(missing)}")
        fail(f"{path}: more than one CLK to GCLK arc with the condition \"{CONDITION}\" in {', '.join(twice)}")
    return "".join(kept), cells


def edit_group(group, cell, edited):
    """One CLK to GCLK timing group of an ICG cell, with the condition dropped where it is expected."""
    if WHEN not in group:
        return group
    expected = ['        related_pin : "CLK";\n', "        timing_type : combinational_fall;\n"]
    if any(line not in group for line in expected):
        fail(f"{cell}: the condition is on a GCLK timing group that is not CLK's falling arc")
    edited.append(cell)
    return [line for line in group if line != WHEN]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the platform folder, $FLOW_HOME/platforms/asap7")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--flow-home", help="folder to mirror the kit's platform in, with the copies in place")
    args = parser.parse_args()

    # copies
    os.makedirs(args.out, exist_ok=True)
    names = [SEQ.format(vt=vt, corner=corner) for vt in VTS for corner in CORNERS]
    for name in names:
        source = f"{args.kit}/lib/NLDM/{name}"
        if not os.path.isfile(source):
            fail(f"missing {source}")
        text, cells = strip_condition(source)
        with open(f"{args.out}/{name}", "w") as handle:
            handle.write(f"/* {name} of the kit, written by scripts/handoff_liberty.py without the when\n"
                         f"   condition \"{CONDITION}\" on CLK to GCLK of its ICG cells */\n")
            handle.write(text)
        print(f"handoff_liberty: {name}, condition dropped in {len(cells)} ICG cells")

    # Mirror of the platform for OpenROAD sessions that read the kit through flow/common.tcl. Every entry
    # links to the kit except lib/NLDM's SEQ files, which link to the copies.
    if args.flow_home:
        platform = f"{args.flow_home}/platforms/asap7"
        os.makedirs(f"{platform}/lib/NLDM", exist_ok=True)
        for folder, skip in (("", "lib"), ("/lib", "NLDM"), ("/lib/NLDM", None)):
            for entry in sorted(os.listdir(args.kit + folder)):
                if entry == skip:
                    continue
                target = f"{args.kit}{folder}/{entry}"
                if folder == "/lib/NLDM" and entry in names:
                    target = f"{args.out}/{entry}"
                link = f"{platform}{folder}/{entry}"
                if os.path.lexists(link):
                    os.remove(link)
                os.symlink(os.path.abspath(target), link)
        print(f"handoff_liberty: kit platform mirrored in {platform}")


if __name__ == "__main__":
    main()
