#!/usr/bin/env python3
import argparse
import re
import sys

# instance names that the layout steps give to the cells they add
KINDS = [
    ("physical", re.compile(r"^(FILLER|TAP_|PHY_EDGE|DECAP)")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clock_)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(load_slew|rebuffer|split|wire|max_length|input|output)\d+$")),
]


def kind_of(name):
    leaf = name.replace("\\", "")
    for kind, pattern in KINDS:
        if pattern.match(leaf):
            return kind
    return "logic"


def section(lines, name):
    inside = False
    for line in lines:
        if line.startswith(name + " "):
            inside = True
            continue
        if inside and line.startswith("END " + name):
            return
        if inside:
            yield line


def wire_length(statements, scale):
    total = 0
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for statement in statements:
        for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", statement)[1:]:
            last = None
            for x, y in point.findall(piece):
                if last is None:
                    last = (int(x), int(y))
                    continue
                here = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                total += abs(here[0] - last[0]) + abs(here[1] - last[1])
                last = here
    return total / scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    lines = open(arguments.def_file).read().splitlines()
    units = [l for l in lines if l.startswith("UNITS DISTANCE MICRONS")]
    if not units:
        sys.exit("layout figures: no UNITS line in %s" % arguments.def_file)
    scale = int(units[0].split()[3])

    counts = {}
    components = 0
    for line in section(lines, "COMPONENTS"):
        found = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
        if found:
            components += 1
            kind = "blocks" if found.group(2).startswith(("mfib_part", "fakeram")) else kind_of(found.group(1))
            counts[kind] = counts.get(kind, 0) + 1
    if not components:
        sys.exit("layout figures: no components in %s" % arguments.def_file)

    statements, current = [], []
    for line in section(lines, "NETS"):
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append(" ".join(current))
            current = []
    if not statements:
        sys.exit("layout figures: no nets in %s" % arguments.def_file)
    length = wire_length(statements, scale)
    if length <= 0:
        sys.exit("layout figures: no routed wire in %s" % arguments.def_file)

    placed = components - counts.get("physical", 0) - counts.get("blocks", 0)
    print("placed cells (no block, fill, tap, endcap or decap): %d" % placed)
    for kind in ("logic", "clock tree", "repair buffers", "hold buffers"):
        print("  %-16s %d" % (kind, counts.get(kind, 0)))
    print("signal wire length: %.0f um" % length)


if __name__ == "__main__":
    main()
