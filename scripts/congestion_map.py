#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import numpy

# Preferred direction of each signal layer, as the global router uses them
DIRECTIONS = {'M2': 'H', 'M3': 'V', 'M4': 'H', 'M5': 'V', 'M6': 'H', 'M7': 'V'}


def fail(message):
    print(f'FAIL congestion map: {message}')
    sys.exit(1)


def read_def(path, block_master):
    text = open(path).read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))
    die = [int(value) for value in re.search(r'^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text, re.M).groups()]
    grid = {}
    for axis, origin, count, step in re.findall(r'^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)', text, re.M):
        grid[axis] = (int(origin), int(count), int(step))
    tracks = {}
    for axis, origin, count, step, layer in re.findall(r'^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)', text, re.M):
        values = tracks.setdefault((axis, layer), set())
        values.update(range(int(origin), int(origin) + int(count) * int(step), int(step)))
    blocks = re.findall(rf'^\s*- (\S+) {block_master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)', text, re.M)
    if 'X' not in grid or 'Y' not in grid or not tracks or not blocks:
        fail(f'no gcell grid, tracks or {block_master} instances in {path}')
    return units, die, grid, tracks, [(name, int(x), int(y)) for name, x, y, _orient in blocks]


def block_size(lef, master, units):
    match = re.search(rf'^MACRO {master}\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+)', open(lef).read(), re.M | re.S)
    if not match:
        fail(f'no size of {master} in {lef}')
    return round(float(match.group(1)) * units), round(float(match.group(2)) * units)


def read_guides(path):
    boxes = []
    pattern = re.compile(r'^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\w+)$')
    net = None
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line == '(':
                continue
            if line == ')':
                net = None
                continue
            match = pattern.match(line)
            if match:
                if net is None:
                    fail(f'guide outside a net in {path}: {line}')
                x1, y1, x2, y2 = (int(value) for value in match.groups()[:4])
                boxes.append((net, x1, y1, x2, y2, match.group(5)))
            elif net is None:
                net = line
            else:
                fail(f'unparsed line in {path}: {line}')
    if not boxes:
        fail(f'no guides in {path}')
    return boxes


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b''.join(b'\x00' + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as stream:
        stream.write(b'\x89PNG\r\n\x1a\n')
        stream.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        stream.write(chunk(b'IEND', b''))


def colour(ratio):
    # green at 0, yellow at 70%, red at 100% and over
    ratio = numpy.clip(ratio, 0.0, 1.0)
    red = numpy.where(ratio < 0.7, 255 * ratio / 0.7, 255)
    green = numpy.where(ratio < 0.7, 200, 200 * (1.0 - (ratio - 0.7) / 0.3))
    return numpy.stack([red, green, numpy.full_like(ratio, 40)], axis=-1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('guides')
    parser.add_argument('--block-lef', required=True)
    parser.add_argument('--block-master', required=True)
    parser.add_argument('--blocked-layers', nargs='+', required=True, help='layers that the blocks take whole')
    parser.add_argument('--adjustment', type=float, required=True, help='share of each layer held back')
    parser.add_argument('--west', nargs='+', required=True, help='blocks of the west column, north to south')
    parser.add_argument('--halo', type=float, required=True, help='rows stop this far from each block, um')
    parser.add_argument('--png', required=True)
    parser.add_argument('--scale', type=int, default=2, help='pixels a gcell')
    args = parser.parse_args()

    units, die, grid, tracks, blocks = read_def(args.def_file, args.block_master)
    width, height = block_size(args.block_lef, args.block_master, units)
    x_origin, columns, step_x = grid['X']
    y_origin, rows, step_y = grid['Y']
    columns -= 1
    rows -= 1
    boxes = read_guides(args.guides)

    # CAPACITY
    # Tracks of each layer in each gcell, less the adjustment, and none where a block takes
    # the layer.
    capacity = {}
    for layer, direction in DIRECTIONS.items():
        axis = 'Y' if direction == 'H' else 'X'
        positions = numpy.array(sorted(tracks.get((axis, layer), ())))
        if positions.size == 0:
            fail(f'no {direction} tracks of {layer}')
        edges = numpy.arange(rows + 1) * step_y + y_origin if direction == 'H' else numpy.arange(columns + 1) * step_x + x_origin
        counts = numpy.histogram(positions, bins=edges)[0].astype(float) * (1.0 - args.adjustment)
        layer_capacity = numpy.tile(counts[:, None], (1, columns)) if direction == 'H' else numpy.tile(counts[None, :], (rows, 1))
        if layer in args.blocked_layers:
            for _name, x, y in blocks:
                i1, i2 = (x - x_origin) // step_x, (x + width - x_origin + step_x - 1) // step_x
                j1, j2 = (y - y_origin) // step_y, (y + height - y_origin + step_y - 1) // step_y
                layer_capacity[j1:j2, i1:i2] = 0.0
        capacity[layer] = layer_capacity

    # USAGE
    # A guide on a layer of its direction takes one track of every gcell that it runs through.
    usage = {layer: numpy.zeros((rows, columns)) for layer in DIRECTIONS}
    for _net, x1, y1, x2, y2, layer in boxes:
        if layer not in DIRECTIONS:
            continue
        i1, i2 = (x1 - x_origin) // step_x, (x2 - x_origin - 1) // step_x
        j1, j2 = (y1 - y_origin) // step_y, (y2 - y_origin - 1) // step_y
        if DIRECTIONS[layer] == 'H' and i2 > i1:
            usage[layer][j1:j2 + 1, i1:i2 + 1] += 1
        elif DIRECTIONS[layer] == 'V' and j2 > j1:
            usage[layer][j1:j2 + 1, i1:i2 + 1] += 1

    ratio = numpy.zeros((rows, columns))
    for direction in 'HV':
        layers = [layer for layer, kind in DIRECTIONS.items() if kind == direction]
        used = sum(usage[layer] for layer in layers)
        free = sum(capacity[layer] for layer in layers)
        ratio = numpy.maximum(ratio, numpy.divide(used, free, out=numpy.where(used > 0, 9.9, 0.0), where=free > 0))

    # WEST MOUTHS
    # Horizontal wires across the cut where the west column meets the spine, in each channel
    # and in the north band, against the horizontal tracks there.
    by_name = {name: (x, y) for name, x, y in blocks}
    missing = [name for name in args.west if name not in by_name]
    if missing:
        fail(f'blocks not in the layout: {" ".join(missing)}')
    cut = by_name[args.west[0]][0] + width
    halo = round(args.halo * units)
    spans = [('north band', by_name[args.west[0]][1] + height + halo, die[3])]
    for upper, lower in zip(args.west, args.west[1:]):
        spans.append((f'mouth {upper}/{lower}', by_name[lower][1] + height + halo, by_name[upper][1] - halo))
    print(f'{"place":<22} {"span um":>15} {"wires":>6} {"tracks":>7} {"share":>6}')
    for label, low, high in spans:
        nets = {net for net, x1, y1, x2, y2, layer in boxes
                if DIRECTIONS.get(layer) == 'H' and x1 < cut < x2 and y2 > low and y1 < high}
        free = 0.0
        for layer, direction in DIRECTIONS.items():
            if direction == 'H':
                free += sum(1 for position in tracks[('Y', layer)] if low <= position <= high) * (1.0 - args.adjustment)
        share = len(nets) / free if free else float('inf')
        print(f'{label:<22} {low / units:7.1f}-{high / units:7.1f} {len(nets):6d} {free:7.0f} {share:6.0%}')

    over = numpy.argwhere(ratio > 1.0)
    print(f'gcells over their tracks: {len(over)} of {rows * columns}')

    # PICTURE
    # North up, the blocks drawn grey under their own M7 usage.
    pixels = colour(ratio)
    for _name, x, y in blocks:
        i1, i2 = (x - x_origin) // step_x, (x + width - x_origin) // step_x
        j1, j2 = (y - y_origin) // step_y, (y + height - y_origin) // step_y
        pixels[j1:j2, i1:i2] = 0.35 * pixels[j1:j2, i1:i2] + 0.65 * 110
    pixels = numpy.repeat(numpy.repeat(pixels[::-1], args.scale, axis=0), args.scale, axis=1)
    write_png(args.png, pixels)
    print(f'picture {args.png}: {columns} x {rows} gcells of {step_x / units:.2f} um')


if __name__ == '__main__':
    main()
