#!/usr/bin/env python3
"""Fan-in cones of the changed registers, taken from the resynthesised netlist.

Each gate of a cone that the released netlist already has, with the same
function on the same inputs, is taken from the release instead of copied.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r'^(\S+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
SEQUENTIAL = ('DFF', 'SDF', 'ICG', 'ASYNC_DFF', 'fakeram', 'DHL', 'DLL')
TRANSPARENT = ('BUF', 'HB1', 'HB2', 'HB3', 'HB4')


def function(master):
    return re.sub(r'x(\d+p\d+|\d+|p\d+)f?_ASAP7_75t_\w+$', '', master)


def escaped(name):
    return name.replace('[', '\\[').replace(']', '\\]')


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path)

    def read(self, path):
        text = re.sub(r'//[^\n]*|/\*.*?\*/', '', open(path).read(), flags=re.S)
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split()
            if words[0] in ('input', 'output', 'inout', 'wire'):
                if words[0] == 'input':
                    self.inputs.update(self.port_bits(statement[len('input'):]))
                continue
            match = STATEMENT.match(statement)
            if not match:
                sys.exit(f'eco_cones: unparsed statement in {path}: {statement[:80]}')
            pins = {pin: net.lstrip('\\').strip() for pin, net in CONNECTION.findall(match.group(3))}
            self.cells[match.group(2).lstrip('\\')] = {'master': match.group(1), 'pins': pins}
        for name, cell in self.cells.items():
            for pin, net in cell['pins'].items():
                if self.is_output(cell['master'], pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def port_bits(text):
        match = re.match(r'\s*\[(\d+):(\d+)\]\s+(\S+)', text)
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
            return [f'{name}[{bit}]' for bit in range(low, high + 1)]
        return [text.strip()]

    @staticmethod
    def is_output(master, pin):
        if master.startswith('fakeram'):
            return pin.startswith('rd_out')
        return pin in OUTPUT_PINS

    @staticmethod
    def is_sequential(master):
        return master.startswith(SEQUENTIAL)


class Structure:
    """Numbers each net by the structure of its fan-in, down to registers and ports."""

    def __init__(self):
        self.ids = {}

    def number(self, key):
        return self.ids.setdefault(key, len(self.ids))

    def net_ids(self, netlist, nets):
        known = {}
        for start in nets:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in known:
                    stack.pop()
                    continue
                key, waiting = self.key(netlist, net, known)
                if waiting:
                    stack.extend(waiting)
                    continue
                known[net] = key[1] if key[0] == 'same' else self.number(key)
                stack.pop()
        return known

    @staticmethod
    def key(netlist, net, known):
        if net in netlist.inputs:
            return ('port', net), []
        if net not in netlist.driver:
            return ('open', net), []
        name, pin = netlist.driver[net]
        cell = netlist.cells[name]
        if netlist.is_sequential(cell['master']):
            return ('register', name, pin), []
        kind = function(cell['master'])
        inputs = [(p, n) for p, n in sorted(cell['pins'].items()) if not netlist.is_output(cell['master'], p)]
        waiting = [n for _, n in inputs if n not in known]
        if waiting:
            return None, waiting
        if kind.startswith(TRANSPARENT):
            return ('same', known[inputs[0][1]]), []
        return (kind, pin, tuple((p, known[n]) for p, n in inputs)), []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--new', required=True, help='netlist of the patched RTL')
    parser.add_argument('--old', required=True, help='routed netlist of the release')
    parser.add_argument('--registers', nargs='+', required=True,
                        help='changed registers of the release (patterns)')
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--through-buffers', action='store_true',
                        help='leave out the buffers of the patched netlist, for repair to size the nets')
    parser.add_argument('--out', required=True, help='cone file for the layout script')
    parser.add_argument('--summary', required=True)
    args = parser.parse_args()

    new = Netlist(args.new)
    old = Netlist(args.old)

    # Registers whose next state changed, and registers that are new
    added = sorted(name for name, cell in new.cells.items()
                   if new.is_sequential(cell['master']) and name not in old.cells)
    gone = sorted(name for name, cell in old.cells.items()
                  if old.is_sequential(cell['master']) and name not in new.cells)
    if gone:
        sys.exit(f'eco_cones: registers of the release are gone: {gone[:5]}')
    changed = []
    for pattern in args.registers:
        matches = sorted(name for name, cell in new.cells.items()
                         if new.is_sequential(cell['master']) and name not in added
                         and fnmatch.fnmatchcase(name, pattern))
        if not matches:
            sys.exit(f'eco_cones: no register matches {pattern}')
        changed += matches
    for name in added:
        if not new.cells[name]['master'].startswith('DFFHQN'):
            sys.exit(f'eco_cones: new register {name} is a {new.cells[name]["master"]}')

    # Structure of every net of the release, with buffers seen through. A net
    # with the structure of a cone's net is taken at its own driver.
    structure = Structure()
    old_ids = structure.net_ids(old, list(old.driver))
    old_net = {}
    for net, number in old_ids.items():
        name, pin = old.driver.get(net, (None, None))
        if name is None or function(old.cells[name]['master']).startswith(TRANSPARENT):
            continue
        if not old.is_sequential(old.cells[name]['master']):
            old_net.setdefault(number, (name, pin))

    # Walk each data input back to registers, ports and gates of the release
    copied = {}
    nets = {}
    order = []
    shared = {}
    new_ids = {}

    def source(net):
        if net in ("1'b0", "1'b1"):
            sys.exit(f'eco_cones: constant {net} in a cone')
        if net in new.inputs:
            return f'port {net}'
        if net not in new.driver:
            sys.exit(f'eco_cones: net {net} has no driver')
        name, pin = new.driver[net]
        master = new.cells[name]['master']
        if new.is_sequential(master):
            if name in added:
                return f'new {escaped(name)} {pin}'
            return f'cell {escaped(name)} {pin}'
        if args.through_buffers and function(master).startswith(TRANSPARENT):
            return source(new.cells[name]['pins']['A'])
        if net not in new_ids:
            new_ids.update(structure.net_ids(new, [net]))
        if new_ids[net] in old_net:
            old_name, old_pin = old_net[new_ids[net]]
            shared[old_name] = master
            return f'cell {escaped(old_name)} {old_pin}'
        if name not in copied:
            copied[name] = f'{args.prefix}g{len(copied)}'
            inputs = {}
            for cell_pin, cell_net in new.cells[name]['pins'].items():
                if not new.is_output(master, cell_pin):
                    inputs[cell_pin] = source(cell_net)
            order.append((name, inputs))
        if net not in nets:
            nets[net] = f'{args.prefix}n{len(nets)}'
        return f'copy {copied[name]} {pin} {nets[net]}'

    sys.setrecursionlimit(100000)
    # A clock gate's cone ends at its enable
    targets = []
    for name in changed + added:
        pin = 'ENA' if new.cells[name]['master'].startswith('ICG') else 'D'
        targets.append((name, pin, source(new.cells[name]['pins'][pin])))

    with open(args.out, 'w') as out:
        out.write('# generated by scripts/eco_cones.py from the patched netlist; do not edit\n')
        for name, inputs in order:
            out.write(f'gate\t{copied[name]}\t{new.cells[name]["master"]}\t{name}\n')
            for pin, ref in inputs.items():
                out.write(f'input\t{copied[name]}\t{pin}\t{ref}\n')
        for name in added:
            cell = new.cells[name]
            # Registers on the same clock net, not clock gates, whose clock
            # pins sit higher in the tree than the leaves
            peers = sorted(escaped(peer) for peer, pin in new.loads[cell['pins']['CLK']]
                           if pin == 'CLK' and peer not in added
                           and new.cells[peer]['master'].startswith('DFF')
                           and peer.split('.')[0] == name.split('.')[0])
            if not peers:
                sys.exit(f'eco_cones: no register of {name}\'s module shares its clock')
            out.write(f'flop\t{escaped(name)}\t{cell["master"]}\t{" ".join(peers)}\n')
        for name, pin, ref in targets:
            out.write(f'target\t{escaped(name)}\t{pin}\t{ref}\n')

    by_master = defaultdict(int)
    for name, _ in order:
        by_master[new.cells[name]['master']] += 1
    with open(args.summary, 'w') as summary:
        summary.write(f'changed registers\t{len(changed)}\n')
        summary.write(f'new registers\t{len(added)}\n')
        summary.write(f'copied gates\t{len(order)}\n')
        summary.write(f'gates of the release taken\t{len(shared)}\n')
        for name in changed:
            summary.write(f'changed\t{name}\n')
        for name in added:
            summary.write(f'new\t{name}\n')
        for master in sorted(by_master):
            summary.write(f'master\t{master}\t{by_master[master]}\n')
    print(f'{len(changed)} changed and {len(added)} new registers, {len(order)} gates copied, '
          f'{len(shared)} gates of the release taken')


if __name__ == '__main__':
    main()
