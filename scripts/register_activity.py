#!/usr/bin/env python3
"""Q activity and power of the registers on the free core clock, by register and by unit"""

# scripts/register_activity.py --table build/exp/pw_c6/instances.tsv --activity build/exp/pw_c6/activity.tsv
#     --netlist build/exp/pw_c6/netlist.v --groups groups.tsv

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as pb

CLOCK_RATE = 1.2e8
EDGE_RATE = 2 * CLOCK_RATE
REGISTER = re.compile(r'sg13g2_sdfrbpq_\d+$')
GENERATE = re.compile(r'\[\d+\]')


def register_name(instance):
    name = re.sub(r'\$_\w+$', '', instance)
    name = re.sub(r'\[\d+\]$', '', name)
    return GENERATE.sub('[*]', name)


def unit_name(instance):
    return GENERATE.sub('[*]', '/'.join(instance.split('/')[:-1])) or '(top level)'


def microwatts(watts):
    return f'{watts * 1e6:.3f} uW'


def milliwatts(watts):
    return f'{watts * 1e3:.3f} mW'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--table', required=True, help='per-instance power, tab separated')
    parser.add_argument('--activity', required=True, help='activity.tsv or the sign-off activity.tcl')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--groups', required=True, help='per-group table to write')
    parser.add_argument('--threshold', type=float, default=0.05, help='Q toggles per cycle')
    parser.add_argument('--unit', default='u_pass_control/', help='prefix of the registers for the idle bound')
    parser.add_argument('--valid', default='u_pass_control/s01_valid$_DFF_PN0_/Q', help='pin whose duty is the busy time')
    arguments = parser.parse_args()

    table = pb.read_table(arguments.table)
    activity = pb.read_activity(arguments.activity)
    instances, _, aliases = pb.read_netlist(arguments.netlist)
    clock_nets, clock_cells, sinks = pb.trace_clocks(instances, aliases)
    classes = pb.classify(table, clock_cells, sinks)

    def pin_activity(pin):
        key = pb.pin_key(pin)
        if key not in activity:
            raise pb.InputError(f'no activity for {pin}')
        return activity[key]

    # registers with their clock, Q and D densities
    registers = {}
    for name, (master, internal, switching, leakage, total) in table.items():
        if REGISTER.match(master):
            registers[name] = (classes[name], pin_activity(f'{name}/CLK')[0], pin_activity(f'{name}/Q')[0],
                               pin_activity(f'{name}/D')[0], internal, total)
    if not registers:
        raise pb.InputError('no sg13g2_sdfrbpq register in the power table')
    free = {name: r for name, r in registers.items() if r[0] == 'register_clk'}
    print(f'registers {len(registers)}, on the free clk {len(free)}, {milliwatts(sum(r[5] for r in free.values()))}')

    # clock-pin part
    still_free = [r for r in free.values() if r[2] == 0 and r[3] == 0]
    still_gated = [r for r in registers.values()
                   if r[0] == 'register_gated' and r[2] == 0 and r[3] == 0 and r[1] < 0.01 * EDGE_RATE]
    if not still_free or not still_gated:
        raise pb.InputError('no still register on one side of the comparison')
    free_mean = sum(r[5] for r in still_free) / len(still_free)
    gated_mean = sum(r[5] for r in still_gated) / len(still_gated)
    clock_part = free_mean - gated_mean
    print(f'still on the free clock: {len(still_free)} registers, {microwatts(free_mean)} each')
    print(f'still behind a closed gate: {len(still_gated)} registers, {microwatts(gated_mean)} each')
    print(f'clock-pin part: {microwatts(clock_part)} a register, {clock_part / EDGE_RATE * 1e15:.1f} fJ an edge')

    # leaf buffers that drive free registers only
    net_loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None and pin not in pb.OUTPUT_PINS:
                net_loads[net].append((name, pin))
    leaves = {}
    for name, (root, gate) in clock_cells.items():
        master, pins = instances[name]
        if gate is not None or pb.family(master) != 'buffer':
            continue
        loads = [load for output in pb.BUFFER_OUTPUTS if pins.get(output) for load in net_loads[pins[output]]]
        if loads and all(load in free and pin == 'CLK' for load, pin in loads):
            leaves[name] = [load for load, pin in loads]
    leaf_power = sum(table[name][4] for name in leaves)
    leaf_registers = sum(len(loads) for loads in leaves.values())
    print(f'leaf buffers on free registers only: {len(leaves)}, {milliwatts(leaf_power)} for {leaf_registers} '
          f'registers, {microwatts(leaf_power / leaf_registers)} a register')
    gates = [table[name][4] for name in clock_cells if pb.family(instances[name][0]) == 'clock_gate']
    print(f'clock gates: {len(gates)}, {microwatts(sum(gates) / len(gates))} each on average')

    # quiet registers
    def per_cycle(r):
        return r[2] / CLOCK_RATE

    quiet = {name: r for name, r in free.items() if per_cycle(r) < arguments.threshold}
    # A register cannot save more than it draws, so the clock-pin part is capped at its power.
    quiet_power = sum(r[5] for r in quiet.values())
    quiet_clock = sum(min(r[5], clock_part) for r in quiet.values())
    print(f'Q below {arguments.threshold:.0%} of cycles: {len(quiet)} registers, {milliwatts(quiet_power)}, '
          f'clock-pin part {milliwatts(quiet_clock)}')

    # groups and units
    groups = defaultdict(list)
    units = defaultdict(list)
    for name, r in free.items():
        groups[register_name(name)].append(r)
        units[unit_name(name)].append(r)

    def summary(members):
        low = [r for r in members if per_cycle(r) < arguments.threshold]
        return (len(members), sum(per_cycle(r) for r in members) / len(members), sum(r[5] for r in members),
                len(low), sum(r[5] for r in low))

    with open(arguments.groups, 'w', encoding='utf-8') as stream:
        stream.write('group\tunit\tregisters\tq_per_cycle\tpower_mw\tquiet_registers\tquiet_power_mw\n')
        for name, members in sorted(groups.items(), key=lambda item: -summary(item[1])[4]):
            count, rate, power, low_count, low_power = summary(members)
            stream.write(f'{name}\t{unit_name(name)}\t{count}\t'
                         f'{rate:.4f}\t{power * 1e3:.4f}\t{low_count}\t{low_power * 1e3:.4f}\n')
    whole = [members for members in groups.values() if summary(members)[1] < arguments.threshold]
    print(f'groups whose mean Q is below {arguments.threshold:.0%}: {len(whole)} groups, '
          f'{sum(len(m) for m in whole)} registers, {milliwatts(sum(summary(m)[2] for m in whole))}')
    print('unit, registers, Q per cycle, power, quiet registers, their power')
    for name, members in sorted(units.items(), key=lambda item: -summary(item[1])[2]):
        count, rate, power, low_count, low_power = summary(members)
        print(f'  {name:45s} {count:5d} {rate:.3f} {milliwatts(power)} {low_count:5d} {milliwatts(low_power)}')

    # Bound for gating every free register of the unit in the cycles where no pass runs.
    busy = pin_activity(arguments.valid)[1]
    members = [name for name in free if name.startswith(arguments.unit)]
    unit_leaves = sum(table[name][4] for name, loads in leaves.items() if all(l.startswith(arguments.unit) for l in loads))
    unit_leaf_registers = sum(len(loads) for loads in leaves.values() if all(l.startswith(arguments.unit) for l in loads))
    leaf_share = unit_leaves / unit_leaf_registers * len(members) if unit_leaf_registers else 0.0
    print(f'{arguments.unit}: {len(members)} free registers, busy {busy:.4f} of cycles ({arguments.valid})')
    print(f'  clock-pin part {milliwatts(len(members) * clock_part)}, leaf buffers {milliwatts(leaf_share)}, '
          f'idle share {milliwatts((1 - busy) * (len(members) * clock_part + leaf_share))}')


if __name__ == '__main__':
    try:
        main()
    except (pb.InputError, OSError) as error:
        sys.exit(f'register_activity: {error}')
