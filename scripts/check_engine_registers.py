#!/usr/bin/env python3
"""Fails when synthesis has merged a register of one pair engine into another,
or one of the design's kept register copies into another, or has not kept the
store's register of the engines' mask writes apart from them."""
import argparse
import collections
import json
import re
import sys

ENGINE = re.compile(r'^u_core\.g_engine\[(\d+)\]\.u_engine\.(\w+)')
COPY = re.compile(r'^u_core\.g_(?:local|flags)\[(\d+)\]\.(\w+)$')
COPIES = {'rst_copy': 6, 'writable_copy': 5}

# Registers that hold the same value as another by design, kept apart so
# that each sits beside its own loads. Each group's nets must share no bit.
KEPT_APART = {
    'core register stages': (re.compile(r'^u_core\.g_stage\[\d+\]\.u_stage\.copy$'), 7),
    'output frame markers': (re.compile(r'^u_algo\.(record_marker|marker|half\[\d\]\.marker_copy)$'), 4),
    'output frame group counters': (re.compile(r'^u_algo\.half\[\d\]\.(valid|group)$'), 4),
    'Ethernet resets': (re.compile(r'^u_host\.(engine|board)_rst$'), 2),
    'link core resets': (re.compile(r'^g_link\[\d\]\.core_rst_copy$'), 4),
}
FLIP_FLOPS = {'TRELLIS_FF'}

# The store's register of the engines' mask writes, 19 used bits per engine
# (bit 0 of the collection is unused), on flip-flops of its own and not the
# engines' mask_wr itself.
STORE_MASK_INPUT = 'u_core.u_store.mask_in'
ENGINE_MASK = re.compile(r'^u_core\.g_engine\[\d\]\.u_engine\.mask_wr$')
STORE_MASK_BITS = 4 * 19

# Inputs of pair_engine. Their nets come from registers outside the engines,
# which may well feed all four.
INPUTS = {'clk', 'rst', 'bc_ctl', 'bc_obj', 'red', 'bank_writable', 'reg_req'}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--top', default='gt_top')
    args = parser.parse_args()

    with open(args.netlist) as f:
        module = json.load(f)['modules'][args.top]

    # Engines that name each net bit as one of their own signals. Names that
    # Yosys makes up in its cell mapping are left out, because each is taken
    # from one cell port and can span unrelated bits.
    owners = collections.defaultdict(set)
    names = collections.defaultdict(list)
    for name, net in module['netnames'].items():
        match = ENGINE.match(name)
        source = net.get('attributes', {}).get('src', '')
        if not match or match.group(2) in INPUTS or '/yosys/' in source:
            continue
        for bit in net['bits']:
            if isinstance(bit, int):
                owners[bit].add(int(match.group(1)))
                names[bit].append(name)

    engines = set()
    shared = collections.Counter()
    for cell in module['cells'].values():
        if cell['type'] not in FLIP_FLOPS:
            continue
        for bit in cell['connections']['Q']:
            engines.update(owners.get(bit, ()))
            if len(owners.get(bit, ())) > 1:
                signal = min(names[bit], key=len)
                shared[re.sub(r'\[\d+\]', '[]', ENGINE.sub(r'\2', signal))] += 1

    if not engines:
        sys.exit('FAIL: no pair engine register in %s' % args.netlist)
    if shared:
        for signal, count in shared.most_common():
            print('shared  %5d bits  %s' % (count, signal))
        sys.exit('FAIL: %d register bits are shared between pair engines' % sum(shared.values()))
    print('pair engine registers: none shared between the %d engines' % len(engines))

    # one copy of each per-unit register per unit
    copies = collections.defaultdict(dict)
    for name, net in module['netnames'].items():
        match = COPY.match(name)
        if match:
            copies[match.group(2)][int(match.group(1))] = tuple(net['bits'])
    for signal, count in sorted(COPIES.items()):
        units = copies.get(signal, {})
        if len(units) != count or len(set(units.values())) != count:
            sys.exit('FAIL: %s has %d distinct copies of %d' % (signal, len(set(units.values())), count))
    print('per-unit copies: ' + ', '.join('%s %d' % item for item in sorted(COPIES.items())))

    for group, (pattern, count) in KEPT_APART.items():
        nets = {name: net['bits'] for name, net in module['netnames'].items() if pattern.match(name)}
        if len(nets) != count:
            sys.exit('FAIL: %s: %d nets of %d' % (group, len(nets), count))
        seen = collections.Counter(bit for bits in nets.values() for bit in set(bits))
        merged = sorted(name for name, bits in nets.items() if any(seen[bit] > 1 for bit in bits))
        if merged:
            sys.exit('FAIL: %s: %s share register bits' % (group, ', '.join(merged)))
        print('%s: %d copies apart' % (group, count))

    flops = {bit for cell in module['cells'].values() if cell['type'] in FLIP_FLOPS
             for bit in cell['connections']['Q']}
    net = module['netnames'].get(STORE_MASK_INPUT)
    if net is None:
        sys.exit('FAIL: no net %s' % STORE_MASK_INPUT)
    stored = [bit for bit in net['bits'] if isinstance(bit, int)]
    engine_bits = {bit for name, other in module['netnames'].items() if ENGINE_MASK.match(name)
                   for bit in other['bits'] if isinstance(bit, int)}
    if len(stored) < STORE_MASK_BITS or any(bit not in flops for bit in stored):
        sys.exit('FAIL: %s has %d flip-flop bits of %d' % (STORE_MASK_INPUT, len(set(stored) & flops),
                                                          STORE_MASK_BITS))
    if engine_bits & set(stored):
        sys.exit('FAIL: %s shares %d bits with the engines\' mask_wr' % (STORE_MASK_INPUT,
                                                                        len(engine_bits & set(stored))))
    print('store mask inputs: %d flip-flop bits, none of them an engine\'s mask_wr' % len(stored))


if __name__ == '__main__':
    main()
