#!/usr/bin/env python3
import json
import re
import sys

SECTION = "Registers"


def table_rows(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = None
    for number, line in enumerate(lines[:-1]):
        if line.strip() == SECTION and re.fullmatch(r"-{%d,}" % len(SECTION), lines[number + 1].strip()):
            start = number + 2
            break
    if start is None:
        sys.exit("check_ring_map.py: no %s section in %s" % (SECTION, path))
    rules = [n for n in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[n])]
    if len(rules) < 3:
        sys.exit("check_ring_map.py: no register table in the %s section of %s" % (SECTION, path))
    columns = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[rules[0]])]
    header = [cell(lines[rules[0] + 1], span, columns) for span in columns]
    if [h.lower() for h in header] != ["address", "name", "access", "reset", "fields"]:
        sys.exit("check_ring_map.py: unexpected columns %s" % header)
    rows = []
    for number in range(rules[1] + 1, rules[2]):
        line = lines[number]
        if not line.strip():
            continue
        cells = [cell(line, span, columns) for span in columns]
        if cells[0]:
            rows.append((number + 1, cells))
        elif rows:
            rows[-1][1][-1] = (rows[-1][1][-1] + " " + cells[-1]).strip()
        else:
            sys.exit("check_ring_map.py: line %d continues no row" % (number + 1))
    return rows


def cell(line, span, columns):
    index = columns.index(span)
    end = columns[index + 1][0] if index + 1 < len(columns) else len(line)
    return line[span[0]:end].strip()


def literal_text(text):
    return text.replace("``", "").strip()


def doc_register(line, cells):
    address, name, access, reset, fields = cells
    span = re.fullmatch(r"0x([0-9A-Fa-f]+)(?:-0x([0-9A-Fa-f]+))?", address)
    label = re.fullmatch(r"(\w+)(?:\[(\w+)\])?", literal_text(name))
    if span is None or label is None:
        sys.exit("check_ring_map.py: line %d not understood: %s" % (line, " | ".join(cells)))
    first = int(span.group(1), 16)
    last = int(span.group(2), 16) if span.group(2) else first
    parts = []
    for item in [i.strip() for i in fields.split(",")]:
        bits = re.match(r"(\d+)(?::(\d+))?\s+(.+)$", item)
        if bits:
            msb = int(bits.group(1))
            lsb = int(bits.group(2)) if bits.group(2) else msb
            parts.append((msb, lsb, bits.group(3)))
    if not parts:
        sys.exit("check_ring_map.py: line %d has no field" % line)
    return {"line": line, "name": label.group(1), "index": label.group(2), "first": first, "last": last,
            "access": access, "reset": doc_reset(line, literal_text(reset), parts, label.group(2)),
            "fields": sorted(parts, reverse=True)}


def doc_reset(line, text, parts, index):
    note = re.fullmatch(r"(.*?)\s*\((.*)\)", text)
    value, remark = (note.group(1), note.group(2)) if note else (text, None)
    if value.startswith("{"):
        items = [i.strip() for i in value.strip("{}").split(",")]
        ordered = sorted(parts, reverse=True)
        if len(items) != len(ordered):
            sys.exit("check_ring_map.py: line %d: reset %s does not match the fields" % (line, text))
        number, symbolic = 0, []
        for item, (msb, lsb, _) in zip(items, ordered):
            if re.fullmatch(r"0x[0-9A-Fa-f]+|\d+", item):
                number |= int(item, 0) << lsb
            elif item == index:
                symbolic.append("index" if lsb == 0 else "index<<%d" % lsb)
            else:
                sys.exit("check_ring_map.py: line %d: reset term %s not understood" % (line, item))
        if number:
            symbolic.append("0x%X" % number)
        return " + ".join(symbolic), remark
    if re.fullmatch(r"0x[0-9A-Fa-f]+|\d+", value):
        return "0x%X" % int(value, 0), remark
    if value == index:
        return "index", remark
    sys.exit("check_ring_map.py: line %d: reset %s not understood" % (line, text))


def rtl_reset(text):
    note = re.fullmatch(r"(.*?)\s*\((.*)\)", text)
    return (note.group(1), note.group(2)) if note else (text, None)


def notes_agree(document, rtl):
    if document is None or rtl is None:
        return document is None and rtl is None
    words = [w for w in re.findall(r"\w+", document.lower()) if w != "by"]
    return all(w in rtl.lower() for w in words)


def span_text(first, last):
    return "0x%04X" % first if first == last else "0x%04X-0x%04X" % (first, last)


def bits_text(msb, lsb):
    return "%d" % msb if msb == lsb else "%d:%d" % (msb, lsb)


def compare(rtl, document):
    misses = []
    by_name = {r["name"]: r for r in rtl}
    for name in sorted(set(r["name"] for r in document) - set(by_name)):
        misses.append("%s is in the document only" % name)
    for name in sorted(set(by_name) - set(r["name"] for r in document)):
        misses.append("%s is in the RTL only" % name)
    for entry in document:
        if entry["name"] not in by_name:
            continue
        ours = by_name[entry["name"]]
        where = "%s (line %d)" % (entry["name"], entry["line"])
        if (entry["first"], entry["last"]) != (ours["first"], ours["last"]):
            misses.append("%s address: document %s, RTL %s" % (where, span_text(entry["first"], entry["last"]),
                                                                span_text(ours["first"], ours["last"])))
        if (entry["index"] is None) != (ours["index"] is None):
            misses.append("%s: indexed in one of the two only" % where)
        if entry["access"] != ours["access"]:
            misses.append("%s access: document %s, RTL %s" % (where, entry["access"], ours["access"]))
        value, note = rtl_reset(ours["reset"])
        if entry["reset"][0] != value or not notes_agree(entry["reset"][1], note):
            shown = entry["reset"][0] + (" (%s)" % entry["reset"][1] if entry["reset"][1] else "")
            misses.append("%s reset: document %s, RTL %s" % (where, shown, ours["reset"]))
        misses += tiling(where, entry["fields"], ours["fields"])
    return misses


# The document may split one RTL field into named parts, which must then tile it exactly
def tiling(where, parts, fields):
    problems = []
    covered = {}
    for msb, lsb, text in parts:
        for bit in range(lsb, msb + 1):
            if bit in covered:
                problems.append("%s fields: bit %d is in two fields" % (where, bit))
            covered[bit] = (msb, lsb)
    ours = set()
    for field in fields:
        inside = [(msb, lsb) for msb, lsb, _ in parts if lsb >= field["lsb"] and msb <= field["msb"]]
        bits = set(b for msb, lsb in inside for b in range(lsb, msb + 1))
        wanted = set(range(field["lsb"], field["msb"] + 1))
        ours |= wanted
        if bits != wanted:
            problems.append("%s fields: RTL field %s %s is not covered exactly by the document's %s" %
                            (where, field["bits"], field["rtl"],
                             ", ".join(bits_text(m, l) for m, l, _ in parts)))
    extra = sorted(set(covered) - ours)
    if extra:
        problems.append("%s fields: %s %s documented but held nowhere in the RTL" %
                        (where, "bit" if len(extra) == 1 else "bits", ", ".join(str(b) for b in extra)))
    return problems


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_ring_map.py RING_MAP.json INTERFACE.rst")
    with open(sys.argv[1]) as handle:
        rtl = json.load(handle)["registers"]
    if not rtl:
        sys.exit("check_ring_map.py: the ring map holds no register")
    document = [doc_register(line, cells) for line, cells in table_rows(sys.argv[2])]
    misses = compare(rtl, document)
    for miss in misses:
        print("MISS " + miss)
    print("ring map check: %d registers in the RTL, %d in the document, %d differences"
          % (len(rtl), len(document), len(misses)))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
