#!/usr/bin/env python3
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import pending  # noqa: E402

# Fails on router DRC markers or negative setup or hold slack after detailed routing, unless
# signoff/pending lists the miss under the project's own key (a key without a colon).
KEYS = {"drc": "route_drc", "setup": "route_setup_slack", "hold": "route_hold_slack"}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_route.py SUMMARY DRC_REPORT PENDING")
    summary, drc_report, pending_path = sys.argv[1:]
    text = pathlib.Path(summary).read_text()
    figures = dict(re.findall(r"(wns_ps|hold_ps) (-?[0-9.]+)", text))
    if "wns_ps" not in figures or "hold_ps" not in figures:
        sys.exit("check_route.py: no wns_ps or hold_ps in %s" % summary)
    markers = pathlib.Path(drc_report).read_text().count("violation type:")
    listed = pending.keys(pending_path) if pathlib.Path(pending_path).exists() else set()
    misses = []
    if markers:
        misses.append(("drc", "%d router DRC markers" % markers))
    if float(figures["wns_ps"]) < 0:
        misses.append(("setup", "setup slack %s ps" % figures["wns_ps"]))
    if float(figures["hold_ps"]) < 0:
        misses.append(("hold", "hold slack %s ps" % figures["hold_ps"]))
    failed = False
    for kind, what in misses:
        if KEYS[kind] in listed:
            print("listed  %s: %s" % (KEYS[kind], what))
        else:
            print("MISS    %s: %s, not in %s" % (KEYS[kind], what, pending_path))
            failed = True
    if not misses:
        print("routed: no DRC markers, setup %s ps, hold %s ps" % (figures["wns_ps"], figures["hold_ps"]))
    sys.exit(1 if failed else 0)


main()
