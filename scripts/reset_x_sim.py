#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'scan'))

import liberty_models
import netlist

# minimum reset lengths in cycles of the reset's own clock
MINIMUM_CYCLES = {'clk': 32, 'ring_clk': 8}
CYCLES_AFTER = 20

# control outputs and the clock that each belongs to
CONTROL_OUTPUTS = {
    'clownfish_gs': {'hdr_ready': 'clk', 'crd_valid': 'clk', 'ring_in_ready': 'ring_clk', 'ring_out_valid': 'ring_clk'},
    'message_slice': {'intake_ready': 'clk', 'nack_valid': 'clk', 'done_valid': 'clk', 'grant_valid': 'clk',
                      'budget_return': 'clk', 'ring_in_ready': 'ring_clk', 'ring_out_valid': 'ring_clk'},
}


def fail(message):
    print(f'FAIL {message}')


def top_ports(paths, top):
    """Port names and directions of the top module, from its declarations."""
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'//[^\n]*|/\*.*?\*/', '', text, flags=re.DOTALL)
        text = re.sub(r'\bfunction\b.*?\bendfunction\b|\btask\b.*?\bendtask\b', '', text, flags=re.DOTALL)
        match = re.search(r'\bmodule\s+\\?' + re.escape(top) + r'\b(.*?)\bendmodule\b', text, re.DOTALL)
        if not match:
            continue
        ports = {}
        for declaration in re.finditer(r'\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:signed\s*)?'
                                       r'(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)',
                                       match.group(1)):
            for name in declaration.group(2).split(','):
                ports[name.strip()] = declaration.group(1)
        return ports
    raise RuntimeError(f'module {top} is not in the sources')


def kit_cells_in(paths, known):
    names = set()
    for path in paths:
        with open(path) as handle:
            names |= set(re.findall(r'\b(\w+_ASAP7_75t_\w+)\b', handle.read()))
    return sorted(names - known)


def testbench(top, ports, clocks, resets, outputs, path):
    lines = ['`timescale 1ns/1ps', 'module reset_x_tb;']

    # clocks from time 0, resets asserted from time 0
    for clock, period in clocks.items():
        lines.append(f'  reg {clock} = 1\'b0;')
        lines.append(f'  always #{period / 2:.4f} {clock} = ~{clock};')
    for reset in resets:
        lines.append(f'  reg {reset["port"]} = 1\'b{1 if reset["active"] == "high" else 0};')
    for name in outputs:
        lines.append(f'  wire {name};')

    connections = []
    for port, direction in ports.items():
        if port in clocks or port in outputs or port in [reset['port'] for reset in resets]:
            connections.append(f'.{port}({port})')
        elif direction == 'input':
            connections.append(f".{port}('0)")
        else:
            connections.append(f'.{port}()')
    lines.append(f'  {top} dut (')
    lines.append('    ' + ',\n    '.join(connections))
    lines.append('  );')

    # each reset is released a quarter period after its last required rising edge
    for reset in resets:
        period = clocks[reset['clock']]
        release = reset['cycles'] * period + period / 4
        lines.append(f'  initial #{release:.4f} {reset["port"]} = 1\'b{0 if reset["active"] == "high" else 1};')

    # outputs are sampled at each falling edge from the last reset cycle to the end of the run
    finish = 0.0
    for reset in resets:
        period = clocks[reset['clock']]
        first = (reset['cycles'] - 1) * period + period / 2
        last = (reset['cycles'] + CYCLES_AFTER) * period
        finish = max(finish, last + period)
        for name, clock in outputs.items():
            if clock != reset['clock']:
                continue
            lines.append(f'  always @(negedge {clock})')
            lines.append(f'    if ($realtime >= {first:.4f} && $realtime <= {last + period / 2:.4f})')
            lines.append(f'      $display("SAMPLE {name} %b %0.3f", {name}, $realtime);')
    lines.append(f'  initial begin')
    lines.append(f'    #{finish:.4f};')
    lines.append(f'    $display("DONE");')
    lines.append(f'    $finish;')
    lines.append(f'  end')
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def write_verilog(database, path, log):
    script = f'read_db {{{database}}}\nwrite_verilog {{{path}}}\n'
    result = subprocess.run(['openroad', '-exit', '-no_init', '-threads', '1'], input=script, text=True,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    with open(log, 'w') as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or not os.path.exists(path) or '[ERROR' in result.stdout:
        raise RuntimeError(f'openroad could not write the netlist of {database} (see {log})')


def main():
    parser = argparse.ArgumentParser(description='Four-state reset simulation: no control output unknown after reset.')
    parser.add_argument('--design', default='design.json', help='design description with top, files, clocks, resets')
    parser.add_argument('--rtl-root', default='.', help='directory that the design\'s file paths are relative to')
    parser.add_argument('--source', choices=['rtl', 'netlist'], default='rtl')
    parser.add_argument('--db', action='append', default=[], help='OpenROAD database, written out as Verilog')
    parser.add_argument('--netlist', action='append', default=[], help='structural Verilog netlist')
    parser.add_argument('--model', action='append', default=[], help='behavioural model of a macro')
    parser.add_argument('--work', default='build/checks/reset_x')
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    for path in [options.design] + options.db + options.netlist + options.model:
        if not os.path.exists(path):
            fail(f'missing file {path}')
            return 1
    with open(options.design) as handle:
        design = json.load(handle)
    top = design['top']
    if top not in CONTROL_OUTPUTS:
        fail(f'no control outputs are listed for {top}')
        return 1
    outputs = CONTROL_OUTPUTS[top]

    clocks = {clock['port']: clock['period_ns'] for clock in design['clocks']}
    resets = []
    for reset, clock in zip([design['reset']] + design.get('more_resets', []), design['clocks']):
        if clock['port'] not in MINIMUM_CYCLES:
            fail(f'no minimum reset length is known for clock {clock["port"]}')
            return 1
        resets.append({'port': reset['port'], 'active': reset['active'], 'clock': clock['port'],
                       'cycles': MINIMUM_CYCLES[clock['port']]})

    # sources
    rtl_files = [os.path.join(options.rtl_root, path) for path in design['files']]
    try:
        for path in rtl_files:
            if not os.path.exists(path):
                raise RuntimeError(f'missing file {path}')
        if options.source == 'netlist':
            sources = list(options.netlist)
            for index, database in enumerate(options.db):
                path = os.path.join(options.work, f'netlist_{index}.v')
                write_verilog(database, path, os.path.join(options.work, f'write_verilog_{index}.log'))
                sources.append(path)
            if not sources:
                raise RuntimeError('no netlist or database given')
            modules = netlist.read_netlists(sources)
            used = {cell for module in modules.values() for cell, _, _ in module.instances}
            macro_names = set()
            for model in options.model:
                macro_names |= set(netlist.model_ports(model))
            kit = sorted(used - set(modules) - macro_names)
        else:
            sources = rtl_files
            kit = kit_cells_in(rtl_files, set())
        cells = liberty_models.read_liberty(liberty_models.kit_libraries(kit), set(kit))
        models_path = os.path.join(options.work, 'cell_models.v')
        with open(models_path, 'w') as handle:
            for name in kit:
                if name in cells:
                    handle.write(liberty_models.cell_model(cells[name]))
                elif options.source == 'netlist' and all(not connections for module in modules.values()
                                                         for cell, _, connections in module.instances if cell == name):
                    handle.write(liberty_models.empty_model(name))
                else:
                    raise RuntimeError(f'no Liberty view of cell {name}')
        ports = top_ports(sources, top)
    except (RuntimeError, OSError, netlist.NetlistError, liberty_models.LibertyError) as error:
        fail(str(error))
        return 1

    missing = [name for name in list(outputs) + list(clocks) + [reset['port'] for reset in resets] if name not in ports]
    if missing:
        fail(f'{top} has no port {", ".join(missing)}')
        return 1

    bench = os.path.join(options.work, 'reset_x_tb.sv')
    testbench(top, ports, clocks, resets, outputs, bench)

    # simulation
    image = os.path.join(options.work, 'reset_x.vvp')
    compiled = subprocess.run(['iverilog', '-g2012', '-o', image, '-s', 'reset_x_tb', models_path] + options.model
                              + sources + [bench], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(options.work, 'iverilog.log'), 'w') as log:
        log.write(compiled.stdout)
    if compiled.returncode != 0:
        problems = [line for line in compiled.stdout.splitlines()
                    if re.search(r'error|assert|sorry: .*not supported\.$|Abort', line, re.IGNORECASE)
                    and 'constant selects in always_' not in line]
        fail(f'iverilog cannot compile the {options.source} sources (exit {compiled.returncode}): '
             + ('; '.join(problems[:3]) or f'see {options.work}/iverilog.log'))
        return 1
    try:
        run = subprocess.run(['vvp', '-n', image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=600)
    except subprocess.TimeoutExpired:
        fail('the simulation ran past 600 s')
        return 1
    with open(os.path.join(options.work, 'simulation.log'), 'w') as log:
        log.write(run.stdout)
    if run.returncode != 0 or 'DONE' not in run.stdout.split():
        fail(f'the simulation did not finish (exit {run.returncode}, see {options.work}/simulation.log)')
        return 1

    # findings: the first unknown sample of each output
    samples = {name: 0 for name in outputs}
    unknown = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == 'SAMPLE' and fields[1] in outputs:
            samples[fields[1]] += 1
            if re.search(r'[xXzZ]', fields[2]) and fields[1] not in unknown:
                unknown[fields[1]] = (fields[2], float(fields[3]))
    findings = 0
    for name, clock in outputs.items():
        reset = next(reset for reset in resets if reset['clock'] == clock)
        if samples[name] < CYCLES_AFTER:
            fail(f'{name}: only {samples[name]} samples taken')
            findings += 1
        elif name in unknown:
            value, time = unknown[name]
            cycle = time / clocks[clock]
            fail(f'{name} is {value} at {time:.3f} ns, {clock} cycle {cycle:.0f}, '
                 f'{reset["port"]} released after cycle {reset["cycles"]}')
            findings += 1
        else:
            print(f'pass {name}: known in all {samples[name]} {clock} cycles from the last reset cycle')
    if findings:
        print(f'reset x ({options.source}, {top}): FAIL, {findings} findings')
        return 1
    print(f'reset x ({options.source}, {top}): PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
