#!/usr/bin/env python3
"""Rebuild the CCU2C carry chains of a yosys JSON netlist so that nextpnr needs no feed cells."""
import argparse
import collections
import json
import random
import sys

# nextpnr adds a whole CCU2C in front of every chain whose CIN has a net,
# constant or not, and another behind every chain whose last COUT has a net,
# read or not. We give each chain a first half that makes its carry in from
# the A input (LUT4 = 0, LUT2 = A with B, C and D tied high), drop the
# halves above the last sum that is read, and bring a carry that is read
# out through a last half with LUT4 = 0, whose S is then the carry. The
# chain's CIN and last COUT are left without a net. Every rebuilt chain is
# simulated against the original before it replaces it.

HALF_PORTS = (('A0', 'B0', 'C0', 'D0', 'S0', 'INIT0', 'INJECT1_0'),
              ('A1', 'B1', 'C1', 'D1', 'S1', 'INIT1', 'INJECT1_1'))
CARRY_IN_INIT = 0x000A
CARRY_OUT_INIT = 0x0000
TAP_INIT = 0x8000
VECTORS = 256


class Half:
    def __init__(self, init, inputs, total):
        self.init = init
        self.inputs = inputs
        self.total = total

    def evaluate(self, values, carry):
        index = 0
        for n, bit in enumerate(self.inputs):
            index |= level(bit, values) << n
        lut4 = (self.init >> index) & 1
        lut2 = (self.init >> (index & 3)) & 1
        return lut4 ^ carry, carry if lut4 else lut2


def level(bit, values):
    if bit in ('0', '1'):
        return int(bit)
    return values[bit]


def simulate(halves, carry_in, values):
    carry = level(carry_in, values) if carry_in is not None else 0
    sums = {}
    carries = []
    for half in halves:
        total, carry = half.evaluate(values, carry)
        carries.append(carry)
        if isinstance(half.total, int):
            sums[half.total] = total
    return sums, carries


def parameter_int(cell, name):
    value = cell['parameters'][name]
    return int(value, 2) if isinstance(value, str) else int(value)


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module['cells']
        self.readers = collections.Counter()
        self.loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell['connections'].items():
                if cell['port_directions'][port] != 'output':
                    self.readers.update(bit for bit in bits if isinstance(bit, int))
                    for bit in bits:
                        if isinstance(bit, int):
                            self.loads[bit].append((name, port))
        for port in module['ports'].values():
            if port['direction'] != 'input':
                self.readers.update(bit for bit in port['bits'] if isinstance(bit, int))
        self.next_bit = 1 + max(bit for cell in self.cells.values()
                                for bits in cell['connections'].values()
                                for bit in bits if isinstance(bit, int))

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def read(self, bit):
        return isinstance(bit, int) and self.readers[bit] > 0

    def chains(self):
        carry_cells = {name: cell for name, cell in self.cells.items() if cell['type'] == 'CCU2C'}
        by_carry_in = {}
        carry_outs = set()
        for name, cell in carry_cells.items():
            by_carry_in.setdefault(cell['connections']['CIN'][0], []).append(name)
            if isinstance(cell['connections']['COUT'][0], int):
                carry_outs.add(cell['connections']['COUT'][0])
        for name, cell in sorted(carry_cells.items()):
            if cell['connections']['CIN'][0] in carry_outs:
                continue
            chain = [name]
            while True:
                following = by_carry_in.get(self.cells[chain[-1]]['connections']['COUT'][0], [])
                carry = self.cells[chain[-1]]['connections']['COUT'][0]
                if not isinstance(carry, int) or not following:
                    break
                if len(following) != 1:
                    sys.exit(f'carry_chains: carry of {chain[-1]} feeds {len(following)} chains')
                chain.append(following[0])
            yield chain


def rebuild(netlist, chain):
    cells = [netlist.cells[name] for name in chain]
    for cell in cells:
        for half in HALF_PORTS:
            if cell['parameters'].get(half[6], 'YES').strip() != 'NO':
                return None
    # A carry read inside the chain comes out inverted on the S of a
    # propagating half, so its readers must be LUTs, whose INIT is changed.
    taps = {}
    for k, cell in enumerate(cells[:-1]):
        carry = cell['connections']['COUT'][0]
        if netlist.readers[carry] == 1:
            continue
        loads = [(name, port) for name, port in netlist.loads[carry] if name not in chain]
        if not all(netlist.cells[name]['type'] == 'LUT4' and port in 'ABCD' for name, port in loads):
            return None
        taps[2 * k + 1] = carry

    carry_in = cells[0]['connections']['CIN'][0]
    if carry_in not in ('0', '1') and not isinstance(carry_in, int):
        return None
    for cell in cells:
        for half in HALF_PORTS:
            if cell['connections'][half[0]][0] in ('x', 'z') or any(
                    cell['connections'][port][0] in ('x', 'z') for port in half[1:4]):
                return None
    carry_out = cells[-1]['connections']['COUT'][0]
    carry_out_read = netlist.read(carry_out)

    old = []
    for cell in cells:
        pins = cell['connections']
        for a, b, c, d, total, init, _ in HALF_PORTS:
            bit = pins[total][0]
            old.append(Half(parameter_int(cell, init), [pins[p][0] for p in (a, b, c, d)],
                            bit if netlist.read(bit) else None))

    halves = []
    tap_bits = {}
    for n, half in enumerate(old):
        halves.append(half)
        if n in taps:
            tap_bits[taps[n]] = (n, netlist.new_bit())
            halves.append(Half(TAP_INIT, ['1', '1', '1', '1'], tap_bits[taps[n]][1]))
    if not carry_out_read:
        while halves and halves[-1].total is None:
            halves.pop()
    if not halves:
        return None

    first = halves[0]
    free = [n for n, bit in enumerate(first.inputs) if bit not in ('0', '1')]
    ignores_carry = all(
        not (first.init >> sum(((value >> free.index(n)) & 1 if n in free else int(bit)) << n
                               for n, bit in enumerate(first.inputs))) & 1
        for value in range(1 << len(free)))
    if not (carry_in in ('0', '1') and ignores_carry and first.total is None):
        halves.insert(0, Half(CARRY_IN_INIT, [carry_in, '1', '1', '1'], None))
    if carry_out_read:
        halves.append(Half(CARRY_OUT_INIT, ['1', '1', '1', '1'], carry_out))
    if len(halves) % 2:
        halves.append(Half(CARRY_OUT_INIT, ['1', '1', '1', '1'], None))

    # nextpnr's cost of the original chain, with its feed cells
    before = len(cells) + 1 + (1 if isinstance(carry_out, int) else 0) + len(taps)
    after = len(halves) // 2
    if after >= before:
        return None

    inputs = sorted({bit for half in old for bit in half.inputs if isinstance(bit, int)}
                    | ({carry_in} if isinstance(carry_in, int) else set()))
    patterns = [dict.fromkeys(inputs, 0), dict.fromkeys(inputs, 1)]
    patterns += [{bit: random.getrandbits(1) for bit in inputs} for _ in range(VECTORS)]
    for values in patterns:
        old_sums, old_carries = simulate(old, carry_in, values)
        new_sums, _ = simulate(halves, None, values)
        expected = {bit: v for bit, v in old_sums.items() if netlist.read(bit)}
        if carry_out_read:
            expected[carry_out] = old_carries[-1]
        for n, bit in tap_bits.values():
            expected[bit] = 1 - old_carries[n]
        if any(new_sums.get(bit) != v for bit, v in expected.items()):
            sys.exit(f'carry_chains: rebuilt chain from {chain[0]} differs from the original')
    return halves, before, after, tap_bits


def invert_input(cell, port):
    shift = 'ABCD'.index(port)
    init = parameter_int(cell, 'INIT')
    cell['parameters']['INIT'] = format(
        sum(((init >> (n ^ (1 << shift))) & 1) << n for n in range(16)), '016b')


def replace(netlist, chain, halves, tap_bits):
    for carry, (_, bit) in tap_bits.items():
        for name, port in netlist.loads[carry]:
            if name in chain:
                continue
            netlist.cells[name]['connections'][port] = [bit]
            invert_input(netlist.cells[name], port)
    template = netlist.cells[chain[0]]
    for name in chain:
        del netlist.cells[name]
    count = len(halves) // 2
    carry = [netlist.new_bit() for _ in range(count - 1)]
    for k in range(count):
        pins = {'CIN': ['x'] if k == 0 else [carry[k - 1]],
                'COUT': ['x'] if k == count - 1 else [carry[k]]}
        parameters = {'INJECT1_0': 'NO', 'INJECT1_1': 'NO'}
        for half, (a, b, c, d, total, init, _) in zip(halves[2 * k:2 * k + 2], HALF_PORTS):
            for port, bit in zip((a, b, c, d), half.inputs):
                pins[port] = [bit]
            pins[total] = [half.total] if half.total is not None else ['x']
            parameters[init] = format(half.init, '016b')
        netlist.cells[f'{chain[0]}$chain{k}'] = {
            'hide_name': 1, 'type': 'CCU2C', 'parameters': parameters,
            'attributes': dict(template.get('attributes', {})),
            'port_directions': template['port_directions'], 'connections': pins}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist', help='yosys JSON, rewritten in place')
    args = parser.parse_args()
    random.seed(1)

    with open(args.netlist) as f:
        design = json.load(f)
    tops = [name for name, module in design['modules'].items()
            if int(module.get('attributes', {}).get('top', '0'), 2)]
    if len(tops) != 1:
        sys.exit(f'carry_chains: expected one top module, found {len(tops)}')

    netlist = Netlist(design['modules'][tops[0]])
    chains = rebuilt = before_total = after_total = 0
    for chain in list(netlist.chains()):
        chains += 1
        result = rebuild(netlist, chain)
        if result is None:
            continue
        halves, before, after, tap_bits = result
        replace(netlist, chain, halves, tap_bits)
        rebuilt += 1
        before_total += before
        after_total += after

    with open(args.netlist, 'w') as f:
        json.dump(design, f)
    print(f'carry_chains: {tops[0]}: {rebuilt} of {chains} chains rebuilt, '
          f'{before_total} CCU2C with feed cells before, {after_total} after')


if __name__ == '__main__':
    main()
