#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from collections import Counter
from pathlib import Path

# LATE RELEASE
CAPACITANCE_SCALE = {1: 1.12, 2: 1.12, 3: 1.12, 4: 1.06, 5: 1.06}
BANNED_NAME = re.compile(r"xp33_|^(?:FA|HA|MAJI?)x")
THRESHOLDS = ("R", "L", "SL")
CORNERS = ("SS", "TT", "FF")
CELL_LEF = "asap7sc7p5t_28_{vt}_1x_220121a.lef"
LIBERTY = (
    "asap7sc7p5t_AO_{vt}VT_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}VT_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}VT_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib",
)

# The flow's averaged wire estimates stand for these routing layers.
SIGNAL_LAYERS = range(1, 8)
CLOCK_LAYERS = range(4, 8)


def is_banned(cell):
    return bool(BANNED_NAME.search(cell))


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def write_text(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.suffix == ".gz":
        # A zero time stamp and no stored name keep the archive identical from run to run.
        with open(path, "wb") as raw:
            with gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0, compresslevel=6) as stream:
                stream.write(text.encode())
    else:
        path.write_text(text)


def format_number(value):
    return "%g" % value


# EXTRACTION RULES
def scale_rules(text):
    lines = text.splitlines(keepends=True)
    layer = None
    kind = None
    in_table = False
    tables = Counter()
    entries = 0
    output = []
    for line in lines:
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            layer = int(words[1])
            kind = "OVERUNDER" if "UNDER" in words[3:] else words[2]
        elif words[:1] == ["DIST"]:
            in_table = True
            if layer in CAPACITANCE_SCALE and kind != "RESOVER" and int(words[2]) > 0:
                tables[(layer, kind)] += 1
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and layer in CAPACITANCE_SCALE and kind != "RESOVER":
            # Row: spacing, coupling, ground and fringe, resistance. Only the two capacitances move.
            if len(words) != 4:
                raise ValueError(f"unexpected rule row for Metal {layer} {kind}: {line!r}")
            scale = CAPACITANCE_SCALE[layer]
            fields = re.split(r"(\s+)", line)
            numbers = [index for index, field in enumerate(fields) if field and not field.isspace()]
            for index in numbers[1:3]:
                value = float(fields[index])
                if value != 0.0:
                    fields[index] = format_number(value * scale)
            line = "".join(fields)
            entries += 1
        output.append(line)
    if in_table:
        raise ValueError("extraction rules end inside a table")
    return "".join(output), tables, entries


# ESTIMATE SETTINGS
def scale_set_rc(text):
    layer_pattern = re.compile(r"^(set_layer_rc\s+-layer\s+M(\d+)\s.*-capacitance\s+)(\S+)(.*)$")
    wire_pattern = re.compile(r"^(set_wire_rc\s+-(signal|clock)\s.*-capacitance\s+)(\S+)(.*)$")
    installed = {}
    for line in text.splitlines():
        match = layer_pattern.match(line)
        if match:
            installed[int(match.group(2))] = float(match.group(3))

    def ratio(layers):
        before = sum(installed[layer] for layer in layers if layer in installed)
        after = sum(installed[layer] * CAPACITANCE_SCALE.get(layer, 1.0)
                    for layer in layers if layer in installed)
        return after / before

    wire_scale = {"signal": ratio(SIGNAL_LAYERS), "clock": ratio(CLOCK_LAYERS)}
    output = []
    for line in text.splitlines(keepends=True):
        body = line.rstrip("\n")
        newline = line[len(body):]
        match = layer_pattern.match(body)
        if match and int(match.group(2)) in CAPACITANCE_SCALE:
            value = float(match.group(3)) * CAPACITANCE_SCALE[int(match.group(2))]
            body = match.group(1) + "%.5E" % value + match.group(4)
        match = wire_pattern.match(body)
        if match:
            value = float(match.group(3)) * wire_scale[match.group(2)]
            body = match.group(1) + "%.5E" % value + match.group(4)
        output.append(body + newline)
    return "".join(output), wire_scale


# CELL LEF
def strip_lef(text):
    macro = re.compile(r"^MACRO\s+(\S+)\s*\n.*?^END\s+\1\s*\n(?:[ \t]*\n)?", re.M | re.S)
    removed = []

    def drop(match):
        if is_banned(match.group(1)):
            removed.append(match.group(1))
            return ""
        return match.group(0)

    return macro.sub(drop, text), removed


# LIBERTY
def strip_liberty(text):
    header = re.compile(r'^[ \t]*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
    brace = re.compile(r"[{}]")
    pieces = []
    removed = []
    position = 0
    for match in header.finditer(text):
        if match.start() < position or not is_banned(match.group(1)):
            continue
        depth = 0
        end = None
        for token in brace.finditer(text, match.end() - 1):
            depth += 1 if token.group() == "{" else -1
            if depth == 0:
                end = token.end()
                break
        if end is None:
            raise ValueError(f"cell {match.group(1)} has no closing brace")
        if text.startswith("\n", end):
            end += 1
        pieces.append(text[position:match.start()])
        position = end
        removed.append(match.group(1))
    pieces.append(text[position:])
    result = "".join(pieces)
    left = [name for name in header.findall(result) if is_banned(name)]
    if left:
        raise ValueError(f"banned cells left after stripping: {left}")
    return result, removed


def main():
    parser = argparse.ArgumentParser(description="Apply the late kit release to a copy of the ASAP7 platform.")
    default_kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser.add_argument("--kit", type=Path, default=default_kit)
    parser.add_argument("--out", type=Path, default=Path("build/kit_eco"))
    args = parser.parse_args()

    kit = args.kit
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    summary = []

    # RULES AND ESTIMATES
    rules, tables, entries = scale_rules((kit / "rcx_patterns.rules").read_text())
    write_text(out / "rcx_patterns.rules", rules)
    summary.append(f"rcx_patterns.rules: {sum(tables.values())} tables, {entries} rows scaled")
    for layer in sorted(CAPACITANCE_SCALE):
        kinds = ", ".join(f"{kind} {count}" for (table_layer, kind), count in sorted(tables.items())
                          if table_layer == layer)
        summary.append(f"  M{layer} x{CAPACITANCE_SCALE[layer]:.2f}: {kinds}")

    set_rc, wire_scale = scale_set_rc((kit / "setRC.tcl").read_text())
    write_text(out / "setRC.tcl", set_rc)
    summary.append(f"setRC.tcl: M1-M3 x1.12, M4-M5 x1.06, signal estimate x{wire_scale['signal']:.4f}, "
                   f"clock estimate x{wire_scale['clock']:.4f}")

    # CELL VIEWS
    banned = {}
    for vt in THRESHOLDS:
        name = CELL_LEF.format(vt=vt)
        text, removed = strip_lef(read_text(kit / "lef" / name))
        write_text(out / "lef" / name, text)
        banned[vt] = sorted(removed)

    for vt in THRESHOLDS:
        for corner in CORNERS:
            found = []
            for pattern in LIBERTY:
                name = pattern.format(vt=vt, corner=corner)
                text, removed = strip_liberty(read_text(kit / "lib" / "NLDM" / name))
                write_text(out / "lib" / name, text)
                found += removed
            if sorted(found) != banned[vt]:
                extra = sorted(set(found) ^ set(banned[vt]))
                raise SystemExit(f"{vt} {corner}: Liberty and LEF disagree on banned cells: {extra}")

    # DONT-USE LIST
    every = sorted(cell for vt in THRESHOLDS for cell in banned[vt])
    write_text(out / "banned_cells.txt", "".join(cell + "\n" for cell in every))
    for vt in THRESHOLDS:
        xp33 = sum(1 for cell in banned[vt] if "xp33_" in cell)
        summary.append(f"{vt}: {len(banned[vt])} cells banned ({xp33} xp33, "
                       f"{len(banned[vt]) - xp33} FA/HA/MAJ)")
    summary.append(f"banned_cells.txt: {len(every)} masters")

    write_text(out / "summary.txt", "".join(line + "\n" for line in summary))
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
