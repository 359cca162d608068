#!/usr/bin/env python3
# ============================================================================
# liberty_models.py   Verilog cell models from Liberty functions
# ============================================================================

import argparse
import re
import sys

# Flop outputs change this long after the clock edge (ns), so that a flop
# behind a clock gate never samples the new value of an ungated neighbour.
FLOP_DELAY = 0.1


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\[\]\-+*\']+|[{}();:,]')


def parse_liberty(text):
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
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            end = position + 2
            while tokens[end] != ';' and tokens[end] != '}' and end < len(tokens):
                end += 1
            stack[-1].attributes[name] = ' '.join(tokens[position + 2:end]).strip('"')
            position = end + 1 if tokens[end] == ';' else end
        elif following == '(':
            end = position + 2
            args = []
            while tokens[end] != ')':
                if tokens[end] != ',':
                    args.append(tokens[end].strip('"'))
                end += 1
            end += 1
            if end < len(tokens) and tokens[end] == '{':
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                position = end + 1 if end < len(tokens) and tokens[end] == ';' else end
        else:
            position += 1
    return root


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

EXPRESSION = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


class Expression:
    """Liberty function to Verilog: ' and ! invert, ^ binds before *, & and
    juxtaposition, which bind before + and |."""

    def __init__(self, text):
        self.tokens = EXPRESSION.findall(text)
        if ''.join(self.tokens) != re.sub(r'\s+', '', text):
            raise ValueError(f'cannot read function "{text}"')
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def convert(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise ValueError(f'unexpected "{self.peek()}" in function')
        return result

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ('+', '|'):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def conjunction(self):
        terms = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ('+', '|', ')'):
            if self.peek() in ('*', '&'):
                self.take()
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == '^':
            self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def unary(self):
        token = self.take()
        if token == '!':
            result = '~' + self.unary()
        elif token == '(':
            result = self.disjunction()
            if self.take() != ')':
                raise ValueError('unbalanced parentheses in function')
        elif token in ('0', '1'):
            result = "1'b" + token
        elif token is not None and re.match(r'[A-Za-z_]', token):
            result = token
        else:
            raise ValueError(f'unexpected "{token}" in function')
        while self.peek() == "'":
            self.take()
            result = '~' + result
        return result


def verilog(function):
    return Expression(function).convert()


def single_pin(function):
    """An asynchronous or clock pin as (edge, pin, active condition)."""
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*('?)\s*", function)
    if not match:
        raise ValueError(f'control "{function}" is not a single pin')
    inverted = bool(match.group(1)) != bool(match.group(3))
    pin = match.group(2)
    return ('negedge' if inverted else 'posedge'), pin, ('~' if inverted else '') + pin


# ----------------------------------------------------------------------------
# Cell bodies
# ----------------------------------------------------------------------------

def flop_body(group):
    state, inverse = group.args
    edge, clock, _ = single_pin(group.attributes['clocked_on'])
    events = [f'{edge} {clock}']
    branches = []
    for name, value in (('clear', "1'b0"), ('preset', "1'b1")):
        if name in group.attributes:
            pin_edge, pin, active = single_pin(group.attributes[name])
            events.append(f'{pin_edge} {pin}')
            branches.append((active, value))
    lines = [f'  reg {state};', f'  wire {inverse} = ~{state};', '',
             f'  always @({" or ".join(events)})']
    keyword = 'if'
    for active, value in branches:
        lines.append(f'    {keyword} ({active}) {state} <= {value};')
        keyword = 'else if'
    next_state = verilog(group.attributes['next_state'])
    if branches:
        lines.append(f'    else {state} <= {next_state};')
    else:
        lines.append(f'    {state} <= {next_state};')
    return lines, {state, inverse}


def latch_body(group):
    state, inverse = group.args
    lines = [f'  reg {state};', f'  wire {inverse} = ~{state};', '', '  always @*']
    keyword = 'if'
    for name, value in (('clear', "1'b0"), ('preset', "1'b1")):
        if name in group.attributes:
            lines.append(f'    {keyword} ({verilog(group.attributes[name])}) {state} = {value};')
            keyword = 'else if'
    enable = verilog(group.attributes['enable'])
    lines.append(f'    {keyword} ({enable}) {state} = {verilog(group.attributes["data_in"])};')
    return lines, set()


def prime_implicants(points, width):
    """Prime implicants of a set of input points, as (mask, value) pairs."""
    terms = {((1 << width) - 1, point) for point in points}
    primes = set()
    while terms:
        merged = set()
        used = set()
        for mask, value in terms:
            for bit in range(width):
                if mask >> bit & 1 and (mask, value ^ (1 << bit)) in terms:
                    merged.add((mask & ~(1 << bit), value & ~(1 << bit)))
                    used.add((mask, value))
        primes |= terms - used
        terms = merged
    return primes


def sum_of_primes(on, dont_care, pins):
    """Every prime implicant that covers a true point, so that a pin at X
    gives X only where the function depends on it."""
    width = len(pins)
    terms = []
    for mask, value in sorted(prime_implicants(on | dont_care, width)):
        covered = [point for point in on if point & mask == value]
        if not covered:
            continue
        literals = []
        for bit, pin in enumerate(pins):
            if mask >> bit & 1:
                literals.append(pin if value >> bit & 1 else '~' + pin)
        terms.append('(' + ' & '.join(literals) + ')' if literals else "1'b1")
    return ' | '.join(sorted(terms)) if terms else "1'b0"


def statetable_body(group):
    """Clock-gate latches: rows give L or H for some inputs and N (hold) for
    the rest. read_liberty leaves these cells out."""
    pins = group.args[0].split()
    node = group.args[1]
    rows = [row.strip() for row in group.attributes['table'].split(',') if row.strip()]
    width = len(pins)
    levels = {}
    for row in rows:
        fields = [field.split() for field in row.split(':')]
        pattern, value = fields[0], fields[2][0]
        if value not in ('L', 'H', 'N'):
            raise ValueError(f'statetable value "{value}" not handled')
        points = [0]
        for bit, level in enumerate(pattern):
            if level == 'H':
                points = [point | 1 << bit for point in points]
            elif level == '-':
                points = points + [point | 1 << bit for point in points]
            elif level != 'L':
                raise ValueError(f'statetable level "{level}" not handled')
        for point in points:
            levels[point] = value
    if len(levels) != 1 << width:
        raise ValueError(f'statetable of {node} is incomplete')

    every = set(levels)
    holding = {point for point in every if levels[point] == 'N'}
    high = {point for point in every if levels[point] == 'H'}
    enable = sum_of_primes(every - holding, set(), pins)
    data = sum_of_primes(high, holding, pins)
    lines = [f'  reg {node};', '', '  always @*',
             f'    if ({enable}) {node} = {data};']
    return lines, set()


def cell_module(cell):
    name = cell.args[0]
    pins = [pin for pin in cell.children('pin')
            if pin.attributes.get('direction') in ('input', 'output', 'inout')]
    body = []
    delayed = set()
    for group in cell.children('ff'):
        lines, states = flop_body(group)
        body += lines
        delayed |= states
    for group in cell.children('latch'):
        body += latch_body(group)[0]
    for group in cell.children('statetable'):
        body += statetable_body(group)[0]

    ports = [pin.args[0] for pin in pins]
    lines = [f'module {name} ({", ".join(ports)});']
    for pin in pins:
        lines.append(f'  {pin.attributes["direction"]} {pin.args[0]};')
    if body:
        lines += [''] + body
    for pin in pins:
        if pin.attributes.get('direction') != 'output':
            continue
        function = pin.attributes.get('function', pin.attributes.get('state_function'))
        if function is None:
            continue
        value = verilog(function)
        if 'three_state' in pin.attributes:
            value = f"({verilog(pin.attributes['three_state'])}) ? 1'bz : {value}"
        used = set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', function))
        delay = f' #{FLOP_DELAY}' if used & delayed else ''
        lines.append(f'  assign{delay} {pin.args[0]} = {value};')
    lines.append('endmodule')
    return '\n'.join(lines)


# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('liberty')
    parser.add_argument('output')
    parser.add_argument('--cells', nargs='*', help='cells to write, all when left out')
    options = parser.parse_args()

    with open(options.liberty) as handle:
        root = parse_liberty(handle.read())
    libraries = root.children('library')
    if not libraries:
        sys.exit(f'{options.liberty}: no library group')

    modules = []
    for cell in libraries[0].children('cell'):
        if options.cells and cell.args[0] not in options.cells:
            continue
        modules.append(cell_module(cell))
    if not modules:
        sys.exit(f'{options.liberty}: no cells written')

    with open(options.output, 'w') as handle:
        handle.write(f'// Cell models from {options.liberty}\n')
        handle.write('`timescale 1ns / 1ps\n\n')
        handle.write('\n\n'.join(modules) + '\n')
    print(f'{options.output}: {len(modules)} cells')


if __name__ == '__main__':
    main()
