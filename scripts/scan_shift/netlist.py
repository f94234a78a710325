"""Flat structural Verilog as written by OpenROAD"""

import bisect
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[\[\]().,;{}:=]|\S")
SIMPLE = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*$')
DECLARATIONS = ('input', 'output', 'inout', 'wire', 'supply0', 'supply1', 'tri')


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins, line):
        self.master = master
        self.name = name
        self.pins = pins
        self.line = line


class Netlist:
    def __init__(self):
        self.ranges = {}
        self.nets = set()
        self.instances = {}
        self.aliases = []


def identifier(token):
    """Escaped names that are plain identifiers lose their escape, as Verilog treats them alike."""
    if token.startswith('\\'):
        bare = token[1:]
        return bare if SIMPLE.match(bare) else token
    return token


def read(path, top):
    try:
        return parse(path, top)
    except IndexError:
        raise NetlistError(f'{path}: the text ends inside a statement') from None


def parse(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', lambda match: ' ' + '\n' * match.group(0).count('\n'), text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)

    lines = []
    tokens = []
    for match in TOKEN.finditer(text):
        tokens.append(match.group(0))
        lines.append(match.start())
    newlines = [m.start() for m in re.finditer('\n', text)]

    def line_of(index):
        return bisect.bisect_left(newlines, lines[index]) + 1

    netlist = Netlist()
    position = 0
    count = len(tokens)

    def expect(value):
        nonlocal position
        if position >= count or tokens[position] != value:
            found = tokens[position] if position < count else 'end of file'
            raise NetlistError(f'{path}:{line_of(min(position, count - 1))}: expected {value!r}, found {found!r}')
        position += 1

    def net():
        """One net or constant, a bit of a vector, or a concatenation as a list."""
        nonlocal position
        token = tokens[position]
        if token == '{':
            position += 1
            items = []
            while tokens[position] != '}':
                if tokens[position] == ',':
                    position += 1
                    continue
                items.append(net())
            position += 1
            flat = []
            for item in items:
                flat.extend(item if isinstance(item, list) else [item])
            return flat
        if "'" in token and not token.startswith('\\'):
            position += 1
            return ('constant', token)
        name = identifier(token)
        position += 1
        if position < count and tokens[position] == '[':
            select = []
            position += 1
            while tokens[position] != ']':
                select.append(tokens[position])
                position += 1
            position += 1
            if ':' in select:
                high, low = int(select[0]), int(select[2])
                step = -1 if high >= low else 1
                return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
            name = f'{name}[{select[0]}]'
        elif name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
        return name

    # find the top module
    while position < count:
        if tokens[position] == 'module' and identifier(tokens[position + 1]) == top:
            break
        position += 1
    else:
        raise NetlistError(f'{path}: no module {top}')
    while tokens[position] != ';':
        position += 1
    position += 1

    while position < count:
        token = tokens[position]
        if token == 'endmodule':
            return netlist
        start = position
        if token in DECLARATIONS:
            position += 1
            bounds = None
            if tokens[position] == '[':
                bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ';':
                if tokens[position] != ',':
                    name = identifier(tokens[position])
                    netlist.nets.add(name)
                    if bounds:
                        netlist.ranges[name] = bounds
                position += 1
            position += 1
            continue
        if token == 'assign':
            position += 1
            left = net()
            expect('=')
            right = net()
            expect(';')
            left = left if isinstance(left, list) else [left]
            right = right if isinstance(right, list) else [right]
            if len(left) != len(right):
                raise NetlistError(f'{path}:{line_of(start)}: assignment of unequal widths')
            netlist.aliases.extend(zip(left, right))
            continue
        master = identifier(token)
        name = identifier(tokens[position + 1])
        position += 2
        expect('(')
        pins = {}
        while tokens[position] != ')':
            if tokens[position] == ',':
                position += 1
                continue
            expect('.')
            pin = identifier(tokens[position])
            position += 1
            expect('(')
            pins[pin] = net() if tokens[position] != ')' else None
            expect(')')
        position += 1
        expect(';')
        if name in netlist.instances:
            raise NetlistError(f'{path}:{line_of(start)}: instance {name} appears twice')
        netlist.instances[name] = Instance(master, name, pins, line_of(start))
    raise NetlistError(f'{path}: module {top} has no endmodule')
