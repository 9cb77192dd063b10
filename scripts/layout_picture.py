#!/usr/bin/env python3
"""Small picture of a routed layout: core, macros, keep-out and the signal pins by interface, as PNG."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# interface groups by pin name, first match wins
PIN_GROUPS = [
    ('cp_', ['cp_*'], '#e06010'),
    ('up_', ['up_*'], '#c09000'),
    ('sm_', ['sm_*'], '#1080d0'),
    ('ahb_', ['ahb_*'], '#20a040'),
    ('scan_', ['scan_*', 'test_mode'], '#9040c0'),
    ('clocks, resets', ['*_clk', '*_rst_n'], '#d02020'),
]

# Pins are far thinner than a pixel, so each is drawn as a tick this long outside the die and at
# least this wide.
PIN_LENGTH = 7.0
PIN_WIDTH = 0.8

# picture layers
DIE, CORE, KEEPOUT, LARGE_MACRO, SMALL_MACRO, LABEL, FIRST_PIN = 1, 2, 3, 4, 5, 20, 10


def group_of(pin):
    for index, (_, patterns, _) in enumerate(PIN_GROUPS):
        if any(re.fullmatch(pattern.replace('*', '.*'), pin) for pattern in patterns):
            return index
    return None


def read_macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, width, height in re.findall(r'^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def points(line, units):
    values = []
    for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', line):
        values += [float(x) / units, float(y) / units]
    return values


def read_def(path, sizes):
    """Die, macros, hard placement blockages and signal pins of a DEF, in um."""
    die = None
    macros = []
    keepouts = []
    pins = []
    units = 1000.0
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] in ('COMPONENTS', 'PINS', 'BLOCKAGES'):
                section = words[0]
                continue
            if words[0] in ('NETS', 'SPECIALNETS') and die and macros and pins:
                # The wiring follows, and nothing below it is drawn.
                break

            if section is None:
                if words[0] == 'UNITS':
                    units = float(words[3])
                elif words[0] == 'DIEAREA':
                    die = tuple(points(line, units)[:4])

            elif section == 'COMPONENTS':
                if len(words) > 2 and words[0] == '-' and words[2] in sizes:
                    place = re.search(r'(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', line)
                    width, height = sizes[words[2]]
                    if place.group(3) in ('E', 'W', 'FE', 'FW'):
                        width, height = height, width
                    x, y = float(place.group(1)) / units, float(place.group(2)) / units
                    macros.append((words[2], (x, y, x + width, y + height)))

            elif section == 'PINS':
                if words[0] == '-':
                    pin = {'name': words[1], 'signal': 'USE' not in words or words[words.index('USE') + 1] == 'SIGNAL'}
                elif pin is not None and 'LAYER' in words and 'shape' not in pin:
                    pin['shape'] = points(line, units)[:4]
                elif pin is not None and ('PLACED' in words or 'FIXED' in words):
                    x, y = points(line, units)[:2]
                    if pin['signal'] and 'shape' in pin:
                        x0, y0, x1, y1 = pin['shape']
                        pins.append((pin['name'], (x + x0, y + y0, x + x1, y + y1)))
                    pin = None

            elif section == 'BLOCKAGES':
                if words[:2] == ['-', 'PLACEMENT'] and 'SOFT' not in words and 'PARTIAL' not in words:
                    keepouts.append(tuple(points(line, units)[:4]))
    return die, macros, keepouts, pins


def pin_tick(box, die):
    x0, y0, x1, y1 = box
    center_x, center_y = (x0 + x1) / 2, (y0 + y1) / 2
    distances = {'west': x0 - die[0], 'east': die[2] - x1, 'south': y0 - die[1], 'north': die[3] - y1}
    side = min(distances, key=distances.get)
    if side in ('west', 'east'):
        half = max(y1 - y0, PIN_WIDTH) / 2
        if side == 'west':
            return die[0] - PIN_LENGTH, center_y - half, die[0], center_y + half
        return die[2], center_y - half, die[2] + PIN_LENGTH, center_y + half
    half = max(x1 - x0, PIN_WIDTH) / 2
    if side == 'south':
        return center_x - half, die[1] - PIN_LENGTH, center_x + half, die[1]
    return center_x - half, die[3], center_x + half, die[3] + PIN_LENGTH


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='macro LEFs, for their sizes')
    parser.add_argument('--core-margin', type=float, required=True, help='core inset from the die, um')
    parser.add_argument('--width', type=int, default=600)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    sizes = read_macro_sizes(arguments.lef)
    die, macros, keepouts, pins = read_def(arguments.def_file, sizes)
    if die is None or not macros or not pins:
        raise SystemExit('%s: no die, macros or pins found' % arguments.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('picture')
    margin = arguments.core_margin

    def layer(number):
        return layout.layer(number, 0)

    def add_box(number, box):
        top.shapes(layer(number)).insert(db.DBox(*box))

    def add_text(number, text, x, y, halign=1):
        label = db.DText(text, x, y)
        label.halign = halign
        label.valign = 1
        top.shapes(layer(number)).insert(label)

    # die, core, keep-out and macros
    top.shapes(layer(DIE)).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
                                          db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])], 0.6))
    add_box(CORE, (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin))
    for box in keepouts:
        add_box(KEEPOUT, box)
        add_text(LABEL, 'keep-out', (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    largest = max(sizes, key=lambda name: sizes[name][0] * sizes[name][1])
    for master, box in macros:
        add_box(LARGE_MACRO if master == largest else SMALL_MACRO, box)

    # pins
    for name, box in pins:
        group = group_of(name)
        if group is not None:
            add_box(FIRST_PIN + group, pin_tick(box, die))

    # legend under the die, spaced by the labels' length at the picture's scale
    room = PIN_LENGTH + 4
    scale = arguments.width / (die[2] - die[0] + 2 * room)
    character = 8 / scale
    legend_y = die[1] - PIN_LENGTH - 10
    x = die[0]
    for index, (label, _, _) in enumerate(PIN_GROUPS):
        add_box(FIRST_PIN + index, (x, legend_y - 2.5, x + 5, legend_y + 2.5))
        add_text(LABEL, label, x + 7, legend_y, 0)
        x += 7 + len(label) * character + 14

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-color', '#000000')
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def style(number, fill, frame, pattern):
        node = lay.LayerPropertiesNode()
        node.source = '%d/0' % number
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)

    style(CORE, '#f4f4f0', '#a0a0a0', 0)
    style(DIE, '#404040', '#404040', 0)
    style(KEEPOUT, '#e0a0a0', '#b03030', 5)
    style(LARGE_MACRO, '#8aa8c8', '#305078', 0)
    style(SMALL_MACRO, '#a8c8e8', '#305078', 0)
    for index, (_, _, color) in enumerate(PIN_GROUPS):
        style(FIRST_PIN + index, color, color, 0)
    # Texts take the view's text colour. The label layer's own colour is the background's, which
    # hides the mark that the view draws at each text's origin.
    style(LABEL, '#ffffff', '#ffffff', 0)

    target = db.DBox(die[0] - room, legend_y - 6, die[2] + room, die[3] + room)
    height = int(round(arguments.width * target.height() / target.width()))
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 2, 0, target, False)
    print('%s: %d macros, %d keep-out, %d signal pins' % (arguments.out, len(macros), len(keepouts), len(pins)))


if __name__ == '__main__':
    main()
