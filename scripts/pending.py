#!/usr/bin/env python3
import pathlib
import sys

# signoff/pending lists open items one to a line, the key first; lines starting with # are notes.


def keys(path):
    found = set()
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            found.add(fields[0])
    return found


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: pending.py KEY [PENDING]")
    path = sys.argv[2] if len(sys.argv) == 3 else "signoff/pending"
    listed = sys.argv[1] in keys(path)
    if listed:
        print("listed  %s" % sys.argv[1])
    else:
        print("MISS    %s, not in %s" % (sys.argv[1], path))
    sys.exit(0 if listed else 1)


if __name__ == "__main__":
    main()
