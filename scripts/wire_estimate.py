#!/usr/bin/env python3
"""Wire estimate of a placed nextpnr JSON by unit and net name, and router2 overuse by logic density."""
import argparse
import collections
import json
import math
import re


def tree_length(points):
    # Manhattan spanning tree (Prim); nets over 400 pins use sqrt(pins) times their box
    points = list(set(points))
    count = len(points)
    if count < 2:
        return 0
    if count > 400:
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return (max(xs) - min(xs) + max(ys) - min(ys)) * math.sqrt(count) * 0.6
    dist = [math.inf] * count
    done = [False] * count
    dist[0] = 0
    total = 0
    for _ in range(count):
        i = min((j for j in range(count) if not done[j]), key=lambda j: dist[j])
        done[i] = True
        total += dist[i]
        for j in range(count):
            if not done[j]:
                d = abs(points[i][0] - points[j][0]) + abs(points[i][1] - points[j][1])
                if d < dist[j]:
                    dist[j] = d
    return total


def unit_of(name):
    parts = re.sub(r'\[\d+\]', '', name).split('.')
    return '.'.join(parts[:3]) if parts[0] == 'u_core' else parts[0]


def family_of(name):
    name = re.sub(r'\[\d+\]', '[]', name)
    return re.sub(r'_(TRELLIS|CCU2C|LUT4).*', '', name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('placed')
    parser.add_argument('--top', type=int, default=40, help='net families to list')
    parser.add_argument('--heatmap', help='router2 congestion-by-coordinate CSV of the same placement')
    args = parser.parse_args()

    with open(args.placed) as f:
        module = json.load(f)['modules']['top']

    pins = collections.defaultdict(list)
    logic = collections.Counter()
    for cell in module['cells'].values():
        bel = cell['attributes'].get('NEXTPNR_BEL')
        if not bel:
            continue
        x, y = (int(v[1:]) for v in bel.split('/')[:2])
        if cell['type'] in ('TRELLIS_COMB', 'TRELLIS_FF'):
            logic[(cell['type'], x, y)] += 1
        for bits in cell['connections'].values():
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append((x, y))

    names = {}
    for name, net in module['netnames'].items():
        for bit in net['bits']:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    by_unit = collections.Counter()
    by_family = collections.Counter()
    nets = collections.Counter()
    total = 0
    for bit, points in pins.items():
        name = names.get(bit, '?')
        if name.startswith('$glbnet'):
            continue
        length = tree_length(points)
        total += length
        family = family_of(name)
        by_unit[unit_of(name)] += length
        by_family[family] += length
        nets[family] += 1

    print('total %d' % total)
    for unit, length in by_unit.most_common(20):
        print('%9d %5.1f%%  %s' % (length, 100 * length / total, unit))
    print()
    for family, length in by_family.most_common(args.top):
        print('%9d %5.1f%%  %5d nets  %s' % (length, 100 * length / total, nets[family], family))

    if args.heatmap:
        density_table(args.heatmap, logic)


def density_table(path, logic):
    # blocks of 4 x 4 tiles, logic use as the larger of LUT and flip-flop share
    with open(path) as f:
        overuse = [[int(v) for v in line.strip().strip(',').split(',')] for line in f]
    side = 4
    rows = collections.defaultdict(list)
    for x0 in range(2, 124, side):
        for y0 in range(2, 93, side):
            tiles = [(x, y) for x in range(x0, x0 + side) for y in range(y0, y0 + side)]
            comb = sum(logic[('TRELLIS_COMB', x, y)] for x, y in tiles) / (8 * len(tiles))
            ff = sum(logic[('TRELLIS_FF', x, y)] for x, y in tiles) / (8 * len(tiles))
            used = sum(overuse[x][y] for x, y in tiles) / len(tiles)
            rows[round(max(comb, ff), 1)].append(used)
    print()
    print('logic use  blocks  overused wires per tile')
    for use in sorted(rows):
        print('%9.1f  %6d  %6.1f' % (use, len(rows[use]), sum(rows[use]) / len(rows[use])))
    full = sum(1 for (kind, x, y), n in logic.items() if kind == 'TRELLIS_COMB' and n >= 7)
    print('tiles with seven or eight LUTs: %d' % full)


if __name__ == '__main__':
    main()
