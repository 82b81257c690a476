#!/usr/bin/env python3
"""Spare cluster marks on a layout picture"""

import argparse
import csv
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


def section(text, name, path):
    start = re.search(rf'^{name} \d+ ;', text, re.M)
    end = text.find(f'\nEND {name}', start.end()) if start else -1
    if end < 0:
        sys.exit(f'mark spares: no {name} section in {path}')
    return text[start.end():end]


def read_used_spares(path, placed):
    with open(path, newline='') as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ['name', 'master', 'cluster', 'function', 'net']:
            sys.exit(f'mark spares: {path} starts with {header}, not name,master,cluster,function,net')
        used = []
        for row in reader:
            if len(row) != 5 or '' in row:
                sys.exit(f'mark spares: unparsed line in {path}: {",".join(row)}')
            name, master, cluster = row[:3]
            if name not in placed or placed[name][0] != master or not name.startswith(f'spare_{cluster}_'):
                sys.exit(f'mark spares: used spare {name} ({master} in {cluster}) is not a spare of the layout')
            used.append(name)
    if not used:
        sys.exit(f'mark spares: no used spare in {path}')
    return used


def read_changed_nets(path, text, def_path):
    wanted = {line.strip().replace('\\', '') for line in open(path) if line.strip()}
    if not wanted:
        sys.exit(f'mark spares: no net in {path}')

    # Collect each listed net's connections, which end at its first property or at its semicolon
    pins = {}
    current = None
    for line in section(text, 'NETS', def_path).splitlines():
        words = line.split()
        if words[:1] == ['-']:
            name = words[1].replace('\\', '')
            current = pins.setdefault(name, []) if name in wanted else None
            words = words[2:]
        if current is None:
            continue
        for index, word in enumerate(words):
            if word in ('+', ';'):
                current = None
                break
            if word == '(' and index + 2 < len(words):
                current.append((words[index + 1], words[index + 2]))
    missing = sorted(wanted - set(pins))
    if missing:
        sys.exit(f'mark spares: {len(missing)} changed nets not in {def_path}: {" ".join(missing[:10])}')
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--png', required=True, help='picture drawn of the whole die')
    parser.add_argument('--def', dest='def_file', required=True, help='layout that the picture shows')
    parser.add_argument('--resolution', type=float, required=True, help='micrometres a pixel')
    parser.add_argument('--used-spares', help='spares that a metal-only change uses (name,master,cluster,function,net)')
    parser.add_argument('--changed-nets', help='nets that a metal-only change touched, one a line')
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

    # Place every component and port, for the used spares and the changed nets
    placed = {}
    ports = {}
    if args.used_spares or args.changed_nets:
        components = section(text, 'COMPONENTS', args.def_file)
        for name, master, x, y in re.findall(r'^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)',
                                             components, re.M):
            placed[name.replace('\\', '')] = (master, int(x) / units, int(y) / units)
        for name, x, y in re.findall(r'^\s*- (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)',
                                     section(text, 'PINS', args.def_file), re.M):
            ports[name.replace('\\', '')] = (int(x) / units, int(y) / units)
    used = read_used_spares(args.used_spares, placed) if args.used_spares else []
    nets = read_changed_nets(args.changed_nets, text, args.def_file) if args.changed_nets else {}

    # Map the die onto the picture, which centres it
    width, height, channels, rows = read_png(args.png)
    margin_x = (width - (die_x1 - die_x0) / args.resolution) / 2
    margin_y = (height - (die_y1 - die_y0) / args.resolution) / 2
    if margin_x < 0 or margin_y < 0:
        sys.exit('mark spares: the picture is smaller than the die at this resolution')

    def pixels(x0, y0, x1, y1):
        return (int(margin_x + (x0 - die_x0) / args.resolution), int(height - margin_y - (y1 - die_y0) / args.resolution),
                int(margin_x + (x1 - die_x0) / args.resolution), int(height - margin_y - (y0 - die_y0) / args.resolution))

    def paint(row, column, color):
        if 0 <= row < height and 0 <= column < width:
            rows[row][column * channels:(column + 1) * channels] = bytes(color[:channels])

    def frame(box, color, thickness):
        left, top, right, bottom = pixels(*box)
        for step in range(thickness):
            for column in range(left - step, right + step + 1):
                paint(top - step, column, color)
                paint(bottom + step, column, color)
            for row in range(top - step, bottom + step + 1):
                paint(row, left - step, color)
                paint(row, right + step, color)

    def fill(box, color):
        left, top, right, bottom = pixels(*box)
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                paint(row, column, color)

    # Frame each cluster in white
    pad = 2.0
    for x0, y0, x1, y1 in boxes.values():
        frame((x0 - pad, y0 - pad, x1 + pad, y1 + pad), (255, 255, 255, 255), 3)

    # Outline each changed net's pins in orange, with a dot at each pin, both rimmed in black
    # A pin is drawn at its cell's origin, which is close enough at the picture's scale.
    orange = (255, 140, 0, 255)
    black = (0, 0, 0, 255)
    unplaced = 0
    for name, connections in nets.items():
        points = []
        for instance, pin in connections:
            if instance == 'PIN' and pin.replace('\\', '') in ports:
                points.append(ports[pin.replace('\\', '')])
            elif instance.replace('\\', '') in placed:
                points.append(placed[instance.replace('\\', '')][1:])
            else:
                unplaced += 1
        if not points:
            continue
        extent = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points) + 0.5,
                  max(y for _, y in points) + 0.27)
        frame(extent, black, 2)
        frame(extent, orange, 1)
        for x, y in points:
            fill((x - 0.75, y - 0.75, x + 1.0, y + 1.0), black)
            fill((x - 0.5, y - 0.5, x + 0.75, y + 0.75), orange)

    # Fill each used spare in yellow, with a black rim so that it shows on any layer colour
    for name in used:
        _, x, y = placed[name]
        fill((x - 0.5, y - 0.5, x + 1.5, y + 0.8), (255, 240, 0, 255))
        frame((x - 0.75, y - 0.75, x + 1.75, y + 1.05), black, 1)
    write_png(args.out, width, height, channels, rows)
    print(f'mark spares: {len(boxes)} clusters marked on {args.out}')
    if args.changed_nets:
        pins = sum(len(connections) for connections in nets.values())
        print(f'mark spares: {len(nets)} changed nets outlined in orange, {pins} pins, {unplaced} of them unplaced')
    if args.used_spares:
        print(f'mark spares: {len(used)} used spares filled in yellow')


if __name__ == '__main__':
    main()
