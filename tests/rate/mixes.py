#!/usr/bin/env python3
"""Writes sustained streams in which each run joins an earlier cluster with a given chance."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import cases  # noqa: E402

# windows a stream, by the share of runs that join an earlier cluster
WINDOWS = {8: 40, 20: 24, 40: 24, 60: 14, 90: 14}
STREAMS = ("throughput", "spanning", "dense")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sites", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    # Two folders a share, each with three streams under the names that test=throughput reads.
    cases.use_sites(arguments.sites)
    for share, count in WINDOWS.items():
        for part in (0, 1):
            folder = arguments.out / f"s{arguments.sites}_j{share:02d}_{part}"
            folder.mkdir(parents=True, exist_ok=True)
            for index, name in enumerate(STREAMS):
                seed = 1000 * arguments.sites + 10 * share + 3 * part + index
                windows = cases.spanning_case(seed, count, join=share / 100, least=0.0)
                cases.write_case(folder, name, windows)


if __name__ == "__main__":
    main()
