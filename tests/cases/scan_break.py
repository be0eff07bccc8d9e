#!/usr/bin/env python3
# Writes a copy of a stitched netlist with one chain broken, for the shift simulation's case.
# swap: two flops a quarter and three quarters down the chain trade scan inputs, which
#       shortens the chain and closes the flops between them into a loop.
# cut:  the flop halfway down the chain takes its scan input from a new undriven net.
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from scan_chains import Netlist  # noqa: E402


def scan_input(text, flop):
    name = ("\\" + flop + " ") if re.search(r"[^\w$]", flop) else flop
    header = re.compile(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", re.M).search(text)
    if header is None:
        sys.exit(f"instance {flop} not found")
    start = header.end()
    end = text.index(";", start)
    pin = re.compile(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, start, end)
    if pin is None:
        sys.exit(f"{flop} has no SI connection")
    return pin.start(1), pin.end(1)


def main():
    if len(sys.argv) != 5 or sys.argv[3] not in ("swap", "cut"):
        sys.exit("usage: scan_break.py NETLIST OUT swap|cut CHAIN")
    source, target, mode, chain = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    with open(source) as handle:
        text = handle.read()
    flops, _, end = Netlist(text).trace(chain)
    if end != "scan output" or len(flops) < 8:
        sys.exit(f"chain {chain} is not whole in {source}: {end}")

    if mode == "swap":
        first, second = flops[len(flops) // 4], flops[3 * len(flops) // 4]
        spans = sorted([scan_input(text, first), scan_input(text, second)])
        (a_start, a_end), (b_start, b_end) = spans
        a_net, b_net = text[a_start:a_end], text[b_start:b_end]
        text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
        print(f"chain {chain}: {first} and {second} trade scan inputs")
    else:
        flop = flops[len(flops) // 2]
        start, stop = scan_input(text, flop)
        text = text[:start] + "scan_cut_link" + text[stop:]
        body = text.index(";", text.index("module ")) + 1
        text = text[:body] + "\n wire scan_cut_link;" + text[body:]
        print(f"chain {chain}: the scan input of {flop} is cut")

    with open(target, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
