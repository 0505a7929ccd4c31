#!/usr/bin/env python3
"""Detours in a routed DEF: the signal nets whose routed wire is longer than twice
the half perimeter of their pins' box plus 100 um. A report, not a check: it judges
no limit.

    scripts/route_detours.py ROUTED.def [ROWS]

Wire length sums the ROUTED and NEW segments of each net; the pins' box takes the
placed origin of each component on the net. Ports are left out of the box.
"""
import re
import sys

COMPONENT = re.compile(r'- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)')
SEGMENT = re.compile(r'(?:\+ ROUTED|NEW) (\S+) \( (\d+) (\d+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)')


def main():
    if len(sys.argv) < 2:
        sys.exit('usage: route_detours.py ROUTED.def [ROWS]')
    rows_shown = int(sys.argv[2]) if len(sys.argv) > 2 else 25
    dbu = None
    components = {}
    nets = []
    section = None
    net = None
    with open(sys.argv[1]) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith('UNITS DISTANCE MICRONS'):
                dbu = int(text.split()[3])
            elif text.startswith('COMPONENTS '):
                section = 'components'
            elif text.startswith('NETS '):
                section = 'nets'
            elif text.startswith('END '):
                section = None
            elif section == 'components':
                match = COMPONENT.match(text)
                if match:
                    components[match.group(1)] = (int(match.group(3)), int(match.group(4)))
            elif section == 'nets':
                if text.startswith('- '):
                    net = {'name': text.split()[1], 'pins': [], 'length': 0}
                    nets.append(net)
                if net is None:
                    continue
                net['pins'] += [inst for inst, _ in re.findall(r'\( (\S+) (\S+) \)', text) if inst in components]
                match = SEGMENT.match(text)
                if match:
                    x1, y1 = int(match.group(2)), int(match.group(3))
                    x2 = x1 if match.group(4) == '*' else int(match.group(4))
                    y2 = y1 if match.group(5) == '*' else int(match.group(5))
                    net['length'] += abs(x2 - x1) + abs(y2 - y1)
                if text.endswith(';'):
                    net = None
    if dbu is None or not components or not nets:
        sys.exit('route_detours: no units, components or nets read from ' + sys.argv[1])
    rows = []
    for net in nets:
        points = [components[pin] for pin in net['pins']]
        if len(points) < 2:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        half_perimeter = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
        rows.append((net['length'] / dbu, half_perimeter, len(points), net['name']))
    if not any(row[0] for row in rows):
        sys.exit('route_detours: no routed wire in ' + sys.argv[1])
    detoured = [row for row in rows if row[0] > 2 * row[1] + 100]
    print('route: %d nets, %d with wire over 2 HPWL + 100 um, %.0f um beyond HPWL'
          % (len(rows), len(detoured), sum(row[0] - row[1] for row in detoured)))
    for row in sorted(rows, key=lambda row: row[0] - 2 * row[1], reverse=True)[:rows_shown]:
        print('route: %8.0f um wire, %8.0f um HPWL, %4d pins, %s' % row)


if __name__ == '__main__':
    main()
