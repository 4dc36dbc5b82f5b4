import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ('input', 'output', 'inout')


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        return [name]


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f'{path}:{line}: unparsed text "{text[position:position + 30]}"')
        kind = match.lastgroup
        value = match.group()
        if kind == 'escaped':
            tokens.append(('name', value[1:], line))
        elif kind not in ('space', 'comment'):
            tokens.append((kind, value, line))
        line += value.count('\n')
        position = match.end()
    return tokens


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = tokenize(text, path)
        self.position = 0

    def error(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f'{self.path}:{line}: {message}')

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][:2] if index < len(self.tokens) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.error(f'expected {value or kind}, found "{token[1]}"')
        self.position += 1
        return token[1]

    def modules(self):
        result = {}
        while self.peek()[0] is not None:
            if self.peek() != ('name', 'module'):
                self.error(f'expected module, found "{self.peek()[1]}"')
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        self.take('name', 'module')
        module = Module(self.take('name'))
        self.take('symbol', '(')
        while self.peek() != ('symbol', ')'):
            module.ports.append(self.take('name'))
            if self.peek() == ('symbol', ','):
                self.take()
        self.take('symbol', ')')
        self.take('symbol', ';')
        while self.peek() != ('name', 'endmodule'):
            keyword = self.peek()
            if keyword[0] is None:
                self.error('missing endmodule')
            if keyword[1] in DIRECTIONS or keyword[1] in ('wire', 'supply0', 'supply1', 'tri'):
                self.declaration(module)
            elif keyword[1] == 'assign':
                self.take()
                target = self.reference(module)
                self.take('symbol', '=')
                source = self.reference(module)
                self.take('symbol', ';')
                if len(target) != len(source):
                    self.error('assign of unequal widths')
                module.assigns.extend(zip(target, source))
            elif keyword[0] == 'name':
                self.instance(module)
            else:
                self.error(f'unparsed statement at "{keyword[1]}"')
        self.take('name', 'endmodule')
        return module

    def declaration(self, module):
        keyword = self.take('name')
        if self.peek() == ('name', 'wire'):
            self.take()
        bounds = None
        if self.peek() == ('symbol', '['):
            self.take()
            msb = int(self.take('number'))
            self.take('symbol', ':')
            lsb = int(self.take('number'))
            self.take('symbol', ']')
            bounds = (msb, lsb)
        while True:
            name = self.take('name')
            if bounds:
                module.ranges[name] = bounds
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
            if self.peek() == ('symbol', ','):
                self.take()
                continue
            self.take('symbol', ';')
            break

    def reference(self, module):
        """Bits of a net expression: name, bit or part select, constant or concatenation."""
        kind, value = self.peek()
        if (kind, value) == ('symbol', '{'):
            self.take()
            bits = []
            while True:
                bits.extend(self.reference(module))
                if self.peek() == ('symbol', ','):
                    self.take()
                    continue
                self.take('symbol', '}')
                return bits
        if kind == 'constant':
            self.take()
            width, _, digits = value.partition("'")
            base = digits[0].lower()
            digits = digits[1:].replace('_', '')
            if base != 'b':
                if not digits.isdigit() and base != 'h':
                    self.error(f'unsupported constant {value}')
                digits = bin(int(digits, 16 if base == 'h' else 8 if base == 'o' else 10))[2:]
            width = int(width) if width else len(digits)
            digits = digits.rjust(width, '0')[-width:]
            return [f"1'b{digit.lower()}" for digit in digits]
        if kind == 'name':
            name = self.take()
            if self.peek() == ('symbol', '['):
                self.take()
                high = int(self.take('number'))
                low = high
                if self.peek() == ('symbol', ':'):
                    self.take()
                    low = int(self.take('number'))
                self.take('symbol', ']')
                step = -1 if high >= low else 1
                return [f'{name}[{index}]' for index in range(high, low + step, step)]
            return module.bits(name)
        self.error(f'unparsed net expression at "{value}"')

    def instance(self, module):
        cell = self.take('name')
        if self.peek() == ('symbol', '#'):
            self.error(f'parameters on instance of {cell} are not supported')
        name = self.take('name')
        connections = {}
        self.take('symbol', '(')
        while self.peek() != ('symbol', ')'):
            self.take('symbol', '.')
            pin = self.take('name')
            self.take('symbol', '(')
            bits = []
            if self.peek() != ('symbol', ')'):
                bits = self.reference(module)
            self.take('symbol', ')')
            connections[pin] = bits
            if self.peek() == ('symbol', ','):
                self.take()
            elif self.peek() != ('symbol', ')'):
                self.error(f'unparsed connection list of {name}')
        self.take('symbol', ')')
        self.take('symbol', ';')
        module.instances.append((cell, name, connections))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(text, path).modules().items():
            if name in modules:
                raise NetlistError(f'{path}: module {name} is defined twice')
            module.path = path
            modules[name] = module
    return modules


def model_ports(path):
    """Port directions and widths of a behavioural model, read from its declarations."""
    with open(path) as handle:
        text = handle.read()
    models = {}
    for match in re.finditer(r'\bmodule\s+(\w+)(.*?)\bendmodule\b', text, re.DOTALL):
        ports = {}
        for declaration in re.finditer(r'\b(input|output|inout)\s+(?:wire|reg|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)', match.group(2)):
            direction, msb, lsb, name = declaration.groups()
            ports[name] = (direction, (int(msb), int(lsb)) if msb is not None else None)
        models[match.group(1)] = ports
    return models


class Flat:
    """A flattened netlist: leaf instances with their pins on merged nets."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f'top module {top} is not in the netlist')
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.leaves = []
        self.ports = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.ports[bit] = self.top.directions.get(port)
        self._flatten(self.top, '', {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # constants stay the representative of their set
        if second.startswith("1'b"):
            first, second = second, first
        self.parent[second] = first

    def _flatten(self, module, prefix, bound):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return bound.get(bit, prefix + bit)

        for target, source in module.assigns:
            self.union(net(target), net(source))
        for cell, name, connections in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                child_bound = {}
                for pin, bits in connections.items():
                    child_bits = child.bits(pin)
                    if pin not in child.directions or len(child_bits) != len(bits):
                        raise NetlistError(f'{prefix}{name}: pin {pin} does not match module {cell}')
                    for child_bit, bit in zip(child_bits, bits):
                        child_bound[child_bit] = net(bit)
                self._flatten(child, f'{prefix}{name}/', child_bound)
            else:
                pins = {}
                for pin, bits in connections.items():
                    if len(bits) == 1:
                        pins[pin] = net(bits[0])
                    else:
                        width = len(bits)
                        for offset, bit in enumerate(bits):
                            pins[f'{pin}[{width - 1 - offset}]'] = net(bit)
                self.leaves.append((cell, prefix + name, pins))
