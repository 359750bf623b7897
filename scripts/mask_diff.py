#!/usr/bin/env python3
"""Mask layers that differ between two GDS files of one block (klayout -b -r, or python with klayout).

Both files must place the same cells, drawn the same. Each listed layer is then compared as drawn
and pin shapes merged: a layer differs when the XOR of the two files on it is not empty. Layers
named in HELD must not differ, and every other layer is reported. Exits 1 when the cells differ, a
held layer differs or a file can't be read.
"""

import os
import sys

import klayout.db as db

# Library cells and macros; the other cells of the stream are vias
CELL_PREFIX = 'sky130_'

# sky130 layer numbers: drawing, pin
LAYERS = {
    'nwell': [(64, 20)], 'diff': [(65, 20)], 'tap': [(65, 44)], 'poly': [(66, 20)], 'licon1': [(66, 44)],
    'li1': [(67, 20), (67, 16)], 'mcon': [(67, 44)], 'met1': [(68, 20), (68, 16)], 'via': [(68, 44)],
    'met2': [(69, 20), (69, 16)], 'via2': [(69, 44)], 'met3': [(70, 20), (70, 16)], 'via3': [(70, 44)],
    'met4': [(71, 20), (71, 16)], 'via4': [(71, 44)], 'met5': [(72, 20), (72, 16)],
}


def is_cell(name):
    return name.startswith(CELL_PREFIX)


def wiring_region(layout, top, pairs):
    """The top cell's shapes and its vias, which the stream writes as cells of their own."""
    cells = [index for index in range(layout.cells()) if is_cell(layout.cell(index).name)]
    shapes = db.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes_iterator = top.begin_shapes_rec(index)
            shapes_iterator.unselect_cells(cells)
            shapes.insert(shapes_iterator)
    return shapes


def flat_region(layout, top, pairs, window):
    shapes = db.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            for box in window.each_merged():
                shapes.insert(top.begin_shapes_rec_overlapping(index, box.bbox()))
    return shapes.merged() & window


def placements(layout, top):
    return sorted((layout.cell(instance.cell_index).name, str(instance.trans))
                  for instance in top.each_inst() if is_cell(layout.cell(instance.cell_index).name))


def cell_shapes(layout, name):
    cell = layout.cell(name)
    result = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        result.append((info.layer, info.datatype, sorted(str(shape) for shape in cell.shapes(index).each())))
    return sorted(result)


def main():
    base_file = os.environ['BASE_GDS']
    changed_file = os.environ['CHANGED_GDS']
    held = os.environ.get('HELD', '').split()
    unknown = [name for name in held if name not in LAYERS]
    if unknown:
        print(f'FAIL unknown held layers {unknown}')
        return 1
    layouts = []
    for path in (base_file, changed_file):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            print(f'FAIL {path} has {len(layout.top_cells())} top cells')
            return 1
        layouts.append((layout, layout.top_cells()[0]))
    failures = 0
    changed = []

    # The cells and their places; the wiring then lies in the top cell and its vias
    base_places = placements(*layouts[0])
    same_places = base_places == placements(*layouts[1])
    names = sorted({name for name, trans in base_places})
    other = [name for name in names
             if layouts[1][0].cell(name) is None or cell_shapes(layouts[0][0], name) != cell_shapes(layouts[1][0], name)]
    if same_places and not other:
        print(f'PASS cells: {len(base_places)} placed cells of {len(names)} kinds, the same places and drawings')
    else:
        print(f'FAIL cells: places {"the same" if same_places else "differ"}, {len(other)} kinds drawn differently {other[:3]}')
        failures += 1

    # A layer differs where the wiring differs and the whole layer, cells included, differs there
    # too, since a wire can change inside a cell's own shape without changing the mask.
    for name, pairs in LAYERS.items():
        base = wiring_region(*layouts[0], pairs)
        new = wiring_region(*layouts[1], pairs)
        difference = base ^ new
        if not difference.is_empty():
            window = db.Region([piece.bbox().enlarged(1000, 1000) for piece in difference.each()]).merged()
            difference = flat_region(*layouts[0], pairs, window) ^ flat_region(*layouts[1], pairs, window)
        area = difference.area() * layouts[0][0].dbu ** 2
        if difference.is_empty():
            state = 'same'
        else:
            state = f'differs, {difference.count()} pieces, {area:.3f} um2 of XOR'
            changed.append(name)
        verdict = 'FAIL' if name in held and not difference.is_empty() else 'PASS'
        failures += verdict == 'FAIL'
        print(f'{verdict} {name}: {state}{" (held)" if name in held else ""}')
    print(f'layers that differ: {" ".join(changed) if changed else "none"}')
    print(f'{len(LAYERS) + 1 - failures} passed, {failures} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
