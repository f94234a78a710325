#!/usr/bin/env python3
"""Throughput and fixed-latency figures of a workload run, held to the goals of the limits file"""

import argparse
import re
import sys
import tomllib

FIGURES = ('cell_interval_cycles', 'compare_start_cycles', 'template_write_cycles')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--limits', required=True)
    parser.add_argument('--log', required=True)
    arguments = parser.parse_args()

    with open(arguments.limits, 'rb') as handle:
        goals = {goal.get('figure'): goal for goal in tomllib.load(handle).get('goal', [])}
    with open(arguments.log) as handle:
        lines = handle.read().splitlines()

    failures = []
    values = {}
    for line in lines:
        if not line.startswith('FIGURE '):
            continue
        match = re.fullmatch(r'FIGURE (\w+) (-?\d+(?:\.\d+)?)', line.strip())
        if not match:
            failures.append(f'cannot read {line.strip()!r}')
            continue
        name, value = match.group(1), float(match.group(2))
        if name in values:
            failures.append(f'{name} is printed twice')
        values[name] = value
    if 'BENCH PASS' not in lines:
        failures.append('the run does not end in BENCH PASS')

    print(f'{"figure":<24} {"netlist":>8} {"limit":>12}')
    for name in FIGURES:
        goal = goals.get(f'bench_{name}')
        if goal is None or ('min' not in goal and 'max' not in goal):
            failures.append(f'{arguments.limits} has no goal for bench_{name}')
            continue
        low, high = goal.get('min'), goal.get('max')
        if low == high:
            limit = f'= {high}'
        else:
            limit = ' and '.join(text for text in (low is not None and f'>= {low}', high is not None and f'<= {high}') if text)
        value = values.get(name)
        print(f'{name:<24} {"missing" if value is None else f"{value:g}":>8} {limit:>12}')
        if value is None:
            failures.append(f'no FIGURE {name} in {arguments.log}')
        elif (low is not None and value < low) or (high is not None and value > high):
            failures.append(f'{name} {value:g} is outside {limit}')

    for failure in failures:
        print(f'LATENCY FAIL {failure}')
    print('LATENCY FAIL' if failures else 'LATENCY PASS')
    return 1 if failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f'LATENCY FAIL {error}')
        sys.exit(1)
