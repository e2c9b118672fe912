#!/usr/bin/env python3
"""Abstract of a level against its netlist: a pin for every port, supply pins on the power pin layer."""

import argparse
import re
import sys


def fail(message):
    print(f"handoff_lef: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True, help="flow/LEVEL/settings.tcl, for power_pin_layer")
    args = parser.parse_args()

    layer = re.search(r"^set power_pin_layer (\S+)", open(args.settings).read(), re.M)
    if not layer:
        fail(f"no power_pin_layer in {args.settings}")
    layer = layer.group(1)

    text = open(args.lef).read()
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
    print(f"handoff_lef: {args.level} {len(ports)} signal pins, supply pins on {layer}: PASS")


if __name__ == "__main__":
    main()
