#!/usr/bin/env python3
"""Net activity of one scope of a SAIF file, as transitions per second and the fraction of time high"""

import argparse
import re
import sys

TOKEN = re.compile(rb'\(|\)|[^\s()]+')


class SaifError(Exception):
    pass


def read(path, scope):
    with open(path, 'rb') as handle:
        tokens = TOKEN.findall(re.sub(rb'//[^\n]*', b'', handle.read()))
    position = 0
    header = {}
    nets = {}
    instances = []
    found = False

    def take():
        nonlocal position
        if position >= len(tokens):
            raise SaifError(f'{path}: the file ends inside a group')
        position += 1
        return tokens[position - 1]

    def skip_group():
        depth = 1
        while depth:
            token = take()
            depth += token == b'('
            depth -= token == b')'

    if take() != b'(' or take() != b'SAIFILE':
        raise SaifError(f'{path}: not a SAIF file')
    while True:
        token = take()
        if token == b')':
            if not instances:
                break
            instances.pop()
            continue
        if token != b'(':
            raise SaifError(f'{path}: unexpected {token.decode()!r}')
        keyword = take()
        if keyword in (b'TIMESCALE', b'DURATION', b'DIVIDER'):
            values = []
            while (token := take()) != b')':
                values.append(token.decode())
            header[keyword.decode()] = ' '.join(values)
        elif keyword == b'INSTANCE':
            instances.append(take().decode())
        elif keyword == b'NET' and '/'.join(instances) == scope:
            found = True
            while (token := take()) != b')':
                if token != b'(':
                    raise SaifError(f'{path}: unexpected {token.decode()!r} in the nets of {scope}')
                name = take().decode()
                counts = {}
                while (token := take()) != b')':
                    key = take().decode()
                    counts[key] = int(take())
                    take()
                nets[name] = counts
        else:
            skip_group()
    if not found:
        raise SaifError(f'{path}: no nets in scope {scope}')
    return header, nets


def seconds(timescale):
    match = re.fullmatch(r'\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*', timescale)
    if not match:
        raise SaifError(f'timescale {timescale!r} is not understood')
    return int(match.group(1)) * {'s': 1, 'ms': 1e-3, 'us': 1e-6, 'ns': 1e-9, 'ps': 1e-12, 'fs': 1e-15}[match.group(2)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--saif', required=True)
    parser.add_argument('--scope', required=True, help='instance path with / between levels')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    header, nets = read(arguments.saif, arguments.scope)
    for key in ('TIMESCALE', 'DURATION'):
        if key not in header:
            raise SaifError(f'{arguments.saif}: no {key}')
    duration = int(header['DURATION'])
    window = duration * seconds(header['TIMESCALE'])
    if duration <= 0:
        raise SaifError(f'{arguments.saif}: duration {duration}')

    # Vector bits come as name\[3\] and escaped scalars as name[3], and the database writes both
    # without the backslash. Two that then meet would be one net counted twice.
    rows = {}
    unknown = 0
    for name, counts in nets.items():
        plain = name.replace('\\', '')
        if plain in rows:
            raise SaifError(f'{arguments.saif}: nets {name} and another read alike as {plain}')
        if 'TC' not in counts or 'T1' not in counts:
            raise SaifError(f'{arguments.saif}: net {name} has no TC or T1')
        unknown += counts.get('TX', 0) > 0 or counts.get('TZ', 0) > 0
        rows[plain] = (counts['TC'] / window, counts['T1'] / duration)

    with open(arguments.out, 'w') as handle:
        handle.write('net\tdensity_per_s\tduty\n')
        for name in sorted(rows):
            density, duty = rows[name]
            handle.write(f'{name}\t{density:.6g}\t{duty:.6g}\n')
    print(f'activity: {len(rows)} nets of {arguments.scope} over {window * 1e6:.3f} us, '
          f'{unknown} of them unknown or floating for a while, written to {arguments.out}')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (SaifError, OSError, ValueError) as error:
        print(f'activity: {error}', file=sys.stderr)
        sys.exit(1)
