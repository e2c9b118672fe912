"""Rounds of every tile in a VCD of the power-virus run, from each tile's round sequencer.

usage: python3 scripts/power_virus_rounds.py VCD [CLK_PERIOD_NS]

The VCD must hold cmu_tb.dut.u_tileK.u_rounds.phase, .done and .regrows for K = 0 to 7 (an RTL run). A cycle
is a round cycle when any phase bit is set, a window's rounds end at its done pulse, and a gap is the
cycles between one window's last round cycle and the next window's first.
"""

import re
import sys

TILES = 8


def fail(message):
    sys.exit(f"power_virus_rounds: FAIL: {message}")


def main():
    if len(sys.argv) < 2:
        fail("usage: power_virus_rounds.py VCD [CLK_PERIOD_NS]")
    path = sys.argv[1]
    period = float(sys.argv[2]) if len(sys.argv) > 2 else 1.0

    # header: identifiers of phase and done per tile
    scopes = []
    wanted = {}
    timescale_ns = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:]) if len(words) > 1 else next(lines)
                match = re.search(r"(\d+)\s*(fs|ps|ns|us)", text)
                if not match:
                    fail(f"cannot read the timescale '{text.strip()}'")
                timescale_ns = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[match.group(2)]
            elif words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var" and words[4] in ("phase", "done", "regrows"):
                tile = next((s for s in scopes if re.fullmatch(r"u_tile\d", s)), None)
                if tile and scopes[-1] == "u_rounds":
                    wanted[words[3]] = (int(tile[-1]), words[4])
            elif words[0] == "$enddefinitions":
                break
        if timescale_ns is None:
            fail("no timescale in the VCD")
        found = {entry for entry in wanted.values()}
        for tile in range(TILES):
            for name in ("phase", "done", "regrows"):
                if (tile, name) not in found:
                    fail(f"no u_tile{tile}.u_rounds.{name} in the VCD")

        # value changes
        value = {entry: 0 for entry in found}
        busy_since = [None] * TILES
        busy = [0.0] * TILES
        windows = [0] * TILES
        at_cap = [0] * TILES
        gaps = [[] for _ in range(TILES)]
        first = [None] * TILES
        last = [None] * TILES
        now = 0.0
        for line in lines:
            if line.startswith("#"):
                now = int(line[1:]) * timescale_ns
                continue
            if line.startswith("b"):
                bits, identifier = line[1:].split()
                number = int(bits.replace("x", "0").replace("z", "0"), 2)
            elif line[:1] in "01xz" and line.strip():
                number, identifier = (1 if line[0] == "1" else 0), line[1:].strip()
            else:
                continue
            if identifier not in wanted:
                continue
            tile, name = wanted[identifier]
            if name == "phase":
                if number and busy_since[tile] is None:
                    busy_since[tile] = now
                    if first[tile] is None:
                        first[tile] = now
                    if last[tile] is not None:
                        gaps[tile].append((now - last[tile]) / period)
                elif not number and busy_since[tile] is not None:
                    busy[tile] += now - busy_since[tile]
                    busy_since[tile] = None
                    last[tile] = now
            elif name == "done" and number and not value[(tile, name)]:
                windows[tile] += 1
                at_cap[tile] += value[(tile, "regrows")] == 4
            value[(tile, name)] = number

    print(f"{'tile':<5} {'windows':>7} {'4 regrows':>9} {'round cycles':>12} {'per window':>10} {'span cycles':>11} "
          f"{'in rounds':>9} {'gap min':>7} {'gap mean':>8} {'gap max':>7}")
    for tile in range(TILES):
        if not windows[tile] or first[tile] is None or last[tile] is None:
            fail(f"tile {tile} ran no rounds")
        span = (last[tile] - first[tile]) / period
        cycles = busy[tile] / period
        spread = gaps[tile] or [0.0]
        print(f"{tile:<5} {windows[tile]:7d} {at_cap[tile]:9d} {cycles:12.0f} {cycles / windows[tile]:10.1f} {span:11.0f} "
              f"{100 * cycles / span:8.1f}% {min(spread):7.0f} {sum(spread) / len(spread):8.1f} {max(spread):7.0f}")


if __name__ == "__main__":
    main()
