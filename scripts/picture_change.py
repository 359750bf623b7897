#!/usr/bin/env python3
"""Picture of a change in metal: where the wiring of two GDS files of one block differs.

BASE_GDS and CHANGED_GDS as for mask_diff.py, CHANGED_DEF for the SRAMs and the spare cells
listed in USED_SPARES, PICTURE_PNG for the picture (about 800 pixels across).
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mask_diff  # noqa: E402

LAYERS = ['met1', 'met2', 'met3']
COLOURS = {'met1': 0x3070ff, 'met2': 0xe03030, 'met3': 0x20a040}
MARK_UM = 12.0


def main():
    layouts = []
    for path in (os.environ['BASE_GDS'], os.environ['CHANGED_GDS']):
        layout = db.Layout()
        layout.read(path)
        layouts.append((layout, layout.top_cells()[0]))
    dbu = layouts[0][0].dbu

    picture = db.Layout()
    picture.dbu = dbu
    top = picture.create_cell('change')
    numbers = {}
    for number, name in enumerate(LAYERS, start=1):
        numbers[name] = number
        difference = mask_diff.wiring_region(*layouts[0], mask_diff.LAYERS[name]) ^ \
            mask_diff.wiring_region(*layouts[1], mask_diff.LAYERS[name])
        top.shapes(picture.layer(number, 0)).insert(difference.sized(int(1.0 / dbu)))

    text = open(os.environ['CHANGED_DEF']).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    scale = 1.0 / units / dbu
    die = [int(value) for value in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    top.shapes(picture.layer(10, 0)).insert(db.Box(*[round(value * scale) for value in die]))
    for x, y, orient in re.findall(r'- \S+ sky130_sram_2kbyte_1rw1r_32x512_8 \+ \w+ \( (\d+) (\d+) \) (\w+)', text):
        width, height = 683.1, 416.54
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        x0, y0 = int(x) * scale, int(y) * scale
        top.shapes(picture.layer(11, 0)).insert(
            db.Box(round(x0), round(y0), round(x0 + width / dbu), round(y0 + height / dbu)))
    used = [line.strip() for line in open(os.environ['USED_SPARES']) if line.strip()]
    places = dict(re.findall(r'- (spare_\S+) \S+ \+ FIXED \( (\d+ \d+) \)', text))
    missing = [name for name in used if name not in places]
    if missing:
        print(f'picture_change: {len(missing)} used spares not in the DEF, such as {missing[:3]}')
        return 1
    half = MARK_UM / 2 / dbu
    for name in used:
        x, y = (int(value) * scale for value in places[name].split())
        top.shapes(picture.layer(12, 0)).insert(db.Box(round(x - half), round(y - half), round(x + half), round(y + half)))

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.show_layout(picture, False)
    view.clear_layers()
    styles = [(10, 0x000000, False), (11, 0x909090, False)] + \
        [(numbers[name], COLOURS[name], True) for name in LAYERS] + [(12, 0xd09000, True)]
    for layer, colour, filled in styles:
        node = lay.LayerPropertiesNode()
        node.source = f'{layer}/0'
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 0 if filled else 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(os.environ['PICTURE_PNG'], 800, 480)
    print(f'picture_change: {len(used)} spares and the wiring of {", ".join(LAYERS)} that differs')
    return 0


if __name__ == '__main__':
    sys.exit(main())
