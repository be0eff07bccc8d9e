#!/usr/bin/env python3
# Writes a copy of an RTL file in which one register loses its synchronous reset, for the
# four-state simulation's case. The register must be the only one in its reset branch.
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_reset.py RTL OUT REGISTER")
    source, target, register = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    branch = re.compile(r"if \((?:rst|early_rst)\) begin\s*" + re.escape(register) + r"\s*<=[^;]*;\s*end else ")
    text, count = branch.subn("", text)
    if count != 1:
        sys.exit(f"{source}: {count} reset branches hold {register} alone, 1 expected")
    with open(target, "w") as out:
        out.write(text)
    print(f"{source}: {register} has no reset in {target}")


if __name__ == "__main__":
    main()
