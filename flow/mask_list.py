#!/usr/bin/env python3
# Mask list of two layouts

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db

METAL_ONLY = re.compile(r'^(M[1-7]|V[1-6])$')


def fail(message):
    print(f'mask list: FAIL, {message}')
    sys.exit(2)


def layer_names(properties, technology):
    names = {}

    # Take the names of the kit's layer properties
    for entry in tree.parse(properties).getroot().iter('properties'):
        source = re.match(r'(\d+)/(\d+)', entry.findtext('source') or '')
        words = (entry.findtext('name') or '').split()
        if source and len(words) > 3 and words[1] == '/':
            names[(int(source.group(1)), int(source.group(2)))] = ' '.join(words[3:])

    # Fill the gaps from the layer map that the DEF reader uses
    text = tree.parse(technology).getroot().findtext('.//lefdef/layer-map') or ''
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name.replace('.', ' '))
    return names


def may_change(name):
    return name is not None and METAL_ONLY.match(name.split()[0]) is not None


def read_top(path, top_name):
    if not os.path.isfile(path):
        fail(f'no layout {path}')
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        fail(f'no cell {top_name} in {path}')
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def flat_texts(top, index):
    if index is None:
        return set()

    # Skip layers that no cell holds texts on, because even an empty flat walk visits every instance
    layout = top.layout()
    if not any(next(cell.shapes(index).each(db.Shapes.STexts), None) for cell in layout.each_cell()):
        return set()
    return {(text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each()}


def main():
    kit = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'KLayout')
    parser = argparse.ArgumentParser(description='Layer-by-layer XOR of two layouts of one top cell')
    parser.add_argument('new', help='changed layout')
    parser.add_argument('base', help='layout that it must match on the frozen layers')
    parser.add_argument('--top', default='ceq_engine')
    parser.add_argument('--properties', default=os.path.join(kit, 'asap7.lyp'), help='kit layer properties')
    parser.add_argument('--technology', default=os.path.join(kit, 'asap7.lyt'), help='kit technology with its layer map')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--tile', type=float, default=40.0, help='tile edge in um')
    parser.add_argument('--out', help='table to write beside the printout')
    args = parser.parse_args()
    for path in (args.properties, args.technology):
        if not os.path.isfile(path):
            fail(f'no kit file {path}')
    names = layer_names(args.properties, args.technology)
    start = time.time()

    # Read both layouts
    new_layout, new_top, new_layers = read_top(args.new, args.top)
    base_layout, base_top, base_layers = read_top(args.base, args.top)
    if abs(new_layout.dbu - base_layout.dbu) > 1e-12:
        fail(f'database units differ ({new_layout.dbu} and {base_layout.dbu} um)')
    print(f'mask list: read {args.new} and {args.base} in {time.time() - start:.1f} s')

    # XOR every layer in tiles, both files flattened
    # Polygons are cut at tile edges, so each result is merged again before its polygons are counted.
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = new_layout.dbu
    processor.tile_size(args.tile, args.tile)
    empty = db.Region()
    results = {}
    for number, key in enumerate(sorted(set(new_layers) | set(base_layers))):
        for side, layout, top, layers in (('new', new_layout, new_top, new_layers),
                                          ('base', base_layout, base_top, base_layers)):
            if key in layers:
                processor.input(f'{side}{number}', top.begin_shapes_rec(layers[key]))
            else:
                processor.input(f'{side}{number}', empty)
        results[key] = db.Region()
        processor.output(f'xor{number}', results[key])
        processor.queue(f'_output(xor{number}, new{number} ^ base{number})')
    processor.execute('mask list')
    print(f'mask list: XOR of {len(results)} layers in tiles of {args.tile:g} um on {args.threads} threads, '
          f'{time.time() - start:.1f} s')

    # Compare the texts, which the XOR does not see
    rows = []
    for key, region in sorted(results.items()):
        region.merge()
        texts = len(flat_texts(new_top, new_layers.get(key)) ^ flat_texts(base_top, base_layers.get(key)))
        if region.is_empty() and texts == 0:
            continue
        name = names.get(key)
        if key not in new_layers or key not in base_layers:
            where = 'only in ' + ('new' if key in new_layers else 'base')
        else:
            where = 'both'
        verdict = 'may change' if may_change(name) else 'FROZEN'
        area = region.area() * new_layout.dbu * new_layout.dbu
        rows.append((f'{key[0]}/{key[1]}', name or '(unnamed)', region.count(), area, texts, where, verdict))

    # Write the table
    allowed = sorted(key for key, name in names.items() if may_change(name))
    lines = [f'Mask list of {args.new} against {args.base}, top cell {args.top}, both flattened',
             'Changed shapes are the merged polygons of each layer\'s XOR, with the texts that only one file holds.',
             'Layers that may change: ' + ', '.join(f'{layer}/{datatype} {names[(layer, datatype)]}'
                                                    for layer, datatype in allowed),
             '']
    header = ('layer', 'name', 'xor polygons', 'xor area um2', 'texts', 'present', 'verdict')
    table = [header] + [(row[0], row[1], str(row[2]), f'{row[3]:.4f}', str(row[4]), row[5], row[6]) for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        lines.append('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if not rows:
        lines.append('(no layer differs)')
    frozen = [row for row in rows if row[6] == 'FROZEN']
    lines.append('')
    if frozen:
        lines.append('mask list: FAIL, frozen layers differ: ' + ', '.join(f'{row[0]} {row[1]}' for row in frozen))
    elif rows:
        lines.append('mask list: PASS, every changed layer is within M1 to M7 and V1 to V6: ' +
                     ', '.join(f'{row[0]} {row[1]}' for row in rows))
    else:
        lines.append('mask list: PASS, no layer differs')
    lines.append(f'mask list: {time.time() - start:.1f} s')
    report = '\n'.join(lines) + '\n'
    print(report, end='')
    if args.out:
        with open(args.out, 'w') as out:
            out.write(report)
    sys.exit(1 if frozen else 0)


if __name__ == '__main__':
    main()
