#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def read_components(path):
    text = read_text(path)
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))

    # A statement may run over several lines and ends at its semicolon.
    components = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: unreadable component statement: {statement.strip()[:80]}")
        components.append((words[1], words[2]))
    if len(components) != declared:
        raise ValueError(f"{path}: COMPONENTS declares {declared} but lists {len(components)}")
    return components


# A structural netlist, as the router writes it: every statement in a module that is not a
# declaration is one cell, master first.
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
                "parameter", "localparam"}


def read_cells(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    modules = re.findall(r"\bmodule\s+\S+\s*\(.*?\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not modules:
        raise ValueError(f"{path}: no module")
    cells = []
    instance = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for body in modules:
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in DECLARATIONS:
                continue
            match = instance.match(statement)
            if not match:
                raise ValueError(f"{path}: unreadable statement: {statement[:80]}")
            cells.append((match.group(2).lstrip("\\"), match.group(1)))
    return cells


def main():
    parser = argparse.ArgumentParser(description="List instances of banned masters in a DEF or a netlist.")
    parser.add_argument("layout", type=Path, help="DEF, or a Verilog netlist (.v)")
    parser.add_argument("--banned", type=Path, default=Path("build/kit_eco/banned_cells.txt"))
    args = parser.parse_args()

    try:
        banned = {line.strip() for line in args.banned.read_text().splitlines() if line.strip()}
        if not banned:
            raise ValueError(f"{args.banned}: empty list")
        netlist = args.layout.name.endswith((".v", ".v.gz"))
        components = read_cells(args.layout) if netlist else read_components(args.layout)
    except (OSError, ValueError) as error:
        print(f"check_banned: {error}", file=sys.stderr)
        return 2

    hits = sorted((name, master) for name, master in components if master in banned)
    for name, master in hits:
        print(f"{name} {master}")
    by_master = Counter(master for _, master in hits)
    detail = ", ".join(f"{master} {count}" for master, count in sorted(by_master.items()))
    print(f"banned instances: {len(hits)} of {len(components)} {'cells' if netlist else 'components'}"
          + (f" ({detail})" if detail else ""))
    return 1 if hits else 0


if __name__ == "__main__":
    sys.exit(main())
