#!/usr/bin/env python3
"""Hand-off SDC of one mode, from what write_sdc wrote in scripts/handoff_sdc.tcl."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

CORNERS = ("ss", "tt", "ff")
PORT_COMMANDS = ("set_input_delay", "set_output_delay", "set_driving_cell", "set_load")
SECTION_ORDER = ("clocks", "budgets", "exceptions", "tests", "derates", "boundary")


def fail(message):
    print(f"handoff_sdc: FAIL: {message}")
    sys.exit(1)


def commands(path):
    """write_sdc's commands, each on one line, without the banner comments."""
    joined, pending = [], ""
    for line in open(path):
        line = line.rstrip("\n")
        if not pending and (not line.strip() or line.startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1].strip() + " "
            continue
        joined.append(pending + line.strip())
        pending = ""
    if pending:
        fail(f"{path} ends inside a continued line")
    return joined


def buses(netlist, top):
    """{port: set of bit indices} of the top module's bus ports."""
    text = open(netlist).read()
    start = text.find(f"module {top} ")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        fail(f"no module {top} in {netlist}")
    found = {}
    for msb, lsb, name in re.findall(r"^\s*(?:input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+);", text[start:end], re.M):
        low, high = sorted((int(msb), int(lsb)))
        found[name] = set(range(low, high + 1))
    return found


def number(text):
    value = float(text)
    return f"{value:.4f}".rstrip("0").rstrip(".") if value != int(value) else str(int(value))


def compact(ports, widths):
    """Port names with every complete bus written as name[*], in a stable order."""
    bits = defaultdict(set)
    single = []
    for port in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if match and match.group(1) in widths:
            bits[match.group(1)].add(int(match.group(2)))
        else:
            single.append(port)
    names = list(single)
    for bus, indices in bits.items():
        if indices == widths[bus]:
            names.append(f"{bus}[*]")
        else:
            names.extend(f"{bus}[{index}]" for index in sorted(indices))
    return sorted(names, key=lambda name: re.sub(r"\[(\d+)\]", lambda m: f"[{int(m.group(1)):06d}]", name))


def wrap(head, names, kind="ports"):
    """head [get_ports {a b ...}] with long lists continued on indented lines."""
    if len(names) == 1 and re.fullmatch(r"\w+", names[0]):
        return f"{head} [get_{kind} {names[0]}]"
    lines, line = [], f"{head} [get_{kind} {{"
    for name in names:
        piece = name if line.endswith("{") else " " + name
        if len(line) + len(piece) > 110:
            lines.append(line + " \\")
            line = "    " + name
        else:
            line += piece
    lines.append(line + "}]")
    return "\n".join(lines)


def fold(command):
    """A long command continued on indented lines."""
    lines, line = [], ""
    for word in command.split(" "):
        if line and len(line) + len(word) + 1 > 110:
            lines.append(line + " \\")
            line = "    " + word
        else:
            line = f"{line} {word}" if line else word
    return "\n".join(lines + [line])


def simplify(command):
    """Plain object lists and numbers in one write_sdc command."""
    command = re.sub(r"\[get_(clocks|ports) \{([\w$]+)\}\]", r"[get_\1 \2]", command)
    command = re.sub(r"-clock \[get_clocks (\w+)\]", r"-clock \1", command)
    command = re.sub(r"-pin \{(\w+)\}", r"-pin \1", command)
    command = command.replace(" -input_transition_rise 0.0000 -input_transition_fall 0.0000", "")

    # [list [get_cells {a}] [get_cells {b}]] becomes [get_cells {a b}]
    def merge(match):
        kinds = re.findall(r"\[get_(\w+) (?:\{([^}]*)\}|([^\]\s]+))\]", match.group(0))
        kinds = [(kind, braced or bare) for kind, braced, bare in kinds]
        if len({kind for kind, _ in kinds}) != 1:
            return match.group(0)
        return f"[get_{kinds[0][0]} {{{' '.join(name for _, name in kinds)}}}]"
    command = re.sub(r"\[list (?:\[get_\w+ (?:\{[^}]*\}|[^\]\s]+)\]\s*)+\]", merge, command)
    return re.sub(r"(?<![\w.\[{$])(-?\d+\.\d+)(?![\w.])", lambda m: number(m.group(1)), command)


def section(command):
    name = command.split()[0]
    if name in ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "create_generated_clock"):
        return "clocks"
    if name in ("set_input_delay", "set_output_delay"):
        return "budgets"
    if name in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_clock_groups"):
        return "exceptions"
    if name in ("set_case_analysis", "set_logic_zero", "set_logic_one"):
        return "tests"
    if name == "set_timing_derate":
        return "derates"
    if name in ("set_driving_cell", "set_load", "set_input_transition"):
        return "boundary"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="write_sdc output of scripts/handoff_sdc.tcl")
    parser.add_argument("--references", required=True, help="its port reference table")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--constraints", required=True, help="the SDC that scripts/handoff_sdc.tcl read")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    widths = buses(args.netlist, args.level)
    raw = commands(args.raw)
    if not raw or raw[0] != f"current_design {args.level}":
        fail(f"{args.raw} does not start with current_design {args.level}")

    # port references
    references = defaultdict(dict)
    for line in open(args.references):
        fields = line.split()
        if len(fields) != 7 or fields[0] != "reference" or fields[3] not in CORNERS:
            fail(f"cannot read '{line.strip()}' in {args.references}")
        _, clock, pin, corner, sinks, mean, arrival = fields
        references[clock].update(pin=pin, sinks=int(sinks))
        references[clock][corner] = (float(arrival), float(mean))
    for clock, found in references.items():
        if any(corner not in found for corner in CORNERS):
            fail(f"{args.references} lacks a corner of {clock}")

    # Each port command on one port is grouped with the same command on other ports.
    groups, order, kept = defaultdict(list), [], []
    clocks_of = defaultdict(set)
    for command in raw[1:]:
        name = command.split()[0]
        if section(command) is None:
            fail(f"unexpected command in {args.raw}: {command[:80]}")
        match = re.fullmatch(r"(.*) \[get_ports \{([^}]*)\}\]", command)
        if name in PORT_COMMANDS and match:
            head, port = match.groups()
            if " " in port:
                fail(f"several ports in one command of {args.raw}: {command[:80]}")
            clock = re.search(r"-clock \[get_clocks \{(\w+)\}\]", head)
            if clock:
                clocks_of[(name, port, "-max" in head)].add(clock.group(1))
            if head not in groups:
                order.append(head)
            groups[head].append(port)
        else:
            kept.append(fold(simplify(command)))

    # -add_delay only matters where a port has budgets of several clocks
    single_clock = all(len(clocks) == 1 for clocks in clocks_of.values())
    blocks = defaultdict(list)
    for command in kept:
        if command not in blocks[section(command)]:
            blocks[section(command)].append(command)

    # budgets by direction, clock and ports, the -max line ahead of the -min one
    def rank(head):
        clock = re.search(r"-clock \[get_clocks \{(\w+)\}\]", head)
        names = compact(groups[head], widths)
        return (head.split()[0], clock.group(1) if clock else "", names[0], "-min" in head)
    for head in sorted(order, key=lambda head: rank(head) if section(head) == "budgets" else ("",)):
        text = simplify(head)
        if single_clock:
            text = text.replace(" -add_delay", "")
        blocks[section(head)].append(wrap(text, compact(groups[head], widths)))

    digest = hashlib.sha256(open(args.database, "rb").read()).hexdigest()
    constraints = hashlib.sha256(open(args.constraints, "rb").read()).hexdigest()
    header = [
        f"# {args.level} constraints, {args.mode} mode (ps, fF)",
        "#",
        "# Written by scripts/handoff_sdc.tcl and scripts/handoff_sdc.py. OpenROAD read the final database",
        f"# ({args.database}, sha256 {digest[:16]}) with its SS, TT and FF parasitics and the constraints",
        f"# {args.constraints} (sha256 {constraints[:16]}) with SIGNOFF_MODE={args.mode}.",
        "# write_sdc wrote them back, and the port commands were then grouped by bus and the derates written",
        "# once. No file of the sign-off command and no environment variable is read here.",
        "#",
        "# The kit's SEQ libraries were read as the copies in liberty/ of this folder, whose clock gates keep",
        "# their rising GCLK arc when scan_en is held high.",
        "#",
        "# Port budgets count from the clock arrival at one register a clock, the one nearest the mean arrival",
        "# of the clock's registers at every corner (the project SDC's at_mean_arrival). Arrivals in ps, with",
        "# that mean in brackets:",
    ]
    for clock in sorted(references):
        found = references[clock]
        times = "  ".join(f"{corner.upper()} {found[corner][0]:.1f} ({found[corner][1]:.1f})" for corner in CORNERS)
        header.append(f"#   {clock} {found['pin']} of {found['sinks']} registers: {times}")
    header += [
        "#",
        "# The netlist has its clock tree, so the clocks are propagated. Read the parasitics after this file,",
        "# because OpenSTA does not time a load set after them until they are read again.",
    ]

    titles = {"clocks": "clocks", "budgets": "port budgets", "exceptions": "resets and clock crossings",
              "tests": "test controls", "derates": "derates", "boundary": "drivers and loads"}
    out = header + ["", f"current_design {args.level}", f"set_units -time ps -capacitance fF"]
    for name in SECTION_ORDER:
        if blocks[name]:
            out += ["", f"# {titles[name]}"] + blocks[name]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"handoff_sdc: {args.out}, {sum(len(block) for block in blocks.values())} commands "
          f"from {len(raw) - 1} of write_sdc")


if __name__ == "__main__":
    main()
