"""The top's cells by unit at synthesis and as placed, and the unit's placed size."""

import argparse
import collections
import os
import re
import sys

import odb

TILES = 8
REQUIREMENT = 223000

ROWS = [
    "union unit",
    "emitter",
    "link receivers",
    "link stages",
    "stores' flag arrays",
    "epoch control and arbiter",
    "APB registers and BIST",
    "test and clock cells",
    "repair buffers",
    "other",
]

# Yosys names a register after the signal it drives, so the output registers of a unit lose its
# prefix (result_data is the emitter's, clear_half the epoch control's). The first match wins.
HOMES = [
    (r"u_union\.u_flags\.", "stores' flag arrays"),
    (r"u_union\.", "union unit"),
    (r"(u_emitter\.|result_data\[|emit_busy\$|emit_desc_address\[)", "emitter"),
    (r"g_link\[\d\]\.u_link_rx\.(stage_data|stage_valid|push\$|credit_stage|rec_credit\$)",
     "link stages"),
    (r"g_link\[\d\]\.u_link_rx\.", "link receivers"),
    (r"(u_epoch\.|u_arbiter\.|granted_|desc_write_|clear_half\[|emit_start\$|emit_epoch\$"
     r"|emit_count\[)", "epoch control and arbiter"),
    (r"(u_regs\.|u_apb_bridge\.|u_bist\.|bist_|apb_|request|acknowledge\$|response_|run\$"
     r"|cfg_max_rounds\[|top_idle\$)", "APB registers and BIST"),
    (r"u_(core|apb)_lockup\.", "test and clock cells"),
    (r"(u_(core|apb)_reset_sync\.|core_reset_n\$)", "other"),
]

# cells that the flow adds after synthesis, by the name their stage gives them
ADDED = [
    (r"clkbuf_", "test and clock cells", "clock tree buffers"),
    (r"scan_mode_port", "test and clock cells", "scan_mode port buffer"),
    (r"hold\d", "repair buffers", "hold buffers"),
    (r"(place|rebuffer|clone|split)\d", "repair buffers", "placement and timing repair"),
    (r"(load_slew|wire)\d", "repair buffers", "slew and long-wire buffers"),
    (r"(input|output)\d", "repair buffers", "port buffers"),
    (r"fanout_", "repair buffers", "reset and flag-clear trees"),
    (r"reset_tie_", "other", "reset synchronizer ties"),
]

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_PINS = {"CLK"}
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
DECLARATIONS = ("module", "input", "output", "inout", "wire", "reg", "assign", "endmodule")


def fail(message):
    print(f"cell_census: {message}", file=sys.stderr)
    sys.exit(1)


def home_of(name):
    for pattern, row in HOMES:
        if re.match(pattern, name):
            return row
    return None


def clean(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def read_netlist(path, masters):
    """Standard cells of the top module, name -> (master, {pin: net}), and the number of macros."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        text = handle.read()
    start = text.find("module cmu(")
    if start < 0:
        fail(f"no module cmu in {path}")
    end = text.find("endmodule", start)
    cells = {}
    macros = 0
    for statement in text[start:end].split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATIONS:
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        master_name, name, body = match.groups()
        master = masters.get(master_name)
        if master is None:
            fail(f"{master_name} of {clean(name)} is in no library of the database")
        if master.getType() == "BLOCK":
            macros += 1
            continue
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        if len(pins) != len(re.findall(r"(?:^|[\s,])\.\w+\s*\(", body)):
            fail(f"unparsed pin list of {clean(name)}: {body[:80]}")
        cells[clean(name)] = (master_name, pins)
    return cells, macros


def attribute(cells, directions):
    """Unit of every standard cell, by its name where it has one and otherwise by connectivity.

    A gate takes the unit of the nearest register, counted in gates through its loads or its drivers,
    and its loads' side wins a tie. At equal distance the unit with the most neighbours wins. Macros
    and ports belong to no unit."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net or "'" in net or pin in CLOCK_PINS:
                continue
            if directions[master][pin] == "OUTPUT":
                drivers[net] = name
            else:
                loads[net].append(name)

    # A few registers (10 in run 12's netlist) come out of synthesis named by number, and they take
    # their unit the way gates do.
    units = {}
    gates = []
    for name, (master, _) in cells.items():
        home = home_of(name)
        if home is None and not re.match(r"^_\d+_$", name):
            fail(f"named cell {name} has no unit")
        if home is None:
            gates.append(name)
        else:
            units[name] = home

    fanout = {}
    fanin = {}
    for name in gates:
        master, pins = cells[name]
        fanout[name] = [load for pin, net in pins.items()
                        if directions[master][pin] == "OUTPUT" for load in loads.get(net, [])]
        fanin[name] = [drivers[net] for pin, net in pins.items()
                       if directions[master][pin] != "OUTPUT" and net in drivers]

    # The reset synchronizers and the core reset register reach nearly every register through gates
    # that belong to those registers' units, so they lend their own unit to none.
    def spread(neighbours):
        distance = {}
        unit = {}
        frontier = {name: row for name, row in units.items() if row != "other"}
        level = 0
        while frontier:
            level += 1
            reached = {}
            for name in gates:
                if name in distance:
                    continue
                votes = collections.Counter(frontier[other] for other in neighbours[name]
                                            if other in frontier)
                if votes:
                    best = max(votes.values())
                    reached[name] = min((row for row in votes if votes[row] == best), key=ROWS.index)
            for name, row in reached.items():
                distance[name] = level
                unit[name] = row
            frontier = reached
        return distance, unit

    sink_distance, sink_unit = spread(fanout)
    source_distance, source_unit = spread(fanin)
    unreached = 0
    for name in gates:
        sink = sink_distance.get(name)
        source = source_distance.get(name)
        if sink is None and source is None:
            units[name] = "other"
            unreached += 1
        elif source is None or (sink is not None and sink <= source):
            units[name] = sink_unit[name]
        else:
            units[name] = source_unit[name]
    return units, len(gates), unreached


def placed(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None:
        fail(f"no design in {path}")
    return db, chip.getBlock()


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(cell).rjust(width) if re.match(r"^\**[\d,]", str(cell)) else str(cell).ljust(width)
                 for cell, width in zip(row, widths)]
        lines.append(" ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the top's synthesized netlist (1_synth.v)")
    parser.add_argument("--top", required=True, help="the top's final database (6_final.odb)")
    parser.add_argument("--tile", required=True, help="the tile's final database (6_final.odb)")
    args = parser.parse_args()

    # top database and its libraries
    top_db, top = placed(args.top)
    masters = {master.getName(): master for library in top_db.getLibs() for master in library.getMasters()}
    directions = {name: {term.getName(): term.getIoType() for term in master.getMTerms()}
                  for name, master in masters.items()}

    # synthesis
    cells, synth_macros = read_netlist(args.netlist, masters)
    units, gates, unreached = attribute(cells, directions)
    synth_cells = collections.Counter()
    synth_flops = collections.Counter()
    for name, (master, _) in cells.items():
        row = units[name]
        if master.startswith("ICG"):
            row = "test and clock cells"
        units[name] = row
        synth_cells[row] += 1
        if FLOP.match(master):
            synth_flops[row] += 1

    # as placed
    placed_cells = collections.Counter()
    placed_flops = collections.Counter()
    added = collections.Counter()
    unknown = collections.Counter()
    physical = 0
    macros = 0
    for inst in top.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL_TYPES:
            physical += 1
            continue
        if master.getType() == "BLOCK":
            macros += 1
            continue
        if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            fail(f"{inst.getName()} is not placed")
        name = inst.getName().replace("\\[", "[").replace("\\]", "]")
        row = units.get(name)
        if row is None:
            for pattern, added_row, group in ADDED:
                if re.match(pattern, name):
                    row = added_row
                    added[(added_row, group)] += 1
                    break
        if row is None:
            row = "other"
            unknown[re.sub(r"\d+", "N", name)] += 1
        placed_cells[row] += 1
        if FLOP.match(master.getName()):
            placed_flops[row] += 1
    found = {inst.getName().replace("\\[", "[").replace("\\]", "]") for inst in top.getInsts()}
    missing = collections.Counter(units[name] for name in cells if name not in found)

    # tile
    _, tile = placed(args.tile)
    tile_cells = 0
    tile_physical = 0
    for inst in tile.getInsts():
        if inst.getMaster().getType() in PHYSICAL_TYPES:
            tile_physical += 1
        else:
            tile_cells += 1

    # report
    rows = [[row, number(synth_cells[row]), number(placed_cells[row]), number(synth_flops[row])]
            for row in ROWS]
    rows.append(["**total**", f"**{number(sum(synth_cells.values()))}**",
                 f"**{number(sum(placed_cells.values()))}**", f"**{number(sum(synth_flops.values()))}**"])
    print(table(["Unit", "Cells at synthesis", "Instances as placed", "Flops"], rows))
    print()
    print(table(["Added after synthesis", "Row", "Instances"],
                [[group, row, number(added[(row, group)])] for _, row, group in ADDED if (row, group) in added]))
    print()
    unit_total = TILES * tile_cells + sum(placed_cells.values())
    print(table(["Part", "Instances as placed"], [
        [f"tiles, {TILES} x {number(tile_cells)}", number(TILES * tile_cells)],
        ["top, own cells", number(sum(placed_cells.values()))],
        ["**unit**", f"**{number(unit_total)}**"],
        ["requirement", number(REQUIREMENT)],
        ["over the requirement", f"{number(unit_total - REQUIREMENT)} "
                                 f"({100.0 * (unit_total - REQUIREMENT) / REQUIREMENT:.1f}%)"],
    ]))
    print()
    print(f"synthesis: {number(len(cells))} standard cells and {synth_macros} macros, "
          f"{number(gates)} named by number and given a unit by connectivity, {unreached} of them reaching "
          f"no register")
    print(f"placed: flops {number(sum(placed_flops.values()))} (synthesis {number(sum(synth_flops.values()))}), "
          f"{macros} macros, taps and fill {number(physical)} aside")
    for row in ROWS:
        if placed_flops[row] != synth_flops[row]:
            print(f"placed: {row} has {placed_flops[row]} flops, {synth_flops[row]} at synthesis")
    for row, count in sorted(missing.items()):
        print(f"placed: {count} cells of {row} from synthesis are gone")
    for pattern, count in sorted(unknown.items()):
        print(f"placed: {count} instances named {pattern} have no known stage, counted as other")
    print(f"tile: {number(tile_cells)} instances, taps and fill {number(tile_physical)} aside")


main()
