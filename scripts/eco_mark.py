#!/usr/bin/env python3
"""Marks the cells that an ECO added on a picture of the whole die."""

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--added', required=True, help='names of the added cells, one a line')
    parser.add_argument('--image', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    added = {line.strip() for line in open(args.added) if line.strip()}
    places = {}
    die = None
    with open(args.def_file) as layout:
        for line in layout:
            match = re.match(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', line)
            if match:
                die = [int(value) for value in match.groups()]
            match = re.match(r'\s+- (\S+) \S+ .*?(?:PLACED|FIXED) \( (\d+) (\d+) \)', line)
            if match and match.group(1) in added:
                places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            if line.startswith('END COMPONENTS'):
                break
    if die is None or len(places) != len(added):
        sys.exit(f'eco_mark: {len(places)} of {len(added)} added cells found in {args.def_file}')

    size = subprocess.run(['identify', '-format', '%w %h', args.image], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    draw = []
    for x, y in places.values():
        column = (x - die[0]) * (width - 1) / (die[2] - die[0])
        row = (die[3] - y) * (height - 1) / (die[3] - die[1])
        draw.append(f'circle {column:.0f},{row:.0f} {column + 3:.0f},{row:.0f}')
    subprocess.run(['convert', args.image, '-fill', 'red', '-stroke', 'red', '-draw', ' '.join(draw), args.out],
                   check=True)
    print(f'{len(places)} added cells marked')


if __name__ == '__main__':
    main()
