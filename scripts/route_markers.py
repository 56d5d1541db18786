#!/usr/bin/env python3
"""Summarises the detailed router's marker report (detailed_route -output_drc).

Counts markers by type and layer, by 100 um tile (the ten busiest), and by the nets and instances named
as their sources (the ten most frequent). Fails on a line that it does not understand, or on an empty
or missing report.

    scripts/route_markers.py build/mstx/route_drc.rpt
"""
import collections
import re
import sys

TILE = 100.0


def main(path):
    kinds = collections.Counter()
    tiles = collections.Counter()
    sources = collections.Counter()
    kind = None
    count = 0
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line:
                continue
            match = re.match(r'violation type: (.+)$', line)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r'srcs: (.*)$', line)
            if match:
                for source in match.group(1).split():
                    sources[source] += 1
                continue
            match = re.match(r'bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) '
                             r'on Layer (\S+)$', line)
            if match and kind is not None:
                x0, y0, x1, y1 = (float(v) for v in match.group(1, 2, 3, 4))
                kinds[(kind, match.group(5))] += 1
                tiles[(int((x0 + x1) / 2 // TILE), int((y0 + y1) / 2 // TILE))] += 1
                count += 1
                kind = None
                continue
            raise SystemExit(f'{path}:{number}: not understood: {line}')
    if count == 0:
        raise SystemExit(f'{path}: no marker found')
    print(f'markers: {count}')
    print('by type and layer:')
    for (kind, layer), n in kinds.most_common():
        print(f'  {n:6d}  {kind} on {layer}')
    print(f'busiest {TILE:.0f} um tiles (lower left corner, um):')
    for (tx, ty), n in tiles.most_common(10):
        print(f'  {n:6d}  ({tx * TILE:.0f}, {ty * TILE:.0f})')
    print('most frequent sources:')
    for source, n in sources.most_common(10):
        print(f'  {n:6d}  {source}')


if __name__ == '__main__':
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    main(sys.argv[1])
