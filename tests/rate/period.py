#!/usr/bin/env python3
"""Cycles a window at the result port, from the last word of window 4 to that of the last window.

Usage: period.py SITES LOG... Fails when a stream is not measured, when the bench printed an error
other than its own rate lines, or when a figure is over 256 x SITES / 24.
"""

import sys

STREAMS = ("throughput", "spanning", "dense")

sites = int(sys.argv[1])
bound = 256 * sites / 24
status = 0
for path in sys.argv[2:]:
    close = {}
    errors = []
    with open(path) as log:
        for line in log:
            if line.startswith("CLOSE "):
                _, stream, window, cycle = line.split()
                close.setdefault(stream, {})[int(window)] = int(cycle)
            elif line.startswith("ERROR") and "cycles per window" not in line and "window timing" not in line:
                errors.append(line.strip())
    figures = []
    for stream in STREAMS:
        cycles = close.get(stream)
        if not cycles or 4 not in cycles:
            figures.append(f"{stream} not measured")
            status = 1
            continue
        last = max(cycles)
        period = (cycles[last] - cycles[4]) / (last - 4)
        over = period > bound
        status |= over
        figures.append(f"{stream} {period:.2f}{' over' if over else ''}")
    if errors:
        status = 1
    name = path.rsplit("/", 1)[-1].removesuffix(".log")
    print(f"{name}: {', '.join(figures)}; {len(errors)} other errors {errors[:1]}")
print(f"bound {bound:.2f} cycles a window at {sites} sites")
sys.exit(status)
