#!/usr/bin/env python3
"""Zero-delay SystemVerilog models of the standard cells that a netlist uses, and the netlist as simulated"""

import argparse
import re
import sys

import liberty
import netlist


def ports(cell, pins):
    for name, direction, _ in pins:
        if direction not in ('input', 'output', 'inout'):
            raise liberty.LibertyError(f'{cell.args[0]}: pin {name} has direction {direction!r}')
    return ', '.join(f'{direction} {name}' for name, direction, _ in pins)


def clock_gate_model(cell, pins):
    kind = cell.get('clock_gating_integrated_cell', '')
    if kind not in ('latch_posedge', 'latch_posedge_precontrol'):
        raise liberty.LibertyError(f'{cell.args[0]}: clock gate of kind {kind!r} has no model here')
    roles = {}
    for name, _, group in pins:
        for role in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_out_pin'):
            if group.get(role, 'false').strip('"') == 'true':
                roles[role] = name
    for role in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_out_pin'):
        if role not in roles:
            raise liberty.LibertyError(f'{cell.args[0]}: no {role}')
    clock = roles['clock_gate_clock_pin']
    enable = roles['clock_gate_enable_pin']
    if 'clock_gate_test_pin' in roles:
        enable = f'{enable} | {roles["clock_gate_test_pin"]}'
    return [
        '  logic enable_latch;',
        f'  always_latch if (~{clock}) enable_latch = {enable};',
        f'  assign {roles["clock_gate_out_pin"]} = {clock} & enable_latch;',
    ]


def required(cell, group, name):
    value = group.get(name)
    if value is None:
        raise liberty.LibertyError(f'{cell.args[0]}: {group.kind} group without {name}')
    return liberty.to_verilog(value)


def state_model(cell):
    """The ff or latch group, as registers named like its state variables."""
    flops = cell.groups('ff')
    latches = cell.groups('latch')
    if len(flops) + len(latches) > 1:
        raise liberty.LibertyError(f'{cell.args[0]}: more than one ff or latch group')
    group = (flops or latches)[0]
    state, inverse = group.args[0], group.args[1] if len(group.args) > 1 else None
    clear = group.get('clear')
    preset = group.get('preset')
    lines = [f'  logic {state};']

    if clear:
        lines.append(f'  wire clear = {liberty.to_verilog(clear)};')
    if preset:
        lines.append(f'  wire preset = {liberty.to_verilog(preset)};')
    both = None
    if clear and preset:
        levels = {'L': "1'b0", 'H': "1'b1"}
        first = group.get('clear_preset_var1', '').strip('"')
        if first not in levels:
            raise liberty.LibertyError(f'{cell.args[0]}: clear_preset_var1 {first!r} is not modelled')
        both = levels[first]

    # Q changes without delay. Verilator settles the whole clock tree before any flop samples, so
    # flops at different depths of the tree still see the values from before the edge.
    if flops:
        lines.append(f'  wire clock = {required(cell, group, "clocked_on")};')
        lines.append(f'  wire next_state = {required(cell, group, "next_state")};')
        events = ['posedge clock'] + (['posedge clear'] if clear else []) + (['posedge preset'] if preset else [])
        lines.append(f'  always_ff @({" or ".join(events)})')
        branches = []
        if both:
            branches.append(('clear & preset', both))
        if clear:
            branches.append(('clear', "1'b0"))
        if preset:
            branches.append(('preset', "1'b1"))
        keyword = 'if'
        for condition, value in branches:
            lines.append(f'    {keyword} ({condition}) {state} <= {value};')
            keyword = 'else if'
        lines.append(f'    {"else " if branches else ""}{state} <= next_state;')
    else:
        lines.append(f'  wire enable = {required(cell, group, "enable")};')
        lines.append(f'  wire data = {required(cell, group, "data_in")};')
        lines.append('  always_latch')
        keyword = 'if'
        if both:
            lines.append(f'    if (clear & preset) {state} = {both};')
            keyword = 'else if'
        if clear:
            lines.append(f"    {keyword} (clear) {state} = 1'b0;")
            keyword = 'else if'
        if preset:
            lines.append(f"    {keyword} (preset) {state} = 1'b1;")
            keyword = 'else if'
        lines.append(f'    {keyword} (enable) {state} = data;')

    functions = ' '.join(pin.get('function', '') for _, _, pin in liberty.pin_groups(cell))
    if inverse and inverse in liberty.expression_tokens(functions):
        second = group.get('clear_preset_var2', '').strip('"')
        if both and second in ('L', 'H'):
            lines.append(f"  wire {inverse} = clear & preset ? 1'b{'1' if second == 'H' else '0'} : ~{state};")
        else:
            lines.append(f'  wire {inverse} = ~{state};')
    return lines


def cell_model(cell):
    name = cell.args[0]
    pins = liberty.pin_groups(cell)
    body = []
    if cell.get('clock_gating_integrated_cell'):
        body = clock_gate_model(cell, pins)
    else:
        if cell.groups('statetable'):
            raise liberty.LibertyError(f'{name}: a state table outside a clock gate is not modelled')
        if cell.groups('ff') or cell.groups('latch'):
            body = state_model(cell)
        for pin, direction, group in pins:
            if direction != 'output':
                continue
            function = group.get('function')
            if function is None:
                raise liberty.LibertyError(f'{name}: output {pin} has no function')
            value = liberty.to_verilog(function)
            three_state = group.get('three_state')
            if three_state:
                value = f"({liberty.to_verilog(three_state)}) ? 1'bz : {value}"
            body.append(f'  assign {pin} = {value};')
    return [f'module {name} ({ports(cell, pins)});'] + body + ['endmodule', '']


def verilog_name(name):
    return name if netlist.SIMPLE.match(name) else f'\\{name}'


def write_renamed(source, target, design):
    """A copy of the netlist in which no instance has the name of a net, which Verilator refuses."""
    clashes = {instance.line: instance for instance in design.instances.values() if instance.name in design.nets}
    taken = set(design.instances) | design.nets
    with open(source) as handle:
        lines = handle.read().split('\n')
    for line, instance in clashes.items():
        new_name = f'{instance.name}_instance'
        while new_name in taken:
            new_name += '_'
        taken.add(new_name)
        pattern = rf'^(\s*{re.escape(instance.master)}\s+){re.escape(verilog_name(instance.name))}(?=\s|\()'
        replacement = verilog_name(new_name) + ('' if netlist.SIMPLE.match(new_name) else ' ')
        lines[line - 1], count = re.subn(pattern, lambda match: match.group(1) + replacement, lines[line - 1])
        if count != 1:
            raise netlist.NetlistError(f'{source}:{line}: cannot rename instance {instance.name}')
    with open(target, 'w') as handle:
        handle.write('\n'.join(lines))
    return len(clashes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--netlist-out', required=True, help='the netlist as simulated')
    parser.add_argument('--top', required=True)
    parser.add_argument('--macro', action='append', default=[], help='a cell modelled elsewhere')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    design = netlist.read(arguments.netlist, arguments.top)
    used = {instance.master for instance in design.instances.values()} - set(arguments.macro)

    cells = liberty.read_cells(arguments.liberty, used)
    missing = sorted(used - set(cells))
    if missing:
        print(f'cell models: no Liberty cell for {", ".join(missing)}', file=sys.stderr)
        return 1

    lines = ['`timescale 1ns/1ps', '']
    for name in sorted(cells):
        lines.extend(cell_model(cells[name]))
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines))
    print(f'cell models: {len(cells)} cells written to {arguments.out}')
    renamed = write_renamed(arguments.netlist, arguments.netlist_out, design)
    print(f'cell models: netlist written to {arguments.netlist_out}, {renamed} instances renamed apart from their nets')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (liberty.LibertyError, netlist.NetlistError, OSError) as error:
        print(f'cell models: {error}', file=sys.stderr)
        sys.exit(1)
