#!/usr/bin/env python3
"""Check that no flop that answers a host, and no result register, takes its value from a signal that the core reset
changes between clock edges.

The check reads a flat gate-level netlist of the top and the standard cells' Liberty. With the constants given (scan
test off), it traces the combinational cone of every input of each target flop: its data, scan, reset and set pins,
and the enable and test pins of every clock gate in front of its clock pin. A cone ends at a port, a flop, a latch's
output or an output of a block without a Liberty view (a partition or an SRAM). A source is changed by the core reset
between clock edges when it is the reset port itself, a flop or latch whose clear or preset pin has such a source in
its own cone, or a block output where any input of the block has one. A flop cleared only by a flop that the core
reset port drives through its data pin (a synchronizer) changes only on clock edges, and passes.

It prints each group of targets, the number of flops in it and the sources in their cones, and for each failing source
one path to a target. It fails on a failing source, on a group with no flop, on a cell or Liberty function that it
cannot read, and on a constant that names no port.
"""

import argparse
import itertools
import re
import sys
from collections import defaultdict

from handoff_readback import liberty_groups


# Liberty, read by the project's group reader

def parse_liberty(path):
    """Return {cell: {'pins': {name: {'direction', 'function'}}, 'ff': {...}, 'latch': {...}, 'icg': bool}}."""
    with open(path) as handle:
        root = liberty_groups(handle.read())
    cells = {}
    for library in (group for group in root[3] if group[0] == 'library'):
        for cell in (group for group in library[3] if group[0] == 'cell'):
            info = {'pins': {}, 'ff': None, 'latch': None, 'icg': 'clock_gating_integrated_cell' in cell[2]}
            for group in cell[3]:
                if group[0] in ('pin', 'bus'):
                    for name in group[1].split(','):
                        info['pins'][name.strip().strip('"')] = {'direction': group[2].get('direction'),
                                                                 'function': group[2].get('function')}
                elif group[0] in ('ff', 'latch'):
                    info[group[0]] = dict(group[2])
            cells[cell[1]] = info
    return cells


# Liberty boolean functions, evaluated over 0, 1 and None (unknown)

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    if ''.join(tokens) != re.sub(r'\s+', '', text):
        raise ValueError('cannot read function "%s"' % text)
    pos = [0]

    def peek():
        return tokens[pos[0]] if pos[0] < len(tokens) else None

    def take():
        pos[0] += 1
        return tokens[pos[0] - 1]

    def primary():
        tok = take()
        if tok == '!':
            return ('not', primary())
        if tok == '(':
            node = expr_or()
            if take() != ')':
                raise ValueError('unbalanced function "%s"' % text)
        elif tok in ('0', '1'):
            node = ('const', int(tok))
        elif tok is not None and re.match(r'[A-Za-z_]', tok):
            node = ('var', tok)
        else:
            raise ValueError('cannot read function "%s"' % text)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def expr_and():
        node = primary()
        while peek() in ('*', '&') or (peek() is not None and (peek() in ('!', '(', '0', '1') or
                                                                re.match(r'[A-Za-z_]', peek()))):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, primary())
        return node

    def expr_xor():
        node = expr_and()
        while peek() == '^':
            take()
            node = ('xor', node, expr_and())
        return node

    def expr_or():
        node = expr_xor()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, expr_xor())
        return node

    tree = expr_or()
    if pos[0] != len(tokens):
        raise ValueError('cannot read function "%s"' % text)
    return tree


def variables(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    return set().union(*(variables(t) for t in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'const':
        return tree[1]
    if kind == 'var':
        return values.get(tree[1])
    if kind == 'not':
        v = evaluate(tree[1], values)
        return None if v is None else 1 - v
    a = evaluate(tree[1], values)
    b = evaluate(tree[2], values)
    if kind == 'and':
        if a == 0 or b == 0:
            return 0
        return 1 if a == 1 and b == 1 else None
    if kind == 'or':
        if a == 1 or b == 1:
            return 1
        return 0 if a == 0 and b == 0 else None
    if kind == 'xor':
        return None if a is None or b is None else a ^ b
    raise ValueError(kind)


def relevant_inputs(tree, known):
    """Inputs that can change the function's value, given the known constant inputs."""
    free = sorted(v for v in variables(tree) if known.get(v) is None)
    relevant = set()
    for var in free:
        others = [v for v in free if v != var]
        for combo in itertools.product((0, 1), repeat=len(others)):
            values = dict(known)
            values.update(zip(others, combo))
            values[var] = 0
            low = evaluate(tree, values)
            values[var] = 1
            if low != evaluate(tree, values):
                relevant.add(var)
                break
    return relevant


# Verilog netlist, flat

def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', ' ', text)


IDENT = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)'


def clean_name(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path, top):
        text = strip_comments(open(path).read())
        match = re.search(r'\bmodule\s+' + re.escape(top) + r'\b(.*?)\bendmodule\b', text, flags=re.S)
        if not match:
            raise ValueError('no module %s in %s' % (top, path))
        body = match.group(1)
        self.ranges = {}
        self.ports = {}          # port bit -> direction
        self.instances = []      # (cell, name, {pin: [bits]})
        self.assigns = []        # (lhs bits, rhs bits)
        statements = self.split(body)
        for statement in statements[1:]:
            self.read_statement(statement)

    @staticmethod
    def split(body):
        # Statements end at ';'
        return [part.strip() for part in Netlist.split_top(body, ';')]

    def bits(self, expr):
        expr = expr.strip()
        if not expr:
            return []
        if expr.startswith('{'):
            if not expr.endswith('}'):
                raise ValueError('cannot read "%s"' % expr[:80])
            parts = self.split_top(expr[1:-1])
            out = []
            for part in parts:
                out.extend(self.bits(part))
            return out
        m = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expr)
        if m:
            width = int(m.group(1))
            digits = m.group(3).replace('_', '')
            if m.group(2) == 'h':
                digits = ''.join(bin(int(d, 16))[2:].zfill(4) if d not in 'xXzZ' else d * 4 for d in digits)
            digits = digits.zfill(width)[-width:]
            return ['1\'b' + d.lower() for d in digits]
        m = re.fullmatch(r'(' + IDENT + r')\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]', expr)
        if m:
            name = clean_name(m.group(1))
            hi, lo = int(m.group(2)), int(m.group(3))
            step = -1 if hi >= lo else 1
            return ['%s[%d]' % (name, k) for k in range(hi, lo + step, step)]
        m = re.fullmatch(r'(' + IDENT + r')\s*\[\s*(\d+)\s*\]', expr)
        if m:
            return ['%s[%s]' % (clean_name(m.group(1)), m.group(2))]
        m = re.fullmatch(IDENT, expr)
        if m:
            name = clean_name(expr)
            if name in self.ranges:
                hi, lo = self.ranges[name]
                step = -1 if hi >= lo else 1
                return ['%s[%d]' % (name, k) for k in range(hi, lo + step, step)]
            return [name]
        raise ValueError('cannot read "%s"' % expr[:80])

    @staticmethod
    def split_top(text, separator=','):
        """Split at the separator outside escaped names, braces and parentheses."""
        parts = []
        depth = 0
        current = []
        i = 0
        while i < len(text):
            ch = text[i]
            if ch == '\\':
                j = i
                while j < len(text) and not text[j].isspace():
                    j += 1
                current.append(text[i:j])
                i = j
                continue
            if ch in '{(':
                depth += 1
            elif ch in '})':
                depth -= 1
            if ch == separator and depth == 0:
                parts.append(''.join(current))
                current = []
            else:
                current.append(ch)
            i += 1
        if ''.join(current).strip():
            parts.append(''.join(current))
        return parts

    def read_statement(self, statement):
        m = re.match(r'(input|output|inout|wire|reg|tri|supply0|supply1)\b\s*(.*)$', statement, flags=re.S)
        if m:
            kind, rest = m.group(1), m.group(2)
            rng = re.match(r'\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$', rest, flags=re.S)
            bounds = None
            if rng:
                bounds = (int(rng.group(1)), int(rng.group(2)))
                rest = rng.group(3)
            for name in self.split_top(rest):
                name = clean_name(name)
                if not name:
                    continue
                if bounds:
                    self.ranges[name] = bounds
                if kind in ('input', 'output', 'inout'):
                    for bit in self.bits(name if not bounds else name):
                        self.ports[bit] = kind
            return
        m = re.match(r'assign\s+(.*?)\s*=\s*(.*)$', statement, flags=re.S)
        if m:
            self.assigns.append((self.bits(m.group(1)), self.bits(m.group(2))))
            return
        m = re.match(r'(' + IDENT + r')\s+(' + IDENT + r')\s*\((.*)\)\s*$', statement, flags=re.S)
        if m:
            cell, name, conns = clean_name(m.group(1)), clean_name(m.group(2)), m.group(3)
            pins = {}
            for conn in self.split_top(conns):
                conn = conn.strip()
                if not conn:
                    continue
                c = re.fullmatch(r'\.\s*(' + IDENT + r')\s*\((.*)\)', conn, flags=re.S)
                if not c:
                    raise ValueError('instance %s: cannot read connection "%s"' % (name, conn[:80]))
                pins[clean_name(c.group(1))] = self.bits(c.group(2))
            self.instances.append((cell, name, pins))
            return
        if re.match(r'(endmodule|timescale)', statement):
            return
        raise ValueError('cannot read statement "%s"' % statement[:120])


# The check

class Checker:
    def __init__(self, netlist, cells, reset_port, constants):
        self.netlist = netlist
        self.cells = cells
        self.reset_port = reset_port
        self.driver = {}          # net -> ('port', name) | ('inst', index, pin) | ('const', value)
        self.loads = defaultdict(list)
        self.block_inputs = defaultdict(list)
        self.errors = []
        for bit, direction in netlist.ports.items():
            if direction == 'input':
                self.driver[bit] = ('port', bit)
        self.constant = {}
        for name, value in constants.items():
            bits = [b for b in netlist.ports if b == name or b.startswith(name + '[')]
            if not bits:
                self.errors.append('constant %s names no port' % name)
            for bit in bits:
                self.constant[bit] = value
        self.kind = []
        for index, (cell, name, pins) in enumerate(netlist.instances):
            info = cells.get(cell)
            if info is None:
                kind = 'block'
            elif info['ff']:
                kind = 'ff'
            elif info['latch']:
                kind = 'latch'
            elif info['icg']:
                kind = 'icg'
            else:
                kind = 'comb'
            self.kind.append(kind)
            if kind == 'block':
                continue
            for pin, bits in pins.items():
                if pin not in info['pins']:
                    self.errors.append('instance %s: cell %s has no pin %s' % (name, cell, pin))
                    continue
                if info['pins'][pin]['direction'] == 'output':
                    for bit in bits:
                        self.set_driver(bit, ('inst', index, pin))
        # A block drives the nets on its pins that nothing else drives
        for index, (cell, name, pins) in enumerate(netlist.instances):
            if self.kind[index] != 'block':
                continue
            for pin, bits in pins.items():
                for bit in bits:
                    if bit.startswith("1'b"):
                        continue
                    if bit in self.driver and self.driver[bit][:2] != ('inst', index):
                        self.block_inputs[index].append(bit)
                    elif bit not in self.driver:
                        self.set_driver(bit, ('inst', index, pin))
        for lhs, rhs in netlist.assigns:
            if len(lhs) != len(rhs):
                self.errors.append('assign of %d bits from %d bits' % (len(lhs), len(rhs)))
                continue
            for a, b in zip(lhs, rhs):
                self.set_driver(a, ('alias', b))
        self.functions = {}
        self.values = {}
        self.propagate()
        self.changed_memo = {}

    def set_driver(self, bit, driver):
        if bit in self.driver and self.driver[bit] != driver:
            self.errors.append('net %s has two drivers' % bit)
        self.driver[bit] = driver

    def function(self, cell, text):
        key = (cell, text)
        if key not in self.functions:
            try:
                self.functions[key] = parse_function(text)
            except ValueError as error:
                self.errors.append('cell %s: %s' % (cell, error))
                self.functions[key] = None
        return self.functions[key]

    def value(self, bit):
        if bit.startswith("1'b"):
            return {'0': 0, '1': 1}.get(bit[3:])
        return self.values.get(bit)

    def pin_values(self, index):
        cell, name, pins = self.netlist.instances[index]
        return {pin: self.value(bits[0]) for pin, bits in pins.items() if len(bits) == 1}

    def propagate(self):
        # Constants from the ports, tie cells and constant-driven logic, to a fixed point
        self.values = dict(self.constant)
        changed = True
        while changed:
            changed = False
            for bit, driver in self.driver.items():
                if bit in self.values:
                    continue
                value = None
                if driver[0] == 'alias':
                    value = self.value(driver[1])
                elif driver[0] == 'inst' and self.kind[driver[1]] == 'comb':
                    cell = self.netlist.instances[driver[1]][0]
                    text = self.cells[cell]['pins'][driver[2]]['function']
                    if text is None:
                        continue
                    tree = self.function(cell, text)
                    if tree is None:
                        continue
                    value = evaluate(tree, self.pin_values(driver[1]))
                if value is not None:
                    self.values[bit] = value
                    changed = True

    def input_bit(self, index, pin):
        bits = self.netlist.instances[index][2].get(pin)
        if not bits:
            return None
        return bits[0]

    def cone(self, start_bits, clock=False):
        """Sources of the combinational cone behind the bits: {source: path}, with the path as a list of names."""
        sources = {}
        stack = [(bit, [bit], clock) for bit in start_bits]
        seen = set()
        while stack:
            bit, path, on_clock = stack.pop()
            if bit is None or bit.startswith("1'b") or self.value(bit) is not None:
                continue
            if (bit, on_clock) in seen:
                continue
            seen.add((bit, on_clock))
            driver = self.driver.get(bit)
            if driver is None:
                self.errors.append('net %s has no driver' % bit)
                continue
            if driver[0] == 'port':
                sources.setdefault(('port', driver[1]), path)
                continue
            if driver[0] == 'alias':
                stack.append((driver[1], path + [driver[1]], on_clock))
                continue
            index, pin = driver[1], driver[2]
            kind = self.kind[index]
            cell, name, pins = self.netlist.instances[index]
            if kind == 'comb':
                text = self.cells[cell]['pins'][pin]['function']
                tree = self.function(cell, text) if text else None
                if tree is None:
                    self.errors.append('instance %s: no function for %s' % (name, pin))
                    continue
                for var in relevant_inputs(tree, self.pin_values(index)):
                    nxt = self.input_bit(index, var)
                    stack.append((nxt, path + ['%s/%s' % (name, var), nxt], on_clock))
            elif kind == 'icg' and on_clock:
                # A clock gate passes its clock and takes its enable and test pins on the clock's edge
                for var in self.cells[cell]['pins']:
                    direction = self.cells[cell]['pins'][var]['direction']
                    if direction == 'input' and var in pins and self.value(pins[var][0]) is None:
                        is_clock = var == 'CLK'
                        stack.append((pins[var][0], path + ['%s/%s' % (name, var), pins[var][0]], is_clock))
            else:
                sources.setdefault(('inst', index), path)
        return sources

    def sequential_inputs(self, index):
        """Data-like inputs of a flop or latch that matter with the constants, and its clear and preset pins."""
        cell, name, pins = self.netlist.instances[index]
        info = self.cells[cell]
        group = info['ff'] or info['latch']
        known = self.pin_values(index)

        def inputs_of(keys):
            found = set()
            for key in keys:
                tree = self.function(cell, group[key]) if group.get(key) else None
                if tree is not None:
                    found |= relevant_inputs(tree, known)
            return found

        return (inputs_of(('next_state', 'data_in')), inputs_of(('clear', 'preset')),
                inputs_of(('clocked_on', 'enable')))

    def changed_between_edges(self, source, depth=0):
        """Why the source can change between clock edges by the core reset, or None."""
        if source in self.changed_memo:
            return self.changed_memo[source]
        self.changed_memo[source] = None
        reason = None
        if source[0] == 'port':
            if source[1] == self.reset_port:
                reason = ['the core reset port %s' % source[1]]
        elif depth > 200:
            self.errors.append('reset cones nest too deep at %s' % self.describe(source))
        else:
            index = source[1]
            kind = self.kind[index]
            if kind in ('ff', 'latch'):
                data, asynchronous, _ = self.sequential_inputs(index)
                pins = asynchronous | (data if kind == 'latch' else set())
                bits = [self.input_bit(index, pin) for pin in sorted(pins)]
                for inner, path in sorted(self.cone(bits).items()):
                    why = self.changed_between_edges(inner, depth + 1)
                    if why:
                        reason = ['%s, cleared or set through %s' % (self.describe(source), ' <- '.join(path))] + why
                        break
            elif kind == 'block':
                for inner, path in sorted(self.cone(self.block_inputs[index]).items()):
                    why = self.changed_between_edges(inner, depth + 1)
                    if why:
                        reason = ['%s, a block with the input %s' % (self.describe(source), ' <- '.join(path))] + why
                        break
        self.changed_memo[source] = reason
        return reason

    def describe(self, source):
        if source[0] == 'port':
            return 'port %s' % source[1]
        cell, name, _ = self.netlist.instances[source[1]]
        return '%s (%s)' % (name, cell)

    def target_inputs(self, index):
        cell, name, pins = self.netlist.instances[index]
        data, asynchronous, clocks = self.sequential_inputs(index)
        data_bits = [self.input_bit(index, pin) for pin in sorted(data | asynchronous)]
        clock_bits = [self.input_bit(index, pin) for pin in sorted(clocks)]
        sources = self.cone(data_bits)
        for source, path in self.cone(clock_bits, clock=True).items():
            sources.setdefault(source, path)
        return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n\n')[0])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', required=True, action='append')
    parser.add_argument('--reset-port', required=True)
    parser.add_argument('--const', action='append', default=[], help='PORT=0|1, held in functional operation')
    parser.add_argument('--target', action='append', required=True,
                        help='a group of flops, by the instance name up to the register\'s name and bit')
    parser.add_argument('--label', default='')
    args = parser.parse_args()

    label = args.label or args.netlist
    try:
        cells = {}
        for path in args.liberty:
            cells.update(parse_liberty(path))
        netlist = Netlist(args.netlist, args.top)
    except (OSError, ValueError) as error:
        print('RESETCAPTURE FAIL %s: %s' % (label, error))
        return 1
    constants = {}
    for item in args.const:
        name, _, value = item.partition('=')
        if value not in ('0', '1'):
            print('RESETCAPTURE FAIL %s: constant %s is not PORT=0 or PORT=1' % (label, item))
            return 1
        constants[name] = int(value)
    checker = Checker(netlist, cells, args.reset_port, constants)
    if args.reset_port not in netlist.ports:
        checker.errors.append('reset port %s is not a port of %s' % (args.reset_port, args.top))

    kinds = defaultdict(int)
    for kind in checker.kind:
        kinds[kind] += 1
    blocks = sorted({netlist.instances[i][0] for i, k in enumerate(checker.kind) if k == 'block'})
    print('%s: %d instances (%s), blocks without a Liberty view: %s' % (
        label, len(netlist.instances), ', '.join('%d %s' % (kinds[k], k) for k in sorted(kinds)),
        ', '.join(blocks) or 'none'))
    sequential = [i for i, k in enumerate(checker.kind) if k in ('ff', 'latch')]
    cleared = [i for i in sequential if checker.changed_between_edges(('inst', i))]
    print('%s: %d of %d flops and latches change between clock edges by the core reset%s' % (
        label, len(cleared), len(sequential),
        ': ' + ', '.join(netlist.instances[i][1] for i in cleared[:12]) + (', ...' if len(cleared) > 12 else '')
        if cleared else ''))

    failures = 0
    for target in args.target:
        pattern = re.compile(re.escape(target) + r'(\[\d+\])?(\$.*|_reg.*)?$')
        members = [i for i in sequential if pattern.match(netlist.instances[i][1])]
        if not members:
            print('FAIL  %s: no flop matches' % target)
            failures += 1
            continue
        sources = {}
        for index in members:
            for source, path in checker.target_inputs(index).items():
                sources.setdefault(source, (index, path))
        bad = []
        for source in sorted(sources):
            why = checker.changed_between_edges(source)
            if why:
                bad.append((source, why))
        names = sorted({checker.describe(s).split(' (')[0] for s in sources})
        shown = ', '.join(names[:8]) + (', and %d more' % (len(names) - 8) if len(names) > 8 else '')
        verdict = 'FAIL' if bad else 'PASS'
        print('%s  %s: %d flops, %d sources in their cones: %s' % (verdict, target, len(members), len(sources),
                                                                    shown))
        for source, why in bad[:5]:
            index, path = sources[source]
            print('      %s reaches %s by %s' % (checker.describe(source), netlist.instances[index][1],
                                                 ' -> '.join(reversed(path))))
            for line in why:
                print('        because %s' % line)
        if len(bad) > 5:
            print('      and %d more such sources' % (len(bad) - 5))
        failures += bool(bad)

    for error in checker.errors[:20]:
        print('ERROR %s' % error)
    if checker.errors:
        failures += 1
    print('RESETCAPTURE %s %s: %d of %d groups failed%s' % (
        'FAIL' if failures else 'PASS', label, failures, len(args.target),
        ', %d errors' % len(checker.errors) if checker.errors else ''))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
