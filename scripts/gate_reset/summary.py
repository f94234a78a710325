#!/usr/bin/env python3
"""Summary of the bus reset sweep logs. Exits 1 on any wrong outcome and on any log that cannot be read."""

import argparse
import re
import sys

POINT = re.compile(r"^POINT case=(\S+) phase=(\S+) offset=(\S+) outcome=(\S+) accept_edge=(\S+) request_clock=(\S+) detail=(.*)$")
COARSE = re.compile(r"^COARSE case=(\S+) first=(\S+) last=(\S+) step=(\S+)$")
WINDOW = re.compile(r"^WINDOW case=(\S+) first=(\S+) last=(\S+) step=(\S+)$")
SWEEP = re.compile(r"^SWEEP case=(\S+) points=(\d+) not_performed=(\d+) offered=(\d+) other=(\d+) errors=(\d+)$")
OUTCOMES = ("not_performed", "offered", "other")


def read_log(path, corner, case):
    """Rows of the summary table and the problems found in one log."""
    problems = []
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        return None, [f"{corner} {case}: cannot read {path} ({error})"]

    points = []
    window = None
    coarse = None
    sweep = None
    verdict = None
    for line in lines:
        if line.startswith("SDF") or line.startswith("GATE RESET ERROR") or "ERROR" in line.split(":")[0]:
            problems.append(f"{corner} {case}: {line}")
        match = POINT.match(line)
        if match:
            points.append(match.groups())
            continue
        match = COARSE.match(line)
        if match:
            coarse = (float(match.group(2)), float(match.group(3)), float(match.group(4)))
            continue
        match = WINDOW.match(line)
        if match:
            window = (float(match.group(2)), float(match.group(3)), float(match.group(4)))
            continue
        match = SWEEP.match(line)
        if match:
            sweep = [int(value) for value in match.groups()[1:]]
            continue
        if line.startswith("GATE RESET PASS") or line.startswith("GATE RESET FAIL"):
            verdict = line.split()[2]

    counts = {name: 0 for name in OUTCOMES}
    wrong = []
    for point in points:
        if point[0] != case or point[3] not in OUTCOMES:
            problems.append(f"{corner} {case}: unparsed point {' '.join(point)}")
            continue
        counts[point[3]] += 1
        if point[3] == "other":
            wrong.append(f"{corner} {case}: offset {point[2]} ns ({point[1]}): {point[6]}")
    problems += wrong[:8]
    if len(wrong) > 8:
        problems.append(f"{corner} {case}: {len(wrong) - 8} more points with another request performed")

    if not points:
        problems.append(f"{corner} {case}: no sweep points in {path}")
    if sweep is None or verdict is None:
        problems.append(f"{corner} {case}: the sweep did not finish, see {path}")
    elif sweep[0] != len(points) or sweep[1:4] != [counts[name] for name in OUTCOMES]:
        problems.append(f"{corner} {case}: the counts in {path} do not match its points")
    elif verdict != "PASS" and not problems:
        problems.append(f"{corner} {case}: the bench reports FAIL")
    if window is None or coarse is None:
        problems.append(f"{corner} {case}: no sweep range in {path}")

    row = {
        "corner": corner,
        "case": case,
        "points": len(points),
        "counts": counts,
        "window": window,
        "coarse": coarse,
        "performed_from": min((float(point[2]) for point in points if point[3] != "not_performed"), default=None),
    }
    return row, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, help="folder of the logs sweep_CORNER_CASE.log")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--cases", nargs="+", required=True)
    arguments = parser.parse_args()

    rows = []
    problems = []
    for corner in arguments.corners:
        for case in arguments.cases:
            row, found = read_log(f"{arguments.logs}/sweep_{corner}_{case}.log", corner, case)
            problems += found
            if row is not None:
                rows.append(row)

    print("cfg_rst_n falls at H plus the offset, H being the handshake edge at the clock ports")
    print("corner  case       points  not performed  as offered  other  coarse offsets, fine offsets (ns)")
    for row in rows:
        ranges = []
        for sweep_range in (row["coarse"], row["window"]):
            if sweep_range is None:
                ranges.append("none")
            else:
                first, last, step = sweep_range
                ranges.append(f"{first:+.3f} to {last:+.3f} by {step * 1000:.0f} ps")
        counts = row["counts"]
        print(f"{row['corner']:<7} {row['case']:<10} {row['points']:>6}  {counts['not_performed']:>13}  "
              f"{counts['offered']:>10}  {counts['other']:>5}  {', '.join(ranges)}")

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print("gate-reset: FAIL")
        sys.exit(1)
    print("gate-reset: PASS")


if __name__ == "__main__":
    main()
