#!/usr/bin/env python3
"""Set the slack through the tiles' input pins from the views session beside the flat one.

Reads two logs of scripts/tile_input_paths.tcl at one corner (SESSION=views and SESSION=flat) and
prints the pins with the least flat slack, each with its slack in both sessions and how much the
views read better than flat timing, then the largest such difference over all pins.
"""
import argparse
import re
import sys

LINE = re.compile(r"^tile_input (\S+) (none|-?\d+(?:\.\d+)?)$")
END = re.compile(r"^tile_input_paths: (views|flat) (SS|FF) (\d+) pins$")


def read(path, session):
    slacks = {}
    ended = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("tile_input_paths:"):
                ended = END.match(line)
                if not ended:
                    sys.exit(f"{path}: {line}")
                continue
            if not line.startswith("tile_input "):
                continue
            found = LINE.match(line)
            if not found:
                sys.exit(f"{path}: unparsed line: {line}")
            pin, slack = found.groups()
            slacks[pin] = None if slack == "none" else float(slack)
    if not ended or ended.group(1) != session:
        sys.exit(f"{path}: no end line of a {session} session")
    return ended.group(2), slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views")
    parser.add_argument("flat")
    parser.add_argument("--rows", type=int, default=10)
    args = parser.parse_args()
    corner, views = read(args.views, "views")
    flat_corner, flat = read(args.flat, "flat")
    if corner != flat_corner:
        sys.exit(f"corners differ: {corner} and {flat_corner}")
    if set(views) != set(flat):
        sys.exit(f"pins differ: {len(set(views) ^ set(flat))} in one session only")
    both = [pin for pin in views if views[pin] is not None and flat[pin] is not None]
    one = [pin for pin in views if (views[pin] is None) != (flat[pin] is None)]
    if not both:
        sys.exit("no pin timed in both sessions")
    for pin in one:
        print(f"timed in one session only: {pin} views {views[pin]} flat {flat[pin]}")
    check = "setup" if corner == "SS" else "hold"
    print(f"{check} at {corner} through the tiles' input pins, ps ({len(both)} pins timed in both)")
    print(f"{'pin':32s} {'views':>8s} {'flat':>8s} {'views - flat':>13s}")
    for pin in sorted(both, key=lambda p: flat[p])[: args.rows]:
        print(f"{pin:32s} {views[pin]:8.1f} {flat[pin]:8.1f} {views[pin] - flat[pin]:13.1f}")
    worst = max(both, key=lambda p: views[p] - flat[p])
    print(f"largest views - flat: {worst} {views[worst] - flat[worst]:.1f} ps "
          f"(views {views[worst]:.1f}, flat {flat[worst]:.1f})")
    least = min(both, key=lambda p: views[p] - flat[p])
    print(f"smallest views - flat: {least} {views[least] - flat[least]:.1f} ps")


if __name__ == "__main__":
    main()
