#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner from a sign-off run's timing reports"""

import argparse
import pathlib
import re
import sys

MODES = ('func', 'shift')
CORNERS = ('slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C')
SLACK = re.compile(r'^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)')


def paths(text):
    """Each path of a report with its slack"""
    blocks = re.split(r'(?m)^(?=Startpoint: )', text)
    found = []
    for block in blocks:
        if not block.startswith('Startpoint: '):
            continue
        slacks = [SLACK.match(line) for line in block.splitlines()]
        slacks = [match for match in slacks if match]
        if len(slacks) != 1:
            raise ValueError(f'a path without one slack line: {block.splitlines()[0]}')
        found.append((float(slacks[0].group(1)), block.rstrip()))
    return found


def without_tree(block):
    """The path with the clock tree between the clock port and the register's clock pin left out"""
    lines = []
    skipped = 0
    in_tree = False
    for line in block.splitlines():
        if re.search(r'\(in\)\s*$', line) and re.search(r'\b(clk|cfg_clk)\b', line):
            lines.append(line)
            in_tree = True
            continue
        if in_tree:
            if re.search(r'/(CLK|A_CLK|B_CLK|GATE)\s+\(', line) or 'clock uncertainty' in line:
                lines.append(f'{"":20}... {skipped} clock-tree cells left out')
                lines.append(line)
                in_tree = False
                skipped = 0
            else:
                skipped += 1
            continue
        lines.append(line)
    if in_tree:
        raise ValueError('a clock path that reaches no clock pin')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('timing', type=pathlib.Path, help="the run's timing folder (MODE/CORNER/setup.rpt)")
    parser.add_argument('output', type=pathlib.Path)
    parser.add_argument('--title', required=True)
    args = parser.parse_args()

    out = [args.title, '']
    for mode in MODES:
        for corner in CORNERS:
            for check in ('setup', 'hold'):
                report = args.timing / mode / corner / f'{check}.rpt'
                if not report.is_file():
                    sys.exit(f'worst-paths: FAIL, no report {report}')
                found = paths(report.read_text())
                if not found:
                    sys.exit(f'worst-paths: FAIL, no path in {report}')
                slack, block = min(found, key=lambda item: item[0])
                out += [f'== {mode}, {corner}, {check}, slack {slack:+.4f} ns', without_tree(block), '']
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text('\n'.join(out))
    print(f'worst-paths: {len(MODES) * len(CORNERS) * 2} paths written to {args.output}')


if __name__ == '__main__':
    main()
