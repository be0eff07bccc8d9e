#!/usr/bin/env python3
import argparse
import gzip
import re
import statistics
import sys
from collections import defaultdict

# CORE AND SRAM ROWS (um)
CORE_X = (2.160, 470.124)
CORE_Y = (2.160, 119.070)
QUARTER = (CORE_X[1] - CORE_X[0]) / 4
CENTRE_X = (167.920, 304.364)
BAND_Y = (45.240, 74.520)
RING_WEST_X = 86.120      # east edge of the west ring-table cluster's halo
RING_EAST_X = 386.164
BOX_DEPTH = 6.480         # output-register boxes, 24 rows, with the output buffers
BOX_Y = BAND_Y[1] - BOX_DEPTH    # stop 0 and 3 boxes, under the ring-table row
NORTH_Y = CORE_Y[1] - BOX_DEPTH  # stop 1 and 2 boxes, under the pins


def quarter(index):
    return (CORE_X[0] + index * QUARTER, CORE_X[0] + (index + 1) * QUARTER)


# REGIONS
# Boxes of (x range, y range). Ports 0 and 3 take the band over their own SRAM cluster and the
# rows north of it beside the ring table, and reach REACH um into the next quarter there,
# since their own quarter holds too few rows once the flops are scan flops. Ports 1 and 2 take
# the rest of their quarter outside the centre column and the column's south corner beside it.
REACH = 13.6
WEST_SPLIT = quarter(0)[1] + REACH
EAST_SPLIT = quarter(3)[0] - REACH
REGIONS = {
    "port 0": [((CORE_X[0], quarter(0)[1]), (BAND_Y[0], BOX_Y)),
               ((RING_WEST_X + 4.0, WEST_SPLIT), (BAND_Y[1], NORTH_Y))],
    "port 1": [((quarter(1)[0], WEST_SPLIT), (BAND_Y[0], BAND_Y[1])),
               ((WEST_SPLIT, CENTRE_X[0]), (BAND_Y[0], NORTH_Y)),
               ((CENTRE_X[0], CENTRE_X[0] + 37.0), (CORE_Y[0], BAND_Y[0]))],
    "port 2": [((EAST_SPLIT, quarter(3)[0]), (BAND_Y[0], BAND_Y[1])),
               ((CENTRE_X[1], EAST_SPLIT), (BAND_Y[0], NORTH_Y)),
               ((CENTRE_X[1] - 37.0, CENTRE_X[1]), (CORE_Y[0], BAND_Y[0]))],
    "port 3": [((quarter(3)[0], CORE_X[1]), (BAND_Y[0], BOX_Y)),
               ((EAST_SPLIT, RING_EAST_X - 4.0), (BAND_Y[1], NORTH_Y))],
    "centre": [(CENTRE_X, (BAND_Y[0], NORTH_Y)),
               ((CENTRE_X[0] + 37.0, CENTRE_X[1] - 37.0), (CORE_Y[0], BAND_Y[0])),
               ((223.080, 250.464), (NORTH_Y, CORE_Y[1]))],
    # the x ranges of the flow's output-register boxes, under each stop's own pins
    "stop 0 box": [((4.656, 118.056), (BOX_Y, BAND_Y[1]))],
    "stop 1 box": [((121.488, 223.080), (NORTH_Y, CORE_Y[1]))],
    "stop 2 box": [((250.464, 352.056), (NORTH_Y, CORE_Y[1]))],
    "stop 3 box": [((355.632, 469.032), (BOX_Y, BAND_Y[1]))],
    "ring west": [((RING_WEST_X, RING_WEST_X + 4.0), (BAND_Y[1], NORTH_Y))],
    "ring east": [((RING_EAST_X - 4.0, RING_EAST_X), (BAND_Y[1], NORTH_Y))],
}

# UNITS
# name, region, pattern on register, clock gate and SRAM names, and the unit that takes the
# logic ahead of them when it is not the unit itself. The first matching pattern wins.
UNITS = []
for p in range(4):
    front = rf"g_port\[{p}\]\.u_front\."
    UNITS += [
        (f"port {p} entries", f"port {p}", front + r"(g_entry\[|write_ptr|launch_ptr|ready|rp_ready)", None),
        (f"port {p} launch registers", "centre", front + r"launch_(addr|be|data)\[", f"port {p} entry select"),
        (f"port {p} launch registers", "centre", front + r"(launch_(slice|tag)\[|launch_push\$|u_launch_gate)", None),
        (f"port {p} decision queue", "centre", front + r"(queue_|stage3_|decision_)", None),
        (f"port {p} lookup", f"port {p}", front, None),
        (f"port {p} affinity banks", f"port {p}", rf"g_port\[{p}\]\.u_table\.", None),
    ]
for m in range(4):
    stop = rf"u_crossbar\.g_stop\[{m}\]\."
    UNITS += [
        (f"stop {m} output registers", f"stop {m} box", stop + r"(out_word|out_valid|u_out_gate)", f"stop {m} select"),
        ("arbiters", "centre", stop, None),
    ]
UNITS += [
    ("arbiters", "centre", r"u_crossbar\.requested", None),
    ("ack pin registers", "centre", r"u_crossbar\.ack_", None),
    ("tracker", "centre", r"u_tracker\.", None),
    ("slice map", "centre", r"u_control\.u_config\.u_slice_map\.", None),
    ("config registers", "centre", r"u_control\.u_config\.", None),
    ("ring node", "centre", r"u_control\.u_ring_node\.", None),
    ("hit queue", "centre", r"u_control\.u_learner\.u_hit_queue\.", None),
    ("affinity update", "centre", r"u_control\.u_learner\.u_update\.", None),
    ("learner west side", "ring west", r"u_control\.u_learner\.g_side\[0\]\.", None),
    ("learner east side", "ring east", r"u_control\.u_learner\.g_side\[1\]\.", None),
    ("learner hit stage", "centre", r"u_control\.u_learner\.", None),
    ("reset and init sweep", "centre", r"u_(reset_sync|init_sweep)\.", None),
]
UNIT_PATTERNS = [(name, re.compile(pattern), cone) for name, region, pattern, cone in UNITS]
UNIT_REGION = {}
for name, region, pattern, cone in UNITS:
    UNIT_REGION[name] = region
    if cone:
        UNIT_REGION[cone] = "port %s" % name.split()[1] if name.startswith("port") else "centre"

# Cells that the layout adds, by the prefix of their names
ADDED = [("taps and end caps", r"(PHY_|TAP_)"), ("port buffers", r"(input|output)\d"),
         ("repair buffers", r"(rebuffer|load_slew|split|wire)\d"), ("resized copies", r"remap\d"),
         ("hold buffers", r"hold\d"), ("clock buffers", r"(clkbuf|clkload|clone_|cts)")]

CLOCK_PINS = {"CLK", "clk"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
GATE = re.compile(r"^ICG")
MEMORY = re.compile(r"^fakeram")
FLOP = re.compile(r"^DFF")


def read_lefs(paths):
    """Size and output pins of every macro."""
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, outputs


def read_netlist(path):
    """Instances as name: (master, {pin: net}), for a flat netlist of one module."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    pattern = re.compile(r"^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$]+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "module", "inout"):
            continue
        nets = {pin: net.strip() for pin, net in connection.findall(pins) if net.strip()}
        instances[name.lstrip("\\")] = (master, nets)
    return instances


def classify(name):
    for unit, pattern, cone in UNIT_PATTERNS:
        if pattern.match(name):
            return unit, cone or unit
    return None, None


# Registers, clock gates and SRAMs keep the RTL hierarchy in their names. Synthesis numbers the
# other cells, so each goes to the unit whose register, clock gate or SRAM inputs it reaches
# first, walking back through the logic.
def assign_units(instances, outputs):
    driver = {}
    for name, (master, nets) in instances.items():
        for pin, net in nets.items():
            if pin in outputs[master]:
                driver[net] = name

    def inputs(name):
        master, nets = instances[name]
        for pin, net in nets.items():
            if pin not in outputs[master] and pin not in CLOCK_PINS and net in driver:
                yield driver[net]

    unit_of = {}
    frontier = []
    for name, (master, nets) in instances.items():
        if SEQUENTIAL.match(master):
            unit, cone = classify(name)
            unit_of[name] = unit or "other"
            if unit:
                frontier.append((name, cone))

    # BACKWARD FROM THE SEEDS
    # A cell first reached by several units at once (an inverter on a register output that
    # feeds four stop selects, say) goes to the unit of the registers that drive it, if they
    # are all of one unit.
    def owner(name):
        units = {unit_of.get(source) for source in inputs(name)}
        sequential = all(SEQUENTIAL.match(instances[source][0]) for source in inputs(name))
        return units.pop() if sequential and len(units) == 1 and None not in units else "shared logic"

    while frontier:
        claims = defaultdict(set)
        for name, cone in frontier:
            for source in inputs(name):
                if source in unit_of or SEQUENTIAL.match(instances[source][0]):
                    continue
                claims[source].add(cone)
        for name, cones in claims.items():
            unit_of[name] = cones.pop() if len(cones) == 1 else owner(name)
        frontier = list((name, unit_of[name]) for name in claims)

    # FORWARD TO THE PINS
    # Cells that reach no seed drive output pins; they go with the unit that drives them.
    changed = True
    while changed:
        changed = False
        for name in instances:
            if name in unit_of:
                continue
            units = {unit_of.get(source) for source in inputs(name)}
            if len(units) == 1 and None not in units:
                unit_of[name] = units.pop()
                changed = True
    for name in instances:
        unit_of.setdefault(name, "other")
    return unit_of


def read_def(path):
    """Placed origins of the components (um), the rows, and the DEF's units."""
    places = {}
    rows = []
    scale = 1000.0
    section = None
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x / scale, y / scale, count * step / scale))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                break
            elif section == "components":
                found = place.match(line)
                if found:
                    name = found.group(1).replace("\\", "")
                    places[name] = (found.group(2), int(found.group(3)) / scale, int(found.group(4)) / scale)
    return places, rows


def row_area(rows, boxes, row_height=0.27):
    area = 0.0
    for (x0, x1), (y0, y1) in boxes:
        for x, y, length in rows:
            if y0 <= y + 1e-6 and y + row_height <= y1 + 1e-6:
                overlap = min(x1, x + length) - max(x0, x)
                if overlap > 0:
                    area += overlap * row_height
    return area


def inside(boxes, x, y):
    return any(x0 <= x < x1 and y0 <= y < y1 for (x0, x1), (y0, y1) in boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="placed", help="placed DEF for medians and row areas")
    parser.add_argument("--density", type=float, default=0.55, help="placement density of a region")
    parser.add_argument("--scan-master", default="SDFHx1_ASAP7_75t_R", help="flop after the scan swap")
    args = parser.parse_args()

    sizes, outputs = read_lefs(args.lef)
    instances = read_netlist(args.netlist)
    unknown = {master for master, _ in instances.values() if master not in sizes}
    if unknown:
        sys.exit("masters missing from the LEFs: " + " ".join(sorted(unknown)))
    unit_of = assign_units(instances, outputs)
    # A register, clock gate or SRAM that no unit claims means the table no longer matches
    # the RTL's hierarchy.
    unclaimed = [name for name, (master, _) in instances.items()
                 if SEQUENTIAL.match(master) and unit_of[name] == "other"]
    if unclaimed:
        sys.exit(f"{len(unclaimed)} registers, gates or SRAMs match no unit, first {unclaimed[0]}")

    # TOTALS BY UNIT
    cells = defaultdict(int)
    area = defaultdict(float)
    scan_area = defaultdict(float)
    flops = defaultdict(int)
    gates = defaultdict(int)
    for name, (master, _) in instances.items():
        if MEMORY.match(master):
            continue
        unit = unit_of[name]
        cells[unit] += 1
        area[unit] += sizes[master]
        if GATE.match(master):
            gates[unit] += 1
        elif SEQUENTIAL.match(master):
            flops[unit] += 1
        scan_area[unit] += sizes[args.scan_master] if FLOP.match(master) else sizes[master]

    places, rows = read_def(args.placed) if args.placed else ({}, [])
    xs = defaultdict(list)
    ys = defaultdict(list)
    held = defaultdict(int)
    for name, unit in unit_of.items():
        if name in places and unit in UNIT_REGION:
            _, x, y = places[name]
            xs[unit].append(x)
            ys[unit].append(y)
            if inside(REGIONS[UNIT_REGION[unit]], x, y):
                held[unit] += 1

    # UNIT TABLE
    print(f"netlist {args.netlist}: {sum(cells.values())} cells, {sum(area.values()):.1f} um2, "
          f"{sum(flops.values())} flops, {sum(gates.values())} clock gates")
    header = f"{'unit':28s} {'cells':>7s} {'area_um2':>9s} {'scan_um2':>9s} {'flops':>6s} {'gates':>5s} {'region':11s}"
    if places:
        header += f" {'placed_x':>8s} {'placed_y':>8s} {'in_region':>9s}"
    print(header)
    names = sorted(cells, key=lambda unit: (unit not in UNIT_REGION, unit))
    for unit in names:
        line = (f"{unit:28s} {cells[unit]:7d} {area[unit]:9.1f} {scan_area[unit]:9.1f} {flops[unit]:6d} {gates[unit]:5d}"
                f" {UNIT_REGION.get(unit, '-'):11s}")
        if places and xs[unit]:
            line += f" {statistics.median(xs[unit]):8.1f} {statistics.median(ys[unit]):8.1f} {100.0 * held[unit] / len(xs[unit]):8.0f}%"
        print(line)

    # REGION TABLE
    # Fill and free count the flops as scan flops. Free is what the region keeps at the
    # placement density for repeaters, repair and hold buffers. The placed columns are every
    # component of the placed DEF inside the region.
    print()
    header = f"{'region':11s} {'cells':>7s} {'scan_um2':>9s}"
    if rows:
        header += f" {'rows_um2':>9s} {'fill':>6s} {'free_um2':>9s} {'placed':>7s} {'placed_um2':>10s}"
    print(header)
    placed_in = defaultdict(float)
    placed_count = defaultdict(int)
    for master, x, y in places.values():
        if master in sizes and not MEMORY.match(master):
            for region, boxes in REGIONS.items():
                if inside(boxes, x, y):
                    placed_in[region] += sizes[master]
                    placed_count[region] += 1
                    break
    for region, boxes in REGIONS.items():
        units = [unit for unit in cells if UNIT_REGION.get(unit) == region]
        region_cells = sum(cells[unit] for unit in units)
        region_area = sum(scan_area[unit] for unit in units)
        line = f"{region:11s} {region_cells:7d} {region_area:9.1f}"
        if rows:
            room = row_area(rows, boxes)
            fill = region_area / room if room else float("inf")
            line += (f" {room:9.1f} {100.0 * fill:5.1f}% {room * args.density - region_area:9.1f}"
                     f" {placed_count[region]:7d} {placed_in[region]:10.1f}")
        print(line)
    for region, boxes in REGIONS.items():
        print(f"  {region:11s} " + "; ".join(f"x {x0:.1f}-{x1:.1f} y {y0:.1f}-{y1:.1f}" for (x0, x1), (y0, y1) in boxes))

    # WHOLE LAYOUT
    if rows:
        total_rows = sum(length * 0.27 for _, _, length in rows)
        synthesized = sum(area.values())
        scanned = sum(scan_area.values())
        print(f"\nrows {total_rows:.1f} um2; synthesized cells {synthesized:.1f} um2 ({100.0 * synthesized / total_rows:.1f}% of the rows), "
              f"{scanned:.1f} um2 with scan flops ({100.0 * scanned / total_rows:.1f}%); "
              f"room at density {args.density}: {total_rows * args.density - scanned:.1f} um2")
        added = defaultdict(lambda: [0, 0.0])
        for name, (master, _, _) in places.items():
            if name in instances or master not in sizes or MEMORY.match(master):
                continue
            kind = next((label for label, pattern in ADDED if re.match(pattern, name)), "other added")
            added[kind][0] += 1
            added[kind][1] += sizes[master]
        for kind, (count, kind_area) in sorted(added.items()):
            print(f"added at placement: {kind:18s} {count:6d} cells {kind_area:8.1f} um2")


if __name__ == "__main__":
    main()
