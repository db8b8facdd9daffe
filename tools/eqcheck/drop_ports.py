#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copies a flat netlist with some output ports made internal wires.")
    parser.add_argument("netlist")
    parser.add_argument("ports", nargs="+")
    arguments = parser.parse_args()
    with open(arguments.netlist) as handle:
        text = handle.read()

    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit("%s: no module header" % arguments.netlist)
    names = [name.strip() for name in header.group(1).split(",")]
    for port in arguments.ports:
        if port not in names:
            sys.exit("%s: no port %s" % (arguments.netlist, port))
    kept = [name for name in names if name not in arguments.ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in arguments.ports:
        declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+%s;" % re.escape(port), re.M)
        text, count = declaration.subn(lambda found: "%swire%s %s;" % (found.group(1), found.group(2) or "", port), text, 1)
        if count != 1:
            sys.exit("%s: %s is not declared as an output" % (arguments.netlist, port))
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
