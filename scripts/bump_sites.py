#!/usr/bin/env python3
import re
import sys

# Bumps stand in a checkerboard of ROWS by COLUMNS cells over the die, one at the centre of each
# cell, the supply changing from cell to cell. An even column count gives both supplies the same
# number of bumps, and each supply has a bump at both ends of the strip, in alternate rows.
# Each bump feeds the nearest M9 strap of its net at the cell's height.
ROWS = 6
COLUMNS = 24


def straps(def_path):
    found = {}
    die = None
    net = None
    scale = 1000.0
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            area = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if area:
                die = [int(value) / scale for value in area.groups()]
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            shape = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if shape and net:
                x0, y0, x1, y1 = (int(value) / scale for value in shape.groups()[1:])
                if x0 == x1:
                    found.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    return die, found


def sites(die, found):
    left, bottom, right, top = die
    width = (right - left) / COLUMNS
    height = (top - bottom) / ROWS
    placed = {"VDD": [], "VSS": []}
    for row in range(ROWS):
        y = bottom + (row + 0.5) * height
        for column in range(COLUMNS):
            x = left + (column + 0.5) * width
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            covering = [strap for strap in found[net] if strap[1] <= y <= strap[2]]
            if not covering:
                sys.exit("bump_sites.py: no %s strap at y = %.3f" % (net, y))
            strap = min(covering, key=lambda s: abs(s[0] - x))
            placed[net].append((strap[0], y))
    return placed


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bump_sites.py LAYOUT.def")
    die, found = straps(sys.argv[1])
    if die is None:
        sys.exit("bump_sites.py: no DIEAREA in %s" % sys.argv[1])
    if not found.get("VDD") or not found.get("VSS"):
        sys.exit("bump_sites.py: no vertical M9 straps of VDD and VSS found")
    for net, points in sites(die, found).items():
        print("sources.%s = [%s]" % (net, ", ".join('["M9", %.3f, %.3f]' % point for point in points)))


main()
