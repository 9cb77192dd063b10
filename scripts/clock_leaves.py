#!/usr/bin/env python3
"""Clock tree leaves of a placed DEF, by what feeds them.

Each net named clknet_leaf_* is a leaf of the clock tree. Its sinks are the clock pins on it
(CLK of registers and gates, clk of macros). The leaf is traced up through the buffers that drive
it to its root: a clock gate (an ICG cell) or the clock port. For each root kind the table gives
the leaves with at most --small sinks and those with more, their sinks, and the median span of
their sinks' placement (width plus height, um), which is the measure a leaf's diameter limit
bounds. The script fails when the DEF has no leaf, when a leaf's driver is missing from the
components, or when the trace up does not end.
"""
import argparse
import re
import statistics
import sys
from collections import defaultdict

COMPONENT = re.compile(r'- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)')
NET = re.compile(r'- (\S+)((?:\s+\( \S+ \S+ \))+)')
PIN = re.compile(r'\( (\S+) (\S+) \)')


def section(text, name):
    start = text.find('\n%s ' % name)
    end = text.find('END %s' % name)
    if start < 0 or end < 0:
        sys.exit('clock_leaves: the DEF has no %s section' % name)
    return text[start:end]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--small', type=int, default=16)
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not units:
        sys.exit('clock_leaves: the DEF has no UNITS line')
    dbu = int(units.group(1))
    where, master = {}, {}
    for m in COMPONENT.finditer(section(text, 'COMPONENTS')):
        where[m.group(1)] = (int(m.group(3)) / dbu, int(m.group(4)) / dbu)
        master[m.group(1)] = m.group(2)
    pins_of, driver, clock_in = {}, {}, {}
    for m in NET.finditer(section(text, 'NETS')):
        net = m.group(1)
        pins = PIN.findall(m.group(2))
        pins_of[net] = pins
        for inst, pin in pins:
            if pin in ('Y', 'GCLK'):
                driver[net] = inst
            elif pin in ('A', 'CLK'):
                clock_in.setdefault(inst, {})[pin] = net

    def root(net):
        for _ in range(64):
            inst = driver.get(net)
            if inst is None:
                return 'port'
            if inst not in master:
                sys.exit('clock_leaves: driver %s of %s is not a component' % (inst, net))
            if master[inst].startswith('ICG'):
                return 'gate'
            ins = clock_in.get(inst, {})
            net = ins.get('A') or ins.get('CLK')
            if net is None:
                sys.exit('clock_leaves: %s (%s) has no clock input' % (inst, master[inst]))
        sys.exit('clock_leaves: the trace up from a leaf did not end')

    table = defaultdict(list)
    for net, pins in pins_of.items():
        if not net.startswith('clknet_leaf'):
            continue
        sinks = [inst for inst, pin in pins
                 if pin in ('CLK', 'clk') and not master.get(inst, '').startswith(('BUF', 'INV'))]
        points = [where[inst] for inst in sinks if inst in where]
        if len(points) != len(sinks) or not sinks:
            sys.exit('clock_leaves: leaf %s has %d sinks, %d of them placed' % (net, len(sinks), len(points)))
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        size = 'small' if len(sinks) <= args.small else 'large'
        table[(root(net), size)].append((len(sinks), max(xs) - min(xs) + max(ys) - min(ys)))
    if not table:
        sys.exit('clock_leaves: %s has no clknet_leaf net' % args.def_file)
    print('clock leaves of %s (small: at most %d sinks)' % (args.def_file, args.small))
    print('%-6s %-6s %7s %7s %16s' % ('root', 'size', 'leaves', 'sinks', 'median span um'))
    for key in sorted(table):
        rows = table[key]
        print('%-6s %-6s %7d %7d %16.1f' % (key[0], key[1], len(rows), sum(n for n, _ in rows),
                                            statistics.median(s for _, s in rows)))
    print('total         %7d %7d' % (sum(len(r) for r in table.values()),
                                     sum(n for r in table.values() for n, _ in r)))


if __name__ == '__main__':
    main()
