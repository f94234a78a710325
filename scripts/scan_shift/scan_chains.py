#!/usr/bin/env python3
"""Scan chains of a netlist, traced along SCD from scan_in[i] to scan_out[i]"""

import argparse
import sys

import liberty
import netlist


class Role:
    """What a cell does on the scan path in shift."""

    def __init__(self, cell):
        self.kind = 'other'
        self.input = None
        self.enable = None
        self.clock = None
        self.outputs = {}
        pins = liberty.pin_groups(cell)
        directions = {name: direction for name, direction, _ in pins}
        self.inputs = {name for name, direction, _ in pins if direction == 'input'}
        functions = {name: group.get('function') for name, direction, group in pins if direction == 'output'}

        # clock gate
        if cell.get('clock_gating_integrated_cell'):
            self.kind = 'clock gate'
            return
        # flop and latch outputs, inverted or not
        flops = cell.groups('ff')
        latches = cell.groups('latch')
        state = (flops or latches)[0] if flops or latches else None
        if state:
            true_state = state.args[0]
            inverse = state.args[1] if len(state.args) > 1 else None
            for name, function in functions.items():
                if function is None:
                    continue
                text = function.replace(' ', '')
                if text in (true_state, f'({true_state})'):
                    self.outputs[name] = 0
                elif inverse and text in (inverse, f'({inverse})'):
                    self.outputs[name] = 1
        # scan flop pins
        if flops:
            scan = {group.get('nextstate_type', '').strip('"'): name for name, _, group in pins}
            if 'scan_in' in scan and 'scan_enable' in scan:
                self.kind = 'scan flop'
                self.input = scan['scan_in']
                self.enable = scan['scan_enable']
                self.clock = flops[0].get('clocked_on', '').strip()
            else:
                self.kind = 'flop'
        # latch data input
        elif latches:
            data = latches[0].get('data_in', '').strip()
            if directions.get(data) == 'input':
                self.kind = 'latch'
                self.input = data
        # buffer or inverter
        elif len(self.inputs) == 1 and len(functions) == 1:
            name = next(iter(self.inputs))
            output, function = next(iter(functions.items()))
            text = (function or '').replace(' ', '')
            if text in (name, f'({name})'):
                self.kind = 'buffer'
                self.input = name
                self.outputs = {output: 0}
            elif text in (f'!{name}', f'!({name})', f"{name}'", f'({name})\''):
                self.kind = 'inverter'
                self.input = name
                self.outputs = {output: 1}


class Tracer:
    def __init__(self, design, roles):
        self.roles = roles
        self.alias = {}
        for left, right in design.aliases:
            self.join(left, right)
        self.sinks = {}
        for instance in design.instances.values():
            role = roles.get(instance.master)
            if role is None:
                continue
            for pin, connection in instance.pins.items():
                if pin in role.inputs and isinstance(connection, str):
                    self.sinks.setdefault(self.root(connection), []).append((instance, pin))
        self.output_ports = {}
        if 'scan_out' in design.ranges:
            for bit in bit_range(design.ranges['scan_out']):
                self.output_ports.setdefault(self.root(f'scan_out[{bit}]'), []).append(f'scan_out[{bit}]')

    def root(self, net):
        if isinstance(net, tuple):
            return net
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right and not isinstance(left, tuple):
            self.alias[left] = right

    def next_elements(self, net, inverted):
        """Every scan input and scan_out port that a net reaches through buffers, inverters and latches."""
        found = []
        pending = [(self.root(net), inverted, 0)]
        seen = set()
        while pending:
            net, inverted, latches = pending.pop()
            if net in seen or isinstance(net, tuple):
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                found.append(('port', port, inverted, latches))
            for instance, pin in self.sinks.get(net, []):
                role = self.roles[instance.master]
                if pin != role.input:
                    continue
                if role.kind == 'scan flop':
                    found.append(('flop', instance, inverted, latches))
                elif role.kind in ('buffer', 'inverter', 'latch'):
                    for output, flip in role.outputs.items():
                        target = instance.pins.get(output)
                        if isinstance(target, str):
                            pending.append((self.root(target), inverted ^ flip, latches + (role.kind == 'latch')))
        return found


def bit_range(bounds):
    high, low = bounds
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def describe(element):
    return f'port {element[1]}' if element[0] == 'port' else f'{element[1].name} ({element[1].master})'


def trace(design, roles, chain_count):
    errors = []
    chains = []
    tracer = Tracer(design, roles)
    owner = {}

    for port in ('scan_in', 'scan_out'):
        if port not in design.ranges or len(bit_range(design.ranges[port])) != chain_count:
            width = len(bit_range(design.ranges[port])) if port in design.ranges else 0
            errors.append(f'the netlist has {width} {port} bits for {chain_count} chains')
    if errors:
        return chains, errors

    for chain in range(chain_count):
        start = f'scan_in[{chain}]'
        sources = [(start, 0)]
        last = f'port {start}'
        members = []
        lockups = 0
        while True:
            found = []
            for source, inverted in sources:
                if isinstance(source, str):
                    found.extend(tracer.next_elements(source, inverted))
            if len(found) != 1:
                if not found:
                    errors.append(f'chain {chain} breaks after {last}: it reaches no scan input and no scan_out')
                else:
                    names = ', '.join(describe(element) for element in found[:4])
                    errors.append(f'chain {chain} forks after {last}: it reaches {len(found)} scan inputs or scan_out ports ({names})')
                break
            kind, target, inverted, latches = found[0]
            lockups += latches
            if kind == 'port':
                if target != f'scan_out[{chain}]':
                    errors.append(f'chain {chain} from {start} ends at {target}')
                chains.append({'chain': chain, 'length': len(members), 'inverted': inverted, 'lockups': lockups,
                               'flops': members})
                break
            if target.name in owner:
                errors.append(f'chain {chain} reaches {target.name} a second time, already on chain {owner[target.name]}')
                break
            owner[target.name] = chain
            members.append(target)
            last = describe(found[0])
            sources = [(target.pins.get(output), inverted ^ flip) for output, flip in roles[target.master].outputs.items()]

    flops = [instance for instance in design.instances.values()
             if instance.master in roles and roles[instance.master].kind in ('scan flop', 'flop')]
    off_chain = [instance.name for instance in flops if instance.name not in owner]
    if off_chain and not errors:
        listing = ', '.join(off_chain[:5])
        errors.append(f'{len(off_chain)} of {len(flops)} flops are on no chain ({listing})')
    return chains, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--macro', action='append', default=[], help='a macro, which no chain passes')
    parser.add_argument('--include', help='SystemVerilog include with the chain lengths, for the bench')
    arguments = parser.parse_args()

    design = netlist.read(arguments.netlist, arguments.top)
    masters = {instance.master for instance in design.instances.values()}
    cells = liberty.read_cells(arguments.liberty, masters)
    roles = {name: Role(cell) for name, cell in cells.items()}
    unknown = sorted(masters - set(cells) - set(arguments.macro))
    if unknown:
        print(f'SCAN FAIL no Liberty cell for {", ".join(unknown)}')
        return 1

    chains, errors = trace(design, roles, arguments.chains)
    print(f'scan chains of {arguments.netlist}')
    print(f'{"chain":>5} {"flops":>6} {"lockup latches":>15} {"inverted":>9}')
    for entry in chains:
        print(f'{entry["chain"]:>5} {entry["length"]:>6} {entry["lockups"]:>15} {"yes" if entry["inverted"] else "no":>9}')
    print(f'total {sum(entry["length"] for entry in chains)} flops on {len(chains)} chains')
    for error in errors:
        print(f'SCAN FAIL {error}')
    if errors:
        return 1

    if arguments.include:
        lengths = ', '.join(str(entry['length']) for entry in chains)
        inverted = ', '.join(str(entry['inverted']) for entry in chains)
        with open(arguments.include, 'w') as handle:
            handle.write(f'localparam int CHAIN_COUNT = {len(chains)};\n')
            handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
            handle.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{inverted}}};\n")
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (liberty.LibertyError, netlist.NetlistError, OSError) as error:
        print(f'SCAN FAIL {error}')
        sys.exit(1)
