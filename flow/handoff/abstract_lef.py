#!/usr/bin/env python3
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: abstract_lef.py RAW.lef OUT.lef LAYER...")
    source, target, layers = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    # The router's abstract also obstructs the implant layers, and the whole M9 band over the
    # supply pins, so only the named layers' obstructions are kept.
    kept, dropped, in_obstruction, keep, layer = [], {}, False, True, None
    with open(source) as handle:
        for line in handle:
            words = line.split()[:2]
            if words[:1] == ["OBS"]:
                in_obstruction = True
            elif in_obstruction and words[:1] == ["END"]:
                in_obstruction, keep = False, True
            elif in_obstruction and words[:1] == ["LAYER"]:
                layer = words[1]
                keep = layer in layers
                if not keep:
                    dropped.setdefault(layer, 0)
                    continue
            elif in_obstruction and not keep:
                dropped[layer] = dropped.get(layer, 0) + (words[:1] in (["RECT"], ["POLYGON"]))
                continue
            kept.append(line)
    if in_obstruction:
        sys.exit("abstract_lef.py: %s ends inside OBS" % source)
    with open(target, "w") as handle:
        handle.writelines(kept)
    for layer in sorted(dropped):
        print("obstructions left out on %s: %d shapes" % (layer, dropped[layer]))


main()
