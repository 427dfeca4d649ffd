#!/usr/bin/env python3
# nets of a spef with fewer than two pins, or whose resistor network leaves a pin apart from the others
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
    resistors = 0
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == '*NAME_MAP':
                section = 'map'
            elif keyword == '*D_NET':
                section = 'net'
                net = fields[1]
                pins = []
                parent = {}
                resistors = 0
                nets += 1
            elif keyword in ('*CONN', '*CAP', '*RES'):
                section = keyword
            elif keyword == '*END':
                roots = {find(parent, pin) for pin in pins}
                if len(pins) < 2 or resistors == 0 or len(roots) > 1:
                    split.append(names.get(net, net))
                section = None
            elif section == 'map' and keyword.startswith('*') and len(fields) == 2:
                names[keyword] = fields[1]
            elif section == '*CONN' and keyword in ('*I', '*P'):
                pins.append(fields[1])
            elif section == '*RES' and len(fields) >= 4:
                resistors += 1
                parent[find(parent, fields[1])] = find(parent, fields[2])
            elif keyword.startswith('*') and section in ('map', None):
                section = None
    if nets == 0:
        raise SystemExit(f'split_nets: no *D_NET in {path}')
    return nets, split


if __name__ == '__main__':
    if len(sys.argv) != 2:
        raise SystemExit('usage: split_nets.py SPEF')
    nets, split = split_nets(sys.argv[1])
    for name in split:
        print(name)
    print(f'split_nets: {len(split)} of {nets} nets split', file=sys.stderr)
