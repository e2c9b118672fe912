#!/usr/bin/env python3
"""SLVT share of the standard-cell instances, per level and for the whole unit."""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

LIMIT_PCT = 25.0
TILES = 8
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|\w+)\s*\(")

ODB_COUNT = """
read_db {path}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {{
  dict incr counts [[$inst getMaster] getName]
}}
dict for {{master count}} $counts {{
  puts "MASTER $master $count"
}}
"""


def masters_from_verilog(path):
    counts = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
    return counts


def masters_from_def(path):
    counts = collections.Counter()
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    counts[fields[2]] += 1
    return counts


def masters_from_odb(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ODB_COUNT.format(path=path))
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(script.name)
    counts = collections.Counter()
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "MASTER":
            counts[fields[1]] = int(fields[2])
    if result.returncode != 0 or not counts:
        sys.exit(f"vt_share: FAIL: could not read {path}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return counts


def read_masters(path):
    if not os.path.isfile(path):
        sys.exit(f"vt_share: FAIL: missing input {path}")
    if path.endswith(".odb"):
        return masters_from_odb(path)
    if path.endswith(".def"):
        return masters_from_def(path)
    return masters_from_verilog(path)


def flavour_counts(masters):
    counts = collections.Counter()
    for master, count in masters.items():
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            counts[FLAVOURS[match.group(1)]] += count
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="tile netlist, DEF or ODB")
    parser.add_argument("--top", help="top netlist, DEF or ODB; without it only the tile is judged")
    args = parser.parse_args()

    levels = [("cmu_tile", flavour_counts(read_masters(args.tile)))]
    if args.top:
        levels.append(("cmu", flavour_counts(read_masters(args.top))))
        unit = collections.Counter()
        for flavour, count in levels[0][1].items():
            unit[flavour] += TILES * count
        unit.update(levels[1][1])
        levels.append(("unit, 8 tiles and top", unit))

    # report
    failed = False
    print(f"{'level':24} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>7}  result")
    for name, counts in levels:
        total = sum(counts.values())
        if total == 0:
            print(f"{name:24} no standard cells found")
            failed = True
            continue
        share = 100.0 * counts["SLVT"] / total
        verdict = "ok" if share <= LIMIT_PCT else f"over {LIMIT_PCT:.0f}%"
        failed |= share > LIMIT_PCT
        print(f"{name:24} {total:8d} {counts['LVT']:8d} {counts['RVT']:8d} {counts['SLVT']:8d} "
              f"{share:7.2f}  {verdict}")
    print("vt_share: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
