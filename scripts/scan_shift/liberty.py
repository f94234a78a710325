"""Cell functions from a Liberty file, for the netlist simulations"""

import re

TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(text):
    if text.startswith('"') and text.endswith('"'):
        return text[1:-1].replace('\\\n', '').strip()
    return text


def parse_group(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith('/*') and token != '\\\n']
    position = 0

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ':':
            position += 1
            value = []
            while tokens[position] != ';':
                value.append(tokens[position])
                position += 1
            position += 1
            parent.attributes[name] = unquote(' '.join(value))
            return
        if tokens[position] != '(':
            raise LibertyError(f'unexpected {tokens[position]!r} after {name!r}')
        position += 1
        args = []
        while tokens[position] != ')':
            if tokens[position] != ',':
                args.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == '{':
            position += 1
            group = Group(name, args)
            while tokens[position] != '}':
                statement(group)
            position += 1
            parent.children.append(group)
        else:
            if position < len(tokens) and tokens[position] == ';':
                position += 1
            parent.attributes.setdefault(name, args)

    root = Group('root', [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise LibertyError('unexpected end of text') from None
    return root.children[0]


def read_cells(path, names):
    """Parsed cell groups of the named cells that the file holds."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in names:
            continue
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == '{':
                depth += 1
            elif text[end] == '}':
                depth -= 1
                if depth == 0:
                    break
        else:
            raise LibertyError(f'{path}: cell {name} is not closed')
        cells[name] = parse_group(text[match.start():end + 1])
    return cells


# Boolean functions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def expression_tokens(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise LibertyError(f'cannot read function {text!r} at {text[position:]!r}')
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    return tokens


def to_verilog(text):
    """A Liberty function as a SystemVerilog expression. Juxtaposed operands are ANDed."""
    tokens = expression_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token is None:
            raise LibertyError(f'function {text!r} ends early')
        if token == '!':
            take()
            result = f'~{primary()}'
        elif token == '(':
            take()
            result = f'({disjunction()})'
            if take() != ')':
                raise LibertyError(f'unbalanced parentheses in {text!r}')
        elif token in ('0', '1'):
            take()
            result = f"1'b{token}"
        elif re.match(r'[A-Za-z_]', token):
            take()
            result = token
        else:
            raise LibertyError(f'unexpected {token!r} in {text!r}')
        while peek() == "'":
            take()
            result = f'~{result}'
        return result

    def exclusive():
        result = primary()
        while peek() == '^':
            take()
            result = f'{result} ^ {primary()}'
        return result

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            terms.append(exclusive())
        return ' & '.join(terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ('+', '|'):
            take()
            terms.append(conjunction())
        return ' | '.join(terms)

    result = disjunction()
    if position != len(tokens):
        raise LibertyError(f'cannot read function {text!r}')
    return result


def pin_groups(cell):
    """Signal pins of a cell in file order, without internal nodes and bus members."""
    pins = []
    for group in cell.groups('pin'):
        direction = group.get('direction')
        if direction == 'internal':
            continue
        for name in group.args:
            pins.append((name, direction, group))
    if cell.groups('bus'):
        raise LibertyError(f'cell {cell.args[0]} has a bus, which these models do not handle')
    return pins
