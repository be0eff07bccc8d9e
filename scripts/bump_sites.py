#!/usr/bin/env python3
import re
import sys

# Bumps sit on a 50 um grid over the block, one per supply every 50 um along the straps, with
# the two supplies' rows staggered by half a pitch. Each bump feeds the nearest strap of its net.
PITCH = 50.0

def straps(def_path):
    found = {}
    net = None
    scale = 1000.0
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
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
    return found

def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bump_sites.py LAYOUT.def")
    found = straps(sys.argv[1])
    if not found.get("VDD") or not found.get("VSS"):
        sys.exit("bump_sites.py: no vertical M9 straps of VDD and VSS found")
    left = min(x for net in found.values() for x, _, _ in net)
    right = max(x for net in found.values() for x, _, _ in net)
    bottom = min(y for net in found.values() for _, y, _ in net)
    top = max(y for net in found.values() for _, _, y in net)
    print("[power.sources]")
    for row, net in enumerate(("VDD", "VSS")):
        points = []
        y = bottom + PITCH / 4 + row * PITCH / 2
        while y < top:
            x = left + PITCH / 4 + row * PITCH / 2
            while x < right:
                strap = min(found[net], key=lambda s: abs(s[0] - x))
                if strap[1] <= y <= strap[2]:
                    points.append('["M9", %.3f, %.3f]' % (strap[0], y))
                x += PITCH
            y += PITCH
        print("%s = [%s]" % (net, ", ".join(points)))

main()
