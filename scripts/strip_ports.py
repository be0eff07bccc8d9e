#!/usr/bin/env python3
import re
import sys


def strip(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("not a port of the netlist: " + " ".join(missing))
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py NETLIST OUT PORT...")
    with open(sys.argv[1]) as netlist:
        text = netlist.read()
    with open(sys.argv[2], "w") as out:
        out.write(strip(text, sys.argv[3:]))


if __name__ == "__main__":
    main()
