#!/usr/bin/env python3
"""A copy of a netlist with one scan connection spoiled, on which the scan shift check must fail"""

import argparse
import re
import sys

import liberty
import netlist
import scan_chains


def written(name):
    return name if netlist.SIMPLE.match(name) else f'\\{name} '


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--chain', type=int, required=True, help='the chain to spoil, in the middle')
    parser.add_argument('--fault', required=True, choices=('scd', 'clock'))
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    design = netlist.read(arguments.netlist, arguments.top)
    masters = {instance.master for instance in design.instances.values()}
    roles = {name: scan_chains.Role(cell) for name, cell in liberty.read_cells(arguments.liberty, masters).items()}
    chains, errors = scan_chains.trace(design, roles, arguments.chains)
    if errors or arguments.chain >= len(chains):
        print(f'spoil: the chains of {arguments.netlist} do not trace, so there is nothing to spoil')
        return 1
    flops = chains[arguments.chain]['flops']
    middle = len(flops) // 2
    victim = flops[middle]
    role = roles[victim.master]

    # scd: the flop takes the scan input of its predecessor, which then drops out of the chain
    # clock: the flop never loads, so the chain is stuck from there on, which the trace cannot see
    if arguments.fault == 'scd':
        pin = role.input
        new = written(flops[middle - 1].pins[pin])
    else:
        pin = role.clock
        new = "1'b0"
    if pin not in victim.pins:
        print(f'spoil: {victim.name} has no pin {pin!r}')
        return 1

    with open(arguments.netlist) as handle:
        lines = handle.read().split('\n')
    first = victim.line - 1
    last = first
    while not lines[last].rstrip().endswith(';'):
        last += 1
    statement = '\n'.join(lines[first:last + 1])
    statement, count = re.subn(rf'\.{pin}\((?:\\\S+\s+|[^)\s]+)\s*\)', lambda match: f'.{pin}({new})', statement)
    if count != 1:
        print(f'spoil: cannot find pin {pin} of {victim.name} on line {victim.line}')
        return 1
    lines[first:last + 1] = statement.split('\n')
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines))
    print(f'spoil: chain {arguments.chain}, flop {middle + 1} of {len(flops)} ({victim.name}), {pin} now on {new.strip()}')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (liberty.LibertyError, netlist.NetlistError, OSError) as error:
        print(f'spoil: {error}')
        sys.exit(1)
