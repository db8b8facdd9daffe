#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from functools import lru_cache

# the specification's cap on SLVT cells at every level
SLVT_LIMIT_PCT = 32.0

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = {"FILLER": "fill", "DECAP": "decap", "TAPCELL": "tap"}
NOT_INSTANCES = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
                 "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "specify", "function",
                 "task", "initial", "always", "generate", "genvar", "integer", "real", "time", "primitive"}


def physical_kind(base):
    for prefix, kind in PHYSICAL.items():
        if base.startswith(prefix):
            return kind
    return None


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"vt_share: cannot read {path}: {error}")


def def_cells(text):
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    level = design.group(1) if design else None
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        return Counter(), level
    return Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)), level


# Counts every leaf instance below the top, through the modules that the netlist defines. A module
# defined without instances is a black box and counts as a leaf.
def verilog_cells(text, top):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        instances = Counter()
        for statement in body.split(";"):
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                             statement, re.S)
            if found and found.group(1) not in NOT_INSTANCES:
                instances[found.group(1)] += 1
        modules[name] = instances
    if not modules:
        return Counter(), None

    if top is None:
        used = {cell for instances in modules.values() for cell in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            sys.exit(f"vt_share: cannot tell the top among {', '.join(sorted(tops)) or 'no modules'}; give --top")
        top = tops[0]
    if top not in modules:
        sys.exit(f"vt_share: module {top} is not in the netlist")

    @lru_cache(maxsize=None)
    def leaves(name):
        total = Counter()
        for cell, count in modules[name].items():
            if modules.get(cell) and not CELL_NAME.match(cell):
                for leaf, inner in leaves(cell).items():
                    total[leaf] += inner * count
            else:
                total[cell] += count
        return total

    return leaves(top), top


def main():
    parser = argparse.ArgumentParser(description="share of SLVT standard cells in a netlist or DEF")
    parser.add_argument("design", help="Verilog netlist or DEF, optionally gzipped")
    parser.add_argument("--top", help="top module of a Verilog netlist with several modules")
    parser.add_argument("--limit-pct", type=float, default=SLVT_LIMIT_PCT)
    args = parser.parse_args()

    text = read_text(args.design)
    is_def = re.search(r"\.def(\.gz)?$", args.design) or re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M)
    cells, level = def_cells(text) if is_def else verilog_cells(text, args.top)

    standard = Counter()
    physical = Counter()
    left_out = Counter()
    for cell, count in cells.items():
        found = CELL_NAME.match(cell)
        if not found:
            left_out[cell] += count
        elif physical_kind(found.group(1)):
            physical[(physical_kind(found.group(1)), FLAVOURS[found.group(2)])] += count
        else:
            standard[FLAVOURS[found.group(2)]] += count

    total = sum(standard.values())
    print(f"{args.design} ({level or 'no design name'})")
    print(f"{'flavour':<10}{'cells':>10}{'share':>9}")
    for flavour in FLAVOURS.values():
        share = 100.0 * standard[flavour] / total if total else 0.0
        print(f"{flavour:<10}{standard[flavour]:>10}{share:>8.1f}%")
    print(f"{'standard':<10}{total:>10}")
    if physical:
        print("fill, decap and tap, not counted above:")
        for (kind, flavour), count in sorted(physical.items()):
            print(f"  {kind:<8}{flavour:<6}{count:>8}")
    if left_out:
        print("macros and partitions, left out:")
        for cell, count in sorted(left_out.items()):
            print(f"  {cell:<24}{count:>8}")

    if total == 0:
        print(f"FAIL: no standard cells found in {args.design}")
        return 1
    slvt = 100.0 * standard["SLVT"] / total
    if slvt > args.limit_pct:
        print(f"FAIL: SLVT is {slvt:.1f}% of standard cells, over the limit of {args.limit_pct:g}%")
        return 1
    print(f"PASS: SLVT is {slvt:.1f}% of standard cells, limit {args.limit_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
