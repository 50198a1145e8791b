#!/usr/bin/env python3
"""Placement density and global-route overflow of a level as a PNG.

Usage: congestion_map.py CELLS CONGESTION_REPORT OUT.png [DIE_WIDTH DIE_HEIGHT]

CELLS is the dump of cell_dump.tcl and CONGESTION_REPORT the router's
congestion report. Grey shows cell density in 1 um bins (white is full),
blue the macros, green the placement blockages, orange the gcells at or over
their horizontal capacity and yellow those at or over their vertical one. The density of
the logic band under the memories is printed in 8 um squares.
"""
import re
import struct
import sys
import zlib

import numpy as np


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b''.join(b'\x00' + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    cells_path, report_path, out_path = sys.argv[1:4]
    die_width, die_height = (float(v) for v in sys.argv[4:6]) if len(sys.argv) > 5 else (138.24, 149.31)
    columns, rows = int(die_width) + 1, int(die_height) + 1
    density = np.zeros((rows, columns))
    macros, blockages = [], []
    for line in open(cells_path):
        fields = line.split()
        if fields[0] == 'I':
            left, bottom, right, top = map(float, fields[3:7])
            if fields[7] == '1':
                macros.append((left, bottom, right, top))
            else:
                density[int((bottom + top) / 2), int((left + right) / 2)] += (right - left) * (top - bottom)
        elif fields[0] == 'B':
            blockages.append(tuple(map(float, fields[1:5])))

    entry = re.compile(r'violation type: (\w+) congestion\n\tsrcs: .*\n\tcomment: capacity:(\d+) usage:(\d+) '
                       r'congestion:\d+\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)')
    over = np.zeros((rows, columns, 2))
    for kind, capacity, usage, left, bottom, right, top in entry.findall(open(report_path).read()):
        if int(usage) < int(capacity):
            continue
        axis = 0 if kind == 'Horizontal' else 1
        over[int(float(bottom)):int(float(top)) + 1, int(float(left)):int(float(right)) + 1, axis] = 1

    image = np.repeat(np.clip(density, 0, 1.2)[..., None] / 1.2 * 200, 3, axis=2)

    def shade(box, colour, alpha):
        left, bottom, right, top = (int(v) for v in box)
        area = image[bottom:top + 1, left:right + 1]
        image[bottom:top + 1, left:right + 1] = area * (1 - alpha) + np.array(colour) * alpha

    for box in macros:
        shade(box, (60, 60, 160), 0.85)
    for box in blockages:
        shade(box, (0, 120, 0), 0.35)
    image[over[..., 0] > 0] = (255, 60, 0)
    image[(over[..., 1] > 0) & (over[..., 0] == 0)] = (255, 220, 0)
    write_png(out_path, np.kron(image[::-1], np.ones((4, 4, 1))).astype(np.uint8))

    band_top = int(min(box[1] for box in macros if box[3] > die_height - 2)) if macros else rows
    print('density of the band below %d um, 8 um squares, west to east' % band_top)
    for bottom in range(0, band_top, 8):
        cells = density[bottom:min(bottom + 8, band_top)]
        print('y %3d ' % bottom + ' '.join('%3d' % round(100 * cells[:, left:left + 8].mean())
                                            for left in range(0, columns, 8)))


if __name__ == '__main__':
    main()
