#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path


def read_def(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no {name} section")
    statements = [" ".join(part.split()) for part in match.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(match.group(1)):
        raise ValueError(f"{path}: {name} declares {match.group(1)} but lists {len(statements)}")
    return statements


def outline(text, path):
    found = {}
    for key in ("UNITS DISTANCE MICRONS", "DIEAREA"):
        match = re.search(rf"^\s*{key}\s+([^;]*);", text, re.M)
        if not match:
            raise ValueError(f"{path}: no {key}")
        found[key] = " ".join(match.group(1).split())
    found["ROW"] = sorted(" ".join(line.split()) for line in re.findall(r"^\s*ROW\s+([^;]*);", text, re.M))
    if not found["ROW"]:
        raise ValueError(f"{path}: no rows")
    return found


def pins(text, path):
    found = {}
    for statement in section(text, "PINS", path):
        words = statement.split()
        if words[0] != "-" or len(words) < 2:
            raise ValueError(f"{path}: unreadable pin: {statement[:80]}")
        found[words[1]] = statement
    return found


def macros(text, path, master):
    found = {}
    place = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"{path}: unreadable component: {statement[:80]}")
        if words[2] != master:
            continue
        match = place.search(statement)
        if not match:
            raise ValueError(f"{path}: {words[1]} is not placed")
        found[words[1]] = (int(match.group(2)), int(match.group(3)), match.group(4))
    return found


def compare(frozen, layout, kind, differs):
    misses = []
    for name in sorted(set(frozen) | set(layout)):
        if name not in layout:
            misses.append(f"{kind} {name} is missing")
        elif name not in frozen:
            misses.append(f"{kind} {name} is not in the frozen layout")
        elif layout[name] != frozen[name]:
            misses.append(differs(name, layout[name], frozen[name]))
    return misses


def main():
    parser = argparse.ArgumentParser(description="Compare outline, pins and SRAM places of a DEF with the frozen DEF.")
    parser.add_argument("frozen", type=Path)
    parser.add_argument("layout", type=Path)
    parser.add_argument("--macro", default="fakeram_256x64")
    args = parser.parse_args()

    try:
        frozen_text = read_def(args.frozen)
        layout_text = read_def(args.layout)
        frozen = (outline(frozen_text, args.frozen), pins(frozen_text, args.frozen),
                  macros(frozen_text, args.frozen, args.macro))
        layout = (outline(layout_text, args.layout), pins(layout_text, args.layout),
                  macros(layout_text, args.layout, args.macro))
    except (OSError, ValueError) as error:
        print(f"check_frozen: {error}", file=sys.stderr)
        return 2
    if not frozen[2]:
        print(f"check_frozen: {args.frozen} has no {args.macro}", file=sys.stderr)
        return 2

    misses = []

    # OUTLINE
    for key, value in frozen[0].items():
        if layout[0][key] != value:
            misses.append(f"{key} differs from the frozen layout")

    # PINS
    misses += compare(frozen[1], layout[1], "pin",
                      lambda name, now, was: f"pin {name} differs: {now}")

    # SRAMS
    misses += compare(frozen[2], layout[2], args.macro,
                      lambda name, now, was: f"{name} at ({now[0]} {now[1]}) {now[2]}, "
                                             f"frozen at ({was[0]} {was[1]}) {was[2]}")

    for miss in misses:
        print(f"MISS {miss}")
    print(f"frozen check: {len(frozen[1])} pins, {len(frozen[2])} {args.macro}, rows and die area compared, "
          f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
