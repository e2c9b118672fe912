#!/usr/bin/env python3
"""Abstract of a level against its netlist: a pin for every port, supply pins on the power pin layer.

With --out, the abstract is written again with the obstruction of the power pin layer cut around the
supply pins, with the layer's spacing between them, since write_abstract_lef covers the whole outline
on every layer, the supply pins included, so that a chip's tools would see those pins blocked. Only
for a level whose power pin layer carries nothing but the supply (the unit's M9). With --clear-pins
the check also fails if an obstruction lies on or near a supply pin of that layer.
"""

import argparse
import re
import sys


def fail(message):
    print(f"handoff_lef: FAIL: {message}")
    sys.exit(1)


def rects(text):
    return [tuple(float(value) for value in found)
            for found in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text)]


def overlaps(one, two, gap=0.0):
    return (one[0] < two[2] + gap and two[0] - gap < one[2] and
            one[1] < two[3] + gap and two[1] - gap < one[3])


def cut_around(outline, pins, gap):
    """The outline less every pin grown by gap, as rectangles on a grid of their edges."""
    grown = [(x0 - gap, y0 - gap, x1 + gap, y1 + gap) for x0, y0, x1, y1 in pins]
    xs = sorted({outline[0], outline[2]} | {min(max(v, outline[0]), outline[2]) for g in grown for v in (g[0], g[2])})
    ys = sorted({outline[1], outline[3]} | {min(max(v, outline[1]), outline[3]) for g in grown for v in (g[1], g[3])})
    columns = []
    for x0, x1 in zip(xs, xs[1:]):
        runs = []
        for y0, y1 in zip(ys, ys[1:]):
            cell = (x0, y0, x1, y1)
            if any(overlaps(cell, g) for g in grown):
                continue
            if runs and runs[-1][1] == y0:
                runs[-1] = (runs[-1][0], y1)
            else:
                runs.append((y0, y1))
        columns.append((x0, x1, runs))
    merged = []
    for x0, x1, runs in columns:
        if merged and merged[-1][2] == runs and merged[-1][1] == x0:
            merged[-1] = (merged[-1][0], x1, runs)
        else:
            merged.append((x0, x1, runs))
    return [(x0, y0, x1, y1) for x0, x1, runs in merged for y0, y1 in runs]


def cut_obstruction(text, level, layer, gap):
    """The abstract with the obstruction on layer replaced by the outline cut around the supply pins."""
    macro = re.search(rf"^MACRO {level}\n(.*?)^END {level}$", text, re.M | re.S)
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    pins = []
    for name in ("VDD", "VSS"):
        pin = re.search(rf"^  PIN {name}\n(.*?)^  END {name}$", body, re.M | re.S)
        if not pin:
            fail(f"no {name} pin")
        for group in re.findall(rf"LAYER {layer} ;\n((?:\s+RECT [^\n]*\n)+)", pin.group(1)):
            pins += rects(group)
    if not pins:
        fail(f"no supply pin shape on {layer}")
    obstruction = re.search(rf"(^  OBS\n(?:.*\n)*?    LAYER {layer} ;\n)((?:\s+RECT [^\n]*\n)+)", body, re.M)
    if not obstruction:
        fail(f"no obstruction on {layer}")
    if rects(obstruction.group(2)) != [outline]:
        fail(f"the obstruction on {layer} is not the outline alone")
    shapes = "".join(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n"
                     for x0, y0, x1, y1 in cut_around(outline, pins, gap))
    start = macro.start(1) + obstruction.start(2)
    end = macro.start(1) + obstruction.end(2)
    return text[:start] + shapes + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True, help="flow/LEVEL/settings.tcl, for power_pin_layer")
    parser.add_argument("--out", help="write the abstract here with the power pin layer's obstruction cut")
    parser.add_argument("--clear-pins", action="store_true",
                        help="fail if an obstruction lies on or near a supply pin of the power pin layer")
    # M9's spacing table gives 1.0 um beside shapes 1 um wide and more over a parallel run of 1.8 um
    # and more, which the 2 um straps have.
    parser.add_argument("--gap", type=float, default=1.0, help="um between a supply pin and the obstruction")
    args = parser.parse_args()

    layer = re.search(r"^set power_pin_layer (\S+)", open(args.settings).read(), re.M)
    if not layer:
        fail(f"no power_pin_layer in {args.settings}")
    layer = layer.group(1)

    text = open(args.lef).read()
    if args.out:
        text = cut_obstruction(text, args.level, layer, args.gap)
    macro = re.search(rf"^MACRO {args.level}\n(.*?)^END {args.level}$", text, re.M | re.S)
    if not macro:
        fail(f"no MACRO {args.level} in {args.lef}")
    body = macro.group(1)
    if not re.search(r"^\s*SIZE [\d.]+ BY [\d.]+ ;", body, re.M):
        fail(f"{args.level} has no SIZE")
    if not re.search(r"^\s*OBS\n", body, re.M):
        fail(f"{args.level} has no obstructions")

    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        use = re.search(r"USE (\w+) ;", pin)
        layers = set(re.findall(r"LAYER (\w+) ;", pin))
        shapes = len(re.findall(r"^\s*RECT ", pin, re.M))
        pins[name] = (use.group(1) if use else "", layers, shapes)

    # signal ports of the netlist
    netlist = open(args.netlist).read()
    start = netlist.find(f"module {args.level} ")
    end = netlist.find("endmodule", start)
    if start < 0 or end < 0:
        fail(f"no module {args.level} in {args.netlist}")
    ports = []
    for bus, name in re.findall(r"^\s*(?:input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", netlist[start:end], re.M):
        if bus:
            high, low = sorted(int(bit) for bit in re.findall(r"\d+", bus))[::-1]
            ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
        else:
            ports.append(name)
    missing = [port for port in ports if port not in pins or not pins[port][2]]
    if missing:
        fail(f"{len(missing)} ports without a pin shape, for example {missing[:3]}")

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins:
            fail(f"no {supply} pin")
        found_use, layers, shapes = pins[supply]
        if found_use != use:
            fail(f"{supply} is USE {found_use or 'unset'}, expected {use}")
        if layers != {layer}:
            fail(f"{supply} is on {' '.join(sorted(layers)) or 'no layer'}, expected {layer} alone")
        print(f"handoff_lef: {supply} {shapes} shapes on {layer}")

    if args.clear_pins:
        # No obstruction of the written abstract may lie on a supply pin of the power pin layer or nearer
        # than the gap.
        supply_shapes = []
        for name in ("VDD", "VSS"):
            pin = re.search(rf"^  PIN {name}\n(.*?)^  END {name}$", body, re.M | re.S)
            for group in re.findall(rf"LAYER {layer} ;\n((?:\s+RECT [^\n]*\n)+)", pin.group(1)):
                supply_shapes += rects(group)
        obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
        blocked = []
        for group in re.findall(rf"LAYER {layer} ;\n((?:\s+RECT [^\n]*\n)+)", obstruction.group(1)):
            blocked += rects(group)
        near = [(shape, pin) for shape in blocked for pin in supply_shapes if overlaps(shape, pin, args.gap - 1e-6)]
        if near:
            fail(f"{len(near)} obstructions on {layer} lie on or within {args.gap} um of a supply pin, "
                 f"for example {near[0][0]} by {near[0][1]}")
        print(f"handoff_lef: {len(blocked)} obstructions on {layer}, none within {args.gap} um of a supply pin")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(f"handoff_lef: {args.level} {len(ports)} signal pins, supply pins on {layer}: PASS")


if __name__ == "__main__":
    main()
