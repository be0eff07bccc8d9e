#!/usr/bin/env python3
import re
import sys

COMPLEMENT = {
    "INV": "BUFx2", "BUF": "INVx1",
    "HB1": "INVx1", "HB2": "INVx1", "HB3": "INVx1", "HB4": "INVx1",
    "AND2": "NAND2xp5", "NAND2": "AND2x2",
    "OR2": "NOR2xp33", "NOR2": "OR2x2",
    "XOR2": "XNOR2xp5", "XNOR2": "XOR2xp5",
}
MASTER = re.compile(r"([A-Z]+\d?)(x[0-9p]+f?)(_ASAP7_75t_\w+)$")
INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\S+)(\s*\()(.*?)\);", re.M | re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def driver_of(text, net):
    assigns = dict(ASSIGN.findall(text))
    while net in assigns:
        net = assigns[net]
    pin = re.compile(r"\.Y\s*\(\s*" + re.escape(net) + r"\s*\)")
    for match in INSTANCE.finditer(text):
        if pin.search(match.group(6)):
            return match
    sys.exit(f"no gate drives {net} from a Y pin")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: equiv_flip.py NETLIST OUT PORT")
    netlist, out, port = sys.argv[1:]
    with open(netlist) as source:
        text = source.read()

    match = driver_of(text, port)
    master = match.group(2)
    parts = MASTER.match(master)
    if parts is None or parts.group(1) not in COMPLEMENT:
        sys.exit(f"{port} is driven by {master}, which has no complement in the table")
    flipped = COMPLEMENT[parts.group(1)] + parts.group(3)

    start = match.start(2)
    text = text[:start] + flipped + text[start + len(master):]
    with open(out, "w") as target:
        target.write(text)
    print(f"flipped {match.group(4)}, the driver of {port}: {master} -> {flipped}")


if __name__ == "__main__":
    main()
