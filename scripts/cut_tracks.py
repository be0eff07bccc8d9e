#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
# width and spacing (um), from the kit's technology LEF
RULES = {"M2": (0.018, 0.018), "M3": (0.018, 0.018), "M4": (0.024, 0.024), "M5": (0.024, 0.024),
         "M6": (0.032, 0.032), "M7": (0.032, 0.032)}
SRAM_LAYERS = ("M1", "M2", "M3", "M4")
SRAM_SIZE = (16.72, 42.0)
# a wire that crosses a cut passes one strap of each supply within a strap pitch
WINDOW = 6.0

DIE = (472.284, 121.230)
CORE_X = (2.160, 470.124)
CORE_Y = (2.160, 119.070)
WIDTH = CORE_X[1] - CORE_X[0]
QUARTER = WIDTH / 4
CENTRE_X = (167.920, 304.364)


def read_def(path):
    scale = 1000.0
    tracks = defaultdict(list)
    vias = {}
    shapes = defaultdict(list)   # layer: (x0, y0, x1, y1)
    memories = []
    die = None
    section = None
    via_name = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(v) / scale for v in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif words[0] == "TRACKS":
                tracks[(words[-2], words[1])].append((int(words[2]) / scale, int(words[4]), int(words[6]) / scale))
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                if words[1] == "SPECIALNETS":
                    break
            elif section == "VIAS":
                if words[0] == "-":
                    via_name = words[1]
                    vias[via_name] = []
                    if "VIARULE" in words:
                        vias[via_name] = rule_via(words, scale)
                for found in re.finditer(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
                    layer = found.group(1)
                    x0, y0, x1, y1 = (int(found.group(i)) / scale for i in range(2, 6))
                    vias[via_name].append((layer, x0, y0, x1, y1))
            elif section == "COMPONENTS" and "fakeram" in line:
                found = re.search(r"(?:FIXED|PLACED)\s+\(\s*(\d+)\s+(\d+)\s*\)", line)
                x, y = int(found.group(1)) / scale, int(found.group(2)) / scale
                memories.append((x, y, x + SRAM_SIZE[0], y + SRAM_SIZE[1]))
            elif section == "SPECIALNETS" and words[0] in ("+", "NEW"):
                if words[0] == "+" and (len(words) < 2 or words[1] != "ROUTED"):
                    continue
                start = 2 if words[0] == "+" else 1
                layer, width = words[start], int(words[start + 1]) / scale
                points = []
                for found in point.finditer(line):
                    x = points[-1][0] if found.group(1) == "*" else int(found.group(1)) / scale
                    y = points[-1][1] if found.group(2) == "*" else int(found.group(2)) / scale
                    points.append((x, y))
                tail = line.rstrip().rstrip(";").split(")")[-1].split()
                if tail and tail[0] in vias:
                    x, y = points[-1]
                    for via_layer, x0, y0, x1, y1 in vias[tail[0]]:
                        shapes[via_layer].append((x + x0, y + y0, x + x1, y + y1))
                elif len(points) == 2 and width > 0:
                    (xa, ya), (xb, yb) = points
                    half = width / 2
                    if ya == yb:
                        shapes[layer].append((min(xa, xb), ya - half, max(xa, xb), ya + half))
                    else:
                        shapes[layer].append((xa - half, min(ya, yb), xa + half, max(ya, yb)))
    return tracks, shapes, memories, die


def rule_via(words, scale):
    """Layer rectangles of a via given by its rule, cut size, spacing, enclosures and array."""
    def after(key, count):
        index = words.index(key)
        return [words[index + 1 + i] for i in range(count)]
    bottom, cut, top = after("LAYERS", 3)
    cut_x, cut_y = (int(v) / scale for v in after("CUTSIZE", 2))
    space_x, space_y = (int(v) / scale for v in after("CUTSPACING", 2))
    enclosure = [int(v) / scale for v in after("ENCLOSURE", 4)]
    rows, columns = (int(v) for v in after("ROWCOL", 2)) if "ROWCOL" in words else (1, 1)
    array_x = columns * cut_x + (columns - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    rects = []
    for layer, (ex, ey) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
        rects.append((layer, -array_x / 2 - ex, -array_y / 2 - ey, array_x / 2 + ex, array_y / 2 + ey))
    return rects


def track_positions(tracks, layer, axis, low, high):
    positions = set()
    for start, count, step in tracks.get((layer, axis), []):
        for index in range(count):
            position = round(start + index * step, 4)
            if low <= position <= high:
                positions.add(position)
    return sorted(positions)


def free_tracks(positions, blocks, layer):
    """Tracks that keep their spacing to every blocking span (low, high)."""
    width, space = RULES[layer]
    margin = width / 2 + space
    merged = []
    for low, high in sorted((low - margin, high + margin) for low, high in blocks):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    starts = [low for low, _ in merged]
    free = 0
    for position in positions:
        index = bisect.bisect_left(starts, position) - 1
        free += not (index >= 0 and merged[index][0] < position < merged[index][1])
    return free


# PLANNED LOAD
# Nets as (count, from_x, to_x) spans; a bus whose bits spread over a range in name order on
# both ends is a list of bit spans.
def bus(count, source, sink):
    (a, b), (c, d) = source, sink
    return [(1, a + (b - a) * (i + 0.5) / count, c + (d - c) * (i + 0.5) / count) for i in range(count)]


def quarter(index):
    return (CORE_X[0] + index * QUARTER, CORE_X[0] + (index + 1) * QUARTER)


PORT_REGION = {0: quarter(0), 1: (quarter(1)[0], CENTRE_X[0]), 2: (CENTRE_X[1], quarter(2)[1]), 3: quarter(3)}
PAYLOAD = 622          # address, byte enables, data
LAUNCH = 637           # with slice, push and tag
WEST_SRAM = 6.2        # west pin edge of the westmost SRAM of each row
EAST_SRAM = 453.4      # and of the eastmost


def planned_load():
    """Nets of the data flow by group, each a list of (count, from_x, to_x)."""
    nets = defaultdict(list)
    centre = CENTRE_X
    middle = sum(centre) / 2
    # Control goes to compact units at the middle of the centre column, so it is counted at
    # the cuts on its way and not at the centre line itself.
    # Payload: each port's entry select to its launch register, each stop's select to its
    # output registers, bit by bit in name order, the crossbar spread over the centre column.
    for port in range(4):
        nets["payload"] += bus(PAYLOAD, PORT_REGION[port], centre)
    for stop in range(4):
        nets["payload"] += bus(LAUNCH, centre, quarter(stop))
    for port in range(4):
        region = sum(PORT_REGION[port]) / 2
        cluster = CORE_X[0] + 41.4 + (port * 82.9 if port < 2 else 302.2 + (port - 2) * 82.9)
        nets["port control"].append((22, region, middle))      # stage 2 valid, handle, entry; launch
        nets["affinity"].append((70, cluster, middle))         # read, write, read word, busy
    nets["affinity"].append((74, WEST_SRAM, EAST_SRAM))                # write word, row, bank
    for stop in range(4):
        pins = sum(quarter(stop)) / 2
        nets["stop control"].append((10, pins, middle))        # acks, credit, valid
    nets["init sweep and resets"].append((9 + 4, WEST_SRAM, EAST_SRAM))
    for cluster in (CORE_X[0] + 41.4, CORE_X[1] - 41.4):
        nets["ring table"].append((24, middle, cluster))       # snoop valid and hash
        nets["ring table"].append((168, cluster, middle))      # entries and table word
    nets["ring table"].append((64, WEST_SRAM, EAST_SRAM))                     # index, write, data
    # the ring node sits just west of the middle, so its outputs cross the centre line
    nets["register ring"].append((87, CORE_X[0], middle - 1.0))
    nets["register ring"].append((87, middle - 1.0, CORE_X[1]))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    tracks, shapes, memories, die = read_def(args.def_file)
    # The cuts and regions are the fixed outline's; a DEF of another outline, or one without
    # the supply grid, would give figures that look right and are not.
    if die is None or abs(die[0] - DIE[0]) > 0.001 or abs(die[1] - DIE[1]) > 0.001:
        sys.exit(f"{args.def_file}: die {die}, not the fixed outline {DIE}")
    if len(memories) != 24:
        sys.exit(f"{args.def_file}: {len(memories)} SRAMs, expected 24")
    missing = [layer for layer in HORIZONTAL + VERTICAL if not shapes[layer]]
    if missing:
        sys.exit(f"{args.def_file}: no supply shapes on {' '.join(missing)}; give the DEF of the supply grid")
    nets = planned_load()

    # HORIZONTAL TRACKS AT THE CUTS
    print(f"{'cut_um':>7s} {'layer':5s} {'tracks':>7s} {'no_sram':>7s} {'free':>6s}")
    cut_free = {}
    for eighth in range(1, 8):
        x = CORE_X[0] + eighth * WIDTH / 8
        low, high = x - WINDOW / 2, x + WINDOW / 2
        for layer in HORIZONTAL:
            positions = track_positions(tracks, layer, "Y", *CORE_Y)
            sram = []
            if layer in SRAM_LAYERS:
                sram = [(y0, y1) for x0, y0, x1, y1 in memories if x0 < high and x1 > low]
            stacks = [(y0, y1) for x0, y0, x1, y1 in shapes[layer] if x0 < high and x1 > low]
            no_sram = free_tracks(positions, sram, layer)
            free = free_tracks(positions, sram + stacks, layer)
            cut_free[(eighth, layer)] = free
            cut_free[(eighth, layer, "sram")] = no_sram
            print(f"{x:7.1f} {layer:5s} {len(positions):7d} {no_sram:7d} {free:6d}")

    # PLANNED LOAD AT THE CUTS
    print()
    groups = list(nets)
    print(f"{'cut_um':>7s} " + " ".join(f"{group[:12]:>12s}" for group in groups)
          + f" {'load':>6s} {'M4+M6':>6s} {'share':>6s} {'quarter':>7s} {'share':>6s}")
    for eighth in range(1, 8):
        x = CORE_X[0] + eighth * WIDTH / 8
        # A span that ends on a cut does not cross it. The port and stop control starts at the
        # quarter centres, which are the 60.7 and 411.6 um cuts, and rounding counted it at one.
        counts = [sum(count for count, a, b in nets[group] if min(a, b) + 1e-6 < x < max(a, b) - 1e-6)
                  for group in groups]
        room = cut_free[(eighth, "M4")] + cut_free[(eighth, "M6")]
        # with stacks at every fourth rail crossing, a quarter of the tracks they take now
        thin = sum(cut_free[(eighth, layer, "sram")] - (cut_free[(eighth, layer, "sram")] - cut_free[(eighth, layer)]) / 4
                   for layer in ("M4", "M6"))
        load = sum(counts)
        print(f"{x:7.1f} " + " ".join(f"{count:12d}" for count in counts)
              + f" {load:6d} {room:6d} {100.0 * load / room:5.1f}% {thin:7.0f} {100.0 * load / thin:5.1f}%")

    # VERTICAL TRACKS ACROSS THE HEIGHT, BY QUARTER
    print()
    print(f"{'quarter':7s} {'layer':5s} {'tracks':>7s} {'no_sram':>7s} {'free':>6s}")
    for index in range(4):
        low, high = quarter(index)
        for layer in VERTICAL:
            positions = track_positions(tracks, layer, "X", low, high)
            sram = []
            if layer in SRAM_LAYERS:
                sram = [(x0, x1) for x0, y0, x1, y1 in memories]
            stacks = [(x0, x1) for x0, y0, x1, y1 in shapes[layer]
                      if x1 > low and x0 < high and y1 > CORE_Y[0] and y0 < CORE_Y[1]]
            no_sram = free_tracks(positions, sram, layer)
            free = free_tracks(positions, sram + stacks, layer)
            print(f"{index:7d} {layer:5s} {len(positions):7d} {no_sram:7d} {free:6d}")

    # STACK PADS
    print()
    for layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
        pads = [s for s in shapes[layer] if (s[2] - s[0]) < 1.0 and (s[3] - s[1]) < 1.0]
        if pads:
            heights = sorted({round(s[3] - s[1], 3) for s in pads})
            widths = sorted({round(s[2] - s[0], 3) for s in pads})
            print(f"{layer}: {len(pads)} pads, heights {heights} um, widths {widths} um")


if __name__ == "__main__":
    main()
