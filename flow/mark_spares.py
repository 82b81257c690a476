#!/usr/bin/env python3
"""Spare cluster marks on a layout picture"""

import argparse
import re
import struct
import sys
import zlib


def read_png(path):
    data = open(path, 'rb').read()
    if data[:8] != b'\x89PNG\r\n\x1a\n':
        sys.exit(f'mark spares: {path} is not a PNG file')
    position = 8
    header = None
    compressed = b''
    while position < len(data):
        length, kind = struct.unpack('>I4s', data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b'IHDR':
            header = struct.unpack('>IIBBBBB', body)
        elif kind == b'IDAT':
            compressed += body
        elif kind == b'IEND':
            break
    width, height, depth, color, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(color)
    if depth != 8 or channels is None or interlace:
        sys.exit(f'mark spares: {path} is not an 8-bit RGB or RGBA picture')
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row_index in range(height):
        start = row_index * (stride + 1)
        kind = raw[start]
        row = bytearray(raw[start + 1:start + 1 + stride])

        # Undo the row filter
        for index in range(stride):
            left = row[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                row[index] = (row[index] + left) & 0xff
            elif kind == 2:
                row[index] = (row[index] + up) & 0xff
            elif kind == 3:
                row[index] = (row[index] + (left + up) // 2) & 0xff
            elif kind == 4:
                guess = left + up - corner
                distances = (abs(guess - left), abs(guess - up), abs(guess - corner))
                predictor = (left, up, corner)[distances.index(min(distances))]
                row[index] = (row[index] + predictor) & 0xff
            elif kind != 0:
                sys.exit(f'mark spares: unknown PNG filter {kind}')
        rows.append(row)
        previous = row
    return width, height, channels, rows


def write_png(path, width, height, channels, rows):
    raw = b''.join(b'\x00' + bytes(row) for row in rows)
    color = {3: 2, 4: 6}[channels]

    def chunk(kind, body):
        return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, color, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--png', required=True, help='picture drawn of the whole die')
    parser.add_argument('--def', dest='def_file', required=True, help='layout that the picture shows')
    parser.add_argument('--resolution', type=float, required=True, help='micrometres a pixel')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # Find the die and each cluster's box
    text = open(args.def_file).read()
    match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    if not match or not die:
        sys.exit(f'mark spares: no units or die area in {args.def_file}')
    units = float(match.group(1))
    die_x0, die_y0, die_x1, die_y1 = (int(value) / units for value in die.groups())
    boxes = {}
    for name, x, y in re.findall(r'^\s*- (spare_[a-z0-9]+_\d+)_\S+ \S+ .*?\( (-?\d+) (-?\d+) \)', text, re.M):
        x, y = int(x) / units, int(y) / units
        box = boxes.setdefault(name, [x, y, x, y])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x + 1.0), max(box[3], y + 0.27)
    if not boxes:
        sys.exit(f'mark spares: no spare cells in {args.def_file}')

    # Map the die onto the picture, which centres it, and draw a frame round each cluster
    width, height, channels, rows = read_png(args.png)
    margin_x = (width - (die_x1 - die_x0) / args.resolution) / 2
    margin_y = (height - (die_y1 - die_y0) / args.resolution) / 2
    if margin_x < 0 or margin_y < 0:
        sys.exit('mark spares: the picture is smaller than the die at this resolution')
    color = bytes((255, 255, 255, 255)[:channels])
    pad = 2.0
    for x0, y0, x1, y1 in boxes.values():
        left = int(margin_x + (x0 - pad - die_x0) / args.resolution)
        right = int(margin_x + (x1 + pad - die_x0) / args.resolution)
        top = int(height - margin_y - (y1 + pad - die_y0) / args.resolution)
        bottom = int(height - margin_y - (y0 - pad - die_y0) / args.resolution)
        for thickness in range(3):
            for column in range(left - thickness, right + thickness + 1):
                for row in (top - thickness, bottom + thickness):
                    if 0 <= row < height and 0 <= column < width:
                        rows[row][column * channels:(column + 1) * channels] = color
            for row in range(top - thickness, bottom + thickness + 1):
                for column in (left - thickness, right + thickness):
                    if 0 <= row < height and 0 <= column < width:
                        rows[row][column * channels:(column + 1) * channels] = color
    write_png(args.out, width, height, channels, rows)
    print(f'mark spares: {len(boxes)} clusters marked on {args.out}')


if __name__ == '__main__':
    main()
