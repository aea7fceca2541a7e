#!/usr/bin/env python3
"""Usage: cones.py RELEASED.v PATCHED.v CELL_MODELS.v... --liberty LIB --name ECO --out DIR"""
import argparse
import hashlib
import itertools
import os
import random
import subprocess
import json
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\($')
PIN = re.compile(r'^\s*\.(\w+)\((.*?)\)\s*,?\s*$')
BUFFER = re.compile(r'sg13g2_buf_\d+$')
# a register's clock and reset come from trees that are built in the layout
TREE_PINS = {'CLK', 'RESET_B', 'A_CLK', 'B_CLK'}
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
PORT = re.compile(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;')


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text.split()[0][1:] + text[len(text.split()[0]):].strip()
    return text.replace(' ', '')


def read_models(paths):
    outputs = {}
    for path in paths:
        module = None
        for line in open(path, errors='replace'):
            found = re.match(r'\s*module\s+(\w+)', line)
            if found:
                module = found.group(1)
                outputs[module] = set()
                continue
            found = re.match(r'\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);', line)
            if found and module:
                for name in found.group(1).split(','):
                    outputs[module].add(name.strip())
    return outputs


def read_netlist(path):
    cells = {}
    pins = {}
    inputs = set()
    outputs = set()
    current = None
    for line in open(path):
        if current is None:
            found = PORT.match(line)
            if found:
                kind, bus, high, low, name = found.groups()
                names = [name] if not bus else [f'{name}[{bit}]' for bit in range(int(low), int(high) + 1)]
                (inputs if kind == 'input' else outputs).update(names)
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in ('module', 'wire', 'input', 'output', 'assign'):
                current = found.group(2).lstrip('\\')
                cells[current] = found.group(1)
                pins[current] = {}
            continue
        found = PIN.match(line)
        if found:
            pin, text = found.groups()
            if text.strip().startswith('{'):
                bits = [net_name(bit) for bit in text.strip()[1:-1].split(',')]
                for index, bit in enumerate(reversed(bits)):
                    pins[current][f'{pin}[{index}]'] = bit
            else:
                pins[current][pin] = net_name(text)
        if line.strip().endswith(');'):
            current = None
    return cells, pins, inputs, outputs


def read_functions(path):
    """Combinational output functions of each cell, as Python expressions on big integers."""
    functions = {}
    cell = pin = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell:
            text = found.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
            text = re.sub(r'\b1\b', 'ONES', re.sub(r'\b0\b', 'ZERO', text))
            functions.setdefault(cell, {})[pin] = compile(text, cell, 'eval')
    return functions


class Netlist:
    def __init__(self, path, models):
        self.cells, self.pins, self.inputs, self.outputs = read_netlist(path)
        self.models = models
        self.driver = {}
        for inst, cell in self.cells.items():
            for pin, net in self.pins[inst].items():
                if pin.split('[')[0] in models.get(cell, ()):
                    self.driver[net] = (inst, pin)
        self.memo = {}

    def sequential(self, inst):
        cell = self.cells[inst]
        return cell.startswith('RM_') or 'df' in cell or 'dl' in cell or 'lgcp' in cell

    def leaf(self, net):
        if net in ("1'b0", "1'b1"):
            return net
        if net in self.inputs:
            return 'port ' + net
        source = self.driver.get(net)
        if source is None:
            return 'open ' + net
        inst, pin = source
        cell = self.cells[inst]
        if self.sequential(inst):
            return f'reg {inst} {pin}'
        if cell.startswith('sg13g2_tie'):
            return 'tie ' + pin
        return None

    def through_buffers(self, net):
        while self.leaf(net) is None:
            inst, _ = self.driver[net]
            if not BUFFER.match(self.cells[inst]):
                break
            net = self.pins[inst]['A']
        return net

    def signature(self, net):
        net = self.through_buffers(net)
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            value = leaf
        else:
            inst, pin = self.driver[net]
            cell = self.cells[inst]
            inputs = sorted((name, self.signature(other)) for name, other in self.pins[inst].items()
                            if name not in self.models[cell])
            value = hashlib.sha1(repr((cell, pin, inputs)).encode()).hexdigest()
        self.memo[net] = value
        return value

    def simulate(self, net, leaves, functions, values):
        """Value of a net over the random patterns in leaves, keyed by leaf name."""
        if net in values:
            return values[net]
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf not in leaves:
                leaves[leaf] = random.getrandbits(PATTERNS)
            value = leaves[leaf]
        else:
            inst, pin = self.driver[net]
            cell = self.cells[inst]
            scope = {name: self.simulate(other, leaves, functions, values)
                     for name, other in self.pins[inst].items() if name not in self.models[cell]}
            scope.update(ONES=MASK, ZERO=0)
            value = eval(functions[cell][pin], {}, scope) & MASK
        values[net] = value
        return value

    def cone(self, net, gates):
        if self.leaf(net) is not None:
            return
        inst, _ = self.driver[net]
        if inst in gates:
            return
        gates.add(inst)
        for name, other in self.pins[inst].items():
            if name not in self.models[self.cells[inst]]:
                self.cone(other, gates)

    def endpoints(self):
        """Register data pins and outputs, each with the net that feeds it."""
        ends = {}
        for inst, cell in self.cells.items():
            if self.sequential(inst):
                for pin, net in self.pins[inst].items():
                    if pin.split('[')[0] not in self.models[cell] and pin not in TREE_PINS:
                        ends[f'{inst}/{pin}'] = net
        for port in self.outputs:
            ends['port ' + port] = port
        return ends


def truth_rows(code, inputs):
    rows = []
    for values in itertools.product((0, 1), repeat=len(inputs)):
        scope = dict(zip(inputs, values))
        scope.update(ONES=1, ZERO=0)
        if eval(code, {}, scope) & 1:
            rows.append(''.join(map(str, values)) + ' 1')
    return rows


def write_miter(path, pairs, released, patched, functions):
    """A BLIF miter with one output for each pair of released and patched nets."""
    names = {}

    def signal(netlist, prefix, net):
        net = netlist.through_buffers(net)
        leaf = netlist.leaf(net)
        key = ('leaf', leaf) if leaf is not None else (prefix, net)
        if key not in names:
            names[key] = f's{len(names)}'
        return names[key], leaf is None, net

    lines = []
    leaves = set()
    done = set()

    def emit(netlist, prefix, net):
        stack = [net]
        while stack:
            name, internal, net = signal(netlist, prefix, stack.pop())
            if not internal:
                leaves.add(name)
                continue
            if name in done:
                continue
            done.add(name)
            inst, pin = netlist.driver[net]
            cell = netlist.cells[inst]
            inputs = [other for other in netlist.pins[inst] if other not in netlist.models[cell]]
            lines.append('.names ' + ' '.join(signal(netlist, prefix, netlist.pins[inst][other])[0]
                                               for other in inputs) + ' ' + name)
            lines.extend(truth_rows(functions[cell][pin], inputs))
            stack.extend(netlist.pins[inst][other] for other in inputs)

    outputs = []
    for index, (old_net, new_net) in enumerate(pairs):
        emit(released, 'o', old_net)
        emit(patched, 'n', new_net)
        old_name = signal(released, 'o', old_net)[0]
        new_name = signal(patched, 'n', new_net)[0]
        outputs.append(f'd{index}')
        lines.append(f'.names {old_name} {new_name} d{index}')
        lines.extend(['10 1', '01 1'])
    with open(path, 'w') as stream:
        stream.write('.model miter\n')
        stream.write('.inputs ' + ' '.join(sorted(leaves)) + '\n')
        stream.write('.outputs ' + ' '.join(outputs) + '\n')
        stream.write('\n'.join(lines) + '\n.end\n')


def proved_equal(path, count):
    """Indices of miter outputs that ABC proves constant 0."""
    result = path.replace('.blif', '_proved.blif')
    run = subprocess.run(['yosys-abc', '-c', f'read_blif {path}; strash; fraig; write_blif {result}'],
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(result):
        sys.exit(f'cones: the miter proof failed\n{run.stdout}\n{run.stderr}')
    constant = set()
    lines = open(result).read().replace('\\\n', ' ').splitlines()
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ['.names'] and len(words) == 2 and words[1].startswith('d'):
            following = lines[number + 1].strip() if number + 1 < len(lines) else ''
            if following != '1':
                constant.add(int(words[1][1:]))
    return constant


def tcl_word(text):
    return '{' + text + '}'


def write_tcl(path, prefix, patch, changed, ends, patched, released):
    """The patch as Tcl lists for the layout script (a generated file)."""
    net_names = {}

    def net(name):
        leaf = patched.leaf(name)
        if leaf is not None and not leaf.startswith('reg ') and not leaf.startswith('port '):
            return 'const ' + leaf.split()[-1][-1]
        if leaf is not None:
            return leaf
        if name not in net_names:
            net_names[name] = f'{prefix}_net_{len(net_names)}'
        return 'net ' + net_names[name]

    def domain(netlist, inst):
        pins = netlist.pins[inst]
        return (netlist.leaf(netlist.through_buffers(pins['CLK'])),
                netlist.leaf(netlist.through_buffers(pins['RESET_B'])))

    siblings = defaultdict(list)
    for inst, cell in released.cells.items():
        if released.sequential(inst) and not cell.startswith('RM_') and 'RESET_B' in released.pins[inst]:
            siblings[domain(released, inst)].append(inst)

    lines = ['# generated by eco/cones.py from the released and patched synthesized netlists']
    lines.append('set eco_registers {')
    for register in patch['registers']:
        name = register['name']
        pins = ' '.join(f'{pin} {tcl_word(net(other))}' for pin, other in register['pins'].items()
                        if pin not in ('CLK', 'RESET_B'))
        group = siblings.get(domain(patched, name), [])
        if not group:
            sys.exit(f'cones: no released register shares the clock and reset of {name}')
        lines.append(f'  {{{tcl_word(name)} {register["cell"]} {{{pins}}} {{{" ".join(tcl_word(other) for other in group)}}}}}')
    lines.append('}')
    lines.append('set eco_gates {')
    for index, gate in enumerate(patch['gates']):
        pins = ' '.join(f'{pin} {tcl_word(net(other))}' for pin, other in gate['pins'].items())
        lines.append(f'  {{{prefix}_cell_{index} {gate["cell"]} {{{pins}}}}}')
    lines.append('}')
    lines.append('set eco_ends {')
    for end, kind in changed:
        if kind != 'new' and not end.startswith('port '):
            inst, pin = end.rsplit('/', 1)
            lines.append(f'  {{{tcl_word(inst)} {pin} {tcl_word(net(ends[end]))}}}')
        elif end.startswith('port '):
            sys.exit(f'cones: a changed output port ({end}) is not handled')
    lines.append('}')
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('released')
    parser.add_argument('patched')
    parser.add_argument('models', nargs='+')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--name', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    models = read_models(args.models)
    functions = read_functions(args.liberty)
    released = Netlist(args.released, models)
    patched = Netlist(args.patched, models)
    for netlist, path in ((released, args.released), (patched, args.patched)):
        unknown = {cell for cell in netlist.cells.values() if cell not in models}
        if unknown:
            sys.exit(f'cones: no model for {sorted(unknown)} in {path}')

    old_ends = released.endpoints()
    new_ends = patched.endpoints()
    removed = sorted(set(old_ends) - set(new_ends))
    # A cone that differs in structure is simulated on random patterns at its leaves.  A
    # cone kept here as unchanged is proved later by the equivalence of the patched layout.
    random.seed(1)
    changed = []
    restructured = 0
    undecided = []
    leaves = {}
    old_values = {}
    new_values = {}
    for end, net in sorted(new_ends.items()):
        if end not in old_ends:
            changed.append((end, 'new'))
        elif patched.signature(net) != released.signature(old_ends[end]):
            restructured += 1
            old_value = released.simulate(old_ends[end], leaves, functions, old_values)
            new_value = patched.simulate(net, leaves, functions, new_values)
            if old_value != new_value:
                changed.append((end, 'function'))
            else:
                undecided.append(end)

    # the rest are proved equal, or taken as changed
    miter = f'{args.out}/miter.blif'
    write_miter(miter, [(old_ends[end], new_ends[end]) for end in undecided], released, patched, functions)
    equal = proved_equal(miter, len(undecided))
    for index, end in enumerate(undecided):
        if index not in equal:
            changed.append((end, 'unproved'))
    changed.sort()

    # gates of every changed cone, with their connections
    gates = set()
    for end, _ in changed:
        patched.cone(new_ends[end], gates)
    new_registers = sorted({end.split('/')[0] for end, kind in changed
                            if kind == 'new' and not end.startswith('port ')
                            and end.split('/')[0] not in released.cells})
    patch = {
        'ends': [{'end': end, 'kind': kind, 'net': new_ends[end]} for end, kind in changed],
        'registers': [{'name': inst, 'cell': patched.cells[inst], 'pins': patched.pins[inst]}
                      for inst in new_registers],
        'gates': [{'name': inst, 'cell': patched.cells[inst], 'pins': patched.pins[inst]}
                  for inst in sorted(gates)],
        'leaves': sorted({patched.leaf(net) for inst in gates for pin, net in patched.pins[inst].items()
                          if pin not in models[patched.cells[inst]] and patched.leaf(net) is not None}),
        'removed': removed,
    }
    with open(f'{args.out}/patch.json', 'w') as stream:
        json.dump(patch, stream, indent=1)
    write_tcl(f'{args.out}/patch_data.tcl', args.name, patch, changed, new_ends, patched, released)
    with open(f'{args.out}/changed.txt', 'w') as stream:
        for end, kind in changed:
            stream.write(f'{kind} {end}\n')
        for end in removed:
            stream.write(f'removed {end}\n')
    print(f'cones: {restructured} endpoints restructured, {len(equal)} of them proved equal, '
          f'{len(changed)} changed, {len(removed)} removed, '
          f'{len(new_registers)} new registers, {len(gates)} gates in their cones')


if __name__ == '__main__':
    main()
