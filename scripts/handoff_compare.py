#!/usr/bin/env python3
"""Worst slacks of the hand-off SDC sessions against the sign-off run's, per mode and corner."""

import argparse
import hashlib
import json
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")

# Sign-off takes the reference register nearest the mean clock arrival at its one corner, and the mean's
# own register arrives within 0.1 ps of it. The hand-off SDC keeps one register a clock for all corners,
# so a port path moves by that register's offset from the mean at the corner. The offset is taken on the
# mid arrival, while a port path counts from the late (setup) or early (hold) one, and two registers with
# the same mid arrival can differ by close to 0.5 ps there (0.47 ps between the two tile references of
# func mode at SS, with the tile of top run 12), so MARGIN is 1 ps. The mean itself comes from the same
# helper on the same arrivals in both sessions, so it must agree to within MEAN_MARGIN, the rounding of
# the SDC comment and a little more.
MARGIN = 1.0
MEAN_MARGIN = 0.2


def fail(message):
    print(f"handoff_compare: FAIL: {message}")
    sys.exit(1)


def offsets(sdc, mode, figures):
    """{corner: ps} by which the SDC's port reference registers stand off sign-off's mean clock arrival,
    and a row a clock and corner comparing the two sessions' means."""
    found = {corner: 0.0 for corner in CORNERS}
    rows = []
    for line in open(sdc):
        match = re.match(r"#   (\S+) (\S+) of (\d+) registers: SS ([\d.]+) \(([\d.]+)\)  TT ([\d.]+) \(([\d.]+)\)  "
                         r"FF ([\d.]+) \(([\d.]+)\)$", line)
        if not match:
            continue
        clock, registers = match.group(1), int(match.group(3))
        times = [float(time) for time in match.groups()[3:]]
        for corner, arrival, mean in zip(CORNERS, times[0::2], times[1::2]):
            key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
            if key not in figures:
                fail(f"no {key} in the sign-off report")
            signed = 1000 * figures[key]
            found[corner] = max(found[corner], abs(arrival - signed))
            rows.append((clock, mode, corner, registers, arrival, mean, signed))
    if not rows:
        fail(f"no port reference table in {sdc}")
    return found, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="report.json of the level's last sign-off run")
    parser.add_argument("--database", required=True, help="final database, as report.json names it")
    parser.add_argument("--handoff", required=True, help="hand-off folder with LEVEL_MODE.sdc")
    parser.add_argument("--modes", default=",".join(MODES), help="modes to compare, comma separated")
    parser.add_argument("logs", nargs="+", help="logs of scripts/handoff_sta.tcl, one a mode and corner")
    args = parser.parse_args()
    args.modes = args.modes.split(",")
    if not args.modes or any(mode not in MODES for mode in args.modes):
        fail(f"unknown mode in {','.join(args.modes)}")

    report = json.load(open(args.report))
    if report.get("top") not in (None, args.level):
        fail(f"{args.report} is the sign-off of {report.get('top')}, not {args.level}")
    signed = report.get("inputs", {}).get(args.database)
    if signed is None:
        fail(f"{args.report} lists no {args.database}")
    if hashlib.sha256(open(args.database, "rb").read()).hexdigest() != signed:
        fail(f"{args.database} is not the database that {args.report} signed")
    figures = report.get("figures", {})

    # Every mode's SDC must come from the constraints that the sign-off run read.
    key = f"constraints/{args.level}.sdc"
    if key not in report.get("inputs", {}):
        fail(f"{args.report} lists no {key}")
    for mode in args.modes:
        sdc = f"{args.handoff}/{args.level}_{mode}.sdc"
        digests = re.findall(r"^# (\S+) \(sha256 ([0-9a-f]{16})\) with SIGNOFF_MODE=", open(sdc).read(), re.M)
        if len(digests) != 1:
            fail(f"{sdc} names no constraints file with its sha256")
        if not report["inputs"][key].startswith(digests[0][1]):
            fail(f"{sdc} comes from {digests[0][0]}, which is not the {key} that {args.report} signed")

    # hand-off figures
    measured = {}
    for log in args.logs:
        lines = [line for line in open(log) if line.startswith("handoff_sta: ")]
        if len(lines) != 1:
            fail(f"{log} has {len(lines)} result lines, expected 1")
        match = re.fullmatch(r"handoff_sta: (\S+) (\S+) (\S+) setup (-?[\d.]+) ps hold (-?[\d.]+) ps\n", lines[0])
        if not match or match.group(1) != args.level:
            fail(f"cannot read '{lines[0].strip()}' in {log}")
        _, mode, corner, setup, hold = match.groups()
        measured[(mode, corner)] = {"setup": float(setup), "hold": float(hold)}

    failed = False
    tolerances, rows = {}, []
    for mode in args.modes:
        tolerances[mode], found = offsets(f"{args.handoff}/{args.level}_{mode}.sdc", mode, figures)
        rows += found

    # A clock of the shift mode must reach the same registers as in the func mode.
    counts = {}
    for clock, mode, corner, registers, arrival, mean, signed in rows:
        counts.setdefault(clock, {})[mode] = registers
    print(f"{'clock':<6} {'mode':<6} {'corner':<6} {'registers':>9} {'reference ps':>12} {'hand-off mean':>13} "
          f"{'sign-off mean':>13}  result")
    for clock, mode, corner, registers, arrival, mean, signed in rows:
        problems = []
        if abs(mean - signed) > MEAN_MARGIN:
            problems.append("mean differs")
        if len(set(counts[clock].values())) > 1:
            problems.append("registers differ between modes")
        result = ", ".join(problems) or "ok"
        failed |= result != "ok"
        print(f"{clock:<6} {mode:<6} {corner:<6} {registers:>9} {arrival:>12.1f} {mean:>13.1f} {signed:>13.1f}  {result}")

    print()
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'hand-off ps':>11} {'sign-off ps':>11} {'diff ps':>8} "
          f"{'limit ps':>8}  result")
    for mode in args.modes:
        for corner in CORNERS:
            if (mode, corner) not in measured:
                fail(f"no hand-off session of {mode} at {corner}")
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    fail(f"no {key} in {args.report}")
                signoff = 1000 * figures[key]
                handoff = measured[(mode, corner)][check]
                limit = tolerances[mode][corner] + MARGIN
                result = "ok" if abs(handoff - signoff) <= limit else "differs"
                failed |= result != "ok"
                print(f"{mode:<6} {corner:<6} {check:<6} {handoff:>11.3f} {signoff:>11.3f} "
                      f"{handoff - signoff:>8.3f} {limit:>8.2f}  {result}")
    if failed:
        print("handoff_compare: FAIL")
        sys.exit(1)
    print("handoff_compare: PASS")


if __name__ == "__main__":
    main()
