#!/usr/bin/env python3
"""Summary of a detailed router's DRC report (-output_drc): markers by type, by layer, by
100 um square of the die, and the nets named most often.
usage: drc_markers.py REPORT [TITLE]"""
import collections
import re
import sys

BIN_UM = 100
TOP = 15


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    title = sys.argv[2] if len(sys.argv) > 2 else path
    try:
        text = open(path).read()
    except OSError as err:
        print(f"FAIL  cannot read {path}: {err}")
        sys.exit(1)
    items = text.split('violation type:')[1:]
    types, layers, bins, nets = (collections.Counter() for _ in range(4))
    for item in items:
        types[item.split('\n')[0].strip()] += 1
        box = re.search(r'bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)', item)
        if not box:
            print(f"FAIL  a marker without a box in {path}")
            sys.exit(1)
        x, y = float(box.group(1)), float(box.group(2))
        bins[(int(x // BIN_UM) * BIN_UM, int(y // BIN_UM) * BIN_UM)] += 1
        layers[box.group(5)] += 1
        srcs = re.search(r'srcs:(.*)', item)
        for src in (srcs.group(1).split() if srcs else []):
            if src.startswith('net:'):
                nets[src[4:].replace('\\', '')] += 1
    print(f"# {title}")
    print(f"markers: {len(items)}")
    print("by type: " + ", ".join(f"{k} {v}" for k, v in types.most_common()))
    print("by layer: " + ", ".join(f"{k} {v}" for k, v in layers.most_common()))
    print(f"by {BIN_UM} um square (lower-left x, y in um): "
          + ", ".join(f"({x}, {y}) {v}" for (x, y), v in bins.most_common(TOP)))
    print("nets named most: " + ", ".join(f"{k} {v}" for k, v in nets.most_common(TOP)))


if __name__ == '__main__':
    main()
