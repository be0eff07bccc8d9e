#!/usr/bin/env python3
import re
import sys

OUTPUTS = ("rp0_ready", "ms0_valid", "rr_out_valid", "scan_out[16]")


def arcs(text, pin):
    start = text.find('pin("%s")' % pin)
    if start < 0:
        sys.exit("model_summary.py: no pin %s" % pin)
    end = text.find("\n    pin(", start + 1)
    block = text[start:end if end > 0 else len(text)]
    # The model writes its early arcs in the groups with an sdf_cond
    found = {}
    for group in re.split(r"\n\s*timing\(\) \{", block)[1:]:
        if "timing_type : rising_edge" not in group:
            continue
        rise = re.search(r'cell_rise\(\w+\) \{\s*values\("([-0-9.]+)', group)
        if rise:
            found["early" if "sdf_cond" in group else "late"] = float(rise.group(1))
    if set(found) != {"early", "late"}:
        sys.exit("model_summary.py: %s has no early and late clock arc" % pin)
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: model_summary.py CORNER=LIB...")
    print("%-14s %s" % ("clock to", "  ".join("%-17s" % corner.split("=")[0] for corner in sys.argv[1:])))
    tables = {}
    for item in sys.argv[1:]:
        corner, path = item.split("=", 1)
        with open(path) as handle:
            tables[corner] = handle.read()
    for pin in OUTPUTS:
        cells = []
        for item in sys.argv[1:]:
            corner = item.split("=")[0]
            found = arcs(tables[corner], pin)
            cells.append("%7.1f / %7.1f" % (found["early"], found["late"]))
        print("%-14s %s" % (pin, "  ".join("%-17s" % cell for cell in cells)))
    print("ps, early / late, at the tables' first slew and load")


main()
