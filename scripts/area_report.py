#!/usr/bin/env python3

import argparse
import bisect
import collections
import glob
import gzip
import hashlib
import os
import re
import sys


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


# units by instance name
# A name that no prefix of the top level matches is an error. Inside a unit the
# rest of the name is matched against the group table, which ends in a catch-all.

NODE_GROUPS = [
    # group, label, pattern on the name below the node
    ('item queues', 'forward item queues', r'g_forward_queues\.'),
    ('item queues', 'back item queues', r'g_back_queues\.'),
    ('item queues', 'link credit returns', r'(forward|back)_in_(own|mac)_credit\b'),
    ('item queues', 'vector input queue', r'u_vector_input\.'),
    ('item queues', 'Gram input queue', r'u_gram_input\.'),
    ('item queues', 'fold queues', r'u_fold_(east|west)\.'),
    ('item queues', 'scaled result queues', r'scaled_(value|ready|write|read|used|pending)\b'),
    ('item queues', 'round source command queues', r'g_(forward|back)_source\.u_source\.u_(own|mac)_commands\.'),
    ('CMAC', 'cmac', r'u_cmac\.'),
    ('scaler', 'scaler multiplier', r'u_scaler\.u_multiplier\.'),
    ('scaler', 'scaler', r'u_scaler\.'),
    ('bank pipelines', 'mac issue registers', r'mac_\w+\b'),
    ('bank pipelines', 'own issue registers', r'own_\w+\b'),
    ('bank pipelines', 'update operands', r'update_[ab]\b'),
    ('bank pipelines', 'multiplier registers', r'multiplier\b'),
    ('bank pipelines', 'reciprocal registers', r'reciprocal\b'),
    ('bank pipelines', 'entry registers', r'entry_\w+\b'),
    ('bank pipelines', 'factor write registers', r'(column|row)_write\w*\b'),
    ('bank pipelines', 'banks and bank clock gates', r'u_banks\.'),
    ('bank pipelines', 'output reader', r'u_reader\.'),
    ('control', 'round source', r'g_(forward|back)_source\.'),
    ('control', 'broadcast capture', r'captured_\w+\b'),
    ('control', 'column reads and pivot request', r'(column_\w+|request_\w+|first_pivot_\w+)\b'),
    ('control', 'link credit counters', r'(forward|back)_(own|mac)_credits\b'),
    ('control', 'fold gaps', r'fold_gap\b'),
    ('control', 'arrival counters', r'(vectors_loaded|forward_folds|back_folds|uppers_done|estimates_done)\b'),
    ('control', 'block tables', r'(layers|block_\w+|cholesky_\w+)\b'),
    ('control', 'other control', r''),
]

HEAD_GROUPS = [
    ('pivot unit', 'reciprocal square root', r'u_rsqrt\.'),
    ('pivot unit', 'column scaling', r'u_scale\.'),
    ('pivot unit', 'pivot unit', r''),
]

SEQUENCER_GROUPS = [
    ('sequencer', 'sequencer', r''),
]

INPUT_GROUPS = [
    ('input unit', 'skid buffers', r'u_(gram|mf)_skid\.'),
    ('input unit', 'node bus registers', r'bus_\w+\b'),
    ('input unit', 'beat counting and descriptors', r''),
]

OUTPUT_GROUPS = [
    ('output unit', 'lane queues', r'g_lane\[\d+\]\.u_queue\.'),
    ('output unit', 'block queue', r'u_blocks\.'),
    ('output unit', 'estimate registers', r'(estimate_\w+|skid_\w+)\b'),
    ('output unit', 'output control', r''),
]

GATHER_GROUPS = [
    ('gather lanes', 'gather stations', r''),
]

CONTROL_GROUPS = [
    ('control plane', 'register file', r'u_register_file\.'),
    ('control plane', 'configuration crossing', r'u_config_crossing\.'),
    ('control plane', 'error crossing', r'u_error_crossing\.'),
    ('control plane', 'reset synchronizers', r''),
]

RESET_GROUPS = [
    ('control plane', 'reset synchronizers', r''),
]


def station_groups(label):
    return [('stations', label, r'')]


TOP_LEVEL = [
    # instance prefix, unit, groups
    (r'g_node\[(\d+)\]\.u_node\.', 'node {}', NODE_GROUPS),
    (r'u_pivot_unit\.', 'head', HEAD_GROUPS),
    (r'u_sequencer\.', 'head', SEQUENCER_GROUPS),
    (r'u_input_unit\.', 'input unit', INPUT_GROUPS),
    (r'u_output_unit\.', 'output unit', OUTPUT_GROUPS),
    (r'g_gather_lane\[\d+\]\.', 'output unit', GATHER_GROUPS),
    (r'u_control_plane\.', 'control plane', CONTROL_GROUPS),
    (r'u_reset_sync\.', 'control plane', RESET_GROUPS),
    (r'u_request_station\.', 'stations', station_groups('pivot request')),
    (r'u_broadcast_station\.', 'stations', station_groups('pivot broadcast')),
    (r'u_fold_(east|west)_station\.', 'stations', station_groups('return path')),
    (r'g_input_station\[\d+\]\.', 'stations', station_groups('node input bus')),
    (r'u_info_station\.', 'stations', station_groups('block information')),
    (r'(u_command_station|u_freed_station)\.', 'stations', station_groups('command and freed flags')),
    (r'u_pass_(west|east)\.', 'pass-through', [('pass-through', 'pass-through stations', r'')]),
    (r'spare_\d+_', 'spare cells', [('spare cells', 'spare islands', r'')]),
]

# output ports, matched on the port name without its bit index
OUTPUT_PORTS = [
    (r'estimate_', 'output unit', 'output unit', 'estimate port'),
    (r'(gram|mf)_ready$', 'input unit', 'input unit', 'input stream readies'),
    (r'pass_out_', 'pass-through', 'pass-through', 'pass-through stations'),
    (r'ahb_', 'control plane', 'control plane', 'register file'),
    (r'scan_out$', 'scan ports', 'scan ports', 'scan outputs'),
]

NO_LOAD = ('(drives nothing)', '(drives nothing)', 'cells without loads')

UNIT_ORDER = ['node 0', 'node 1', 'node 2', 'node 3', 'head', 'input unit', 'output unit',
              'control plane', 'stations', 'pass-through', 'spare cells', 'scan ports', NO_LOAD[0]]

NODE_GROUP_ORDER = ['item queues', 'CMAC', 'scaler', 'bank pipelines', 'control']

# cells that the layout added, by instance name and master, first match wins
ADDED_CLASSES = [
    # class, instance pattern, master pattern
    ('spare cells', r'spare_\d+_', None),
    ('clock tree', r'clkbuf_', None),
    ('port buffers', r'(input|output)\d+$', None),
    ('hold buffers', r'hold\d+$', None),
    ('hold buffers', r'eco_hold_\d+$', None),
    ('hold buffers', None, r'HB\d'),
    ('repair buffers', r'(rebuffer|split|load_slew|max_length|wire|fanout|max_cap|buffer)\d+$', None),
    ('restructured gates', r'remap\d+$', None),
    ('tie cells', None, r'TIE(HI|LO)'),
    ('other', r'', None),
]

ADDED_CLASS_ORDER = ['spare cells', 'clock tree', 'port buffers', 'hold buffers', 'repair buffers', 'restructured gates',
                     'tie cells', 'other']

PHYSICAL_MASTERS = re.compile(r'(FILLER|TAPCELL|DECAP)')

LIBERTY_PATTERNS = ['asap7sc7p5t_*_LVT_SS_nldm_*.lib.gz', 'asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib', 'fakeram*.lib']

POWER_HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']


# liberty

class Master:
    __slots__ = ('name', 'area', 'pins', 'clock_pins', 'sequential', 'clock_gate', 'macro', 'library')

    def __init__(self, name, library, macro):
        self.name = name
        self.area = None
        self.pins = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.macro = macro
        self.library = library


LIBERTY_GROUP = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')


def read_liberty(path, macro, masters):
    opener = gzip.open if path.endswith('.gz') else open
    stack = []
    cell = None
    in_comment = False
    with opener(path, 'rt') as handle:
        for line_number, line in enumerate(handle, 1):
            if in_comment or '/*' in line:
                text, in_comment = strip_comments(line, in_comment)
            else:
                text = line
            opens = text.count('{')
            if opens:
                match = LIBERTY_GROUP.match(text)
                kind, name = (match.group(1), match.group(2).strip()) if match else ('', '')
                stack.append((kind, name))
                if opens > 1:
                    fail(f'{path}:{line_number}: more than one group opens on this line')
                if kind == 'cell' and len(stack) == 2:
                    cell = Master(name, path, macro)
                elif cell is not None and kind in ('ff', 'latch'):
                    cell.sequential = True
            else:
                stripped = text.lstrip()
                if cell is not None and stripped.startswith(('area', 'direction', 'clock')):
                    match = LIBERTY_ATTRIBUTE.match(text)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        if key == 'area' and len(stack) == 2:
                            cell.area = float(value)
                        elif key == 'clock_gating_integrated_cell':
                            cell.clock_gate = True
                        elif key in ('direction', 'clock') and stack and stack[-1][0] in ('pin', 'bus'):
                            pin = stack[-1][1]
                            if key == 'direction' and value in ('input', 'output', 'inout'):
                                cell.pins[pin] = value
                            elif key == 'clock' and value == 'true':
                                cell.clock_pins.add(pin)
            for _ in range(text.count('}')):
                if not stack:
                    fail(f'{path}:{line_number}: unbalanced braces')
                kind, name = stack.pop()
                if kind == 'cell' and len(stack) == 1:
                    if cell.area is None:
                        fail(f'{path}: cell {name} has no area')
                    if cell.clock_gate:
                        cell.sequential = False
                    known = masters.get(name)
                    if known is not None and abs(known.area - cell.area) > 1e-9:
                        fail(f'cell {name} has area {known.area} in {known.library} and {cell.area} in {path}')
                    if known is None:
                        masters[name] = cell
                    cell = None
    if stack:
        fail(f'{path}: file ends inside a group')


def strip_comments(line, in_comment):
    out = []
    position = 0
    while position < len(line):
        if in_comment:
            end = line.find('*/', position)
            if end < 0:
                return ''.join(out), True
            position = end + 2
            in_comment = False
        else:
            start = line.find('/*', position)
            if start < 0:
                out.append(line[position:])
                break
            out.append(line[position:start])
            position = start + 2
            in_comment = True
    return ''.join(out), in_comment


def read_libraries(directory):
    if not directory:
        fail('no Liberty folder: set FLOW_HOME or give --liberty-dir')
    files = []
    for pattern in LIBERTY_PATTERNS:
        found = sorted(glob.glob(os.path.join(directory, pattern)))
        if not found:
            fail(f'no Liberty file matches {pattern} in {directory}')
        files.extend(found)
    masters = {}
    for path in files:
        read_liberty(path, os.path.basename(path).startswith('fakeram'), masters)
    return masters, files


# verilog netlist

VERILOG_TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | (\\\S+)
  | ([A-Za-z_][\w$]*)
  | (\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | ([()\[\]{},.;:=\#])
  | (.)
""", re.X | re.S)

DECLARATIONS = ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1', 'reg')


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.names = []
        self.masters = []
        self.connections = []
        self.net_names = []
        self.net_index = {}
        self.vectors = {}
        self.ports = {}
        self.aliases = []
        self.constant_nets = set()
        with open(path, 'r', errors='replace') as handle:
            self.text = handle.read()
        self.first_line = self.text.split('\n', 1)[0].strip()
        self.parse()
        del self.text

    def line_of(self, position):
        return self.text.count('\n', 0, position) + 1

    def error(self, position, message):
        fail(f'{self.path}:{self.line_of(position)}: {message}')

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def tokens(self):
        for match in VERILOG_TOKEN.finditer(self.text):
            kind = match.lastindex
            if kind is None:
                continue
            if kind == 5:
                self.error(match.start(), f'unexpected character {match.group(5)!r}')
            value = match.group(kind)
            if kind == 1:
                yield ('id', value[1:], match.start())
            elif kind == 2:
                yield ('id', value, match.start())
            elif kind == 3:
                yield ('num', value, match.start())
            else:
                yield ('p', value, match.start())

    def parse(self):
        statement = []
        modules = 0
        for token in self.tokens():
            if token[0] == 'id' and token[1] == 'endmodule' and not statement:
                if self.module is None:
                    self.error(token[2], 'endmodule without module')
                continue
            if token[0] == 'p' and token[1] == ';':
                if not statement:
                    continue
                if statement[0][1] == 'module' and statement[0][0] == 'id':
                    modules += 1
                    if modules > 1:
                        self.error(statement[0][2], 'more than one module, a flat netlist is needed')
                    self.module_header(statement)
                elif self.module is None:
                    self.error(statement[0][2], 'statement before the module header')
                else:
                    self.statement(statement)
                statement = []
            else:
                statement.append(token)
        if statement:
            self.error(statement[0][2], 'netlist ends inside a statement')
        if self.module is None:
            fail(f'{self.path}: no module found')
        self.resolve_aliases()

    def module_header(self, statement):
        if len(statement) < 2 or statement[1][0] != 'id':
            self.error(statement[0][2], 'unparsable module header')
        self.module = statement[1][1]
        for kind, value, position in statement[2:]:
            if kind == 'id' and value in DECLARATIONS:
                self.error(position, 'port declarations in the module header are not supported')

    def statement(self, statement):
        kind, word, position = statement[0]
        if kind != 'id':
            self.error(position, f'unparsable statement starting with {word!r}')
        if word in DECLARATIONS:
            self.declaration(statement)
        elif word == 'assign':
            self.assignment(statement)
        elif word in ('module', 'parameter', 'localparam', 'always', 'initial', 'function', 'task', 'generate'):
            self.error(position, f'unexpected {word} statement in a gate netlist')
        else:
            self.instance(statement)

    def declaration(self, statement):
        direction = statement[0][1]
        index = 1
        bits = None
        if index < len(statement) and statement[index][1] == '[':
            bits, index = self.range(statement, index)
        names = []
        while index < len(statement):
            kind, value, position = statement[index]
            if kind != 'id':
                self.error(position, f'unparsable declaration near {value!r}')
            names.append(value)
            index += 1
            if index < len(statement):
                if statement[index][1] != ',':
                    self.error(statement[index][2], f'unparsable declaration near {statement[index][1]!r}')
                index += 1
        for name in names:
            if bits is not None:
                self.vectors[name] = bits
            if direction in ('input', 'output', 'inout'):
                for bit in (bits if bits is not None else [None]):
                    net_name = name if bit is None else f'{name}[{bit}]'
                    self.ports[self.net(net_name)] = direction
            elif direction in ('supply0', 'supply1'):
                for bit in (bits if bits is not None else [None]):
                    self.constant_nets.add(self.net(name if bit is None else f'{name}[{bit}]'))

    def range(self, statement, index):
        try:
            if statement[index][1] != '[' or statement[index + 2][1] != ':' or statement[index + 4][1] != ']':
                raise ValueError
            high = int(statement[index + 1][1])
            low = int(statement[index + 3][1])
        except (IndexError, ValueError):
            self.error(statement[index][2], 'unparsable range')
        step = -1 if high >= low else 1
        return list(range(high, low + step, step)), index + 5

    def assignment(self, statement):
        try:
            equals = next(i for i, token in enumerate(statement) if token[1] == '=')
        except StopIteration:
            self.error(statement[0][2], 'assign without =')
        left, end = self.expression(statement, 1)
        if end != equals:
            self.error(statement[0][2], 'unparsable left side of assign')
        right, end = self.expression(statement, equals + 1)
        if end != len(statement) or len(left) != len(right):
            self.error(statement[0][2], 'unparsable or unequal assign')
        for target, source in zip(left, right):
            if target is None:
                self.error(statement[0][2], 'assign to a constant')
            if source is None:
                self.constant_nets.add(target)
            else:
                self.aliases.append((target, source))

    def expression(self, statement, index):
        kind, value, position = statement[index]
        if kind == 'p' and value == '{':
            bits = []
            index += 1
            while True:
                part, index = self.expression(statement, index)
                bits.extend(part)
                if index >= len(statement):
                    self.error(position, 'unterminated concatenation')
                if statement[index][1] == ',':
                    index += 1
                elif statement[index][1] == '}':
                    return bits, index + 1
                else:
                    self.error(statement[index][2], f'unparsable concatenation near {statement[index][1]!r}')
        if kind == 'num':
            width = 1
            if "'" in value:
                size = value.split("'")[0].strip()
                width = int(size) if size else 1
            return [None] * width, index + 1
        if kind != 'id':
            self.error(position, f'unparsable net expression near {value!r}')
        index += 1
        if index < len(statement) and statement[index][1] == '[':
            if index + 2 < len(statement) and statement[index + 2][1] == ']':
                return [self.net(f'{value}[{statement[index + 1][1]}]')], index + 3
            bits, index = self.range(statement, index)
            return [self.net(f'{value}[{bit}]') for bit in bits], index
        if value in self.vectors:
            return [self.net(f'{value}[{bit}]') for bit in self.vectors[value]], index
        return [self.net(value)], index

    def instance(self, statement):
        master = statement[0][1]
        index = 1
        if index < len(statement) and statement[index][1] == '#':
            depth = 0
            index += 1
            while index < len(statement):
                if statement[index][1] == '(':
                    depth += 1
                elif statement[index][1] == ')':
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                index += 1
        if index + 1 >= len(statement) or statement[index][0] != 'id' or statement[index + 1][1] != '(':
            self.error(statement[0][2], f'unparsable statement starting with {master!r}')
        name = statement[index][1]
        index += 2
        pins = []
        while index < len(statement) and statement[index][1] != ')':
            kind, value, position = statement[index]
            if value != '.':
                self.error(position, f'instance {name}: only named pin connections are supported')
            if index + 2 >= len(statement) or statement[index + 1][0] != 'id' or statement[index + 2][1] != '(':
                self.error(position, f'instance {name}: unparsable pin connection')
            pin = statement[index + 1][1]
            index += 3
            if statement[index][1] == ')':
                nets = []
            else:
                nets, index = self.expression(statement, index)
            if index >= len(statement) or statement[index][1] != ')':
                self.error(position, f'instance {name}: unparsable connection of pin {pin}')
            index += 1
            pins.append((pin, nets))
            if index < len(statement) and statement[index][1] == ',':
                index += 1
        if index != len(statement) - 1:
            self.error(statement[0][2], f'instance {name}: unparsable text after the connections')
        self.names.append(name)
        self.masters.append(master)
        self.connections.append(pins)

    def resolve_aliases(self):
        parent = list(range(len(self.net_names)))

        def root(net):
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for target, source in self.aliases:
            first, second = root(target), root(source)
            if first != second:
                parent[second] = first
        if self.aliases:
            for pins in self.connections:
                for position, (pin, nets) in enumerate(pins):
                    pins[position] = (pin, [None if net is None else root(net) for net in nets])
            self.constant_nets = {root(net) for net in self.constant_nets}
        self.port_list = [(root(net), self.net_names[net], direction) for net, direction in self.ports.items()]
        self.port_nets = {net for net, _, _ in self.port_list}


# design: netlist with masters, drivers and loads

REGISTER, CLOCK_GATE, MACRO, LOGIC, PHYSICAL = 'register', 'clock gate', 'macro', 'logic', 'physical'

INVERTER = re.compile(r'(INV|CKINV)')
BUFFER = re.compile(r'(BUF|HB\d|CKBUF)')


class Design:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.names = netlist.names
        self.master_names = netlist.masters
        self.count = len(self.names)
        self.kinds = [None] * self.count
        self.areas = [0.0] * self.count
        self.index = {}
        net_count = len(netlist.net_names)
        self.driver = [None] * net_count
        self.loads = [[] for _ in range(net_count)]
        self.outputs = [[] for _ in range(self.count)]
        self.inputs = [[] for _ in range(self.count)]
        self.pin_nets = [None] * self.count
        missing = collections.Counter()
        example = {}
        for instance, (name, master_name, pins) in enumerate(zip(self.names, self.master_names, netlist.connections)):
            if name in self.index:
                fail(f'{netlist.path}: instance {name} appears twice')
            self.index[name] = instance
            master = masters.get(master_name)
            if master is None:
                if PHYSICAL_MASTERS.match(master_name):
                    self.kinds[instance] = PHYSICAL
                    continue
                missing[master_name] += 1
                example.setdefault(master_name, name)
                continue
            if master.macro:
                kind = MACRO
            elif master.clock_gate:
                kind = CLOCK_GATE
            elif master.sequential:
                kind = REGISTER
            else:
                kind = LOGIC
            self.kinds[instance] = kind
            self.areas[instance] = master.area
            self.pin_nets[instance] = pins
            for pin, nets in pins:
                direction = master.pins.get(pin)
                if direction is None:
                    fail(f'{netlist.path}: instance {name} connects pin {pin}, which {master_name} lacks '
                         f'in {master.library}')
                for net in nets:
                    if net is None:
                        continue
                    if direction == 'output':
                        if self.driver[net] is not None:
                            other = self.driver[net]
                            fail(f'{netlist.path}: net {netlist.net_names[net]} is driven by {name} and by '
                                 f'{other[0] if isinstance(other[0], str) else self.names[other[0]]}')
                        self.driver[net] = (instance, pin)
                        self.outputs[instance].append(net)
                    else:
                        self.loads[net].append((instance, pin))
                        self.inputs[instance].append(net)
        if missing:
            listed = ', '.join(f'{master} ({count} instances, such as {example[master]})'
                               for master, count in missing.most_common(10))
            fail(f'{netlist.path}: cell masters in no Liberty file: {listed}')
        for net, name, direction in netlist.port_list:
            if direction == 'input':
                if self.driver[net] is not None:
                    fail(f'{netlist.path}: input port {name} is also driven by {self.names[self.driver[net][0]]}')
                self.driver[net] = ('port', name)
        self.output_ports = [(net, name) for net, name, direction in netlist.port_list if direction == 'output']
        self.port_nets = netlist.port_nets
        self.masters = masters

    def master(self, instance):
        return self.masters.get(self.master_names[instance])

    def is_inverter(self, instance):
        return self.kinds[instance] == LOGIC and INVERTER.match(self.master_names[instance]) is not None

    def is_buffer(self, instance):
        return self.kinds[instance] == LOGIC and BUFFER.match(self.master_names[instance]) is not None

    def standard_cells(self):
        return [i for i in range(self.count) if self.kinds[i] in (REGISTER, CLOCK_GATE, LOGIC)]

    def clock_nets(self):
        # nets at clock pins, extended back through buffers, inverters and clock gates
        nets = set()
        work = []
        for instance in range(self.count):
            master = self.master(instance) if self.kinds[instance] in (REGISTER, CLOCK_GATE, MACRO) else None
            if master is None:
                continue
            for pin, connected in self.pin_nets[instance]:
                if pin in master.clock_pins:
                    for net in connected:
                        if net is not None and net not in nets:
                            nets.add(net)
                            work.append(net)
        while work:
            net = work.pop()
            driver = self.driver[net]
            if driver is None or driver[0] == 'port':
                continue
            instance = driver[0]
            step = []
            if self.kinds[instance] == CLOCK_GATE:
                master = self.master(instance)
                step = [n for pin, connected in self.pin_nets[instance] if pin in master.clock_pins
                        for n in connected if n is not None]
            elif (self.is_buffer(instance) or self.is_inverter(instance)) and len(self.inputs[instance]) == 1:
                step = self.inputs[instance]
            for previous in step:
                if previous not in nets:
                    nets.add(previous)
                    work.append(previous)
        return nets


# units

class Units:
    def __init__(self):
        self.top = []
        for prefix, unit, groups in TOP_LEVEL:
            compiled = [(group, label, re.compile(pattern)) for group, label, pattern in groups]
            self.top.append((re.compile(prefix), unit, compiled))
        for _, unit, groups in self.top:
            if groups[-1][2].pattern != '':
                fail(f'the group table of {unit} needs a catch-all as its last line')
        self.ports = [(re.compile(pattern), unit, group, label) for pattern, unit, group, label in OUTPUT_PORTS]
        self.leaves = []
        self.leaf_index = {}

    def leaf(self, key):
        index = self.leaf_index.get(key)
        if index is None:
            index = len(self.leaves)
            self.leaf_index[key] = index
            self.leaves.append(key)
        return index

    def of_instance(self, name):
        for prefix, unit, groups in self.top:
            match = prefix.match(name)
            if match:
                if '{}' in unit:
                    unit = unit.format(match.group(1))
                rest = name[match.end():]
                for group, label, pattern in groups:
                    if pattern.match(rest):
                        return self.leaf((unit, group, label))
        fail(f'instance {name} matches no unit of the top level')

    def of_port(self, name):
        base = re.sub(r'\[\d+\]$', '', name)
        for pattern, unit, group, label in self.ports:
            if pattern.match(base):
                return self.leaf((unit, group, label))
        fail(f'output port {name} matches no unit')


def sort_key(leaf):
    unit, group, label = leaf
    unit_rank = UNIT_ORDER.index(unit) if unit in UNIT_ORDER else len(UNIT_ORDER)
    group_rank = NODE_GROUP_ORDER.index(group) if group in NODE_GROUP_ORDER else 0
    return (unit_rank, group_rank, group, label)


class Attribution:
    def __init__(self, design, units):
        self.design = design
        self.units = units
        count = design.count
        self.leaf = [None] * count
        self.reached_units = [0] * count
        self.reached_groups = [0] * count
        self.fallback = 0
        names = design.names
        kinds = design.kinds

        # registers and macros by name
        for instance in range(count):
            if kinds[instance] in (REGISTER, MACRO):
                self.leaf[instance] = units.of_instance(names[instance])

        # sinks, numbered so that each leaf holds one run of bits
        sinks = []
        for instance in range(count):
            kind = kinds[instance]
            if kind == REGISTER:
                sinks.append((self.leaf[instance], instance, None))
            elif kind == MACRO:
                for net in design.inputs[instance]:
                    sinks.append((self.leaf[instance], instance, net))
        for net, name in design.output_ports:
            sinks.append((units.of_port(name), None, net))
        order = sorted(range(len(units.leaves)), key=lambda leaf: sort_key(units.leaves[leaf]))
        rank = {leaf: position for position, leaf in enumerate(order)}
        sinks.sort(key=lambda sink: rank[sink[0]])
        self.leaf_starts = []
        self.leaf_of_run = []
        for position, (leaf, _, _) in enumerate(sinks):
            if not self.leaf_of_run or self.leaf_of_run[-1] != leaf:
                self.leaf_starts.append(position)
                self.leaf_of_run.append(leaf)
        self.leaf_ends = self.leaf_starts[1:] + [len(sinks)]

        net_mask = collections.defaultdict(int)
        for position, (leaf, instance, net) in enumerate(sinks):
            if instance is None or net is not None:
                net_mask[net] |= 1 << position
            else:
                for input_net in design.inputs[instance]:
                    net_mask[input_net] |= 1 << position

        # forward cones of the other cells, from the sinks backward
        through = [i for i in range(count) if kinds[i] in (LOGIC, CLOCK_GATE)]
        is_through = bytearray(count)
        for instance in through:
            is_through[instance] = 1
        successors = {}
        predecessors = {}
        for instance in through:
            following = set()
            for net in design.outputs[instance]:
                for load, _ in design.loads[net]:
                    if is_through[load]:
                        following.add(load)
            successors[instance] = following
            preceding = set()
            for net in design.inputs[instance]:
                driver = design.driver[net]
                if driver is not None and driver[0] != 'port' and is_through[driver[0]]:
                    preceding.add(driver[0])
            predecessors[instance] = preceding
        waiting = {instance: len(successors[instance]) for instance in through}
        holders = {instance: len(predecessors[instance]) for instance in through}
        ready = [instance for instance in through if waiting[instance] == 0]
        cones = {}
        done = 0
        without_load = []
        while ready:
            instance = ready.pop()
            done += 1
            bits = 0
            for net in design.outputs[instance]:
                bits |= net_mask.get(net, 0)
            for following in successors[instance]:
                bits |= cones[following]
                holders[following] -= 1
                if holders[following] == 0:
                    del cones[following]
            if holders[instance] > 0:
                cones[instance] = bits
            if bits:
                self.assign(instance, bits)
            else:
                without_load.append(instance)
            for preceding in predecessors[instance]:
                waiting[preceding] -= 1
                if waiting[preceding] == 0:
                    ready.append(preceding)
        if done != len(through):
            looped = [names[i] for i in through if waiting[i] > 0][:5]
            fail(f'{design.netlist.path}: combinational loop through {", ".join(looped)}')

        # cells that reach nothing go to the registers that feed them
        no_load = units.leaf(NO_LOAD)
        for instance in without_load:
            counts = self.fan_in(instance)
            if counts:
                self.leaf[instance] = self.majority(counts)
                self.fallback += 1
            else:
                self.leaf[instance] = no_load
        self.without_load = without_load

    def assign(self, instance, bits):
        low = (bits & -bits).bit_length() - 1
        high = bits.bit_length() - 1
        first = bisect.bisect_right(self.leaf_starts, low) - 1
        last = bisect.bisect_right(self.leaf_starts, high) - 1
        if first == last:
            self.leaf[instance] = self.leaf_of_run[first]
            self.reached_units[instance] = 1
            self.reached_groups[instance] = 1
            return
        counts = {}
        for run in range(first, last + 1):
            start = self.leaf_starts[run]
            width = self.leaf_ends[run] - start
            reached = ((bits >> start) & ((1 << width) - 1)).bit_count()
            if reached:
                counts[self.leaf_of_run[run]] = reached
        self.leaf[instance] = self.majority(counts)
        leaves = self.units.leaves
        self.reached_units[instance] = len({leaves[leaf][0] for leaf in counts})
        self.reached_groups[instance] = len({leaves[leaf][:2] for leaf in counts})

    def majority(self, counts):
        # unit first, then its group, then the label, each by the sinks reached
        leaves = self.units.leaves
        choice = None
        for depth in (1, 2, 3):
            totals = collections.Counter()
            for leaf, reached in counts.items():
                key = leaves[leaf][:depth]
                if choice is None or key[:depth - 1] == choice:
                    totals[key] += reached
            best = max(totals.values())
            choice = min((key for key, reached in totals.items() if reached == best),
                         key=lambda key: sort_key(key + ('',) * (3 - depth)))
        return self.units.leaf_index[choice]

    def fan_in(self, instance):
        design = self.design
        counts = collections.Counter()
        seen = {instance}
        work = [instance]
        while work:
            current = work.pop()
            for net in design.inputs[current]:
                driver = design.driver[net]
                if driver is None or driver[0] == 'port':
                    continue
                source = driver[0]
                if source in seen:
                    continue
                seen.add(source)
                if design.kinds[source] in (REGISTER, MACRO):
                    counts[self.leaf[source]] += 1
                else:
                    work.append(source)
        return counts


# tables

def rst_text(cell):
    text = re.sub(r'([*|`])', r'\\\1', str(cell))
    return re.sub(r'_(?=\s|$|,|\))', r'\\_', text)


def rst_table(headers, rows, align=None):
    text_rows = [[rst_text(cell) for cell in row] for row in rows]
    widths = [len(header) for header in headers]
    for row in text_rows:
        for column, cell in enumerate(row):
            widths[column] = max(widths[column], len(cell))
    if align is None:
        align = ['l'] + ['r'] * (len(headers) - 1)
    rule = '  '.join('=' * width for width in widths)

    def line(cells):
        parts = []
        for column, cell in enumerate(cells):
            parts.append(cell.rjust(widths[column]) if align[column] == 'r' else cell.ljust(widths[column]))
        return '  '.join(parts).rstrip()

    out = [rule, line(headers), rule]
    for row in text_rows:
        if row and row[0] == '--':
            continue
        out.append(line(row))
    out.append(rule)
    return '\n'.join(out)


def heading(text, character):
    return f'{text}\n{character * len(text)}'


def number(value):
    return f'{value:,}'


def area(value):
    return f'{value:,.1f}'


def percent(part, whole):
    return f'{100.0 * part / whole:.1f}%' if whole else '-'


class Tally:
    __slots__ = ('cells', 'flops', 'inverters', 'gates', 'area', 'macros', 'macro_area')

    def __init__(self):
        self.cells = 0
        self.flops = 0
        self.inverters = 0
        self.gates = 0
        self.area = 0.0
        self.macros = 0
        self.macro_area = 0.0

    def add(self, design, instance):
        kind = design.kinds[instance]
        if kind == MACRO:
            self.macros += 1
            self.macro_area += design.areas[instance]
            return
        self.cells += 1
        self.area += design.areas[instance]
        if kind == REGISTER:
            self.flops += 1
        elif kind == CLOCK_GATE:
            self.gates += 1
        elif design.is_inverter(instance):
            self.inverters += 1

    def merge(self, other):
        for field in self.__slots__:
            setattr(self, field, getattr(self, field) + getattr(other, field))


def cell_kind(design, instance):
    kind = design.kinds[instance]
    if kind == REGISTER:
        return 'flip-flops'
    if kind == CLOCK_GATE:
        return 'clock gates'
    name = design.master_names[instance]
    if INVERTER.match(name):
        return 'inverters'
    if BUFFER.match(name):
        return 'buffers'
    if re.match(r'(FA|HA|MAJ|XOR|XNOR)', name):
        return 'adders and XOR'
    if re.match(r'(AO|OA|AOI|OAI)\d', name):
        return 'AND-OR gates'
    if re.match(r'TIE', name):
        return 'tie cells'
    return 'simple gates'


CELL_KINDS = ['flip-flops', 'clock gates', 'inverters', 'buffers', 'adders and XOR', 'AND-OR gates',
              'simple gates', 'tie cells']


def register_base(name):
    name = re.sub(r'\$.*$', '', name)
    name = re.sub(r'(\[\d+\])+$', '', name)
    return name


def wildcard_nodes(name):
    return re.sub(r'^g_node\[\d+\]', 'g_node[*]', name)


def family(master):
    base = re.sub(r'_ASAP7_75t_\w+$', '', master)
    return re.sub(r'x(p?\d+(p\d+)?)(f|DC)?$', '', base)


def short(master):
    return re.sub(r'_ASAP7_75t_\w+$', '', master)


class Analysis:
    def __init__(self, design, units):
        self.design = design
        self.units = units
        self.attribution = Attribution(design, units)
        self.leaf_tally = collections.defaultdict(Tally)
        self.unit_tally = collections.defaultdict(Tally)
        self.total = Tally()
        for instance in range(design.count):
            if design.kinds[instance] == PHYSICAL:
                continue
            leaf = self.attribution.leaf[instance]
            unit = units.leaves[leaf][0]
            self.leaf_tally[leaf].add(design, instance)
            self.unit_tally[unit].add(design, instance)
            self.total.add(design, instance)

    def unit_of(self, instance):
        return self.units.leaves[self.attribution.leaf[instance]]


def inputs_block(files):
    lines = [heading('Inputs', '-'), '']
    rows = []
    for role, path in files:
        if path is None:
            continue
        status = os.stat(path)
        digest = hashlib.sha256()
        with open(path, 'rb') as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b''):
                digest.update(chunk)
        rows.append([role, os.path.relpath(path), f'{status.st_size:,}', digest.hexdigest()[:12]])
    lines.append(rst_table(['input', 'file', 'bytes', 'sha256'], rows, ['l', 'l', 'r', 'l']))
    lines.append('')
    return lines


def run_name(path):
    parts = os.path.abspath(path).split(os.sep)
    if 'build' in parts:
        position = len(parts) - 1 - parts[::-1].index('build')
        if position > 0:
            return parts[position - 1]
    return os.path.basename(os.path.dirname(os.path.abspath(path)))


def unit_rows(analysis):
    rows = []
    total = analysis.total
    for unit in UNIT_ORDER:
        tally = analysis.unit_tally.get(unit)
        if tally is None:
            continue
        rows.append([unit, number(tally.cells), number(tally.flops), number(tally.inverters), number(tally.gates),
                     area(tally.area), percent(tally.area, total.area), number(tally.macros), area(tally.macro_area)])
        if unit == 'node 3':
            nodes = Tally()
            for name in ('node 0', 'node 1', 'node 2', 'node 3'):
                if name in analysis.unit_tally:
                    nodes.merge(analysis.unit_tally[name])
            rows.append(['nodes together', number(nodes.cells), number(nodes.flops), number(nodes.inverters),
                         number(nodes.gates), area(nodes.area), percent(nodes.area, total.area),
                         number(nodes.macros), area(nodes.macro_area)])
    rows.append(['--'])
    rows.append(['total', number(total.cells), number(total.flops), number(total.inverters), number(total.gates),
                 area(total.area), '100.0%', number(total.macros), area(total.macro_area)])
    return rows


UNIT_HEADERS = ['unit', 'cells', 'flip-flops', 'inverters', 'clock gates', 'area um2', 'share',
                'macros', 'macro um2']


def node_group_tallies(analysis):
    groups = collections.defaultdict(Tally)
    by_node = collections.defaultdict(Tally)
    labels = collections.defaultdict(Tally)
    for leaf, tally in analysis.leaf_tally.items():
        unit, group, label = analysis.units.leaves[leaf]
        if unit.startswith('node '):
            groups[group].merge(tally)
            by_node[(group, unit)].merge(tally)
            labels[(group, label)].merge(tally)
    return groups, by_node, labels


def synthesis_section(analysis, title):
    design = analysis.design
    total = analysis.total
    out = [heading(title, '-'), '']
    out.append(
        f'{number(design.count)} instances, {number(total.cells)} standard cells of {area(total.area)} um2 and '
        f'{number(total.macros)} macros of {area(total.macro_area)} um2 (Liberty areas). Registers and macros are '
        'placed by their names. Every other cell, clock gates included, goes whole to the unit whose registers, '
        'macro input pins and output ports it reaches most often through its forward cone, and inside that unit '
        'to the group and line it reaches most often. No cell is split.')
    out.append('')
    out.extend(attribution_notes(analysis))

    out.append(heading('Units', '~'))
    out.append('')
    out.append(rst_table(UNIT_HEADERS, unit_rows(analysis)))
    out.append('')

    groups, by_node, labels = node_group_tallies(analysis)
    nodes_area = sum(tally.area for tally in groups.values())
    out.append(heading('Node groups, four nodes together', '~'))
    out.append('')
    rows = []
    for group in NODE_GROUP_ORDER:
        tally = groups.get(group)
        if tally is None:
            continue
        rows.append([group, number(tally.cells), number(tally.flops), number(tally.inverters), number(tally.gates),
                     area(tally.area), percent(tally.area, total.area), percent(tally.area, nodes_area),
                     number(tally.macros)])
    out.append(rst_table(['group', 'cells', 'flip-flops', 'inverters', 'clock gates', 'area um2', 'share',
                          'of nodes', 'macros'], rows))
    out.append('')

    out.append(heading('Node groups by node, area um2 and flip-flops', '~'))
    out.append('')
    rows = []
    nodes = [unit for unit in UNIT_ORDER if unit.startswith('node ') and unit in analysis.unit_tally]
    for group in NODE_GROUP_ORDER:
        row = [group]
        for node in nodes:
            tally = by_node.get((group, node), Tally())
            row.append(f'{area(tally.area)} / {number(tally.flops)}')
        rows.append(row)
    out.append(rst_table(['group'] + nodes, rows))
    out.append('')

    out.append(heading('Lines of the node table, four nodes together', '~'))
    out.append('')
    rows = []
    order = {label: position for position, (_, label, _) in enumerate(NODE_GROUPS)}
    for (group, label), tally in sorted(labels.items(), key=lambda item: (NODE_GROUP_ORDER.index(item[0][0]),
                                                                           order.get(item[0][1], 99))):
        rows.append([group, label, number(tally.cells), number(tally.flops), number(tally.inverters),
                     number(tally.gates), area(tally.area), percent(tally.area, total.area)])
    out.append(rst_table(['group', 'line', 'cells', 'flip-flops', 'inverters', 'clock gates', 'area um2', 'share'],
                         rows, ['l', 'l', 'r', 'r', 'r', 'r', 'r', 'r']))
    out.append('')

    out.append(heading('Groups outside the nodes', '~'))
    out.append('')
    rows = []
    for leaf in sorted(analysis.leaf_tally, key=lambda leaf: sort_key(analysis.units.leaves[leaf])):
        unit, group, label = analysis.units.leaves[leaf]
        if unit.startswith('node '):
            continue
        tally = analysis.leaf_tally[leaf]
        rows.append([unit, group, label, number(tally.cells), number(tally.flops), number(tally.inverters),
                     number(tally.gates), area(tally.area), percent(tally.area, total.area)])
    out.append(rst_table(['unit', 'group', 'line', 'cells', 'flip-flops', 'inverters', 'clock gates', 'area um2',
                          'share'], rows, ['l', 'l', 'l', 'r', 'r', 'r', 'r', 'r', 'r']))
    out.append('')

    out.extend(cell_type_section(analysis))
    return out


def attribution_notes(analysis):
    design = analysis.design
    attribution = analysis.attribution
    shared_units = [i for i in range(design.count) if attribution.reached_units[i] > 1]
    shared_groups = [i for i in range(design.count)
                     if attribution.reached_groups[i] > 1 and analysis.unit_of(i)[0].startswith('node ')]
    out = [
        f'{number(len(shared_units))} cells ({area(sum(design.areas[i] for i in shared_units))} um2) reach more '
        f'than one unit, and {number(len(shared_groups))} node cells '
        f'({area(sum(design.areas[i] for i in shared_groups))} um2) reach more than one group of their node, '
        'so these are counted where most of their cone ends.']
    if attribution.without_load:
        left = len(attribution.without_load) - attribution.fallback
        text = f'{number(len(attribution.without_load))} cells drive no register, macro or port.'
        if attribution.fallback:
            text += f' {number(attribution.fallback)} of them go to the registers that feed them.'
        if left:
            text += f' {number(left)} have no register in their fan-in either and stand in the row "{NO_LOAD[0]}".'
        out.append(text)
    out.append('')
    return out


def cell_type_section(analysis):
    design = analysis.design
    total = analysis.total
    out = []
    count = collections.Counter()
    area_of = collections.Counter()
    for instance in design.standard_cells():
        master = short(design.master_names[instance])
        count[master] += 1
        area_of[master] += design.areas[instance]

    out.append(heading('Cell types', '~'))
    out.append('')
    out.append(f'{len(count)} masters among the standard cells.')
    out.append('')
    rows = []
    for master, cells in count.most_common(20):
        rows.append([master, number(cells), percent(cells, total.cells), area(area_of[master]),
                     percent(area_of[master], total.area)])
    out.append('By count:')
    out.append('')
    out.append(rst_table(['master', 'cells', 'of cells', 'area um2', 'of area'], rows))
    out.append('')
    rows = []
    for master, value in area_of.most_common(20):
        rows.append([master, number(count[master]), percent(count[master], total.cells), area(value),
                     percent(value, total.area)])
    out.append('By area:')
    out.append('')
    out.append(rst_table(['master', 'cells', 'of cells', 'area um2', 'of area'], rows))
    out.append('')

    # cell kinds by unit
    kinds = collections.defaultdict(collections.Counter)
    for instance in design.standard_cells():
        unit, group, _ = analysis.unit_of(instance)
        row = f'node {group}' if unit.startswith('node ') else unit
        kinds[row][cell_kind(design, instance)] += design.areas[instance]
        kinds['total'][cell_kind(design, instance)] += design.areas[instance]
    out.append(heading('Area by cell kind, um2', '~'))
    out.append('')
    out.append('Node groups are summed over the four nodes.')
    out.append('')
    rows = []
    order = [f'node {group}' for group in NODE_GROUP_ORDER] + [unit for unit in UNIT_ORDER
                                                                 if not unit.startswith('node ')] + ['total']
    for row in order:
        if row not in kinds:
            continue
        if row == 'total':
            rows.append(['--'])
        rows.append([row] + [area(kinds[row][kind]) for kind in CELL_KINDS])
    out.append(rst_table(['unit'] + CELL_KINDS, rows))
    out.append('')

    # inverters on register outputs
    on_output = collections.Counter()
    on_output_area = collections.Counter()
    sole = collections.Counter()
    by_unit = collections.Counter()
    flops_with_inverter = set()
    for instance in design.standard_cells():
        if not design.is_inverter(instance) or len(design.inputs[instance]) != 1:
            continue
        net = design.inputs[instance][0]
        driver = design.driver[net]
        if driver is None or driver[0] == 'port' or design.kinds[driver[0]] != REGISTER:
            continue
        master = short(design.master_names[instance])
        on_output[master] += 1
        on_output_area[master] += design.areas[instance]
        flops_with_inverter.add(driver[0])
        if len(design.loads[net]) == 1:
            sole[master] += 1
        unit, group, _ = analysis.unit_of(driver[0])
        by_unit[f'node {group}' if unit.startswith('node ') else unit] += 1
    flops = total.flops
    out.append(heading('Inverters on flip-flop outputs', '~'))
    out.append('')
    out.append(
        f'{number(sum(on_output.values()))} inverters ({area(sum(on_output_area.values()))} um2) take their input '
        f'straight from a flip-flop output, on {number(len(flops_with_inverter))} of the {number(flops)} '
        'flip-flops. The last column counts the inverters that are the only load of that output.')
    out.append('')
    rows = [[master, number(cells), area(on_output_area[master]), number(sole[master])]
            for master, cells in on_output.most_common()]
    out.append(rst_table(['inverter', 'cells', 'area um2', 'only load'], rows))
    out.append('')
    rows = [[row, number(by_unit[row])] for row in order if by_unit.get(row)]
    out.append('By the unit of the flip-flop:')
    out.append('')
    out.append(rst_table(['unit', 'inverters'], rows))
    out.append('')
    return out


# layout additions

def added_class(design, instance, clock_nets, rules):
    name = design.names[instance]
    master = design.master_names[instance]
    if name.startswith('clkbuf_') or any(net in clock_nets for net in design.outputs[instance]):
        if design.kinds[instance] == LOGIC:
            return 'clock tree'
    for label, name_pattern, master_pattern in rules:
        if name_pattern is not None and not name_pattern.match(name):
            continue
        if master_pattern is not None and not master_pattern.match(master):
            continue
        return label
    return 'other'


def prefix_of(name, known):
    # tie cells are named after the instance whose pin they tie
    match = re.match(r'(.+)_\d+$', name)
    if match and match.group(1) in known:
        return '(instance name)_#'
    return re.sub(r'\d+', '#', name)


def layout_section(synth, final):
    synth_design = synth.design
    final_design = final.design
    out = [heading('Layout additions', '-'), '']
    rules = [(label, re.compile(name) if name is not None else None, re.compile(master) if master else None)
             for label, name, master in ADDED_CLASSES]
    clock_nets = final_design.clock_nets()

    synth_names = synth_design.index
    final_cells = [i for i in range(final_design.count) if final_design.kinds[i] != PHYSICAL]
    added = [i for i in final_cells if final_design.names[i] not in synth_names]
    common = [(synth_names[final_design.names[i]], i) for i in final_cells if final_design.names[i] in synth_names]
    removed = [i for i in range(synth_design.count)
               if synth_design.kinds[i] != PHYSICAL and synth_design.names[i] not in final_design.index]
    physical = sum(1 for i in range(final_design.count) if final_design.kinds[i] == PHYSICAL)

    synth_area = synth.total.area
    final_area = final.total.area
    added_area = sum(final_design.areas[i] for i in added)
    removed_area = sum(synth_design.areas[i] for i in removed)
    resized = [(old, new) for old, new in common if synth_design.master_names[old] != final_design.master_names[new]]
    resize_delta = sum(final_design.areas[new] - synth_design.areas[old] for old, new in resized)
    out.append(
        f'The finished netlist holds {number(final.total.cells)} standard cells of {area(final_area)} um2 '
        f'against {number(synth.total.cells)} of {area(synth_area)} um2 after synthesis. '
        + (f'Its {number(physical)} fill, tap and decap cells are left out.' if physical
           else 'It holds no fill, tap or decap cells.'))
    out.append('')
    rows = [
        ['after synthesis', number(synth.total.cells), area(synth_area)],
        ['removed by the layout', '-' + number(len(removed)), '-' + area(removed_area)],
        ['changed master, same name', number(len(resized)), ('+' if resize_delta >= 0 else '') + area(resize_delta)],
        ['added by the layout', '+' + number(len(added)), '+' + area(added_area)],
        ['--'],
        ['finished', number(final.total.cells), area(final_area)],
    ]
    out.append(rst_table(['step', 'cells', 'area um2'], rows))
    out.append('')

    # prefixes
    known = set(synth_names) | set(final_design.index)
    prefixes = collections.Counter()
    prefix_area = collections.Counter()
    prefix_masters = collections.defaultdict(collections.Counter)
    for instance in added:
        prefix = prefix_of(final_design.names[instance], known)
        prefixes[prefix] += 1
        prefix_area[prefix] += final_design.areas[instance]
        prefix_masters[prefix][short(final_design.master_names[instance])] += 1
    out.append(heading('Name prefixes of the added cells', '~'))
    out.append('')
    out.append('Digits are replaced by #, and a name made of another instance name and a number is shown as '
               '(instance name)_#.')
    out.append('')
    rows = []
    for prefix, cells in prefixes.most_common():
        masters = ', '.join(f'{master} {number(n)}' for master, n in prefix_masters[prefix].most_common(4))
        rows.append([prefix, number(cells), area(prefix_area[prefix]), masters])
    out.append(rst_table(['prefix', 'cells', 'area um2', 'masters'], rows, ['l', 'r', 'r', 'l']))
    out.append('')

    # classes
    classes = {instance: added_class(final_design, instance, clock_nets, rules) for instance in added}
    class_count = collections.Counter(classes.values())
    class_area = collections.Counter()
    class_masters = collections.defaultdict(collections.Counter)
    class_rule = collections.defaultdict(collections.Counter)
    for instance, label in classes.items():
        class_area[label] += final_design.areas[instance]
        class_masters[label][short(final_design.master_names[instance])] += 1
        class_rule[label][prefix_of(final_design.names[instance], known)] += 1
    out.append(heading('Added cells by class', '~'))
    out.append('')
    out.append(
        'Cells named ``clkbuf_`` or driving a clock net (one that reaches a clock pin through buffers, inverters or '
        'clock gates) form the clock tree. The other classes follow the name prefix and, for hold and tie cells, '
        'the master.')
    out.append('')
    rows = []
    for label in ADDED_CLASS_ORDER:
        if not class_count.get(label):
            continue
        masters = ', '.join(f'{master} {number(n)}' for master, n in class_masters[label].most_common(4))
        names = ', '.join(f'{prefix} {number(n)}' for prefix, n in class_rule[label].most_common(3))
        rows.append([label, number(class_count[label]), area(class_area[label]),
                     percent(class_area[label], final_area), names, masters])
    rows.append(['--'])
    rows.append(['total', number(len(added)), area(added_area), percent(added_area, final_area), '', ''])
    out.append(rst_table(['class', 'cells', 'area um2', 'of final', 'prefixes', 'masters'], rows,
                         ['l', 'r', 'r', 'r', 'l', 'l']))
    out.append('')

    # added cells by unit
    out.append(heading('Added cells by unit', '~'))
    out.append('')
    out.append('Each added cell is counted in the unit of the registers and pins it reaches, as in the unit tables.')
    out.append('')
    per_unit = collections.defaultdict(collections.Counter)
    per_unit_area = collections.defaultdict(float)
    for instance, label in classes.items():
        unit, group, _ = final.unit_of(instance)
        row = f'node {group}' if unit.startswith('node ') else unit
        per_unit[row][label] += 1
        per_unit_area[row] += final_design.areas[instance]
    rows = []
    order = [f'node {group}' for group in NODE_GROUP_ORDER] + [u for u in UNIT_ORDER if not u.startswith('node ')]
    labels = [label for label in ADDED_CLASS_ORDER if class_count.get(label)]
    for row in order:
        if row in per_unit:
            rows.append([row] + [number(per_unit[row][label]) for label in labels] + [area(per_unit_area[row])])
    out.append(rst_table(['unit'] + labels + ['area um2'], rows))
    out.append('')

    # hold cells
    hold = {instance for instance, label in classes.items() if label == 'hold buffers'}
    chain = {instance for instance in added
             if classes[instance] in ('hold buffers', 'repair buffers', 'port buffers')
             and len(final_design.inputs[instance]) == 1}
    out.extend(hold_section(final_design, final, hold, chain))

    # repair buffers
    repair = [instance for instance, label in classes.items() if label == 'repair buffers']
    out.extend(repair_section(final_design, final, repair, chain))

    # resized and removed
    out.extend(resized_section(synth_design, final_design, resized, removed))
    return out


def load_kind(design, instance, pin):
    kind = design.kinds[instance]
    if kind == REGISTER:
        return f'flip-flop {pin}' if pin in ('D', 'SI', 'SE') else 'flip-flop clock or reset'
    if kind == MACRO:
        return 'SRAM pin'
    if kind == CLOCK_GATE:
        return 'clock gate pin'
    return 'logic input'


def endpoints(design, instance, chain, memo):
    # the loads found past chains of added buffers
    if instance in memo:
        return memo[instance]
    memo[instance] = frozenset()
    found = set()
    for net in design.outputs[instance]:
        if net in design.port_nets:
            found.add('output port')
        for load, pin in design.loads[net]:
            if load in chain:
                found |= endpoints(design, load, chain, memo)
            else:
                found.add(load_kind(design, load, pin))
    memo[instance] = frozenset(found)
    return memo[instance]


def root_driver(design, instance, chain):
    seen = set()
    current = instance
    while True:
        net = design.inputs[current][0]
        driver = design.driver[net]
        if driver is None:
            return None, net
        if driver[0] == 'port':
            return driver, net
        source = driver[0]
        if source in chain and source not in seen and len(design.inputs[source]) == 1:
            seen.add(source)
            current = source
            continue
        return driver, net


def driver_kind(design, driver):
    if driver is None:
        return 'undriven'
    if driver[0] == 'port':
        return 'input port'
    kind = design.kinds[driver[0]]
    if kind == REGISTER:
        return 'flip-flop'
    if kind == MACRO:
        return 'SRAM'
    if kind == CLOCK_GATE:
        return 'clock gate'
    return 'logic'


def hold_section(design, analysis, hold, chain):
    out = [heading('Hold buffers', '~'), '']
    if not hold:
        out.append('The layout added no hold buffers.')
        out.append('')
        return out
    memo = {}
    direct = collections.Counter()
    for instance in hold:
        kinds = set()
        for net in design.outputs[instance]:
            if net in design.port_nets:
                kinds.add('output port')
            for load, pin in design.loads[net]:
                kinds.add('added buffer' if load in chain else load_kind(design, load, pin))
        direct[' and '.join(sorted(kinds)) or 'nothing'] += 1
    ends = collections.Counter()
    cross = collections.Counter()
    ends_area = collections.Counter()
    from_ports = collections.Counter()
    for instance in hold:
        found = endpoints(design, instance, chain, memo)
        label = ' and '.join(sorted(found)) if found else 'nothing'
        ends[label] += 1
        ends_area[label] += design.areas[instance]
        driver, _ = root_driver(design, instance, chain)
        cross[(label, driver_kind(design, driver))] += 1
        if driver is not None and driver[0] == 'port':
            from_ports[re.sub(r'\[\d+\]$', '', driver[1])] += 1
    total = len(hold)
    out.append(
        f'{number(total)} hold buffers and delay cells ({area(sum(design.areas[i] for i in hold))} um2). '
        'The first table gives what each one drives itself. The second follows chains of added buffers to the '
        'first pin that was there before, and names the driver at the start of the chain.')
    out.append('')
    rows = [[label, number(cells), percent(cells, total)] for label, cells in direct.most_common()]
    out.append(rst_table(['drives', 'cells', 'share'], rows))
    out.append('')
    drivers = sorted({driver for _, driver in cross})
    rows = []
    for label, cells in ends.most_common():
        rows.append([label, number(cells), percent(cells, total), area(ends_area[label])] +
                    [number(cross[(label, driver)]) for driver in drivers])
    out.append(rst_table(['chain ends at', 'cells', 'share', 'area um2'] + [f'from {d}' for d in drivers], rows))
    out.append('')

    if from_ports:
        out.append('Chains that start at an input port, by port:')
        out.append('')
        rows = [[port, number(cells)] for port, cells in from_ports.most_common()]
        out.append(rst_table(['port', 'cells'], rows))
        out.append('')
    per_group = collections.Counter()
    for instance in hold:
        unit, group, label = analysis.unit_of(instance)
        per_group[(unit if not unit.startswith('node ') else 'nodes', group, label)] += 1
    out.append('By the line of the unit tables that the hold buffers serve (top 15):')
    out.append('')
    rows = [[unit, group, label, number(cells)] for (unit, group, label), cells in per_group.most_common(15)]
    out.append(rst_table(['unit', 'group', 'line', 'cells'], rows, ['l', 'l', 'l', 'r']))
    out.append('')
    return out


def repair_section(design, analysis, repair, chain):
    out = [heading('Repair buffers', '~'), '']
    if not repair:
        out.append('The layout added no repair buffers.')
        out.append('')
        return out
    per_net = collections.Counter()
    per_net_area = collections.Counter()
    per_base = collections.Counter()
    for instance in repair:
        driver, net = root_driver(design, instance, chain)
        if driver is None:
            key = ('undriven', design.netlist.net_names[net], net)
        elif driver[0] == 'port':
            key = ('port', driver[1], net)
        else:
            key = ('cell', driver[0], driver[1])
        per_net[key] += 1
        per_net_area[key] += design.areas[instance]
        if key[0] == 'cell' and design.kinds[key[1]] == REGISTER:
            per_base[wildcard_nodes(register_base(design.names[key[1]]))] += 1
        elif key[0] == 'cell':
            unit, _, label = analysis.unit_of(key[1])
            per_base[f'logic of {"nodes" if unit.startswith("node ") else unit}, {label}'] += 1
        else:
            per_base[f'port {key[1]}'] += 1
    out.append(
        f'{number(len(repair))} repair buffers ({area(sum(design.areas[i] for i in repair))} um2) on '
        f'{number(len(per_net))} nets. Each buffer is counted on the net of the driver that was there before the '
        'layout, found by following added buffers back.')
    out.append('')
    rows = []
    for key, cells in per_net.most_common(20):
        kind, driver, pin = key
        if kind == 'cell':
            name = design.names[driver]
            unit, group, label = analysis.unit_of(driver)
            where = f'{unit}, {label}'
            master = short(design.master_names[driver])
            nets = [net for p, connected in design.pin_nets[driver] if p == pin for net in connected if net is not None]
            loads = count_loads(design, nets, chain)
        else:
            name, where, master = driver, kind, ''
            loads = count_loads(design, [pin], chain) if kind == 'port' else ''
            pin = ''
        rows.append([name, pin, master, where, number(cells), area(per_net_area[key]), loads])
    out.append('The 20 nets with the most added buffers:')
    out.append('')
    out.append(rst_table(['driver', 'pin', 'master', 'unit, line', 'buffers', 'area um2', 'endpoints'], rows,
                         ['l', 'l', 'l', 'l', 'r', 'r', 'r']))
    out.append('')
    out.append('By the register behind the net, bits and nodes together (top 15):')
    out.append('')
    rows = [[base, number(cells)] for base, cells in per_base.most_common(15)]
    out.append(rst_table(['driver', 'buffers'], rows, ['l', 'r']))
    out.append('')
    return out


def count_loads(design, nets, chain):
    total = 0
    work = list(nets)
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, _ in design.loads[net]:
            if load in chain:
                work.extend(design.outputs[load])
            else:
                total += 1
    return number(total)


def resized_section(synth_design, final_design, resized, removed):
    out = [heading('Changed and removed cells', '~'), '']
    categories = collections.Counter()
    category_delta = collections.Counter()
    moves = collections.Counter()
    move_delta = collections.Counter()
    for before, after in resized:
        old, new = synth_design.master_names[before], final_design.master_names[after]
        if family(old).startswith('DFF') and family(new).startswith('SDF'):
            category = 'scan swap'
        elif family(old) == family(new):
            category = 'resized, same function'
        else:
            category = 'other function'
        delta = final_design.areas[after] - synth_design.areas[before]
        categories[category] += 1
        category_delta[category] += delta
        moves[(short(old), short(new))] += 1
        move_delta[(short(old), short(new))] += delta
    out.append(f'{number(len(resized))} cells kept their names and changed master.')
    out.append('')
    rows = [[category, number(cells), f'{category_delta[category]:+,.1f}']
            for category, cells in categories.most_common()]
    out.append(rst_table(['change', 'cells', 'area um2'], rows))
    out.append('')
    rows = [[old, new, number(cells), f'{move_delta[(old, new)]:+,.1f}'] for (old, new), cells in moves.most_common(15)]
    out.append('The 15 most frequent changes:')
    out.append('')
    out.append(rst_table(['from', 'to', 'cells', 'area um2'], rows, ['l', 'l', 'r', 'r']))
    out.append('')
    gone = collections.Counter(short(synth_design.master_names[i]) for i in removed)
    gone_area = collections.Counter()
    for instance in removed:
        gone_area[short(synth_design.master_names[instance])] += synth_design.areas[instance]
    out.append(f'{number(len(removed))} cells of the synthesized netlist are missing from the finished one '
               f'({area(sum(gone_area.values()))} um2), by master (top 10):')
    out.append('')
    rows = [[master, number(cells), area(gone_area[master])] for master, cells in gone.most_common(10)]
    out.append(rst_table(['master', 'cells', 'area um2'], rows))
    out.append('')
    return out


def final_units_section(synth, final):
    out = [heading('Units in the finished netlist', '-'), '']
    out.append('The same attribution on the finished netlist, with the change from the synthesized one.')
    out.append('')
    out.extend(attribution_notes(final))
    rows = []
    for unit in UNIT_ORDER:
        after = final.unit_tally.get(unit)
        before = synth.unit_tally.get(unit, Tally())
        if after is None:
            continue
        rows.append([unit, number(after.cells), f'{after.cells - before.cells:+,}', number(after.flops),
                     number(after.inverters), number(after.gates), area(after.area),
                     f'{after.area - before.area:+,.1f}', percent(after.area, final.total.area)])
    rows.append(['--'])
    rows.append(['total', number(final.total.cells), f'{final.total.cells - synth.total.cells:+,}',
                 number(final.total.flops), number(final.total.inverters), number(final.total.gates),
                 area(final.total.area), f'{final.total.area - synth.total.area:+,.1f}', '100.0%'])
    out.append(rst_table(['unit', 'cells', 'change', 'flip-flops', 'inverters', 'clock gates', 'area um2',
                          'change um2', 'share'], rows))
    out.append('')
    groups, _, _ = node_group_tallies(final)
    before_groups, _, _ = node_group_tallies(synth)
    rows = []
    for group in NODE_GROUP_ORDER:
        tally = groups.get(group)
        if tally is None:
            continue
        before = before_groups.get(group, Tally())
        rows.append([group, number(tally.cells), f'{tally.cells - before.cells:+,}', number(tally.flops),
                     area(tally.area), f'{tally.area - before.area:+,.1f}', percent(tally.area, final.total.area)])
    out.append('Node groups, four nodes together:')
    out.append('')
    out.append(rst_table(['group', 'cells', 'change', 'flip-flops', 'area um2', 'change um2', 'share'], rows))
    out.append('')
    out.extend(cell_type_section(final))
    return out


# power

def read_power(path, design):
    with open(path, 'r', errors='replace') as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != POWER_HEADER:
            fail(f'{path}: unknown header {header!r}, expected {POWER_HEADER!r}')
        rows = []
        missing = []
        mismatched = []
        for line_number, line in enumerate(handle, 2):
            line = line.rstrip('\n')
            if not line:
                continue
            fields = line.split('\t')
            if len(fields) != len(POWER_HEADER):
                fail(f'{path}:{line_number}: {len(fields)} fields, expected {len(POWER_HEADER)}')
            name, master = fields[0], fields[1]
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f'{path}:{line_number}: power is not a number')
            if any(value != value for value in values):
                fail(f'{path}:{line_number}: power is not a number')
            instance = design.index.get(name)
            if instance is None:
                if PHYSICAL_MASTERS.match(master):
                    rows.append((None, master, values))
                    continue
                missing.append(name)
                continue
            if design.master_names[instance] != master:
                mismatched.append(f'{name} ({master} against {design.master_names[instance]})')
            rows.append((instance, master, values))
    if missing:
        fail(f'{path}: {len(missing)} instances are not in the finished netlist, such as {", ".join(missing[:5])}')
    if mismatched:
        fail(f'{path}: {len(mismatched)} instances have another master in the finished netlist, such as '
             f'{", ".join(mismatched[:3])}')
    seen = {instance for instance, _, _ in rows if instance is not None}
    absent = [design.names[i] for i in range(design.count) if design.kinds[i] != PHYSICAL and i not in seen]
    if absent:
        fail(f'{path}: {len(absent)} cells of the finished netlist have no power line, such as {", ".join(absent[:5])}')
    return rows


POWER_CLASSES = ['SRAM macros', 'clock tree and clock gates', 'registers', 'logic', 'spare cells',
                 'fill, tap and decap']


def power_section(path, analysis):
    design = analysis.design
    rows = read_power(path, design)
    clock_nets = design.clock_nets()
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_class = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    by_group = collections.defaultdict(lambda: collections.defaultdict(float))
    total = 0.0
    for instance, _, values in rows:
        power = values[3]
        if instance is None:
            unit, label = 'fill, tap and decap', 'fill, tap and decap'
        else:
            unit, group, _ = analysis.unit_of(instance)
            kind = design.kinds[instance]
            if re.match(r'spare_\d+_', design.names[instance]):
                label = 'spare cells'
            elif kind == MACRO:
                label = 'SRAM macros'
            elif kind == CLOCK_GATE or (kind == LOGIC and any(net in clock_nets for net in design.outputs[instance])):
                label = 'clock tree and clock gates'
            elif kind == REGISTER:
                label = 'registers'
            else:
                label = 'logic'
            if unit.startswith('node '):
                by_group[group][label] += power
        by_unit[unit][label] += power
        for position, value in enumerate(values):
            by_class[label][position] += value
        total += power

    def milliwatts(value):
        return f'{value * 1e3:,.3f}'

    out = [heading('Power', '-'), '']
    out.append(
        f'Read from {os.path.relpath(path)}, {number(len(rows))} instances, {milliwatts(total)} mW in total. '
        'Cells driving a clock net count with the clock tree, and every cell stands in the unit of the area '
        'tables.')
    out.append('')
    out.append(heading('Power by class, mW', '~'))
    out.append('')
    table = []
    for label in POWER_CLASSES:
        if label not in by_class:
            continue
        internal, switching, leakage, power = by_class[label]
        table.append([label, milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(power),
                      percent(power, total)])
    out.append(rst_table(['class', 'internal', 'switching', 'leakage', 'total', 'share'], table))
    out.append('')
    out.append(heading('Power by unit and class, mW', '~'))
    out.append('')
    table = []
    order = UNIT_ORDER + ['fill, tap and decap']
    for unit in order:
        if unit not in by_unit:
            continue
        cells = by_unit[unit]
        unit_total = sum(cells.values())
        table.append([unit] + [milliwatts(cells.get(label, 0.0)) for label in POWER_CLASSES[:4]] +
                     [milliwatts(unit_total), percent(unit_total, total)])
    table.append(['--'])
    table.append(['total'] + [milliwatts(by_class[label][3]) if label in by_class else milliwatts(0.0)
                              for label in POWER_CLASSES[:4]] + [milliwatts(total), '100.0%'])
    out.append(rst_table(['unit'] + POWER_CLASSES[:4] + ['total', 'share'], table))
    out.append('')
    nodes_total = sum(sum(cells.values()) for cells in by_group.values())
    table = []
    for group in NODE_GROUP_ORDER:
        if group not in by_group:
            continue
        cells = by_group[group]
        group_total = sum(cells.values())
        table.append([group] + [milliwatts(cells.get(label, 0.0)) for label in POWER_CLASSES[:4]] +
                     [milliwatts(group_total), percent(group_total, total), percent(group_total, nodes_total)])
    out.append(rst_table(['group'] + POWER_CLASSES[:4] + ['total', 'share', 'of nodes'], table))
    out.append('')
    return out


# main

def main():
    parser = argparse.ArgumentParser(description='Cells, flip-flops, area and power of ruhr_det by unit.')
    parser.add_argument('--synth', required=True, help='synthesized gate netlist')
    parser.add_argument('--final', help='finished netlist of the layout (6_final.v)')
    parser.add_argument('--power', help="instance power table of the sign-off run (power/instances.tsv)")
    parser.add_argument('--out', help='report file, standard output if left out')
    parser.add_argument('--run', help='run name for the title, taken from the folder above build/ if left out')
    parser.add_argument('--liberty-dir', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7',
                                                              'lib', 'NLDM') if os.environ.get('FLOW_HOME') else None)
    arguments = parser.parse_args()

    if arguments.power and not arguments.final:
        fail('--power needs --final, because the power table names the cells of the finished netlist')
    for path in (arguments.synth, arguments.final, arguments.power):
        if path is not None and not os.path.isfile(path):
            fail(f'{path}: no such file')

    masters, libraries = read_libraries(arguments.liberty_dir)
    units = Units()
    synth = Analysis(Design(Netlist(arguments.synth), masters), units)
    final = None
    if arguments.final:
        final = Analysis(Design(Netlist(arguments.final), masters), units)
        if final.design.netlist.module != synth.design.netlist.module:
            fail(f'the netlists hold different modules ({synth.design.netlist.module} and '
                 f'{final.design.netlist.module})')

    run = arguments.run or run_name(arguments.synth)
    title = f'Area and power by unit of {synth.design.netlist.module}, run {run}'
    out = ['.. written by scripts/area_report.py (make area-report)', '', '=' * len(title), title, '=' * len(title), '']
    out.extend(inputs_block([('synthesized netlist', arguments.synth), ('finished netlist', arguments.final),
                                        ('power table', arguments.power)]))
    out.append(f'Cell areas come from {len(libraries)} Liberty files of the platform (LVT, SS, and the SRAM views).')
    out.append('')
    if not final:
        out.append('No finished netlist was given, so the layout sections are left out.')
        out.append('')
    if not arguments.power:
        out.append('No power table was given, so the power section is left out.')
        out.append('')

    out.extend(synthesis_section(synth, 'Synthesized netlist'))
    if final:
        out.extend(final_units_section(synth, final))
        out.extend(layout_section(synth, final))
    if arguments.power:
        out.extend(power_section(arguments.power, final))

    text = '\n'.join(out).rstrip() + '\n'
    if arguments.out:
        directory = os.path.dirname(arguments.out)
        if directory:
            os.makedirs(directory, exist_ok=True)
        with open(arguments.out, 'w') as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == '__main__':
    try:
        main()
    except ReportError as error:
        print(f'area report: error: {error}', file=sys.stderr)
        sys.exit(1)
