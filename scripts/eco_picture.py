#!/usr/bin/env python3
"""Picture of a layout's outline, macros and keep-out, with the cells of a late change marked, as SVG."""

import argparse
import fnmatch
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='macro LEFs, for their sizes')
    parser.add_argument('--mark', nargs='+', required=True, help='instance name patterns')
    parser.add_argument('--title', default='')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    sizes = {}
    for path in arguments.lef:
        text = open(path).read()
        for name, width, height in re.findall(r'^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.S | re.M):
            sizes[name] = (float(width), float(height))

    text = open(arguments.def_file).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(value) / units for value in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    components = text[text.index('\nCOMPONENTS'):text.index('\nEND COMPONENTS')]
    macros = []
    marked = []
    for name, master, x, y, orient in re.findall(
            r'-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', components):
        plain = name.replace('\\', '')
        x, y = float(x) / units, float(y) / units
        if master in sizes:
            width, height = sizes[master]
            if orient in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            macros.append((x, y, width, height))
        if any(fnmatch.fnmatchcase(plain, pattern) for pattern in arguments.mark):
            marked.append((x, y))
    blockages = [[float(value) / units for value in box] for box in re.findall(
        r'- PLACEMENT\s*(?:\+ \w+\s*)*RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text)]

    scale = 3.0
    width, height = die[2] * scale, die[3] * scale

    def box(x0, y0, x1, y1, style):
        return '<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" %s/>\n' % (
            x0 * scale, height - y1 * scale, (x1 - x0) * scale, (y1 - y0) * scale, style)
    with open(arguments.out, 'w') as handle:
        handle.write('<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">\n' % (width, height + 24))
        handle.write(box(*die, 'fill="#101010" stroke="#808080"'))
        for x0, y0, x1, y1 in blockages:
            handle.write(box(x0, y0, x1, y1, 'fill="#402840"'))
        for x, y, w, h in macros:
            handle.write(box(x, y, x + w, y + h, 'fill="#305070" stroke="#6090c0"'))
        for x, y in marked:
            handle.write('<circle cx="%.1f" cy="%.1f" r="2" fill="#ff3030"/>\n' % (x * scale, height - y * scale))
        handle.write('<text x="4" y="%d" fill="#000000" font-family="sans-serif" font-size="14">%s (%d cells marked)</text>\n'
                     % (height + 18, arguments.title, len(marked)))
        handle.write('</svg>\n')


if __name__ == '__main__':
    main()
