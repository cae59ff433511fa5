#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_models.py   Verilog cell models written from a Liberty file
# ------------------------------------------------------------------------------

import argparse
import re
import sys

# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!\'*&|^\[\]]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(text):
    if text.startswith('"') and text.endswith('"'):
        return text[1:-1]
    return text


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = TOKEN.findall(text)

    root = Group('root', [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1]
        if following == ':':
            end = tokens.index(';', position + 2)
            stack[-1].attributes[name] = ' '.join(unquote(value) for value in tokens[position + 2:end])
            position = end + 1
        elif following == '(':
            close = tokens.index(')', position + 2)
            args = [unquote(value) for value in tokens[position + 2:close] if value != ',']
            if close + 1 < len(tokens) and tokens[close + 1] == '{':
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes[name] = args
                position = close + 1 + (tokens[close + 1] == ';')
        else:
            raise SystemExit(f'{path}: cannot read the Liberty text near "{name} {following}"')
    return root


# ------------------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'*&|+^])")


def verilog_expression(function):
    """Liberty function syntax to a Verilog expression."""
    tokens = []
    text = function.strip()
    while text:
        match = FUNCTION_TOKEN.match(text)
        if not match:
            raise ValueError(f'cannot read the function "{function}"')
        tokens.append(match.group(1))
        text = text[match.end():].strip()

    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            value = f'(~{primary()})'
        elif token == '(':
            value = f'({either()})'
            if take() != ')':
                raise ValueError(f'unbalanced "{function}"')
        elif token in ('0', '1'):
            value = f"1'b{token}"
        else:
            value = token
        while peek() == "'":
            take()
            value = f'(~{value})'
        return value

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            terms.append(primary())
        return ' & '.join(terms)

    def exclusive():
        terms = [product()]
        while peek() == '^':
            take()
            terms.append(product())
        return ' ^ '.join(f'({term})' for term in terms) if len(terms) > 1 else terms[0]

    def either():
        terms = [exclusive()]
        while peek() in ('+', '|'):
            take()
            terms.append(exclusive())
        return ' | '.join(f'({term})' for term in terms) if len(terms) > 1 else terms[0]

    result = either()
    if position != len(tokens):
        raise ValueError(f'trailing text in "{function}"')
    return result


# ------------------------------------------------------------------------------
# Cell bodies
# ------------------------------------------------------------------------------

def flip_flop(group, delay):
    state, inverse = group.args[:2]
    lines = [f'  reg {state};', f'  wire {inverse} = ~{state};']
    lines.append(f'  wire clock = {verilog_expression(group.get("clocked_on"))};')
    lines.append(f'  wire next_state = {verilog_expression(group.get("next_state"))};')
    events = ['posedge clock']
    checks = []
    for name, value in (('clear', "1'b0"), ('preset', "1'b1")):
        if group.get(name):
            lines.append(f'  wire {name} = {verilog_expression(group.get(name))};')
            events.append(f'posedge {name}')
            checks.append((name, value))
    lines.append(f'  always @({" or ".join(events)})')
    keyword = 'if'
    for name, value in checks:
        lines.append(f"    {keyword} ({name} !== 1'b0) {state} <= #{delay} ({name} === 1'b1) ? {value} : 1'bx;")
        keyword = 'else if'
    lines.append(f'    {"else " if checks else ""}{state} <= #{delay} next_state;')
    return lines


def latch(group, delay):
    state, inverse = group.args[:2]
    lines = [f'  reg {state};', f'  wire {inverse} = ~{state};']
    lines.append(f'  wire enable = {verilog_expression(group.get("enable"))};')
    lines.append(f'  wire data = {verilog_expression(group.get("data_in"))};')
    events = ['enable', 'data']
    checks = []
    for name, value in (('clear', "1'b0"), ('preset', "1'b1")):
        if group.get(name):
            lines.append(f'  wire {name} = {verilog_expression(group.get(name))};')
            events.append(name)
            checks.append((name, value))
    lines.append(f'  always @({" or ".join(events)})')
    keyword = 'if'
    for name, value in checks:
        lines.append(f"    {keyword} ({name} !== 1'b0) {state} <= #{delay} ({name} === 1'b1) ? {value} : 1'bx;")
        keyword = 'else if'
    lines.append(f"    {keyword} (enable === 1'b1) {state} <= #{delay} data;")
    lines.append(f"    else if (enable !== 1'b0) {state} <= #{delay} 1'bx;")
    return lines


def clock_gate(cell, pins):
    """Integrated clock gate, from its pin roles, since Liberty gives it as a statetable."""
    kind = cell.get('clock_gating_integrated_cell', '')
    role = {}
    for pin in pins:
        for attribute in ('clock_gate_clock_pin', 'clock_gate_enable_pin',
                          'clock_gate_test_pin', 'clock_gate_out_pin'):
            if pin.get(attribute, 'false') == 'true':
                role[attribute] = pin.args[0]
    if not kind.startswith('latch_posedge') or 'clock_gate_out_pin' not in role:
        return None
    clock = role['clock_gate_clock_pin']
    enable = role['clock_gate_enable_pin']
    test = role.get('clock_gate_test_pin')
    latched = f'{enable} | {test}' if test and kind.endswith('precontrol') else enable
    output = 'enable_latch'
    if test and kind.endswith('postcontrol'):
        output = f'(enable_latch | {test})'

    # The enable latch has no delay of its own, because it closes on the
    # rising edge before any register can change its input.
    return [
        '  reg enable_latch;',
        f'  always @({clock} or {enable}{" or " + test if test else ""})',
        f"    if ({clock} === 1'b0) enable_latch = {latched};",
        f"    else if ({clock} !== 1'b1) enable_latch = 1'bx;",
        f'  assign {role["clock_gate_out_pin"]} = {clock} & {output};',
    ]


def cell_model(cell, delay):
    name = cell.args[0]
    pins = cell.children('pin')
    if cell.children('bus'):
        return None
    ports = [(pin.args[0], pin.get('direction')) for pin in pins if pin.get('direction') in ('input', 'output', 'inout')]
    lines = [f'module {name} ({", ".join(port for port, _ in ports)});']
    for port, direction in ports:
        lines.append(f'  {direction} {port};')

    if cell.get('clock_gating_integrated_cell'):
        body = clock_gate(cell, pins)
        if body is None:
            return None
        return lines + body + ['endmodule', '']

    states = cell.children('ff') + cell.children('latch')
    if cell.children('statetable') or cell.children('ff_bank') or cell.children('latch_bank') or len(states) > 1:
        return None
    for group in cell.children('ff'):
        lines += flip_flop(group, delay)
    for group in cell.children('latch'):
        lines += latch(group, delay)

    for pin in pins:
        function = pin.get('function')
        if pin.get('direction') == 'output' and function:
            lines.append(f'  assign {pin.args[0]} = {verilog_expression(function)};')
    return lines + ['endmodule', '']


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Write Verilog cell models from a Liberty file.')
    parser.add_argument('liberty')
    parser.add_argument('output')
    parser.add_argument('--netlist', help='fail unless every cell that this netlist uses has a model')
    parser.add_argument('--clock-to-q', default='0.1', help='delay of every register and latch output, in ns')
    options = parser.parse_args()

    library = read_liberty(options.liberty).children('library')[0]
    written = set()
    skipped = []
    text = ['`timescale 1ns/1ps', '']
    for cell in library.children('cell'):
        lines = cell_model(cell, options.clock_to_q)
        if lines is None:
            skipped.append(cell.args[0])
            continue
        text += lines
        written.add(cell.args[0])

    if options.netlist:
        library_cells = {cell.args[0] for cell in library.children('cell')}
        with open(options.netlist) as handle:
            used = set(re.findall(r'^\s*(\S+)\s', handle.read(), flags=re.M)) & library_cells
        missing = sorted(used - written)
        if missing:
            raise SystemExit(f'no model for the cells {", ".join(missing)}')

    with open(options.output, 'w') as handle:
        handle.write('\n'.join(text))
    print(f'{len(written)} cell models in {options.output}, {len(skipped)} cells without one')


if __name__ == '__main__':
    sys.exit(main())
