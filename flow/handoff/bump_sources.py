#!/usr/bin/env python3
import sys
import tomllib


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: bump_sources.py CONFIG.toml NET VOLTS SIZE_UM OUT")
    config, net, volts, size, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
    with open(config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources.get(net):
        sys.exit("bump_sources.py: no [power] sources of %s in %s" % (net, config))
    with open(target, "w") as handle:
        for layer, x, y in sources[net]:
            handle.write("%.3f,%.3f,%.3f,%.3f\n" % (x, y, size, volts))
    print("%s: %d bump sites on %s" % (net, len(sources[net]), ", ".join(sorted(set(s[0] for s in sources[net])))))


main()
