import gzip
import os
import re

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;')

KEPT_ATTRIBUTES = {
    'direction', 'function', 'clocked_on', 'next_state', 'clear', 'preset',
    'clear_preset_var1', 'clear_preset_var2', 'enable', 'data_in',
    'clock_gating_integrated_cell',
}

FLAVOURS = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT', 'SRAM': 'SRAM'}
LIBRARY_FILES = ['AO_{}_211120.lib.gz', 'INVBUF_{}_220122.lib.gz', 'OA_{}_211120.lib.gz',
                 'SIMPLE_{}_211120.lib.gz', 'SEQ_{}_220123.lib']


class LibertyError(Exception):
    pass


def kit_libraries(cell_names):
    """The kit's Liberty files of every threshold flavour that the cell names use."""
    library_dir = os.path.join(os.environ.get('FLOW_HOME', '/nonexistent'), 'platforms', 'asap7', 'lib', 'NLDM')
    flavours = set()
    for name in cell_names:
        match = re.search(r'_ASAP7_75t_(\w+)$', name)
        if match and match.group(1) in FLAVOURS:
            flavours.add(FLAVOURS[match.group(1)])
    paths = []
    for flavour in sorted(flavours):
        for pattern in LIBRARY_FILES:
            path = os.path.join(library_dir, 'asap7sc7p5t_' + pattern.format(flavour + '_TT_nldm'))
            if not os.path.exists(path):
                raise LibertyError(f'missing Liberty file {path}')
            paths.append(path)
    return paths


def _clean(value):
    value = value.strip()
    if value.startswith('"') and value.endswith('"'):
        value = value[1:-1]
    return value


def read_liberty(paths, wanted=None):
    """Cells of the given files: pins with direction and function, and ff, latch or clock gate data."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            stack = []
            cell = None
            for line in handle:
                if ':' not in line and '{' not in line and '}' not in line:
                    continue
                if '"' in line:
                    bare = re.sub(r'"[^"]*"', '""', line)
                else:
                    bare = line
                opened = GROUP_OPEN.match(bare)
                if opened:
                    kind = opened.group(1)
                    argument = _clean(opened.group(2))
                    stack.append((kind, argument))
                    if len(stack) == 2:
                        cell = None
                        if kind == 'cell' and (wanted is None or argument in wanted):
                            cell = {'name': argument, 'pins': {}, 'order': [], 'ff': None, 'latch': None,
                                    'statetable': False, 'icg': None}
                            cells[argument] = cell
                    elif cell is not None and len(stack) == 3:
                        if kind == 'pin':
                            cell['pins'][argument] = {}
                            cell['order'].append(argument)
                        elif kind in ('ff', 'latch'):
                            names = [_clean(name) for name in argument.split(',')]
                            cell[kind] = {'variables': names}
                        elif kind == 'statetable':
                            cell['statetable'] = True
                        elif kind == 'bus':
                            raise LibertyError(f'{path}: bus pins of {cell["name"]} are not supported')
                    rest = bare[opened.end():]
                    if '{' in rest:
                        raise LibertyError(f'{path}: unparsed group line: {line.strip()}')
                    for _ in range(rest.count('}')):
                        stack.pop()
                    continue
                if cell is not None and len(stack) in (2, 3):
                    attribute = ATTRIBUTE.match(bare)
                    if attribute and attribute.group(1) in KEPT_ATTRIBUTES:
                        key = attribute.group(1)
                        value = _clean(ATTRIBUTE.match(line).group(2))
                        if len(stack) == 2:
                            if key == 'clock_gating_integrated_cell':
                                cell['icg'] = value
                        else:
                            kind, argument = stack[-1]
                            if kind == 'pin':
                                cell['pins'][argument][key] = value
                            elif kind in ('ff', 'latch'):
                                cell[kind][key] = value
                if '{' in bare:
                    raise LibertyError(f'{path}: unparsed group line: {line.strip()}')
                for _ in range(bare.count('}')):
                    if not stack:
                        raise LibertyError(f'{path}: unbalanced braces')
                    stack.pop()
    return cells


# liberty boolean expressions

TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def parse_expression(text):
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(1):
            tokens.append(('name', match.group(1)))
        elif match.group(2):
            tokens.append(('const', int(match.group(2))))
        elif match.group(3) and not match.group(3).isspace():
            tokens.append(('op', match.group(3)))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def parse_or():
        terms = [parse_and()]
        while peek() in (('op', '+'), ('op', '|')):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ('or', terms)

    def parse_and():
        factors = [parse_xor()]
        while True:
            token = peek()
            if token in (('op', '*'), ('op', '&')):
                take()
                factors.append(parse_xor())
            elif token[0] in ('name', 'const') or token in (('op', '!'), ('op', '(')):
                factors.append(parse_xor())
            else:
                break
        return factors[0] if len(factors) == 1 else ('and', factors)

    def parse_xor():
        operands = [parse_unary()]
        while peek() == ('op', '^'):
            take()
            operands.append(parse_unary())
        return operands[0] if len(operands) == 1 else ('xor', operands)

    def parse_unary():
        if peek() == ('op', '!'):
            take()
            return ('not', parse_unary())
        node = parse_primary()
        while peek() == ('op', "'"):
            take()
            node = ('not', node)
        return node

    def parse_primary():
        kind, value = take()
        if kind == 'name':
            return ('var', value)
        if kind == 'const':
            return ('const', value)
        if (kind, value) == ('op', '('):
            node = parse_or()
            if take() != ('op', ')'):
                raise LibertyError(f'unbalanced parenthesis in "{text}"')
            return node
        raise LibertyError(f'cannot parse Liberty function "{text}"')

    tree = parse_or()
    if position[0] != len(tokens):
        raise LibertyError(f'cannot parse Liberty function "{text}"')
    return tree


def to_verilog(tree, rename=None):
    kind = tree[0]
    if kind == 'var':
        return rename.get(tree[1], tree[1]) if rename else tree[1]
    if kind == 'const':
        return "1'b1" if tree[1] else "1'b0"
    if kind == 'not':
        return '~' + to_verilog(tree[1], rename)
    joiner = {'and': ' & ', 'or': ' | ', 'xor': ' ^ '}[kind]
    return '(' + joiner.join(to_verilog(part, rename) for part in tree[1]) + ')'


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    results = [evaluate(part, values) for part in tree[1]]
    if kind == 'and':
        return int(all(results))
    if kind == 'or':
        return int(any(results))
    value = 0
    for result in results:
        value ^= result
    return value


def variables(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    if tree[0] == 'not':
        return variables(tree[1])
    return set().union(*(variables(part) for part in tree[1]))


# cell classes used by the netlist tracers

def inputs(cell):
    return [pin for pin in cell['order'] if cell['pins'][pin].get('direction') == 'input']


def outputs(cell):
    return [pin for pin in cell['order'] if cell['pins'][pin].get('direction') == 'output']


def buffer_polarity(cell):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    if cell['ff'] or cell['latch'] or cell['icg'] or cell['statetable']:
        return None
    ins = inputs(cell)
    outs = outputs(cell)
    if len(ins) != 1 or len(outs) != 1 or 'function' not in cell['pins'][outs[0]]:
        return None
    tree = parse_expression(cell['pins'][outs[0]]['function'])
    low = evaluate(tree, {ins[0]: 0})
    high = evaluate(tree, {ins[0]: 1})
    if (low, high) == (0, 1):
        return 0
    if (low, high) == (1, 0):
        return 1
    return None


def scan_polarity(cell):
    """For a scan flop (pins SE and SI): output pin and whether it shows SI inverted, else None."""
    flop = cell['ff']
    if not flop or 'SE' not in cell['pins'] or 'SI' not in cell['pins']:
        return None
    state = parse_expression(flop['next_state'])
    state_names = flop['variables']
    outs = outputs(cell)
    if len(outs) != 1:
        return None
    output_tree = parse_expression(cell['pins'][outs[0]]['function'])
    seen = set()
    for data in (0, 1):
        for scan_in in (0, 1):
            values = {name: 0 for name in inputs(cell)}
            values.update({'SE': 1, 'SI': scan_in, 'D': data})
            stored = evaluate(state, values)
            shown = evaluate(output_tree, {state_names[0]: stored, state_names[1]: 1 - stored})
            seen.add((scan_in, shown))
    if seen == {(0, 0), (1, 1)}:
        return outs[0], 0
    if seen == {(0, 1), (1, 0)}:
        return outs[0], 1
    return None


# behavioural models

def icg_model(cell):
    """Hand-written model of an integrated clock gate: the enable is latched while the clock is low."""
    if cell['icg'] != 'latch_posedge_precontrol' or set(cell['pins']) - {'IQ'} != {'CLK', 'ENA', 'SE', 'GCLK'}:
        raise LibertyError(f'no clock gate model for {cell["name"]} ({cell["icg"]})')
    return '\n'.join([
        f'module {cell["name"]} (CLK, ENA, SE, GCLK);',
        '  input CLK;',
        '  input ENA;',
        '  input SE;',
        '  output GCLK;',
        '  reg enable_latched;',
        '  always @(CLK or ENA or SE)',
        '    if (!CLK)',
        '      enable_latched <= ENA | SE;',
        '  assign GCLK = CLK & enable_latched;',
        'endmodule',
        '',
    ])


def cell_model(cell):
    if cell['icg']:
        return icg_model(cell)
    name = cell['name']
    pins = [pin for pin in cell['order'] if cell['pins'][pin].get('direction') in ('input', 'output')]
    lines = [f'module {name} ({", ".join(pins)});']
    for pin in pins:
        lines.append(f'  {cell["pins"][pin]["direction"]} {pin};')

    rename = {}
    storage = cell['ff'] or cell['latch']
    if storage:
        first, second = storage['variables']
        lines.append(f'  reg {first};')
        rename[second] = f'~{first}'
    elif cell['statetable']:
        raise LibertyError(f'no model for {name}: it is defined by a state table')

    if cell['ff']:
        flop = cell['ff']
        clock = parse_expression(flop['clocked_on'])
        edge = 'posedge'
        if clock[0] == 'not' and clock[1][0] == 'var':
            edge = 'negedge'
            clock = clock[1]
        if clock[0] != 'var':
            raise LibertyError(f'no model for {name}: clock "{flop["clocked_on"]}"')
        clock_name = clock[1]
        state = to_verilog(parse_expression(flop['next_state']))
        sensitivity = [f'{edge} {clock_name}']
        if 'clear' in flop:
            lines.append(f'  wire clear_active = {to_verilog(parse_expression(flop["clear"]))};')
            sensitivity.append('posedge clear_active')
        if 'preset' in flop:
            lines.append(f'  wire preset_active = {to_verilog(parse_expression(flop["preset"]))};')
            sensitivity.append('posedge preset_active')
        lines.append(f'  always @({" or ".join(sensitivity)})')
        branches = []
        if 'clear' in flop and 'preset' in flop:
            both = {'L': "1'b0", 'H': "1'b1", 'N': first, 'T': f'~{first}', 'X': "1'bx"}
            branches.append(('clear_active & preset_active', both.get(flop.get('clear_preset_var1', 'X'), "1'bx")))
        if 'clear' in flop:
            branches.append(('clear_active', "1'b0"))
        if 'preset' in flop:
            branches.append(('preset_active', "1'b1"))
        keyword = 'if'
        for condition, value in branches:
            lines.append(f'    {keyword} ({condition})')
            lines.append(f'      {first} <= {value};')
            keyword = 'else if'
        if branches:
            lines.append('    else')
        lines.append(f'      {first} <= {state};')
    elif cell['latch']:
        latch = cell['latch']
        if 'clear' in latch or 'preset' in latch:
            raise LibertyError(f'no model for {name}: latch with clear or preset')
        enable = to_verilog(parse_expression(latch['enable']))
        data = to_verilog(parse_expression(latch['data_in']))
        inputs_used = sorted(variables(parse_expression(latch['enable'])) | variables(parse_expression(latch['data_in'])))
        lines.append(f'  always @({" or ".join(inputs_used)})')
        lines.append(f'    if ({enable})')
        lines.append(f'      {first} <= {data};')

    for pin in pins:
        if cell['pins'][pin]['direction'] != 'output':
            continue
        function = cell['pins'][pin].get('function')
        if function is None:
            raise LibertyError(f'no model for {name}: output {pin} has no function')
        lines.append(f'  assign {pin} = {to_verilog(parse_expression(function), rename)};')
    lines.append('endmodule')
    lines.append('')
    return '\n'.join(lines)


def empty_model(name):
    return f'module {name} ();\nendmodule\n'
