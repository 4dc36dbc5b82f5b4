#!/usr/bin/env python3
import argparse
import fnmatch
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'scan'))

import liberty_models
import netlist

SHIFT_PERIOD_NS = 5.0
RING_PHASE_NS = 1.25


def fail(message):
    print(f'FAIL {message}')


def write_verilog(database, path, log):
    script = f'read_db {{{database}}}\nwrite_verilog {{{path}}}\n'
    result = subprocess.run(['openroad', '-exit', '-no_init', '-threads', '1'], input=script, text=True,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    with open(log, 'w') as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or not os.path.exists(path) or re.search(r'\[ERROR', result.stdout):
        raise RuntimeError(f'openroad could not write the netlist of {database} (see {log})')


def instance_pattern(name):
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name):
        return re.compile(r'(?<![\w\\$.])' + re.escape(name) + r'\s*\(')
    return re.compile(re.escape('\\' + name + ' ') + r'\s*\(')


def break_chain(path, module, instance, pin):
    """Tie one pin of one flop low in the netlist text, for the check's bad case."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(r'\bmodule\s+' + re.escape(module) + r'\b.*?\bendmodule\b', text, re.DOTALL)
    if not body:
        raise RuntimeError(f'cannot find module {module} in {path}')
    match = instance_pattern(instance).search(text, body.start(), body.end())
    if not match:
        raise RuntimeError(f'cannot find instance {instance} of module {module} in {path}')
    end = text.index(';', match.end())
    statement = text[match.end():end]
    edited, count = re.subn(r'\.' + pin + r'\((?:[^()]*)\)', f".{pin}(1'b0)", statement)
    if count != 1:
        raise RuntimeError(f'cannot find pin {pin} of {instance} in {path}')
    with open(path, 'w') as handle:
        handle.write(text[:match.end()] + edited + text[end:])


def module_of(modules, top, path):
    """Module that holds the leaf instance at a hierarchical path."""
    module = modules[top]
    for name in path.split('/')[:-1]:
        cells = [cell for cell, instance, _ in module.instances if instance == name]
        if not cells or cells[0] not in modules:
            raise RuntimeError(f'cannot follow {path} through {module.name}')
        module = modules[cells[0]]
    return module


class Design:
    def __init__(self, flat, cells, macros):
        self.flat = flat
        self.cells = cells
        self.macros = macros
        self.drivers = {}
        self.instances = {}
        for port, direction in flat.ports.items():
            if direction == 'input':
                self.drivers.setdefault(flat.find(port), []).append(('port', port, None))
        for cell, name, pins in flat.leaves:
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if self.direction(cell, pin) == 'output':
                    self.drivers.setdefault(flat.find(net), []).append(('cell', name, pin))

    def direction(self, cell, pin):
        if cell in self.cells:
            return self.cells[cell]['pins'].get(pin, {}).get('direction')
        if cell in self.macros:
            base = pin.split('[')[0]
            return self.macros[cell].get(base, (None, None))[0]
        return None

    def driver(self, net):
        net = self.flat.find(net)
        if net.startswith("1'b"):
            return ('constant', net, None)
        drivers = self.drivers.get(net, [])
        if not drivers:
            return ('undriven', net, None)
        if len(drivers) > 1:
            return ('multiple', net, drivers)
        return drivers[0]


def trace_clock(design, net, memo):
    """Port behind a clock pin, through buffers, inverters and clock gates."""
    key = design.flat.find(net)
    if key in memo:
        return memo[key]
    root = None
    seen = 0
    while root is None and seen < 64:
        seen += 1
        kind, name, pin = design.driver(net)
        if kind == 'port':
            root = name
        elif kind == 'cell':
            cell_name, pins = design.instances[name]
            cell = design.cells.get(cell_name)
            if cell and cell['icg']:
                net = pins.get('CLK')
            elif cell and liberty_models.buffer_polarity(cell) is not None:
                net = pins.get(liberty_models.inputs(cell)[0])
            else:
                root = f'({cell_name} {name})'
            if net is None:
                root = f'(open pin of {name})'
        else:
            root = f'({kind} {name})'
    memo[key] = root or '(loop)'
    return memo[key]


def trace_chain(design, bit, clock_memo):
    """Walk from scan_out[bit] back along SI pins to a scan input: flops, inversions, clocks and findings."""
    flops = []
    inversions = 0
    clocks = set()
    net = f'scan_out[{bit}]'
    visited = set()
    while True:
        key = design.flat.find(net)
        if key in visited:
            return None, f'chain {bit}: the path from scan_out[{bit}] loops at net {key}'
        visited.add(key)
        kind, name, pin = design.driver(net)
        if kind == 'port':
            if name != f'scan_in[{bit}]':
                return None, f'chain {bit}: scan_out[{bit}] traces back to port {name}, not scan_in[{bit}]'
            break
        if kind == 'multiple':
            named = ', '.join(f'{driver[1]} {driver[2] or ""}'.strip() for driver in pin)
            return None, f'chain {bit}: net {name} has {len(pin)} drivers ({named})'
        if kind != 'cell':
            where = f'SI of flop {flops[-1]}' if flops else f'scan_out[{bit}]'
            return None, f'chain {bit}: broken, the path into {where} ends at a {kind} net ({name})'
        cell_name, pins = design.instances[name]
        cell = design.cells.get(cell_name)
        scan = liberty_models.scan_polarity(cell) if cell else None
        polarity = liberty_models.buffer_polarity(cell) if cell and not scan else None
        if scan and scan[0] == pin:
            flops.append(name)
            inversions += scan[1]
            clocks.add(trace_clock(design, pins.get('CLK', "1'b0"), clock_memo))
            net = pins.get('SI')
            if net is None:
                return None, f'chain {bit}: SI of flop {name} is open'
        elif polarity is not None:
            inversions += polarity
            net = pins.get(liberty_models.inputs(cell)[0])
            if net is None:
                return None, f'chain {bit}: input of {name} is open'
        else:
            return None, f'chain {bit}: broken at {name} ({cell_name}), which is neither a scan flop nor a buffer'
    flops.reverse()
    return {'bit': bit, 'flops': flops, 'invert': inversions % 2, 'clocks': clocks}, None


def read_report(path):
    """The flow's chain list: flop names in shift order for each scan bit, and the bit's clock."""
    chains = {}
    domains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                raise RuntimeError(f'{path}:{number}: unparsed line "{line.strip()}"')
            bit = int(fields[0])
            chains.setdefault(bit, {})[int(fields[2])] = fields[3].replace('\\', '')
            domains[bit] = fields[1]
    return {bit: [names[index] for index in sorted(names)] for bit, names in chains.items()}, domains


def compare_report(chain, modules, top, report, block_reports):
    """Problems of a traced chain against the chain lists of its own level and of the hardened blocks
    that it passes: its own flops as listed for its bit, and each stretch inside a block one whole
    chain of that block, in order."""
    bit = chain['bit']
    clock = next(iter(chain['clocks']))
    chains, domains = report
    own = [flop for flop in chain['flops'] if '/' not in flop]
    listed = chains.get(bit, [])
    if own != listed or (listed and domains.get(bit) != clock):
        other = ', other flops or another order' if len(own) == len(listed) else ''
        return [f'chain {bit}: {len(own)} flops of {top} on {clock} in the netlist, '
                f'{len(listed)} on {domains.get(bit, "none")} in the chain list{other}']
    problems = []
    stretches = []
    for flop in chain['flops']:
        if '/' not in flop:
            continue
        instance = flop.rsplit('/', 1)[0]
        if not stretches or stretches[-1][0] != instance:
            stretches.append((instance, []))
        stretches[-1][1].append(flop.rsplit('/', 1)[1])
    for instance, flops in stretches:
        module = module_of(modules, top, f'{instance}/{flops[0]}').name
        if module not in block_reports:
            problems.append(f'chain {bit}: passes {instance} ({module}), which has no chain list')
            continue
        block_chains, block_domains = block_reports[module]
        matches = [block_bit for block_bit, names in block_chains.items() if names == flops]
        if len(matches) != 1:
            problems.append(f'chain {bit}: its {len(flops)} flops in {instance} are not one whole chain '
                            f'of the {module} chain list')
        elif block_domains[matches[0]] != clock:
            problems.append(f'chain {bit}: {instance} chain {matches[0]} is on {block_domains[matches[0]]}, '
                            f'not {clock}')
    return problems


def shift_netlist(design, top, chains, path):
    """Write the cells that shifting reaches: every cell behind a SI, SE or CLK pin of a chain flop and
    behind the scan outputs. A D pin whose logic is left out is driven from the bench with random bits."""
    flat = design.flat
    kept = set()
    seen = set()
    pending = [f'scan_out[{chain["bit"]}]' for chain in chains]
    for chain in chains:
        for flop in chain['flops']:
            pins = design.instances[flop][1]
            pending += [pins[pin] for pin in ('SI', 'SE', 'CLK') if pin in pins]
            kept.add(flop)
    while pending:
        net = flat.find(pending.pop())
        if net in seen:
            continue
        seen.add(net)
        for kind, name, _ in design.drivers.get(net, []):
            if kind != 'cell' or name in kept:
                continue
            kept.add(name)
            cell_name, pins = design.instances[name]
            followed = [pin for pin in pins if design.direction(cell_name, pin) == 'input']
            cell = design.cells.get(cell_name)
            if cell and liberty_models.scan_polarity(cell):
                followed = [pin for pin in followed if pin in ('SI', 'SE', 'CLK')]
            pending += [pins[pin] for pin in followed]
    names = {}
    port_of = {}
    for port, direction in flat.ports.items():
        port_of.setdefault(flat.find(port), []).append((port, direction))

    def wire(net):
        root = flat.find(net)
        if root.startswith("1'b"):
            return root
        if root not in names:
            names[root] = f'n{len(names)}'
        return names[root]

    body = []
    driven = set()
    read = set()
    order = [name for _, name, _ in flat.leaves if name in kept]
    for name in order:
        cell_name, pins = design.instances[name]
        groups = {}
        for pin, net in pins.items():
            base, _, index = pin.partition('[')
            groups.setdefault(base, {})[int(index[:-1]) if index else None] = wire(net)
            if design.direction(cell_name, pin) == 'output':
                driven.add(flat.find(net))
            else:
                read.add(flat.find(net))
        connections = []
        for base, bits in groups.items():
            if None in bits:
                connections.append(f'.{base}({bits[None]})')
                continue
            width = max(bits) + 1
            if len(bits) != width:
                raise RuntimeError(f'{name}: bus pin {base} is connected in part')
            joined = ', '.join(bits[index] for index in range(width - 1, -1, -1))
            connections.append(f'.{base}({{{joined}}})')
        body.append(f'  {cell_name} \\{name} ({", ".join(connections)});')

    inputs = {root for root, ports in port_of.items() if any(direction == 'input' for _, direction in ports)}
    free_roots = sorted(root for root in read - driven - inputs if not root.startswith("1'b"))
    free = {root: index for index, root in enumerate(free_roots)}

    lines = [f'module {top.name} ({", ".join(top.ports + ["shift_free"])});']
    for port in top.ports:
        bounds = top.ranges.get(port)
        width = f'[{bounds[0]}:{bounds[1]}] ' if bounds else ''
        lines.append(f'  {top.directions[port]} {width}{port};')
    lines.append(f'  input [{max(len(free), 1) - 1}:0] shift_free;')
    for root, name in names.items():
        lines.append(f'  wire {name};')
    for root, name in names.items():
        for port, direction in port_of.get(root, []):
            if direction == 'input':
                lines.append(f'  assign {name} = {port};')
                break
        else:
            if root in free:
                lines.append(f'  assign {name} = shift_free[{free[root]}];')
        for port, direction in port_of.get(root, []):
            if direction == 'output':
                lines.append(f'  assign {port} = {name};')
    lines += body
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return {design.instances[name][0] for name in order}, len(order), len(free)


def testbench(top, chains, clocks, free_width, cycles, seed, path):
    generator = random.Random(seed)
    ports = top.ports
    lines = ['`timescale 1ns/1ps', 'module scan_shift_tb;']

    # clocks, both at the shift period, the ring clock a quarter period later
    half = SHIFT_PERIOD_NS / 2
    for index, clock in enumerate(clocks):
        lines.append(f'  logic {clock} = 1\'b0;')
        lines.append(f'  initial begin')
        lines.append(f'    #{RING_PHASE_NS * index:.3f};')
        lines.append(f'    forever #{half:.3f} {clock} = ~{clock};')
        lines.append(f'  end')

    width = len(top.bits('scan_in'))
    lines.append(f'  logic [{width - 1}:0] scan_in_bits;')
    lines.append(f'  wire [{len(top.bits("scan_out")) - 1}:0] scan_out_bits;')
    for bit in range(width):
        lines.append(f'  logic scan_in_{bit} = 1\'b0;')
        lines.append(f'  assign scan_in_bits[{bit}] = scan_in_{bit};')

    # data pins left without their logic change at random every cycle
    lines.append(f'  logic [{free_width - 1}:0] shift_free;')
    lines.append(f'  always @(negedge {clocks[0]})')
    lines.append(f'    for (int index = 0; index < {free_width}; index++)')
    lines.append(f'      shift_free[index] <= 1\'($urandom);')

    connections = ['.shift_free(shift_free)']
    for port in ports:
        direction = top.directions[port]
        if port in clocks:
            connections.append(f'.{port}({port})')
        elif port == 'scan_in':
            connections.append('.scan_in(scan_in_bits)')
        elif port == 'scan_out':
            connections.append('.scan_out(scan_out_bits)')
        elif direction == 'output':
            connections.append(f'.{port}()')
        elif port in ('scan_en', 'test_mode'):
            connections.append(f".{port}(1'b1)")
        elif port.endswith('rst_n'):
            connections.append(f".{port}('1)")
        else:
            connections.append(f".{port}('0)")
    lines.append(f'  {top.name} dut (')
    lines.append('    ' + ',\n    '.join(connections))
    lines.append('  );')

    # one process per chain: compare at the falling edge, then drive the next pattern bit
    for chain in chains:
        bit = chain['bit']
        length = len(chain['flops'])
        total = length + cycles
        pattern = ''.join(str(generator.getrandbits(1)) for _ in range(total))
        clock = next(iter(chain['clocks']))
        lines.append(f'  localparam bit [0:{total - 1}] pattern_{bit} = {total}\'b{pattern};')
        lines.append(f'  int cycle_{bit} = 0;')
        lines.append(f'  int errors_{bit} = 0;')
        lines.append(f'  int first_error_{bit} = -1;')
        lines.append(f'  bit done_{bit} = 1\'b0;')
        lines.append(f'  always @(negedge {clock}) begin')
        lines.append(f'    if (cycle_{bit} >= {length} && cycle_{bit} < {total}) begin')
        lines.append(f'      if (scan_out_bits[{bit}] !== (pattern_{bit}[cycle_{bit} - {length}] ^ 1\'b{chain["invert"]})) begin')
        lines.append(f'        errors_{bit} <= errors_{bit} + 1;')
        lines.append(f'        if (first_error_{bit} < 0)')
        lines.append(f'          first_error_{bit} <= cycle_{bit};')
        lines.append(f'      end')
        lines.append(f'    end')
        lines.append(f'    if (cycle_{bit} < {total})')
        lines.append(f'      scan_in_{bit} <= pattern_{bit}[cycle_{bit}];')
        lines.append(f'    if (cycle_{bit} == {total})')
        lines.append(f'      done_{bit} <= 1\'b1;')
        lines.append(f'    cycle_{bit} <= cycle_{bit} + 1;')
        lines.append(f'  end')

    waits = ' && '.join(f'done_{chain["bit"]}' for chain in chains) or "1'b1"
    longest = max((len(chain['flops']) for chain in chains), default=0) + cycles
    lines.append('  initial begin')
    lines.append(f'    fork')
    lines.append(f'      wait ({waits});')
    lines.append(f'      #{(longest + 8) * SHIFT_PERIOD_NS:.1f};')
    lines.append(f'    join_any')
    for chain in chains:
        bit = chain['bit']
        lines.append(f'    $display("RESULT %0d %0d %0d %0d %0d", {bit}, done_{bit}, cycle_{bit}, errors_{bit}, first_error_{bit});')
    lines.append('    $finish;')
    lines.append('  end')
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Shift a pattern through every scan chain of a netlist.')
    parser.add_argument('--db', action='append', default=[], help='OpenROAD database, written out as Verilog')
    parser.add_argument('--netlist', action='append', default=[], help='structural Verilog netlist')
    parser.add_argument('--top', required=True)
    parser.add_argument('--model', action='append', default=[], help='behavioural model of a macro')
    parser.add_argument('--report', help='the flow\'s chain list, compared with the traced chains')
    parser.add_argument('--block-report', action='append', default=[], metavar='MODULE=PATH',
                        help='chain list of a hardened block that the chains pass through')
    parser.add_argument('--work', default='build/checks/scan')
    parser.add_argument('--cycles', type=int, default=200, help='pattern bits checked beyond each chain length')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--jobs', type=int, default=2)
    parser.add_argument('--break', dest='break_pin', choices=['si', 'se'],
                        help='tie SI or SE of one flop low in the middle of --break-chain, to see the check fail')
    parser.add_argument('--break-chain', type=int, default=3)
    parser.add_argument('--spare', action='append', default=[], metavar='PATTERN',
                        help='instance name (last hierarchy level, glob) of spare flops that the design keeps '
                        'off the chains: they are counted apart, and one found on a chain fails')
    options = parser.parse_args()

    findings = 0
    os.makedirs(options.work, exist_ok=True)

    # netlists
    sources = []
    block_paths = dict(entry.split('=', 1) for entry in options.block_report)
    for path in (options.db + options.netlist + options.model + ([options.report] if options.report else [])
                 + list(block_paths.values())):
        if not os.path.exists(path):
            fail(f'missing file {path}')
            return 1
    if not options.db and not options.netlist:
        fail('no netlist or database given')
        return 1
    try:
        for index, database in enumerate(options.db):
            path = os.path.join(options.work, f'netlist_{index}.v')
            write_verilog(database, path, os.path.join(options.work, f'write_verilog_{index}.log'))
            sources.append(path)
        sources += options.netlist

        modules = netlist.read_netlists(sources)
        macros = {}
        for model in options.model:
            macros.update(netlist.model_ports(model))
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        kit_cells = sorted(used - set(modules) - set(macros))
        cells = liberty_models.read_liberty(liberty_models.kit_libraries(kit_cells), set(kit_cells))
    except (RuntimeError, netlist.NetlistError, liberty_models.LibertyError, OSError) as error:
        fail(str(error))
        return 1

    # the bad case edits a copy of the netlist and reads it again
    if options.break_pin:
        flat = netlist.Flat(modules, options.top)
        chain, problem = trace_chain(Design(flat, cells, macros), options.break_chain, {})
        if not chain:
            fail(f'cannot break chain {options.break_chain}: {problem}')
            return 1
        victim = chain['flops'][len(chain['flops']) // 2]
        holder = module_of(modules, options.top, victim)
        broken = os.path.join(options.work, 'broken.v')
        with open(holder.path) as source, open(broken, 'w') as target:
            target.write(source.read())
        try:
            break_chain(broken, holder.name, victim.split('/')[-1], options.break_pin.upper())
        except RuntimeError as error:
            fail(f'cannot break chain {options.break_chain}: {error}')
            return 1
        sources[sources.index(holder.path)] = broken
        modules = netlist.read_netlists(sources)
        print(f'note: {options.break_pin.upper()} of {victim} (chain {options.break_chain}) tied low in {broken}, '
              f'in every instance of {holder.name}')

    flat = netlist.Flat(modules, options.top)
    design = Design(flat, cells, macros)
    top = modules[options.top]
    scan_outputs = [int(re.search(r'\[(\d+)\]', bit).group(1)) for bit in top.bits('scan_out')] if 'scan_out' in top.directions else []
    if not scan_outputs or 'scan_in' not in top.directions:
        fail(f'{options.top} has no scan_in and scan_out ports')
        return 1

    # chains from the netlist
    chains = []
    clock_memo = {}
    for bit in sorted(scan_outputs):
        chain, problem = trace_chain(design, bit, clock_memo)
        if problem:
            fail(problem)
            findings += 1
            continue
        if len(chain['clocks']) != 1:
            fail(f'chain {bit}: flops on more than one clock: {", ".join(sorted(chain["clocks"]))}')
            findings += 1
            continue
        clock = next(iter(chain['clocks']))
        if clock not in flat.ports:
            fail(f'chain {bit}: flops clocked from {clock}, not from a clock port')
            findings += 1
            continue
        if not chain['flops']:
            fail(f'chain {bit}: holds no flop')
            findings += 1
            continue
        chains.append(chain)

    on_chains = {flop for chain in chains for flop in chain['flops']}
    scan_flops = [name for cell, name, _ in flat.leaves if cell in cells and liberty_models.scan_polarity(cells[cell])]
    other_flops = [name for cell, name, _ in flat.leaves if cell in cells and cells[cell]['ff'] and not liberty_models.scan_polarity(cells[cell])]
    def is_spare(name):
        leaf = re.split(r'[./]', name)[-1]
        return any(fnmatch.fnmatchcase(leaf, pattern) for pattern in options.spare)

    spares = [name for name in scan_flops if is_spare(name)]
    for name in spares:
        if name in on_chains:
            fail(f'spare flop {name} is on a chain')
            findings += 1
    missing = [name for name in scan_flops if name not in on_chains and not is_spare(name)]
    if missing and len(chains) == len(scan_outputs):
        fail(f'{len(missing)} scan flops are on no chain, for example {missing[0]}')
        findings += 1
    print(f'netlist: {len(flat.leaves)} cells, {len(scan_flops)} scan flops ({len(spares)} of them spares, '
          f'{sum(name not in on_chains for name in spares)} of those off the chains), {len(other_flops)} flops without scan')

    if options.report:
        try:
            report = read_report(options.report)
            block_reports = {module: read_report(path) for module, path in block_paths.items()}
            for chain in chains:
                for problem in compare_report(chain, modules, options.top, report, block_reports):
                    fail(problem)
                    findings += 1
        except (RuntimeError, OSError) as error:
            fail(str(error))
            return 1

    # models and bench
    if not chains:
        print(f'scan shift: FAIL, {findings} findings, no chain to simulate')
        return 1
    clocks = sorted({next(iter(chain['clocks'])) for chain in chains}, key=lambda name: (name != 'clk', name))
    reduced_path = os.path.join(options.work, 'shift_netlist.v')
    try:
        used_cells, cell_count, free_width = shift_netlist(design, top, chains, reduced_path)
    except RuntimeError as error:
        fail(str(error))
        return 1
    print(f'shift netlist: {cell_count} cells behind the chains, {free_width} data nets driven at random')
    models_path = os.path.join(options.work, 'cell_models.v')
    try:
        with open(models_path, 'w') as handle:
            for cell_name in sorted(used_cells - set(macros)):
                if cell_name not in cells:
                    raise liberty_models.LibertyError(f'no Liberty view of cell {cell_name}')
                handle.write(liberty_models.cell_model(cells[cell_name]))
    except liberty_models.LibertyError as error:
        fail(str(error))
        return 1
    macro_models = [model for model in options.model if set(netlist.model_ports(model)) & used_cells]
    bench_path = os.path.join(options.work, 'scan_shift_tb.sv')
    testbench(top, chains, clocks, max(free_width, 1), options.cycles, options.seed, bench_path)

    # simulation
    build = os.path.join(options.work, 'obj')
    command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-MULTIDRIVEN',
               '--x-initial', 'unique', '--x-assign', 'unique', '--top-module', 'scan_shift_tb',
               '--Mdir', build, '-j', str(options.jobs), '--build-jobs', str(options.jobs),
               '-CFLAGS', '-O0', '-o', 'scan_shift_tb', models_path] + macro_models + [reduced_path, bench_path]
    with open(os.path.join(options.work, 'verilator.log'), 'w') as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        fail(f'verilator could not build the bench (see {options.work}/verilator.log)')
        return 1
    try:
        run = subprocess.run([os.path.join(build, 'scan_shift_tb'), f'+verilator+seed+{options.seed}',
                              '+verilator+rand+reset+2'], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=600)
    except subprocess.TimeoutExpired:
        fail('the simulation ran past 600 s')
        return 1
    with open(os.path.join(options.work, 'simulation.log'), 'w') as log:
        log.write(run.stdout)
    results = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == 'RESULT':
            bit, done, cycle, errors, first = (int(field) for field in fields[1:6])
            results[bit] = (done, cycle, errors, first)
    if run.returncode != 0:
        fail(f'the simulation stopped with exit code {run.returncode} (see {options.work}/simulation.log)')
        findings += 1

    for chain in chains:
        bit = chain['bit']
        length = len(chain['flops'])
        clock = next(iter(chain['clocks']))
        result = results.get(bit)
        if result is None:
            fail(f'chain {bit}: the simulation gave no result')
            findings += 1
            continue
        done, cycle, errors, first = result
        if not done:
            fail(f'chain {bit}: the shift stopped after {cycle} of {length + options.cycles} cycles')
            findings += 1
        elif errors:
            fail(f'chain {bit}: scan_out[{bit}] differs from the pattern in {errors} of {options.cycles} cycles, '
                 f'first at cycle {first} ({length} flops on {clock})')
            findings += 1
        else:
            print(f'pass chain {bit}: {length} flops on {clock}, '
                  f'{"inverting" if chain["invert"] else "not inverting"}, {options.cycles} pattern bits seen')

    if findings:
        print(f'scan shift: FAIL, {findings} findings')
        return 1
    print(f'scan shift: PASS, {len(chains)} chains')
    return 0


if __name__ == '__main__':
    sys.exit(main())
