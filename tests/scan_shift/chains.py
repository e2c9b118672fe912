#!/usr/bin/env python3
"""Trace the scan chains of a netlist from each scan_in to its scan_out."""

import argparse
import collections
import re
import sys

STATEMENT_END = re.compile(r";\s*(?:\n|$)")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HBx)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INVx\w*_ASAP7_75t_")


def clean(net):
    return net.strip()


class Module:
    def __init__(self, name):
        self.name = name
        self.outputs = set()
        self.instances = []
        self.loads = collections.defaultdict(list)

    def add_instance(self, cell, name, pins):
        index = len(self.instances)
        self.instances.append((cell, name, pins))
        for pin, net in pins.items():
            self.loads[net].append((index, pin))


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            text = re.sub(r"//[^\n]*", "", netlist.read())
        for body in re.findall(r"^\s*module\s+(.*?)^\s*endmodule", text, re.M | re.S):
            name = body.split("(", 1)[0].split()[0]
            module = Module(name)
            statements = STATEMENT_END.split(body)[1:]
            for statement in statements:
                statement = statement.strip()
                if not statement:
                    continue
                declaration = DECLARATION.match(statement)
                if declaration:
                    if declaration.group(1) == "output":
                        for port in declaration.group(5).split(","):
                            port = port.strip()
                            if declaration.group(2):
                                high, low = int(declaration.group(3)), int(declaration.group(4))
                                for bit in range(min(high, low), max(high, low) + 1):
                                    module.outputs.add(f"{port}[{bit}]")
                            else:
                                module.outputs.add(port)
                    continue
                if statement.startswith("assign"):
                    left, right = statement[len("assign"):].split("=", 1)
                    module.add_instance("assign", f"assign {clean(left)}",
                                        {"A": clean(right), "Y": clean(left)})
                    continue
                match = re.match(r"^(\\\S+|\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
                if match:
                    pins = {pin: clean(net) for pin, net in PIN.findall(match.group(3))}
                    module.add_instance(match.group(1), clean(match.group(2)), pins)
            modules[name] = module
    return modules


class ChainError(Exception):
    pass


def trace(modules, module_name, start, finish):
    """Follow a chain from net start to output net finish, through buffers and inverters."""
    module = modules[module_name]
    net = start
    flops = 0
    inverted = 0
    latch_last = False
    visited = set()
    while net != finish:
        if net in visited:
            raise ChainError(f"{module_name}: loop at net {net}")
        visited.add(net)

        # search the buffer tree below this net for the next chain element
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == finish:
                found.append(("port", None, parity))
            for index, pin in module.loads.get(current, []):
                cell, name, pins = module.instances[index]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, parity))
                elif LATCH.match(cell) and pin == "D" and "lockup" in name:
                    found.append(("latch", index, parity))
                elif cell in modules and pin == "scan_in":
                    found.append(("block", index, parity))
                elif (BUFFER.match(cell) or cell == "assign") and pin == "A" and "Y" in pins:
                    frontier.append((pins["Y"], parity))
                elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                    frontier.append((pins["Y"], parity ^ 1))
        if len(found) != 1:
            kinds = ", ".join(kind for kind, _, _ in found) or "nothing"
            raise ChainError(f"{module_name}: net {net} after {flops} flops leads to {kinds}")
        kind, index, parity = found[0]
        inverted ^= parity
        if kind == "port":
            break
        cell, name, pins = module.instances[index]
        latch_last = kind == "latch"
        if kind == "flop":
            flops += 1
            inverted ^= 1
            net = pins.get("QN")
        elif kind == "latch":
            net = pins.get("Q")
        else:
            inner_flops, inner_inverted, inner_latch = trace(modules, cell, "scan_in", "scan_out")
            flops += inner_flops
            inverted ^= inner_inverted
            latch_last = inner_latch
            net = pins.get("scan_out")
        if net is None:
            raise ChainError(f"{module_name}: {name} has no output on the chain")
    if not latch_last:
        raise ChainError(f"{module_name}: chain from {start} does not end in a lockup latch")
    return flops, inverted, latch_last


def count_scan_flops(modules, module_name):
    total = 0
    for cell, _, _ in modules[module_name].instances:
        if SCAN_FLOP.match(cell):
            total += 1
        elif cell in modules:
            total += count_scan_flops(modules, cell)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module at the top of the netlists")
    parser.add_argument("--plusargs", required=True, help="file to write the testbench's plusargs to")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = parse(args.netlists)
    if args.top not in modules:
        sys.exit(f"chains: FAIL: no module {args.top} in {' '.join(args.netlists)}")
    top = modules[args.top]
    ports = sorted(port for port in top.outputs if re.fullmatch(r"scan_out(\[\d+\])?", port))
    if not ports:
        sys.exit(f"chains: FAIL: {args.top} has no scan_out")

    # chains
    plusargs = [f"+chains={len(ports)}"]
    lengths = 0
    failed = False
    for chain in range(len(ports)):
        suffix = f"[{chain}]" if len(ports) > 1 else ""
        try:
            flops, inverted, _ = trace(modules, args.top, "scan_in" + suffix, "scan_out" + suffix)
        except ChainError as error:
            print(f"chains: chain {chain}: {error}")
            failed = True
            continue
        lengths += flops
        print(f"chains: chain {chain}: {flops} flops, output {'inverted' if inverted else 'true'}")
        plusargs += [f"+length{chain}={flops}", f"+invert{chain}={inverted}"]

    # full scan
    total = count_scan_flops(modules, args.top)
    print(f"chains: {lengths} of {total} scan flops on the chains")
    if lengths != total:
        failed = True
    if failed:
        print("chains: FAIL")
        sys.exit(1)
    with open(args.plusargs, "w") as out:
        out.write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
