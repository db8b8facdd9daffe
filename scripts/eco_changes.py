#!/usr/bin/env python3
import argparse
import re
import sys

# the specification's ceiling on ECO changes per level, over all rounds together
LIMIT_PCT = 3.0

# Fill, decap and tap cells hold no logic and stand in no netlist. Each round takes the fill out
# and places it again around the cells that it changes, so fill follows those changes instead of
# adding to them, and taps are never touched.
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_components(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"eco_changes: cannot read {path}: {error}")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        sys.exit(f"eco_changes: {path} has no DESIGN line or COMPONENTS section")

    cells = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        found = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not found:
            sys.exit(f"eco_changes: {path}: cannot read component '{statement[:80]}'")
        name, master = found.groups()
        placed = PLACEMENT.search(statement)
        place = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
        cells[name] = (master, place)
    if len(cells) != int(section.group(1)):
        sys.exit(f"eco_changes: {path} declares {section.group(1)} components and holds {len(cells)}")
    return design.group(1), cells


def is_physical(master):
    return master.startswith(PHYSICAL)


def main():
    parser = argparse.ArgumentParser(description="changed instances of an ECO layout against its frozen layout")
    parser.add_argument("frozen", help="DEF of the frozen layout")
    parser.add_argument("eco", help="DEF of the ECO layout")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    parser.add_argument("--left", action="store_true", help="print only the number of changes still allowed")
    parser.add_argument("--list", action="store_true", help="list every changed instance")
    args = parser.parse_args()

    frozen_design, frozen = read_components(args.frozen)
    eco_design, eco = read_components(args.eco)
    if frozen_design != eco_design:
        sys.exit(f"eco_changes: the layouts are of {frozen_design} and {eco_design}")
    frozen = {name: cell for name, cell in frozen.items() if not is_physical(cell[0])}
    eco = {name: cell for name, cell in eco.items() if not is_physical(cell[0])}

    kinds = {"added": [], "removed": [], "resized": [], "swapped": [], "moved": []}
    for name, (master, place) in eco.items():
        if name not in frozen:
            kinds["added"].append(name)
            continue
        frozen_master, frozen_place = frozen[name]
        if master != frozen_master:
            same_cell = FLAVOUR.sub("", master) == FLAVOUR.sub("", frozen_master)
            kinds["swapped" if same_cell else "resized"].append(name)
        if place != frozen_place:
            kinds["moved"].append(name)
    kinds["removed"] = [name for name in frozen if name not in eco]

    changed = set().union(*kinds.values())
    limit = int(args.limit_pct * len(frozen) / 100.0)
    if args.left:
        print(limit - len(changed))
        return 0 if len(changed) <= limit else 1

    print(f"{args.eco} against {args.frozen} ({frozen_design})")
    print(f"{'kind':<10}{'instances':>10}")
    for kind, names in kinds.items():
        print(f"{kind:<10}{len(names):>10}")
    print(f"{'changed':<10}{len(changed):>10}  of {len(frozen)} instances, fill, decap and tap cells aside")
    if args.list:
        for kind, names in kinds.items():
            for name in sorted(names):
                print(f"  {kind:<8} {name}")

    share = 100.0 * len(changed) / len(frozen) if frozen else 0.0
    if not frozen:
        print(f"FAIL: no instances in {args.frozen}")
        return 1
    if len(changed) > limit:
        print(f"FAIL: {len(changed)} instances changed ({share:.2f}%), over the limit of {args.limit_pct:g}% ({limit})")
        return 1
    print(f"PASS: {len(changed)} instances changed ({share:.2f}%), limit {args.limit_pct:g}% ({limit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
