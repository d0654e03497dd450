#!/usr/bin/env python3
"""Summary of the router2 congestion maps (nextpnr-ecp5 --router2-heatmap PREFIX).

For one iteration it prints the use and overuse of every wire type, the
overuse by unit (from the net names) and the overuse over the die in blocks
of 8 x 8 tiles, and with --png draws the overuse of every tile (white none,
red the most). It stops with an error when a file of the iteration is
missing or empty, or when a line does not parse.

    route_heatmap.py PREFIX ITERATION [--units N] [--png FILE]
"""
import argparse
import collections
import csv
import re
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fmax_png import write_png


def fail(message):
    sys.exit(f'route_heatmap: {message}')


def read_rows(path):
    try:
        with open(path, newline='') as handle:
            rows = [row for row in csv.reader(handle) if row]
    except OSError as error:
        fail(f'{path}: {error.strerror}')
    if not rows:
        fail(f'{path}: empty')
    return rows


def as_int(text, path, line):
    try:
        return int(text)
    except ValueError:
        fail(f'{path} line {line}: not a number: {text!r}')


def wire_types(path):
    rows = read_rows(path)
    header = rows[0]
    if header[0] != 'type' or not header[1].startswith('bound='):
        fail(f'{path}: unexpected header {header[:2]}')
    table = []
    for line, row in enumerate(rows[1:], start=2):
        counts = [as_int(x, path, line) for x in row[1:] if x != '']
        total = sum(counts)
        if total:
            table.append((row[0], total, sum(counts[1:]), sum(counts[2:])))
    return table


def unit_of(net):
    name = re.sub(r'\[\d+\]', '[]', net)
    parts = name.split('.')
    if parts[0] != 'u_core':
        return '.'.join(parts[:2]) if len(parts) > 2 else parts[0]
    if len(parts) > 2 and parts[2].startswith('g_group'):
        return 'u_core.u_cuts.g_group[]'
    return '.'.join(parts[:3]) if len(parts) > 3 else parts[0] + '.' + parts[1].split('_LUT4')[0]


def nets(path):
    rows = read_rows(path)
    total = collections.Counter()
    count = collections.Counter()
    for line, row in enumerate(rows, start=1):
        if len(row) != 2:
            fail(f'{path} line {line}: expected net,overuse')
        value = as_int(row[1], path, line)
        total[unit_of(row[0])] += value
        count[unit_of(row[0])] += 1
    return total, count


def grid(path):
    rows = read_rows(path)
    out = []
    for line, row in enumerate(rows, start=1):
        out.append([as_int(x, path, line) for x in row if x != ''])
    return out


def draw(cells, path, scale=4):
    columns = len(cells)
    rows = max(len(r) for r in cells)
    top = max(max(r) for r in cells) or 1
    width, height = columns * scale, rows * scale
    pixels = bytearray([255] * (width * height * 3))
    for x, column in enumerate(cells):
        for y, value in enumerate(column):
            if not value:
                continue
            shade = 255 - int(255 * min(1.0, value / top) ** 0.5)
            for py in range(y * scale, (y + 1) * scale):
                for px in range(x * scale, (x + 1) * scale):
                    pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes((255, shade, shade))
    write_png(path, pixels, width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('prefix')
    parser.add_argument('iteration', type=int)
    parser.add_argument('--units', type=int, default=12)
    parser.add_argument('--png')
    args = parser.parse_args()
    stem = f'{args.prefix}_%s_{args.iteration}.csv'

    print(f'Iteration {args.iteration}\n')
    print('| Wire type | Wires | Used | Overused |')
    print('|---|---|---|---|')
    over_all = 0
    for name, total, used, over in sorted(wire_types(stem % 'congestion_by_wiretype'),
                                           key=lambda r: -r[3]):
        over_all += over
        if over or total > 40000:
            print(f'| {name.replace("WIRE_TYPE_", "")} | {total:,} | {used / total:.1%} '
                  f'| {over:,} ({over / total:.1%}) |')
    print(f'\nOverused wires, all types: {over_all:,}\n')

    total, count = nets(stem % 'congestion_by_net')
    whole = sum(total.values())
    if whole == 0:
        fail('no overuse in the net map')
    print('| Unit (net names) | Overuse | Share | Nets |')
    print('|---|---|---|---|')
    for unit, value in total.most_common(args.units):
        print(f'| `{unit}` | {value:,} | {value / whole:.1%} | {count[unit]:,} |')

    cells = grid(stem % 'congestion_by_coordinate')
    print('\nOveruse in blocks of 8 x 8 tiles, X down, Y across:\n')
    print('```')
    width = max(len(r) for r in cells)
    for x in range(0, len(cells), 8):
        line = []
        for y in range(0, width, 8):
            line.append(sum(v for r in cells[x:x + 8] for v in r[y:y + 8]))
        print(f'X{x:3d} ' + ' '.join(f'{v:5d}' for v in line))
    print('```')
    if args.png:
        draw(cells, args.png)


if __name__ == '__main__':
    main()
