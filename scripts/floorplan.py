#!/usr/bin/env python3
"""Block RAM and multiplier sites of the engines, cut array, store, host port and algorithm unit."""
import argparse
import json
import sys

# Multiplier rows and block RAM rows of the LFE5U-85F, columns in order
MULT_X = [4, 5, 8, 9, 13, 14, 17, 18, 22, 23, 26, 27, 31, 32, 35, 36, 40, 41, 44, 45,
          49, 50, 53, 54, 58, 59, 62, 63, 69, 70, 73, 74, 78, 79, 82, 83, 87, 88, 91, 92,
          96, 97, 100, 101, 105, 106, 109, 110, 114, 115, 118, 119]
EBR_X = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46,
         49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93,
         96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120]
LANES = 12

# engine: multiplier row, block RAM row, left or right half
ENGINE_SITES = {
    0: (10, 22, 'left'),
    1: (10, 22, 'right'),
    2: (58, 70, 'left'),
    3: (58, 70, 'right'),
}


def mult_bel(x, y):
    return 'X%d/Y%d/MULT18_%d' % (x, y, [0, 1, 4, 5][MULT_X.index(x) % 4])


def ebr_bel(x, y):
    return 'X%d/Y%d/EBR%d' % (x, y, EBR_X.index(x) % 4)


def half(columns, side):
    left = [x for x in columns if x < 66]
    right = [x for x in columns if x > 66]
    return left[-2 * LANES:] if side == 'left' else right[:2 * LANES]


def engine_sites(engine):
    """Site of every block RAM and multiplier of one engine, by cell suffix."""
    mult_y, ebr_y, side = ENGINE_SITES[engine]
    mults = half(MULT_X, side)
    ebrs = half(EBR_X, side)
    sites = {}
    for lane in range(LANES):
        prefix = 'g_lane[%d].lane.' % lane
        sites[prefix + 'mult1.multiplier'] = mult_bel(mults[2 * lane], mult_y)
        sites[prefix + 'mult2.multiplier'] = mult_bel(mults[2 * lane + 1], mult_y)
    # lanes 2t and 2t+1 share tables t and delay line t, and the fourth site
    # of each group is left free
    for table in range(LANES // 2):
        base = 4 * table
        sites['g_table[%d].delay_line.0.0' % table] = ebr_bel(ebrs[base], ebr_y)
        sites['g_table[%d].tc.ram' % table] = ebr_bel(ebrs[base + 1], ebr_y)
        sites['g_table[%d].td.ram' % table] = ebr_bel(ebrs[base + 2], ebr_y)
    return sites


def middle_sites():
    """Cut array and object store block RAMs along the middle row, host port at the top."""
    row = 46
    sites = {}
    # Cut array group g has set memories 4g to 4g+3 and combiner memory g,
    # groups 0 to 3 left of the store and 4 to 7 right of it. The store and
    # the array need 56 sites and the row has 52, so set memories 2 and 3
    # (group 0) and 30 and 31 (group 7) go to free sites of row Y70 below
    # the ends of the row.
    cut = 'u_core.u_cuts.'
    left = list(range(0, 18))
    right = list(range(34, 52))
    below = {2: 4, 3: 6, 30: 111, 31: 120}
    for group in range(8):
        memories = [4 * group, 4 * group + 1, 'conf', 4 * group + 2, 4 * group + 3]
        in_row = [m for m in memories if m not in below]
        slots = left if group < 4 else right
        for memory in in_row:
            slot = slots.pop(0)
            if memory == 'conf':
                sites[cut + 'g_conf_mem[%d].memory.0.0' % group] = ebr_bel(EBR_X[slot], row)
            else:
                sites[cut + 'g_set_mem[%d].memory.0.0' % memory] = ebr_bel(EBR_X[slot], row)
    for memory, x in below.items():
        sites[cut + 'g_set_mem[%d].memory.0.0' % memory] = ebr_bel(x, 70)
    # object store in the middle, between the two halves of the cut array
    for memory in range(8):
        for part in range(2):
            slot = 18 + 2 * memory + part
            sites['u_core.u_store.g_memory[%d].memory.0.%d' % (memory, part)] = ebr_bel(EBR_X[slot], row)
    # host port buffers on the free engine sites either side of the RGMII
    # pins, which sit at column 71 of the top edge
    sites['u_host.u_rx.u_buffer.ram'] = ebr_bel(64, 22)
    sites['u_host.u_engine.u_tx_buffer.ram'] = ebr_bel(75, 22)
    return sites


def algo_sites():
    """Algorithm unit next to the output pins, which sit at rows 71 to 77 of the left edge."""
    sites = {}
    # lane k: its two setting blocks, its literal block and its counter block
    # side by side in row Y82 from the left edge
    for lane in range(8):
        blocks = ['u_algo.lane[%d].datapath.setting[0].setting_block.ram' % lane,
                  'u_algo.lane[%d].datapath.setting[1].setting_block.ram' % lane,
                  'u_algo.lane[%d].datapath.literal_block.ram' % lane,
                  'u_algo.counters[%d].counter_block.ram' % lane]
        for n, name in enumerate(blocks):
            sites[name] = ebr_bel(EBR_X[4 * lane + n], 82)
    # pre-counts and accumulators on the free left sites of row Y70
    shared = ['u_algo.pre_counters[%d].pre_block.ram' % n for n in range(3)] + \
             ['u_algo.accumulators[%d].high_block.ram' % n for n in range(4)]
    for name, x in zip(shared, [8, 10, 19, 28, 37, 46, 55]):
        sites[name] = ebr_bel(x, 70)
    return sites


def link_sites(taken):
    """Spy and playback memories of each link on the free sites nearest its pins."""
    free = [(x, y) for y in (22, 46, 70, 82) for x in EBR_X if ebr_bel(x, y) not in taken]
    # links 0 and 1 enter at rows 17 to 44 of the left edge, 2 and 3 of the right
    anchor = {0: (0, 30), 1: (0, 30), 2: (126, 30), 3: (126, 30)}
    memories = ['%s.g_block[%d].ram' % (ram, block) for block in range(4) for ram in ('spy_ram', 'play_ram')]
    sites = {}
    for memory in memories:
        for link in range(4):
            ax, ay = anchor[link]
            x, y = min(free, key=lambda site: abs(site[0] - ax) + abs(site[1] - ay))
            free.remove((x, y))
            sites['g_link[%d].u_link.memories.%s' % (link, memory)] = ebr_bel(x, y)
    return sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('input')
    parser.add_argument('output')
    parser.add_argument('--top', default='gt_top')
    parser.add_argument('--engines-only', action='store_true',
                        help='fix the engines only and leave the other block RAMs to the placer')
    args = parser.parse_args()

    with open(args.input) as f:
        netlist = json.load(f)
    cells = netlist['modules'][args.top]['cells']

    wanted = {}
    for engine in ENGINE_SITES:
        for suffix, bel in engine_sites(engine).items():
            wanted['u_core.g_engine[%d].u_engine.%s' % (engine, suffix)] = bel
    if not args.engines_only:
        wanted.update(middle_sites())
        wanted.update(algo_sites())
        wanted.update(link_sites(set(wanted.values())))

    found = 0
    for name, cell in cells.items():
        if name in wanted:
            cell['attributes']['BEL'] = wanted[name]
            found += 1
    missing = sorted(set(wanted) - set(cells))
    if missing:
        sys.exit('floorplan: %d cells not in the netlist, first %s' % (len(missing), missing[0]))
    if len(set(wanted.values())) != len(wanted):
        sys.exit('floorplan: two cells on one site')

    with open(args.output, 'w') as f:
        json.dump(netlist, f)
    print('floorplan: %d cells fixed' % found)


if __name__ == '__main__':
    main()
