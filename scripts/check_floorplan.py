#!/usr/bin/env python3
"""Holds a placed database and the flow's settings to the level's floorplan and scan targets.

Usage: scripts/check_floorplan.py LEVEL DATABASE
"""

import fnmatch
import os
import re
import sys

try:
    import odb
except ImportError:
    # odb only exists inside OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

TARGETS = {
    "cmu_tile": {
        "utilization": (58.0, 2.0),
        "aspect": (1.5, 0.03),
        "max_layer": "M6",
        "power_layer": "M6",
        "pins": {
            "north": ["north_*"],
            "south": ["south_*", "rec_*", "cfg_*", "stat_*"],
            "west": ["clk", "rst_n", "scan_*"],
        },
        "macros": {},
        "chains": 1,
    },
    "cmu": {
        "utilization": None,
        "aspect": None,
        "max_layer": "M7",
        "power_layer": "M9",
        "pins": {
            "north": ["north_*"],
            "south": ["south_*"] + [f"scan_{way}[{cut}]" for way in ("in", "out") for cut in range(8)],
            "east": ["result_*", "apb_*", "pclk", "presetn"],
            "west": ["clk", "rst_n", "scan_en", "scan_mode"] + [f"scan_{way}[{cut}]" for way in ("in", "out") for cut in (8, 9)],
        },
        "macros": {
            "fakeram_256x64": {"R0", "MY"},
            "fakeram7_256x32": {"R0", "MY"},
            "cmu_tile": {"R0"},
        },
        "chains": 10,
    },
}

# pass-through cells that repair may put into a chain
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV)")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def is_flop(master):
    # The reset synchronizers use the only flop with an asynchronous reset, which has no scan twin.
    name = master.getName()
    return name.startswith(("DFF", "SDF")) and not name.startswith("DFFASR")


def check_outline(block, target, errors):
    core = block.getCoreArea()
    scale = block.getDbUnitsPerMicron()
    width = core.dx() / scale
    height = core.dy() / scale
    print(f"core {width:.3f} x {height:.3f} um")
    if target["aspect"]:
        ratio, tolerance = target["aspect"]
        if height <= width or abs(height / width - ratio) > tolerance:
            errors.append(f"core {width:.2f} x {height:.2f} um is not {ratio}:1 with the long side north-south")
    if target["utilization"]:
        used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
        utilization = 100.0 * used / (core.dx() * core.dy())
        print(f"utilization {utilization:.1f}%")
        goal, tolerance = target["utilization"]
        if abs(utilization - goal) > tolerance:
            errors.append(f"utilization {utilization:.1f}% is outside {goal} +- {tolerance}%")


def pin_side(box, die):
    sides = []
    if box.yMax() == die.yMax():
        sides.append("north")
    if box.yMin() == die.yMin():
        sides.append("south")
    if box.xMin() == die.xMin():
        sides.append("west")
    if box.xMax() == die.xMax():
        sides.append("east")
    return sides


def check_pins(block, tech, target, errors):
    die = block.getDieArea()
    max_level = tech.findLayer(target["max_layer"]).getRoutingLevel()
    power_layer = target["power_layer"]
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            errors.append(f"pin {name} is not placed")
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            if layers != {power_layer}:
                errors.append(f"supply pin {name} is on {sorted(layers)}, not {power_layer}")
            continue
        sides = [side for side, patterns in target["pins"].items()
                 if any(name == pattern or fnmatch.fnmatchcase(bus_base(name), pattern) for pattern in patterns)]
        if len(sides) != 1:
            errors.append(f"pin {name} has no single side in the targets")
            continue
        for box in boxes:
            if sides[0] not in pin_side(box, die):
                errors.append(f"pin {name} is not on the {sides[0]} edge")
            if box.getTechLayer().getRoutingLevel() > max_level:
                errors.append(f"pin {name} is on {box.getTechLayer().getName()}, above {target['max_layer']}")


def check_layers(block, tech, target, settings, errors):
    if settings.get("max_layer") != target["max_layer"]:
        errors.append(f"settings route signals to {settings.get('max_layer')}, not {target['max_layer']}")
    power_level = tech.findLayer(target["power_layer"]).getRoutingLevel()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        layers = {box.getTechLayer() for swire in net.getSWires() for box in swire.getWires()}
        for layer in layers:
            if layer and layer.getRoutingLevel() > power_level:
                errors.append(f"supply {net.getName()} has wires on {layer.getName()}")


def check_placement(block, target, errors):
    core = block.getCoreArea()
    halo = 0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            errors.append(f"{inst.getName()} is not placed")
            continue
        if master.isBlock():
            allowed = target["macros"].get(master.getName())
            if allowed is None:
                errors.append(f"macro {inst.getName()} ({master.getName()}) is not expected at this level")
            elif inst.getOrient() not in allowed:
                errors.append(f"macro {inst.getName()} is {inst.getOrient()}, not one of {sorted(allowed)}")
            macros.append(inst)
            continue
        # centres, because global placement leaves cells overhanging the core edge until legalization
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        if not (core.xMin() <= x <= core.xMax() and core.yMin() <= y <= core.yMax()):
            errors.append(f"{inst.getName()} lies outside the core")
    for macro in macros:
        box = macro.getBBox()
        halo = macro.getHalo()
        left, bottom, right, top = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if halo:
            left, bottom = left - halo.xMin(), bottom - halo.yMin()
            right, top = right + halo.xMax(), top + halo.yMax()
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or inst.getMaster().getType() == "CORE_WELLTAP":
                continue
            cell = inst.getBBox()
            if cell.xMin() < right and cell.xMax() > left and cell.yMin() < top and cell.yMax() > bottom:
                errors.append(f"{inst.getName()} lies in the keep-out of {macro.getName()}")
                break


def chain_successors(net):
    """Scan inputs and lockup latches reached from a net, through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDF") and pin == "SI":
                found.append(inst)
            elif inst.getMaster().isBlock() and bus_base(pin) == "scan_in":
                found.append(inst)
            elif master.startswith("DLL") and pin == "D":
                found.append(inst)
            elif PASS_THROUGH.match(master):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet():
                        pending.append(output.getNet())
        for bterm in current.getBTerms():
            if bus_base(bterm.getName()) == "scan_out":
                found.append(bterm)
    return found


def check_scan(block, target, errors):
    flops = {inst.getName() for inst in block.getInsts() if is_flop(inst.getMaster())}
    plain = sorted(name for name in flops if not block.findInst(name).getMaster().getName().startswith("SDF"))
    if plain:
        errors.append(f"{len(plain)} flops are not scan flops, for example {plain[0]}")
    inputs = sorted((bterm for bterm in block.getBTerms() if bus_base(bterm.getName()) == "scan_in"),
                    key=lambda bterm: bterm.getName())
    if len(inputs) != target["chains"]:
        errors.append(f"{len(inputs)} scan inputs, not {target['chains']}")
    chained = set()
    for start in inputs:
        net = start.getNet()
        length = 0
        blocks = []
        while True:
            following = chain_successors(net) if net else []
            if len(following) != 1:
                errors.append(f"chain from {start.getName()} forks or breaks after {length} flops")
                break
            step = following[0]
            if isinstance(step, odb.dbBTerm):
                if bus_base(step.getName()) != "scan_out":
                    errors.append(f"chain from {start.getName()} ends at {step.getName()}")
                else:
                    through = f", through {', '.join(blocks)}" if blocks else ""
                    print(f"chain {start.getName()} -> {step.getName()}: {length} flops{through}")
                break
            name = step.getName()
            if step.getMaster().isBlock():
                blocks.append(step.getName())
                net = step.findITerm("scan_out").getNet() if step.findITerm("scan_out") else None
                continue
            if step.getMaster().getName().startswith("DLL"):
                if not re.search(r"(^|\.)u_\w*lockup\.u_latch$", name):
                    errors.append(f"chain from {start.getName()} passes latch {name}")
                    break
                net = step.findITerm("Q").getNet()
                continue
            if name in chained:
                errors.append(f"chain from {start.getName()} loops at {name}")
                break
            chained.add(name)
            length += 1
            net = step.findITerm("QN").getNet()
    missing = flops - chained
    if missing:
        errors.append(f"{len(missing)} flops are in no chain, for example {sorted(missing)[0]}")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in TARGETS:
        sys.exit(f"usage: {sys.argv[0]} {{{'|'.join(TARGETS)}}} DATABASE")
    level, path = sys.argv[1], sys.argv[2]
    target = TARGETS[level]
    settings = read_settings(f"flow/{level}/settings.tcl")
    if not os.path.exists(path):
        sys.exit(f"FAIL: {path} does not exist")

    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    block = database.getChip().getBlock()
    tech = database.getTech()

    errors = []
    if target["utilization"] and float(settings.get("utilization", 0)) != target["utilization"][0]:
        errors.append(f"settings ask for {settings.get('utilization')}% utilization")
    check_outline(block, target, errors)
    check_pins(block, tech, target, errors)
    check_layers(block, tech, target, settings, errors)
    check_placement(block, target, errors)
    check_scan(block, target, errors)

    for error in errors[:50]:
        print(f"FAIL: {error}")
    if len(errors) > 50:
        print(f"FAIL: {len(errors) - 50} more")
    print(f"{level}: {'FAIL' if errors else 'PASS'}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
