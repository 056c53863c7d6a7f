#!/usr/bin/env python3
"""List the nets whose extracted RC network falls apart: pins of one net in two or more pieces.

A net routed with a gap has every pin in the SPEF, but its resistors join them in separate groups.
Used on sign-off's extraction (parasitics/CORNER.spef) after an ECO, whose router passes can end at
0 violations with such a gap (variant r19: 15 clock trunk and spine nets).

    scripts/spef_split_nets.py SPEF > nets.txt

Prints one net name a line. Exits 1 when a net is split, 2 when the file has no net or cannot be
read, 0 otherwise.
"""
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def split_nets(path):
    names = {}
    split = []
    nets = 0
    section = None
    net = None
    pins = []
    parent = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith('*'):
                    names[fields[0]] = fields[1]
                    continue
                section = None
            if line.startswith('*D_NET'):
                net, pins, parent, section = line.split()[1], [], {}, 'net'
                nets += 1
                continue
            if net is None:
                continue
            if line.startswith(('*CONN', '*CAP', '*RES')):
                section = line.split()[0][1:].lower()
                continue
            if line.startswith('*END'):
                if len({find(parent, pin) for pin in pins}) > 1:
                    split.append(names.get(net, net))
                net = None
                continue
            fields = line.split()
            if section == 'conn' and fields and fields[0] in ('*I', '*P'):
                pins.append(fields[1])
            elif section == 'res' and len(fields) >= 4:
                parent[find(parent, fields[1])] = find(parent, fields[2])
    return nets, split


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        nets, split = split_nets(sys.argv[1])
    except OSError as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 2
    if nets == 0:
        print(f"FAIL  no net in {sys.argv[1]}", file=sys.stderr)
        return 2
    for name in split:
        print(name)
    print(f"{len(split)} of {nets} nets split", file=sys.stderr)
    return 1 if split else 0


if __name__ == '__main__':
    sys.exit(main())
