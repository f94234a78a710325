#!/usr/bin/env python3
"""Power of a placed or routed database by cell class, unit and clock gate"""

import argparse
import math
import os
import re
import shlex
import sys
from collections import Counter, defaultdict

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE_COLUMNS = ('instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w')
CLOCK_PORTS = ('clk', 'cfg_clk')
DUTY_BINS = ((0.01, 'below 1%'), (0.05, '1% to 5%'), (0.10, '5% to 10%'), (0.50, '10% to 50%'),
             (math.inf, '50% and over'))
COVERAGE_BAR = 0.95


class InputError(Exception):
    pass


# cell classes

CLASSES = (
    ('clock_buffer', 'clock buffers and inverters'),
    ('clock_gate', 'clock gates'),
    ('register_clk', 'registers, ungated clk'),
    ('register_cfg_clk', 'registers, ungated cfg_clk'),
    ('register_gated', 'registers behind a clock gate'),
    ('latch', 'latches'),
    ('sram', 'SRAM macros'),
    ('buffer', 'other buffers and inverters'),
    ('logic', 'logic'),
    ('physical', 'tie, fill and antenna cells'),
)

# Fill and decap cells have no logic, so write_verilog leaves them out of the netlist.
PHYSICAL_ONLY = re.compile(r'sg13g2_(fill|decap)_\d+$')
MASTER_FAMILIES = (
    (re.compile(r'sg13g2_s?lgcp_\d+$'), 'clock_gate'),
    (re.compile(r'sg13g2_s?df\w*_\d+$'), 'register'),
    (re.compile(r'sg13g2_dl[lh]\w*_\d+$'), 'latch'),
    (re.compile(r'sg13g2_(buf|inv|dlygate\w*)_\d+$'), 'buffer'),
    (re.compile(r'sg13g2_(tiehi|tielo|antennanp|fill_\d+|decap_\d+)$'), 'physical'),
    (re.compile(r'sg13g2_(n?and\d+b?|n?or\d+b?|xn?or\d|a\d+oi|a\d+o|a\d+boi|o\d+ai|mux\d|ebufn|einvn)_\d+$'),
     'logic'),
    (re.compile(r'RM_IHPSG13_\w+$'), 'sram'),
)
BUFFER_OUTPUTS = ('X', 'Y')
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}
SRAM_OUTPUT = re.compile(r'[AB]_DOUT\b')


def family(master):
    for pattern, name in MASTER_FAMILIES:
        if pattern.match(master):
            return name
    return None


def shown(path):
    absolute = os.path.abspath(path)
    if os.path.commonpath([absolute, REPOSITORY]) == REPOSITORY:
        return os.path.relpath(absolute, REPOSITORY)
    if not os.path.isabs(path):
        return path
    return os.path.join('...', *absolute.split(os.sep)[-3:])


def open_input(path, what):
    try:
        return open(path, encoding='utf-8')
    except OSError as error:
        raise InputError(f'cannot read the {what} {shown(path)}: {error.strerror}')


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f'{where}: {text!r} is not a number')
    if not math.isfinite(value):
        raise InputError(f'{where}: {text!r} is not a finite number')
    return value


def pin_key(name):
    return name.replace('/', '.')


# power table

def read_table(path):
    table = {}
    with open_input(path, 'power table') as stream:
        header = stream.readline().rstrip('\n').split('\t')
        if header == ['']:
            raise InputError(f'{shown(path)} is empty, no header')
        missing = [column for column in TABLE_COLUMNS if column not in header]
        if missing:
            raise InputError(f'{shown(path)}: missing column {", ".join(missing)} in the header')
        index = [header.index(column) for column in TABLE_COLUMNS]
        for line_number, line in enumerate(stream, 2):
            where = f'{shown(path)} line {line_number}'
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                raise InputError(f'{where}: unparsed line, {len(fields)} fields for {len(header)} columns')
            instance, master, *figures = (fields[position] for position in index)
            if not instance or not master:
                raise InputError(f'{where}: unparsed line, empty instance or cell')
            internal, switching, leakage, total = (number(text, where) for text in figures)
            # Antenna diodes have a small negative internal power, so the tolerance takes magnitudes.
            if abs(internal + switching + leakage - total) > 1e-6 * (abs(internal) + abs(switching) + abs(leakage)) + 1e-18:
                raise InputError(f'{where}: {instance} total {total:.6g} W does not add up to internal, '
                                 f'switching and leakage {internal + switching + leakage:.6g} W')
            if instance in table:
                raise InputError(f'{where}: {instance} listed twice')
            table[instance] = (master, internal, switching, leakage, total)
    if not table:
        raise InputError(f'{shown(path)} has no instance')
    return table


# activity

TCL_ACTIVITY = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')
TCL_UNESCAPE = re.compile(r'\\(.)')


def read_activity(path):
    activity = {}
    with open_input(path, 'activity file') as stream:
        first = stream.readline()
        if first.startswith('pin\t'):
            if first.rstrip('\n').split('\t') != ['pin', 'density_per_s', 'duty']:
                raise InputError(f'{shown(path)}: header is not pin, density_per_s, duty')
            for line_number, line in enumerate(stream, 2):
                fields = line.rstrip('\n').split('\t')
                where = f'{shown(path)} line {line_number}'
                if len(fields) != 3 or not fields[0]:
                    raise InputError(f'{where}: unparsed line')
                activity[pin_key(fields[0])] = (number(fields[1], where), number(fields[2], where))
            return activity

        # The sign-off file ends with the loop that applies the array, which is skipped.
        depth = 0
        for line_number, line in enumerate([first] + list(stream), 1):
            line = line.rstrip('\n')
            where = f'{shown(path)} line {line_number}'
            if depth == 0 and line.startswith('foreach '):
                depth = line.count('{') - line.count('}')
                continue
            if depth > 0:
                depth += line.count('{') - line.count('}')
                continue
            match = TCL_ACTIVITY.match(line)
            if not match:
                raise InputError(f'{where}: unparsed line {line[:80]!r}')
            name = TCL_UNESCAPE.sub(r'\1', match.group(1))
            activity[pin_key(name)] = (number(match.group(2), where), number(match.group(3), where))
    if not activity:
        raise InputError(f'{shown(path)} holds no activity')
    return activity


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[\d+(?::\d+)?\]|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[.(){},]|\S")
RANGE = re.compile(r'\[(\d+):(\d+)\]')


def identifier(token):
    return token[1:] if token.startswith('\\') else token


def read_netlist(path):
    with open_input(path, 'netlist') as stream:
        text = stream.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    modules = re.findall(r'^\s*module\s', text, flags=re.M)
    if len(modules) != 1:
        raise InputError(f'{shown(path)}: {len(modules)} modules, a flat netlist has one')

    instances = {}
    ports = {}
    aliases = []
    body = text[text.index('module'):]
    statements = body.split(';')
    if not statements[-1].strip().startswith('endmodule'):
        raise InputError(f'{shown(path)}: no endmodule after the last statement')
    for statement in statements[1:-1]:
        statement = statement.strip()
        keyword = statement.split(None, 1)[0]
        if keyword in ('input', 'output', 'inout'):
            match = re.match(r'(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)$', statement)
            if not match:
                raise InputError(f'{shown(path)}: unparsed port declaration {statement[:80]!r}')
            name = identifier(match.group(3))
            if match.group(2):
                high, low = map(int, RANGE.match(match.group(2)).groups())
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = keyword
            else:
                ports[name] = keyword
            continue
        if keyword in ('wire', 'supply0', 'supply1'):
            continue
        if keyword == 'assign':
            match = re.match(r'assign\s+(\S+)\s*=\s*(\S+)$', statement)
            if not match:
                raise InputError(f'{shown(path)}: unparsed assignment {statement[:80]!r}')
            aliases.append((identifier(match.group(1)), identifier(match.group(2))))
            continue
        name, master, pins = instance(statement, path)
        if name in instances:
            raise InputError(f'{shown(path)}: instance {name} declared twice')
        instances[name] = (master, pins)
    if not instances:
        raise InputError(f'{shown(path)} has no instance')
    return instances, ports, aliases


def instance(statement, path):
    tokens = TOKEN.findall(statement)
    if len(tokens) < 4 or tokens[2] != '(' or tokens[-1] != ')':
        raise InputError(f'{shown(path)}: unparsed statement {statement[:80]!r}')
    master, name = tokens[0], identifier(tokens[1])
    pins = {}
    position = 3
    end = len(tokens) - 1
    while position < end:
        if tokens[position] == ',':
            position += 1
            continue
        if tokens[position] != '.' or tokens[position + 2] != '(':
            raise InputError(f'{shown(path)}: unparsed pin list of {name}')
        pin = tokens[position + 1]
        position += 3
        nets = []
        concatenation = False
        while tokens[position] != ')':
            token = tokens[position]
            if token in '{},':
                concatenation = concatenation or token == '{'
                position += 1
                continue
            if token.startswith('['):
                nets[-1] += token
            elif re.match(r"\d+'", token):
                nets.append(None)
            else:
                nets.append(identifier(token))
            position += 1
        position += 1
        if not concatenation:
            pins[pin] = nets[0]
        else:
            # A concatenation lists the most significant bit first.
            for offset, net in enumerate(nets):
                pins[f'{pin}[{len(nets) - 1 - offset}]'] = net
    return name, master, pins


# clock network

def trace_clocks(instances, aliases):
    # nets joined by assign statements
    same = {}

    def find(net):
        while net in same:
            net = same[net]
        return net

    for left, right in aliases:
        if find(left) != find(right):
            same[find(left)] = find(right)

    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None:
                loads[find(net)].append((name, pin))

    # net -> (root port, nearest clock gate or None)
    clock_nets = {}
    clock_cells = {}
    sinks = {}
    pending = [(port, port, None) for port in CLOCK_PORTS]
    while pending:
        net, root, gate = pending.pop()
        net = find(net)
        if net in clock_nets:
            if clock_nets[net] != (root, gate):
                raise InputError(f'clock net {net} is reached from two places')
            continue
        clock_nets[net] = (root, gate)
        for name, pin in loads.get(net, ()):
            master, pins = instances[name]
            kind = family(master)
            if kind == 'buffer' and pin == 'A':
                clock_cells[name] = (root, gate)
                outputs = [pins[output] for output in BUFFER_OUTPUTS if pins.get(output)]
                pending.extend((output, root, gate) for output in outputs)
            elif kind == 'clock_gate' and pin == 'CLK':
                clock_cells[name] = (root, gate)
                if pins.get('GCLK'):
                    pending.append((pins['GCLK'], root, name))
            elif pin in OUTPUT_PINS or SRAM_OUTPUT.match(pin):
                continue
            else:
                sinks[(name, pin)] = (root, gate)
    for net in same:
        if find(net) in clock_nets:
            clock_nets[net] = clock_nets[find(net)]
    return clock_nets, clock_cells, sinks


# classification

def classify(table, clock_cells, sinks):
    clocked = {}
    for (name, pin), (root, gate) in sinks.items():
        clocked.setdefault(name, []).append((pin, root, gate))

    classes = {}
    for name, (master, *_) in table.items():
        kind = family(master)
        if kind is None:
            raise InputError(f'{name}: cannot classify cell {master}')
        if kind == 'buffer':
            kind = 'clock_buffer' if name in clock_cells else 'buffer'
        elif kind == 'clock_gate' and name not in clock_cells:
            raise InputError(f'{name}: clock gate {master} whose CLK is not reached from {" or ".join(CLOCK_PORTS)}')
        elif kind == 'register':
            clocks = [(root, gate) for pin, root, gate in clocked.get(name, ()) if pin == 'CLK']
            if not clocks:
                raise InputError(f'{name}: register {master} whose CLK is not reached from '
                                 f'{" or ".join(CLOCK_PORTS)}')
            root, gate = clocks[0]
            kind = 'register_gated' if gate else f'register_{root}'
        classes[name] = kind
    return classes


def check_instances(table, instances):
    missing = sorted(name for name in instances if name not in table)
    if missing:
        raise InputError(f'{len(missing)} instance(s) in the netlist but not in the power table, '
                         f'first {", ".join(missing[:3])}')
    extra = sorted(name for name, row in table.items()
                   if name not in instances and not PHYSICAL_ONLY.match(row[0]))
    if extra:
        raise InputError(f'{len(extra)} instance(s) in the power table but not in the netlist, '
                         f'first {", ".join(extra[:3])}')
    for name, (master, _) in instances.items():
        if table[name][0] != master:
            raise InputError(f'{name} is {master} in the netlist but {table[name][0]} in the power table')


# report

def milliwatts(watts):
    text = f'{watts * 1e3:,.3f}'
    return text[1:] if text == '-0.000' else text


def percent(part, whole):
    return f'{100 * part / whole:.1f}' if whole else '0.0'


def list_table(title, header, rows):
    lines = [f'.. list-table:: {title}', '   :header-rows: 1', '']
    for row in [header] + rows:
        first = True
        for cell in row:
            lines.append(f'   {"* -" if first else "  -"} {cell}' if str(cell) else
                         f'   {"* -" if first else "  -"}')
            first = False
    return lines + ['']


def unit_of(name):
    return name.split('/', 1)[0] if '/' in name else '(top level)'


def subunit_of(name):
    parts = name.split('/')
    if len(parts) < 3:
        return None
    return re.sub(r'\[\d+\]', '[*]', parts[1])


def sums(rows):
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for master, internal, switching, leakage, power in rows:
        total[0] += 1
        total[1] += internal
        total[2] += switching
        total[3] += leakage
        total[4] += power
    return total


def report(arguments, table, instances, ports, activity, clock_nets, clock_cells, sinks, classes):
    grand = sums(table.values())
    by_class = defaultdict(list)
    for name, kind in classes.items():
        by_class[kind].append(name)

    lines = [
        '.. Generated by scripts/power_breakdown.py, do not edit. Command:',
        f'   {arguments.command}',
        '',
        arguments.title,
        '=' * len(arguments.title),
        '',
        f'The figures come from the power table ``{shown(arguments.table)}``, the activity '
        f'``{shown(arguments.activity)}`` and the netlist ``{shown(arguments.netlist)}``. {arguments.run}'.rstrip(),
        '',
        f'The block draws {grand[4] * 1e3:.1f} mW in {grand[0]:,} instances '
        f'({len(instances):,} in the netlist, the rest fill cells). Leakage is {grand[3] * 1e3:.3f} mW of it.',
        '',
        'By cell class',
        '-------------',
        '',
        'Clock buffers and inverters are the buffers, inverters and delay cells that the clock network '
        f'passes through from the ports {" and ".join(f"``{port}``" for port in CLOCK_PORTS)}, '
        'through clock gates too. A register is behind a clock gate when one lies on the way from its port.',
        '',
    ]

    rows = []
    for kind, title in CLASSES:
        total = sums(table[name] for name in by_class[kind])
        if kind == 'sram' and by_class[kind]:
            largest = max(by_class[kind], key=lambda name: table[name][4])
            title += f' (largest ``{largest}``, {table[largest][4] * 1e3:.1f} mW)'
        rows.append([title, f'{total[0]:,}', *map(milliwatts, total[1:]), percent(total[4], grand[4])])
    network = sums(table[name] for kind in ('clock_buffer', 'clock_gate') for name in by_class[kind])
    registers = sums(table[name] for kind in ('register_clk', 'register_cfg_clk', 'register_gated')
                     for name in by_class[kind])
    rows.append(['all', f'{grand[0]:,}', *map(milliwatts, grand[1:]), '100.0'])
    rows.append(['clock network (buffers, inverters and gates)', f'{network[0]:,}',
                 *map(milliwatts, network[1:]), percent(network[4], grand[4])])
    rows.append(['registers together', f'{registers[0]:,}', *map(milliwatts, registers[1:]),
                 percent(registers[4], grand[4])])
    lines += list_table('Power by cell class, mW', ['Class', 'Cells', 'Internal', 'Switching', 'Leakage',
                                                    'Total', '% of total'], rows)

    masters = defaultdict(list)
    for name in by_class['clock_buffer']:
        masters[table[name][0]].append(table[name])
    rows = []
    for master, entries in sorted(masters.items(), key=lambda item: -sums(item[1])[4]):
        total = sums(entries)
        rows.append([f'``{master}``', f'{total[0]:,}', milliwatts(total[4]), percent(total[4], grand[4])])
    lines += list_table('Clock buffers and inverters by master', ['Master', 'Cells', 'Total mW', '% of total'],
                        rows)

    rows = []
    for name in sorted(by_class['sram'], key=lambda name: -table[name][4]):
        master, internal, switching, leakage, total = table[name]
        rows.append([f'``{name}``', f'``{master}``', milliwatts(internal), milliwatts(switching),
                     milliwatts(total)])
    lines += list_table('SRAM macros, mW', ['Instance', 'Macro', 'Internal', 'Switching', 'Total'], rows)

    # by unit
    lines += ['By unit', '-------', '',
              'A unit is the first element of the instance name. Cells that the flow placed at the top level '
              '(clock tree, wire and hold buffers, fill) have a row of their own. Clock is the clock buffers '
              'and gates.', '']
    units = defaultdict(lambda: defaultdict(list))
    for name, kind in classes.items():
        units[unit_of(name)][kind].append(table[name])
    rows = []
    for unit in sorted(units, key=lambda unit: -sums(r for group in units[unit].values() for r in group)[4]):
        kinds = units[unit]
        total = sums(r for group in kinds.values() for r in group)
        register_power = sums(r for kind in ('register_clk', 'register_cfg_clk', 'register_gated')
                              for r in kinds[kind])[4]
        clock_power = sums(r for kind in ('clock_buffer', 'clock_gate') for r in kinds[kind])[4]
        ungated = len(kinds['register_clk']) + len(kinds['register_cfg_clk'])
        rows.append([f'``{unit}``' if not unit.startswith('(') else unit, f'{total[0]:,}', milliwatts(total[4]),
                     percent(total[4], grand[4]), milliwatts(register_power), milliwatts(clock_power),
                     milliwatts(total[4] - register_power - clock_power), f'{ungated:,}',
                     f'{len(kinds["register_gated"]):,}'])
    lines += list_table('Power by unit, mW', ['Unit', 'Cells', 'Total', '% of total', 'Registers', 'Clock',
                                              'Other', 'Registers ungated', 'Registers gated'], rows)

    subunits = defaultdict(lambda: defaultdict(list))
    for name, kind in classes.items():
        subunit = subunit_of(name)
        if subunit is not None:
            subunits[(unit_of(name), subunit)][kind].append(table[name])
    rows = []
    for key in sorted(subunits, key=lambda key: -sums(r for group in subunits[key].values() for r in group)[4]):
        kinds = subunits[key]
        total = sums(r for group in kinds.values() for r in group)
        register_count = sum(len(kinds[kind]) for kind in ('register_clk', 'register_cfg_clk', 'register_gated'))
        if total[4] < 0.01 * grand[4] and register_count < 100:
            continue
        ungated = len(kinds['register_clk']) + len(kinds['register_cfg_clk'])
        rows.append([f'``{key[0]}/{key[1]}``', f'{total[0]:,}', milliwatts(total[4]), percent(total[4], grand[4]),
                     f'{ungated:,}', f'{len(kinds["register_gated"]):,}'])
    lines += ['Within the units, the groups that take 1% of the power or hold 100 registers are listed '
              'below, with the indices of generated instances merged ([*]).', '']
    lines += list_table('Groups within the units, mW', ['Group', 'Cells', 'Total', '% of total',
                                                         'Registers ungated', 'Registers gated'], rows)

    # clock gates
    gates = sorted(by_class['clock_gate'])
    behind = Counter()
    for (name, pin), (root, gate) in sinks.items():
        if gate and classes.get(name) == 'register_gated' and pin == 'CLK':
            behind[gate] += 1
    clock_density = {port: activity.get(pin_key(port), (0.0, 0.0))[0] for port in CLOCK_PORTS}
    duties = {}
    gclk_ratio = []
    clk_ratio = []
    no_activity = []
    for gate in gates:
        root = clock_cells[gate][0]
        enable = activity.get(pin_key(f'{gate}/GATE'))
        gclk = activity.get(pin_key(f'{gate}/GCLK'))
        clock = activity.get(pin_key(f'{gate}/CLK'))
        if enable is None or gclk is None or clock is None or not clock_density[root]:
            no_activity.append(gate)
            continue
        duties[gate] = enable[1]
        gclk_ratio.append(gclk[0] / clock_density[root])
        clk_ratio.append(clock[0] / clock_density[root])
    lines += ['Clock gates', '-----------', '']
    if duties:
        mean = sum(duties.values()) / len(duties)
        register_total = sum(behind.values())
        lines += [
            f'The netlist has {len(gates):,} clock gates, each copy that the flow split off a gate counted '
            f'on its own. {register_total:,} registers are behind them, {register_total / len(gates):.1f} a gate '
            f'on average and {max(behind.values(), default=0)} at most. The enable duty is the duty of the '
            f'GATE pin, which is the fraction of cycles on which the gate passes a clock pulse. Its mean over '
            f'the gates is {100 * mean:.1f}%. On average GCLK toggles at '
            f'{100 * sum(gclk_ratio) / len(gclk_ratio):.1f}% of the rate of its clock port, and CLK at '
            f'{100 * sum(clk_ratio) / len(clk_ratio):.1f}%.',
            '',
        ]
        rows = []
        low = 0.0
        for high, title in DUTY_BINS:
            members = [gate for gate, duty in duties.items() if low <= duty < high]
            power = sum(table[gate][4] for gate in members)
            rows.append([title, f'{len(members):,}', percent(len(members), len(duties)),
                         f'{sum(behind[gate] for gate in members):,}', milliwatts(power)])
            low = high
        lines += list_table('Clock gates by enable duty', ['Enable duty', 'Gates', '% of gates',
                                                           'Registers behind', 'Gate power mW'], rows)
    if no_activity:
        lines += [f'{len(no_activity):,} gates have no activity on GATE, CLK or GCLK '
                  f'(first ``{no_activity[0]}``) and are left out of the duty.', '']

    # activity coverage
    # A net with one pin is a dangling output (the unused SRAM B_DOUT bits on _NC nets), not a connection.
    uses = Counter(ports.keys())
    for master, pins in instances.values():
        uses.update(net for net in pins.values() if net is not None)
    counts = {True: [0, 0], False: [0, 0]}
    keys = {}
    unannotated = []
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net is None or uses[net] < 2:
                continue
            clock = net in clock_nets
            counts[clock][0] += 1
            key = pin_key(f'{name}/{pin}')
            if key in keys:
                raise InputError(f'pins {keys[key]} and {name}/{pin} have the same name once / is read as .')
            keys[key] = f'{name}/{pin}'
            if key in activity:
                counts[clock][1] += 1
            elif len(unannotated) < 5:
                unannotated.append(f'{name}/{pin}')
    port_count = len(ports)
    port_hits = sum(1 for port in ports if pin_key(port) in activity)
    all_pins = counts[True][0] + counts[False][0]
    all_hits = counts[True][1] + counts[False][1]
    rows = [
        ['clock pins (on the traced clock nets)', f'{counts[True][0]:,}', f'{counts[True][1]:,}',
         percent(counts[True][1], counts[True][0])],
        ['other pins', f'{counts[False][0]:,}', f'{counts[False][1]:,}', percent(counts[False][1], counts[False][0])],
        ['all instance pins', f'{all_pins:,}', f'{all_hits:,}', percent(all_hits, all_pins)],
        ['ports', f'{port_count:,}', f'{port_hits:,}', percent(port_hits, port_count)],
    ]
    coverage = all_hits / all_pins if all_pins else 0.0
    verdict = 'meets' if coverage >= COVERAGE_BAR else 'misses'
    lines += ['Activity coverage', '-----------------', '',
              f'A connected pin is a pin of a netlist instance on a net that reaches another pin or a port. '
              f'{100 * coverage:.2f}% of them have activity, which {verdict} the '
              f'{100 * COVERAGE_BAR:.0f}% that sign-off requires.', '']
    lines += list_table('Pins with activity', ['Pins', 'Connected', 'With activity', '%'], rows)
    if unannotated:
        lines += ['Pins without activity, first few: ' + ', '.join(f'``{pin}``' for pin in unannotated) + '.', '']
    return '\n'.join(lines).rstrip('\n') + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--table', required=True, help='per-instance power TSV')
    parser.add_argument('--activity', required=True, help='activity.tcl of sign-off or pin TSV')
    parser.add_argument('--netlist', required=True, help='flat gate-level Verilog')
    parser.add_argument('--output', required=True, help='reStructuredText report')
    parser.add_argument('--title', default='Power breakdown')
    parser.add_argument('--run', default='', help='sentence naming the run that made the inputs')
    arguments = parser.parse_args()
    words = ['scripts/power_breakdown.py']
    for option in ('table', 'activity', 'netlist', 'output'):
        words += [f'--{option}', shown(getattr(arguments, option))]
    for option in ('title', 'run'):
        if getattr(arguments, option) != parser.get_default(option):
            words += [f'--{option}', shlex.quote(getattr(arguments, option))]
    arguments.command = ' '.join(words)

    try:
        table = read_table(arguments.table)
        activity = read_activity(arguments.activity)
        instances, ports, aliases = read_netlist(arguments.netlist)
        check_instances(table, instances)
        for name, row in table.items():
            if family(row[0]) is None:
                raise InputError(f'{name}: cannot classify cell {row[0]}')
        missing_ports = [port for port in CLOCK_PORTS if port not in ports]
        if missing_ports:
            raise InputError(f'no clock port {", ".join(missing_ports)} in the netlist')
        clock_nets, clock_cells, sinks = trace_clocks(instances, aliases)
        classes = classify(table, clock_cells, sinks)
        text = report(arguments, table, instances, ports, activity, clock_nets, clock_cells, sinks, classes)
    except InputError as error:
        print(f'power-breakdown: FAIL: {error}', file=sys.stderr)
        return 1

    temporary = arguments.output + '.partial'
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(temporary, 'w', encoding='utf-8') as stream:
        stream.write(text)
    os.replace(temporary, arguments.output)
    print(f'power-breakdown: {shown(arguments.output)} written, {sums(table.values())[4] * 1e3:.1f} mW')
    return 0


if __name__ == '__main__':
    sys.exit(main())
