#!/usr/bin/env python3
import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FAMILIES = ("AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
            "OA_{vt}_TT_nldm_211120.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz")


# TABLE
def read_table(path):
    groups = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 3 or any(word.count("=") != 1 for word in words[2:]):
            raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
        pins = dict(word.split("=") for word in words[2:])
        groups.setdefault(words[0], []).append((words[1], pins))
    return groups


# LIBERTY
def block_end(text, start):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    raise ValueError("unbalanced braces")


def read_cells(paths, wanted):
    cells = {}
    header = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.M)
    pin_header = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.M)
    for path in paths:
        text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
        for match in header.finditer(text):
            if match.group(1) not in wanted:
                continue
            body = text[match.end() - 1:block_end(text, match.end() - 1)]
            pins = {}
            position = 0
            while True:
                pin = pin_header.search(body, position)
                if not pin:
                    break
                end = block_end(body, pin.end() - 1)
                pin_body = body[pin.end():end]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin_body)
                if direction and direction.group(1) in ("input", "output"):
                    pins[pin.group(1)] = (direction.group(1), function.group(1) if function else None)
                position = end
            cells[match.group(1)] = pins
    return cells


def evaluate(function, values):
    expression = re.sub(r"\b([A-Za-z]\w*)\b", lambda match: str(values[match.group(1)]), function)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(expression, {"__builtins__": {}}))


# PROOF
def check_group(banned, group, cells):
    faults = []
    inputs = sorted(pin for pin, (direction, _) in cells[banned].items() if direction == "input")
    outputs = sorted(pin for pin, (direction, _) in cells[banned].items() if direction == "output")
    driven = set()
    for cell, pins in group:
        if cell not in cells:
            return [f"{cell} has no Liberty view among the allowed cells"]
        view = cells[cell]
        if set(pins) != set(view):
            faults.append(f"{cell} pins {sorted(pins)}, Liberty has {sorted(view)}")
            continue
        for pin, signal in pins.items():
            if view[pin][0] == "output":
                if signal in driven or signal in inputs:
                    faults.append(f"{cell}/{pin} drives {signal}, which has a driver")
                driven.add(signal)
            elif signal not in inputs and signal not in driven:
                faults.append(f"{cell}/{pin} reads {signal} before anything drives it")
    if faults:
        return faults
    if sorted(signal for signal in driven if signal in outputs) != outputs:
        return [f"outputs {outputs}, the group drives {sorted(driven)}"]

    for bits in itertools.product((0, 1), repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        for cell, pins in group:
            view = cells[cell]
            local = {pin: int(values[signal]) for pin, signal in pins.items() if view[pin][0] == "input"}
            for pin, signal in pins.items():
                if view[pin][0] == "output":
                    values[signal] = evaluate(view[pin][1], local)
        for pin in outputs:
            if values[pin] != evaluate(cells[banned][pin][1], dict(zip(inputs, bits))):
                assignment = " ".join(f"{name}={bit}" for name, bit in zip(inputs, bits))
                return [f"{pin} differs at {assignment}"]
    return []


def main():
    parser = argparse.ArgumentParser(description="Prove each replacement of a banned cell against Liberty functions.")
    parser.add_argument("table", type=Path)
    parser.add_argument("--kit", type=Path, required=True, help="installed platform, for the banned cells")
    parser.add_argument("--patched", type=Path, required=True, help="patched kit, for the replacements")
    args = parser.parse_args()

    try:
        groups = read_table(args.table)
        banned_list = [line.strip() for line in (args.patched / "banned_cells.txt").read_text().splitlines()
                       if line.strip()]
        failures = 0
        proved = 0
        for suffix, vt in THRESHOLDS.items():
            tail = f"_ASAP7_75t_{suffix}"
            names = {cell + tail for cell in groups}
            names |= {cell + tail for group in groups.values() for cell, _ in group}
            installed = read_cells([args.kit / "lib" / "NLDM" / f"asap7sc7p5t_{family.format(vt=vt)}"
                                    for family in FAMILIES], names)
            allowed = read_cells([args.patched / "lib" / f"asap7sc7p5t_{family.format(vt=vt)}"
                                  for family in FAMILIES], names)
            banned_here = {name[:-len(tail)] for name in banned_list if name.endswith(tail)}
            for cell in sorted(banned_here - set(groups)):
                print(f"FAIL {cell}{tail}: no replacement")
                failures += 1
            for banned, group in sorted(groups.items()):
                if banned + tail not in installed:
                    print(f"FAIL {banned}{tail}: not in the installed Liberty")
                    failures += 1
                    continue
                views = {cell: allowed[cell + tail] for cell, _ in group if cell + tail in allowed}
                views[banned] = installed[banned + tail]
                faults = check_group(banned, group, views)
                for fault in faults:
                    print(f"FAIL {banned}{tail}: {fault}")
                failures += bool(faults)
                proved += not faults
    except (OSError, ValueError, KeyError, SyntaxError) as error:
        print(f"check_replacements: {error}", file=sys.stderr)
        return 2

    print(f"replacements: {proved} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
