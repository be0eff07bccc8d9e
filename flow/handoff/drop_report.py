#!/usr/bin/env python3
import csv
import re
import sys

WORST_POINTS = 10
# Fill, decap and tap cells draw no current and crowd the list, so they are left out of it
PHYSICAL = re.compile(r"(FILLER|PHY|TAP)_")


def rail_figures(log):
    with open(log) as handle:
        text = handle.read()
    figures = {}
    for block in re.findall(r"#+ IR report #+(.*?)#{10,}", text, re.S):
        fields = dict((key.strip(), value.strip()) for key, value in re.findall(r"^([^:\n]+):\s*(.+)$", block, re.M))
        figures[fields["Net"]] = fields
    return figures


def worst_points(path, supply, rail):
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = supply - voltage if rail == "VDD" else voltage
            if PHYSICAL.match(row["Instance"]):
                continue
            points.append((drop, row["Instance"], row["Terminal"], row["Layer"],
                           float(row["X location"]), float(row["Y location"])))
    if not points:
        sys.exit("drop_report.py: no points in %s" % path)
    points.sort(reverse=True)
    return points[:WORST_POINTS], len(points)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_report.py LOG FOLDER VDD_VOLTS OUT")
    log, folder, supply, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    figures = rail_figures(log)
    lines = []
    for rail in ("VDD", "VSS"):
        if rail not in figures:
            sys.exit("drop_report.py: no IR report of %s in %s" % (rail, log))
        rail_text = figures[rail]
        worst = float(rail_text["Worstcase IR drop"].split()[0])
        average = float(rail_text["Average IR drop"].split()[0])
        points, count = worst_points("%s/%s_voltage.csv" % (folder, rail), supply, rail)
        lines.append("%s: worst drop %.1f mV (%.2f%% of %.2f V), average %.1f mV, total power %s, %d cells"
                     % (rail, worst * 1000, 100 * worst / supply, supply, average * 1000,
                        rail_text["Total power"], count))
        lines.append("  %-9s %-48s %-6s %-5s %10s %10s" % ("drop mV", "instance", "pin", "layer", "x um", "y um"))
        for drop, instance, terminal, layer, x, y in points:
            lines.append("  %-9.2f %-48s %-6s %-5s %10.3f %10.3f" % (drop * 1000, instance, terminal, layer, x, y))
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
