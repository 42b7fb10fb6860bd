#!/usr/bin/env python3
# ==========================================================================
# area_classes.py  Cell area of a netlist by class and module
# ==========================================================================

import argparse
import collections
import re
import sys


class AreaError(Exception):
    pass


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'''
    (?P<space>(?:\s|\\\n|/\*.*?\*/)+)
  | (?P<group>[\w.]+)\s*\((?P<group_args>(?:[^()"]|"[^"]*")*)\)\s*\{
  | (?P<complex>[\w.]+)\s*\((?:[^()"]|"[^"]*")*\)\s*;?
  | (?P<simple>[\w.]+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}\n]*?)[ \t]*(?:;|(?=\n))
  | (?P<close>\})
''', re.VERBOSE | re.DOTALL)


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.attributes = {}
        self.groups = set()
        self.pins = {}
        self.macro = False

    def outputs(self):
        return [pin for pin, info in self.pins.items() if info.get('direction') == 'output']

    def inputs(self):
        return [pin for pin, info in self.pins.items() if info.get('direction') == 'input']

    def clock_pins(self):
        return {pin for pin, info in self.pins.items() if info.get('clock') == 'true'}

    def function(self):
        outputs = self.outputs()
        if len(outputs) != 1:
            return None
        return self.pins[outputs[0]].get('function', '').replace(' ', '')


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def read_liberty(path, cells, macro):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise AreaError(f'cannot read Liberty {path}: {error}')

    # Stack of (group kind, name, owner). Only the cell and its own pins and
    # buses are kept, so the pins of a test_cell do not overwrite them.
    stack = []
    position = 0
    found = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            raise AreaError(f'{path}:{line}: cannot parse Liberty')
        position = match.end()
        if match.group('space') or match.group('complex'):
            continue

        if match.group('group'):
            kind = match.group('group')
            name = unquote(match.group('group_args'))
            owner = None
            if kind == 'cell' and len(stack) == 1:
                owner = Cell(name)
                owner.macro = macro
                cells[name] = owner
                found += 1
            elif stack and isinstance(stack[-1][2], Cell):
                cell = stack[-1][2]
                cell.groups.add(kind)
                if kind in ('pin', 'bus', 'bundle'):
                    owner = cell.pins.setdefault(name, {})
            stack.append((kind, name, owner))
            continue

        if match.group('close'):
            if not stack:
                raise AreaError(f'{path}: unbalanced braces')
            stack.pop()
            continue

        key = match.group('simple')
        value = unquote(match.group('value'))
        if not stack:
            continue
        owner = stack[-1][2]
        if isinstance(owner, Cell):
            if key == 'area':
                owner.area = float(value)
            else:
                owner.attributes[key] = value
        elif isinstance(owner, dict):
            owner[key] = value

    if stack:
        raise AreaError(f'{path}: Liberty ends inside a group')
    if not found:
        raise AreaError(f'{path}: no cell found in the Liberty')


def read_lef_sizes(path, sizes):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise AreaError(f'cannot read LEF {path}: {error}')
    for match in re.finditer(r'^[ \t]*MACRO[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$', text, re.MULTILINE | re.DOTALL):
        size = re.search(r'\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)', match.group(2))
        if size:
            sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))


# --------------------------------------------------------------------------
# Structural Verilog
# --------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r'''
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_$][\w$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
''', re.VERBOSE | re.DOTALL)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def verilog_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise AreaError(f'cannot read netlist {path}: {error}')
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            raise AreaError(f'{path}:{line}: cannot parse netlist near {text[position:position + 20]!r}')
        position = match.end()
        if match.group('space'):
            continue
        if match.group('escaped'):
            tokens.append(match.group('escaped')[1:])
        else:
            tokens.append(match.group(0))
    return tokens


def expand(module, name):
    width = module.widths.get(name)
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f'{name}[{bit}]' for bit in range(high, low + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise AreaError(f'{self.path}: netlist ends early')
        if expected is not None and token != expected:
            raise AreaError(f'{self.path}: expected {expected!r}, found {token!r}')
        self.index += 1
        return token

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range(self):
        self.take('[')
        high = int(self.take())
        self.take(':')
        low = int(self.take())
        self.take(']')
        return high, low

    # An expression becomes a list of bit names, most significant first
    def expression(self, module):
        token = self.peek()
        if token == '{':
            self.take('{')
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == '}':
                    return bits
        if re.match(r"\d*'", token) or token.isdigit():
            self.take()
            return [f'<const {token}>']
        name = self.take()
        if self.peek() == '[':
            self.take('[')
            high = int(self.take())
            low = high
            if self.peek() == ':':
                self.take(':')
                low = int(self.take())
            self.take(']')
            step = -1 if high >= low else 1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
        return expand(module, name)

    def module(self):
        self.take('module')
        module = Module(self.take())
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                token = self.take()
                if token not in (',', 'input', 'output', 'inout', 'wire'):
                    module.ports.append(token)
            self.take(')')
        self.take(';')

        while True:
            token = self.peek()
            if token == 'endmodule':
                self.take()
                return module
            if token in ('input', 'output', 'inout', 'wire', 'reg', 'supply0', 'supply1', 'tri'):
                self.declaration(module)
            elif token == 'assign':
                self.take()
                while True:
                    left = self.expression(module)
                    self.take('=')
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take() == ';':
                        break
            else:
                self.instance(module)

    def declaration(self, module):
        direction = self.take()
        width = None
        while self.peek() in ('wire', 'reg', 'signed'):
            self.take()
        if self.peek() == '[':
            width = self.range()
        while True:
            name = self.take()
            if width is not None:
                module.widths[name] = width
            if direction in ('input', 'output', 'inout'):
                module.directions[name] = direction
            token = self.take()
            if token == ';':
                return
            if token != ',':
                raise AreaError(f'{self.path}: unexpected {token!r} in declaration of {name}')

    def instance(self, module):
        cell = self.take()
        if self.peek() == '#':
            self.take('#')
            self.take('(')
            depth = 1
            while depth:
                token = self.take()
                depth += {'(': 1, ')': -1}.get(token, 0)
        name = self.take()
        self.take('(')
        pins = {}
        position = 0
        while self.peek() != ')':
            if self.peek() == ',':
                self.take()
                continue
            if self.peek() == '.':
                self.take('.')
                pin = self.take()
                self.take('(')
                pins[pin] = [] if self.peek() == ')' else self.expression(module)
                self.take(')')
            else:
                pins[position] = self.expression(module)
                position += 1
        self.take(')')
        self.take(';')
        module.instances.append((cell, name, pins))


def read_netlist(path):
    tokens = verilog_tokens(path)
    parser = Parser(tokens, path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == 'module':
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    if not modules:
        raise AreaError(f'{path}: no module in the netlist')
    return modules


def find_top(modules, requested):
    if requested:
        if requested not in modules:
            raise AreaError(f'top module {requested} is not in the netlist')
        return requested
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise AreaError(f'cannot tell the top module among {", ".join(sorted(tops))}; name it with --top')
    return tops[0]


# --------------------------------------------------------------------------
# Flattening
# --------------------------------------------------------------------------

class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


FILL_NAME = re.compile(r'(fill|decap|tap)', re.IGNORECASE)


class Leaf:
    __slots__ = ('cell', 'path', 'name', 'pins', 'module_path')

    def __init__(self, cell, path, name, pins, module_path):
        self.cell = cell
        self.path = path
        self.name = name
        self.pins = pins
        self.module_path = module_path


def flatten(modules, top, cells):
    nets = Nets()
    leaves = []
    instances = set()

    def walk(module, prefix, binding, module_path):
        def net(bit):
            if bit.startswith('<const'):
                return bit
            local = binding.get(bit)
            return local if local is not None else nets.find(prefix + bit)

        for left, right in module.assigns:
            for first, second in zip(left, right):
                nets.join(net(first), net(second))

        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                child_path = module_path + [name]
                instances.add('.'.join(child_path))
                child_binding = {}
                for pin, bits in pins.items():
                    port = child.ports[pin] if isinstance(pin, int) else pin
                    port_bits = expand(child, port)
                    for port_bit, bit in zip(port_bits, bits):
                        child_binding[port_bit] = net(bit)
                walk(child, prefix + name + '/', child_binding, child_path)
                continue
            if cell not in cells:
                if FILL_NAME.search(cell):
                    continue
                raise AreaError(f'cell {cell} (instance {prefix}{name}) is not in the Liberty')
            flat_pins = {pin: [net(bit) for bit in bits] for pin, bits in pins.items()}
            leaves.append(Leaf(cells[cell], '.'.join(module_path + [name]), name, flat_pins, module_path))

    top_module = modules[top]
    walk(top_module, '', {}, [])
    for leaf in leaves:
        for pin, bits in leaf.pins.items():
            leaf.pins[pin] = [bit if bit.startswith('<const') else nets.find(bit) for bit in bits]
    return leaves, instances


# --------------------------------------------------------------------------
# Classes
# --------------------------------------------------------------------------

CLASS_ORDER = [
    'Flops',
    'Combinational logic',
    'Buffers and inverters, signal',
    'Buffers and inverters, clock tree',
    'Clock gates',
    'Hold delay cells',
    'Tie cells, macro pins',
    'Tie cells, other',
    'Antenna diodes',
    'Spare cells',
]

ORIGINS = [
    ('spare', r'^spare_'),
    ('clock tree', r'^(clkbuf|clkload|clkinv|cts)'),
    ('hold repair', r'^hold\d'),
    ('port buffers', r'^(port_buffer|input\d|output\d)'),
    ('repair', r'^(rebuffer|split|fanout|load_slew|max_length|wire\d|max_cap|max_slew|place\d)'),
    ('synthesis', r'^_\d+_$'),
]


def skipped(cell):
    attributes = cell.attributes
    if any(attributes.get(key) == 'true' for key in ('is_filler_cell', 'is_decap_cell', 'is_tap_cell')):
        return True
    return FILL_NAME.search(cell.name) is not None


def sequential(cell):
    return bool(cell.groups & {'ff', 'ff_bank', 'latch', 'latch_bank'})


def clock_gate(cell):
    return 'clock_gating_integrated_cell' in cell.attributes


def tie(cell):
    return len(cell.inputs()) == 0 and cell.function() in ('0', '1')


def buffer_or_inverter(cell):
    inputs = cell.inputs()
    if len(inputs) != 1:
        return False
    return cell.function() in (inputs[0], f'!{inputs[0]}', f'!({inputs[0]})')


def delay_cell(cell):
    return buffer_or_inverter(cell) and re.search(r'dly|dlygate|delay', cell.name) is not None


def drives(leaf):
    return [bit for pin in leaf.cell.outputs() for bit in leaf.pins.get(pin, [])]


def clock_cells(leaves):
    loads = collections.defaultdict(list)
    driver = {}
    for leaf in leaves:
        outputs = set(leaf.cell.outputs())
        for pin, bits in leaf.pins.items():
            for bit in bits:
                if pin in outputs:
                    driver[bit] = leaf
                else:
                    loads[bit].append((leaf, pin))

    # Walk back from every clock pin through buffers and inverters. A cell
    # that drives a clock net and something else is still counted as clock,
    # because the tree builder never shares a buffer with data.
    pending = [bit for leaf in leaves for pin in leaf.cell.clock_pins() for bit in leaf.pins.get(pin, [])]
    found = set()
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        leaf = driver.get(bit)
        if leaf is None or id(leaf) in found or not buffer_or_inverter(leaf.cell) or delay_cell(leaf.cell):
            continue
        found.add(id(leaf))
        pending.extend(leaf.pins.get(leaf.cell.inputs()[0], []))
    return found, loads


def classify(leaves, spare_prefix):
    clocks, loads = clock_cells(leaves)
    classes = {}
    for leaf in leaves:
        cell = leaf.cell
        if cell.macro:
            kind = 'Macros'
        elif leaf.path.startswith(spare_prefix):
            kind = 'Spare cells'
        elif not cell.outputs():
            kind = 'Antenna diodes'
        elif tie(cell):
            targets = [load for bit in drives(leaf) for load, _ in loads.get(bit, [])]
            on_macro = targets and all(load.cell.macro for load in targets)
            kind = 'Tie cells, macro pins' if on_macro else 'Tie cells, other'
        elif clock_gate(cell):
            kind = 'Clock gates'
        elif sequential(cell):
            kind = 'Flops'
        elif delay_cell(cell):
            kind = 'Hold delay cells'
        elif buffer_or_inverter(cell):
            kind = 'Buffers and inverters, clock tree' if id(leaf) in clocks else 'Buffers and inverters, signal'
        else:
            kind = 'Combinational logic'
        classes[id(leaf)] = kind
    return classes


def origin(name):
    for label, pattern in ORIGINS:
        if re.search(pattern, name):
            return label
    return 'named'


# --------------------------------------------------------------------------
# Modules and registers
# --------------------------------------------------------------------------

def strip_indices(path):
    return re.sub(r'\[\d+\]', '', path)


def register_name(path):
    name = re.sub(r'\$.*$', '', path)
    name = re.sub(r'_reg$', '', re.sub(r'(_reg)?(\[\d+\])?$', '', name))
    return strip_indices(name)


def module_of(path, instances, depth):
    parts = path.split('.')
    found = [length for length in range(1, len(parts)) if '.'.join(parts[:length]) in instances]
    if not found:
        return None
    return strip_indices('.'.join(parts[:found[min(depth, len(found)) - 1]]))


# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

def table(title, header, rows, total=None):
    lines = [title, '']
    body = [header] + rows + ([total] if total else [])
    widths = [max(len(str(row[column])) for row in body) for column in range(len(header))]
    rule = '  '.join('-' * width for width in widths)

    def line(row):
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        return '  '.join(cells).rstrip()

    lines += [line(header), rule]
    lines += [line(row) for row in rows]
    if total:
        lines += [rule, line(total)]
    print('\n'.join(lines) + '\n')


def area_text(value):
    return f'{value:,.0f}'


def share_text(value, total):
    return f'{100.0 * value / total:.1f}%' if total else '-'


def main():
    parser = argparse.ArgumentParser(description='Cell area of a netlist by class and module.')
    parser.add_argument('netlist')
    parser.add_argument('--liberty', action='append', required=True, help='standard-cell Liberty, repeatable')
    parser.add_argument('--macro-liberty', action='append', default=[], help='Liberty of macros and partitions')
    parser.add_argument('--lef', action='append', default=[], help='cell LEF, for the footprint total')
    parser.add_argument('--top')
    parser.add_argument('--hierarchy', help='netlist of the same level synthesized with its hierarchy kept')
    parser.add_argument('--hierarchy-top')
    parser.add_argument('--depth', type=int, default=1, help='module levels in the module table')
    parser.add_argument('--registers', type=int, default=40, help='register groups listed')
    parser.add_argument('--cells', type=int, default=15, help='cell types listed')
    parser.add_argument('--spare-prefix', default='spare_')
    options = parser.parse_args()

    cells = {}
    for path in options.liberty:
        read_liberty(path, cells, macro=False)
    for path in options.macro_liberty:
        read_liberty(path, cells, macro=True)
    for cell in cells.values():
        if cell.area is None and not cell.macro:
            raise AreaError(f'cell {cell.name} has no area in the Liberty')
    sizes = {}
    for path in options.lef:
        read_lef_sizes(path, sizes)

    modules = read_netlist(options.netlist)
    top = find_top(modules, options.top)
    leaves, instances = flatten(modules, top, cells)
    if not leaves:
        raise AreaError(f'{options.netlist}: no cell instance in {top}')

    leaves = [leaf for leaf in leaves if not skipped(leaf.cell)]
    classes = classify(leaves, options.spare_prefix)
    macros = [leaf for leaf in leaves if leaf.cell.macro]
    leaves = [leaf for leaf in leaves if not leaf.cell.macro]

    # Module attribution
    shares = None
    if options.hierarchy:
        hierarchy = read_netlist(options.hierarchy)
        hierarchy_top = find_top(hierarchy, options.hierarchy_top)
        hierarchy_leaves, instances = flatten(hierarchy, hierarchy_top, cells)
        hierarchy_leaves = [leaf for leaf in hierarchy_leaves if not skipped(leaf.cell)]
        hierarchy_classes = classify(hierarchy_leaves, options.spare_prefix)
        hierarchy_leaves = [leaf for leaf in hierarchy_leaves if not leaf.cell.macro]
        shares = collections.defaultdict(lambda: collections.Counter())
        for leaf in hierarchy_leaves:
            kind = hierarchy_classes[id(leaf)]
            key = strip_indices('.'.join(leaf.module_path[:options.depth])) or top
            shares[kind][key] += leaf.cell.area

    # By class
    class_area = collections.Counter()
    class_count = collections.Counter()
    footprint = 0.0
    missing_sizes = set()
    for leaf in leaves:
        kind = classes[id(leaf)]
        class_area[kind] += leaf.cell.area
        class_count[kind] += 1
        if sizes:
            if leaf.cell.name in sizes:
                footprint += sizes[leaf.cell.name]
            else:
                missing_sizes.add(leaf.cell.name)
    total = sum(class_area.values())
    rows = [[kind, f'{class_count[kind]:,}', area_text(class_area[kind]), share_text(class_area[kind], total)]
            for kind in CLASS_ORDER if class_count[kind]]
    table(f'Cell area of {top} by class (um2, Liberty)', ['Class', 'Cells', 'Area', 'Share'], rows,
          ['Total', f'{sum(class_count.values()):,}', area_text(total), '100.0%'])
    if sizes:
        if missing_sizes:
            raise AreaError(f'cells missing from the LEF: {", ".join(sorted(missing_sizes))}')
        print(f'Footprint of the same cells (um2, LEF): {footprint:,.1f}')
        print(f'Liberty area of the same cells (um2):   {total:,.1f}\n')
    if macros:
        counted = collections.Counter(leaf.cell.name for leaf in macros)
        print('Macros and partitions, left out of the totals: '
              + ', '.join(f'{count} x {name}' for name, count in sorted(counted.items())) + '\n')

    # Cell types
    type_area = collections.Counter()
    type_count = collections.Counter()
    for leaf in leaves:
        type_area[leaf.cell.name] += leaf.cell.area
        type_count[leaf.cell.name] += 1
    rows = [[name, f'{type_count[name]:,}', area_text(area), share_text(area, total)]
            for name, area in type_area.most_common(options.cells)]
    table('Largest cell types (um2)', ['Cell', 'Cells', 'Area', 'Share'], rows)

    # Buffers and inverters by origin
    origin_area = collections.Counter()
    origin_count = collections.Counter()
    for leaf in leaves:
        kind = classes[id(leaf)]
        if kind.startswith('Buffers') or kind == 'Hold delay cells':
            key = (kind, origin(leaf.name))
            origin_area[key] += leaf.cell.area
            origin_count[key] += 1
    rows = [[kind, label, f'{origin_count[(kind, label)]:,}', area_text(origin_area[(kind, label)])]
            for kind, label in sorted(origin_area, key=lambda key: (CLASS_ORDER.index(key[0]), -origin_area[key]))]
    if rows:
        table('Buffers, inverters and delay cells by origin (um2)', ['Class', 'Origin', 'Cells', 'Area'], rows)

    # By module
    module_area = collections.defaultdict(collections.Counter)
    attributed = {'Flops', 'Clock gates', 'Tie cells, macro pins'}
    spread = {'Combinational logic', 'Buffers and inverters, signal'}
    for leaf in leaves:
        kind = classes[id(leaf)]
        if leaf.module_path:
            key = strip_indices('.'.join(leaf.module_path[:options.depth]))
        elif kind in attributed:
            key = module_of(leaf.name, instances, options.depth) or top
        elif kind in spread and shares is not None:
            continue
        else:
            key = top if kind in attributed | spread else f'({kind.lower()})'
        group = 'Flops' if kind == 'Flops' else ('Logic' if kind in spread else 'Other')
        module_area[key][group] += leaf.cell.area
    if shares is not None and not any(leaf.module_path for leaf in leaves):
        for kind in spread:
            flat_area = class_area[kind]
            reference = sum(shares[kind].values())
            for key, area in shares[kind].items():
                module_area[key]['Logic'] += flat_area * area / reference if reference else 0.0
    rows = []
    for key in sorted(module_area, key=lambda key: -sum(module_area[key].values())):
        parts = module_area[key]
        whole = sum(parts.values())
        rows.append([key, area_text(parts['Flops']), area_text(parts['Logic']), area_text(parts['Other']),
                     area_text(whole), share_text(whole, total)])
    note = ' (logic shared out as in the hierarchical netlist)' if shares is not None else ''
    table(f'Cell area of {top} by module (um2){note}', ['Module', 'Flops', 'Logic', 'Other', 'Total', 'Share'],
          rows, ['Total', area_text(class_area['Flops']),
                 area_text(sum(class_area[kind] for kind in spread)),
                 area_text(total - class_area['Flops'] - sum(class_area[kind] for kind in spread)),
                 area_text(total), '100.0%'])

    # Register groups
    group_area = collections.Counter()
    group_count = collections.Counter()
    for leaf in leaves:
        if classes[id(leaf)] == 'Flops':
            key = register_name(leaf.path)
            group_area[key] += leaf.cell.area
            group_count[key] += 1
    flops = class_area['Flops']
    rows = [[key, f'{group_count[key]:,}', area_text(area), share_text(area, flops)]
            for key, area in group_area.most_common(options.registers)]
    table(f'Largest register groups of {top} (um2, all instances together)',
          ['Register', 'Flops', 'Area', 'Of flops'], rows,
          ['All registers', f'{class_count["Flops"]:,}', area_text(flops), '100.0%'])


if __name__ == '__main__':
    try:
        main()
    except AreaError as error:
        print(f'area_classes: error: {error}', file=sys.stderr)
        sys.exit(1)
