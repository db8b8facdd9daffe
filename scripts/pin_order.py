#!/usr/bin/env python3
import argparse
import re
import sys

EDGES = ("west", "south", "east", "north")
COLUMNS = ("edge", "order", "pin", "direction", "layer", "x", "y")
LINE = "{:<5} {:>5} {:<16} {:<9} {:<5} {:>9} {:>9}"

# DEF orientations as the images of the unit vectors along x and y
ORIENTATIONS = {
    "N": ((1, 0), (0, 1)), "S": ((-1, 0), (0, -1)), "E": ((0, 1), (-1, 0)), "W": ((0, -1), (1, 0)),
    "FN": ((-1, 0), (0, 1)), "FS": ((1, 0), (0, -1)), "FE": ((0, 1), (1, 0)), "FW": ((0, -1), (-1, 0)),
}


class Fault(Exception):
    pass


def read(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")


def def_pins(path):
    text = read(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not (design and units and die and section):
        raise Fault(f"{path}: no DESIGN, UNITS, rectangular DIEAREA or PINS section")
    scale = int(units.group(1))
    die = tuple(int(value) for value in die.groups())

    pins = []
    supplies = 0
    entries = [entry for entry in re.split(r"^\s*-\s+", section.group(2), flags=re.M) if entry.strip()]
    for entry in entries:
        name = entry.split()[0]
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        if "+ SPECIAL" in entry or (use and use.group(1) in ("POWER", "GROUND")):
            supplies += 1
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        shapes = re.findall(r"\+\s*LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        places = re.findall(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not direction or len(shapes) != 1 or len(places) != 1 or places[0][2] not in ORIENTATIONS:
            raise Fault(f"{path}: pin {name} is not one placed shape with a direction")
        layer, *corners = shapes[0]
        x1, y1, x2, y2 = (int(value) for value in corners)
        origin_x, origin_y, orientation = int(places[0][0]), int(places[0][1]), places[0][2]
        (ax, ay), (bx, by) = ORIENTATIONS[orientation]
        xs, ys = [], []
        for x, y in ((x1, y1), (x2, y2)):
            xs.append(origin_x + ax * x + bx * y)
            ys.append(origin_y + ay * x + by * y)
        rect = (min(xs), min(ys), max(xs), max(ys))
        touches = [edge for edge, hit in zip(EDGES, (rect[0] == die[0], rect[1] == die[1],
                                                     rect[2] == die[2], rect[3] == die[3])) if hit]
        if len(touches) != 1:
            raise Fault(f"{path}: pin {name} touches {len(touches)} edges of the die")
        pins.append({"pin": name, "direction": direction.group(1).lower(), "layer": layer, "edge": touches[0],
                     "rect": rect, "centre": ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)})
    if len(pins) + supplies != int(section.group(1)):
        raise Fault(f"{path}: PINS says {section.group(1)}, the section holds {len(pins) + supplies}")
    return design.group(1), scale, die, pins


def ordered(pins):
    rows = []
    for edge in EDGES:
        along = 1 if edge in ("west", "east") else 0
        on_edge = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: (pin["centre"][along], pin["pin"]))
        for order, pin in enumerate(on_edge, 1):
            rows.append(dict(pin, order=order))
    return rows


def microns(value, scale):
    return f"{value / scale:.3f}"


def table(level, scale, die, pins):
    lines = [f"# {level}: die {microns(die[2] - die[0], scale)} x {microns(die[3] - die[1], scale)} um, "
             f"{len(pins)} signal pins; order counts from the west end of the south and north edges and "
             f"from the south end of the west and east edges; x and y are pin centres in um",
             LINE.format(*COLUMNS)]
    for row in ordered(pins):
        lines.append(LINE.format(row["edge"], row["order"], row["pin"], row["direction"], row["layer"],
                                 microns(row["centre"][0], scale), microns(row["centre"][1], scale)))
    return "\n".join(lines) + "\n"


def read_table(path):
    rows = []
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.split() == list(COLUMNS):
            continue
        fields = line.split()
        if len(fields) != len(COLUMNS):
            raise Fault(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        rows.append(dict(zip(COLUMNS, fields)))
    if not rows:
        raise Fault(f"{path}: no pins")
    return rows


# checks of the other views against the pin order

def check_def(rows, path, level, scale, die, pins):
    expected = [" ".join(line.split()) for line in table(level, scale, die, pins).splitlines()[2:]]
    written = [" ".join(row[column] for column in COLUMNS) for row in rows]
    if written != expected:
        wrong = next((a, b) for a, b in zip(written + [""] * len(expected), expected + [""] * len(written)) if a != b)
        raise Fault(f"{path}: the pin order differs from the DEF, first at '{wrong[0]}' against '{wrong[1]}'")
    return f"{len(rows)} pins match the DEF"


def check_lef(rows, path, level, scale, die, pins):
    text = read(path)
    macro = re.search(rf"^\s*MACRO\s+{re.escape(level)}\s*$(.*?)^\s*END\s+{re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        raise Fault(f"{path}: no MACRO {level}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    if not size or (round(float(size.group(1)) * scale), round(float(size.group(2)) * scale)) != (die[2] - die[0], die[3] - die[1]):
        raise Fault(f"{path}: SIZE is not the DEF's die")
    shapes = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        found = []
        layer = None
        for token in re.finditer(r"LAYER\s+(\w+)\s*;|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body):
            if token.group(1):
                layer = token.group(1)
            else:
                x1, y1, x2, y2 = (round(float(value) * scale) for value in token.groups()[1:])
                found.append((layer, ((x1 + x2) // 2 + die[0], (y1 + y2) // 2 + die[1])))
        shapes[name] = (direction.group(1).lower() if direction else None, found)
    by_name = {pin["pin"]: pin for pin in pins}
    if set(shapes) != set(row["pin"] for row in rows):
        raise Fault(f"{path}: {len(set(shapes) ^ set(row['pin'] for row in rows))} pins differ from the pin order")
    for row in rows:
        direction, found = shapes[row["pin"]]
        pin = by_name[row["pin"]]
        if direction != row["direction"] or (row["layer"], pin["centre"]) not in found:
            raise Fault(f"{path}: pin {row['pin']} ({row['direction']}, {row['layer']}) is not at the DEF's place")
    return f"{len(rows)} pins match the LEF, size {size.group(1)} x {size.group(2)}"


def verilog_ports(path, level):
    text = read(path)
    module = re.search(rf"\bmodule\s+{re.escape(level)}\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Fault(f"{path}: no module {level}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                module.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def check_verilog(rows, path, level, *unused):
    ports = verilog_ports(path, level)
    wanted = {row["pin"]: row["direction"] for row in rows}
    if ports != wanted:
        differ = sorted(set(ports.items()) ^ set(wanted.items()))
        raise Fault(f"{path}: {len(differ)} ports differ from the pin order, such as {differ[0]}")
    return f"{len(ports)} ports of module {level} match"


def check_spef(rows, path, level, *unused):
    design = None
    names = {}
    ports = {}
    section = None
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["*DESIGN"]:
                design = line.split('"')[1] if '"' in line else None
            elif line.startswith(("*NAME_MAP", "*PORTS")):
                section = fields[0]
            elif line.startswith(("*D_NET", "*R_NET", "*POWER_NETS", "*GROUND_NETS", "*DEFINE")):
                break
            elif section == "*NAME_MAP" and len(fields) == 2 and re.match(r"^\*\d+$", fields[0]):
                names[fields[0]] = fields[1]
            elif section == "*PORTS" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                name = names.get(fields[0], fields[0]).replace("\\", "")
                ports[name] = {"I": "input", "O": "output", "B": "inout"}[fields[1]]
    if design != level:
        raise Fault(f"{path}: *DESIGN is {design}, not {level}")
    wanted = {row["pin"]: row["direction"] for row in rows}
    if ports != wanted:
        raise Fault(f"{path}: {len(set(ports.items()) ^ set(wanted.items()))} ports of *PORTS differ from the pin order")
    return f"*DESIGN {design} and {len(ports)} ports match"


def gds_layers(lyt):
    text = read(lyt)
    layers = {}
    for name, layer, datatype in re.findall(r"'(\w+)\.LABEL\s*:\s*(\d+)/(\d+)'", text):
        layers[name] = (int(layer), int(datatype))
    if not layers:
        raise Fault(f"{lyt}: no label layers in its layer map")
    return layers


def check_gds(rows, path, level, scale, die, pins, lyt, blocks):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Fault(f"{path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise Fault(f"{path}: top cells {tops}, not {level}")
    top = layout.cell(level)
    to_def = scale * layout.dbu
    box = top.bbox()
    outline = tuple(round(value * to_def) for value in (box.left, box.bottom, box.right, box.top))
    if outline != die:
        raise Fault(f"{path}: the top cell spans {outline}, the DEF's die is {die}")

    labels = {}
    for name, (layer, datatype) in gds_layers(lyt).items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault((text.string, name), []).append((round(text.x * to_def), round(text.y * to_def)))
    by_name = {pin["pin"]: pin for pin in pins}
    for row in rows:
        pin = by_name[row["pin"]]
        x1, y1, x2, y2 = pin["rect"]
        places = labels.get((row["pin"], row["layer"]), [])
        if not any(x1 <= x <= x2 and y1 <= y <= y2 for x, y in places):
            raise Fault(f"{path}: no {row['layer']} label {row['pin']} on the pin's shape")

    # A merged block holds the cells of its own GDS, not the empty abstract, and the revision's
    # layout rather than the other one: the two differ in the cells that the ECO resized or swapped.
    merged = []
    for block in blocks:
        name, _, block_gds = block.partition("=")
        cell = layout.cell(name)
        if cell is None or cell.bbox().empty():
            raise Fault(f"{path}: no layout of block {name}")
        if block_gds:
            source = db.Layout()
            try:
                source.read(block_gds)
            except RuntimeError as error:
                raise Fault(f"{block_gds}: {error}")
            if source.cell(name) is None:
                raise Fault(f"{block_gds}: no cell {name}")
            if children(cell) != children(source.cell(name)):
                raise Fault(f"{path}: block {name} holds other cells than {block_gds}")
            merged.append(f"block {name} as in {block_gds}")
        elif not children(cell):
            raise Fault(f"{path}: block {name} holds no cells, an abstract rather than its layout")
        else:
            merged.append(f"block {name} merged")
    return ", ".join([f"top cell {level}, outline and {len(rows)} pin labels match"] + merged)


def children(cell):
    counts = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


def check_same(rows, path, *unused):
    other = read_table(path)
    if other != rows:
        raise Fault(f"{path}: the pin order differs")
    return f"same pins, places and order as {path}"


def main():
    parser = argparse.ArgumentParser(description="pin order of a level from its final DEF, and its checks")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the pin order of a DEF")
    write.add_argument("def_file")
    write.add_argument("output")
    check = commands.add_parser("check", help="check a pin order file against the views")
    check.add_argument("pin_order")
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--lef")
    check.add_argument("--verilog")
    check.add_argument("--spef")
    check.add_argument("--gds")
    check.add_argument("--lyt", help="layer map with the label layers, for --gds")
    check.add_argument("--block", action="append", default=[], metavar="CELL[=GDS]",
                       help="cell merged into the GDS, and the block's own GDS to compare it with, for --gds")
    check.add_argument("--same-as", help="pin order of another revision, which must be the same")
    arguments = parser.parse_args()

    try:
        level, scale, die, pins = def_pins(arguments.def_file)
        if arguments.command == "write":
            with open(arguments.output, "w") as handle:
                handle.write(table(level, scale, die, pins))
            counts = {edge: sum(pin["edge"] == edge for pin in pins) for edge in EDGES}
            print(f"{arguments.output}: {len(pins)} pins of {level}, " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))
            return 0

        rows = read_table(arguments.pin_order)
        checks = [("DEF", check_def, arguments.def_file, ())]
        if arguments.lef:
            checks.append(("LEF", check_lef, arguments.lef, ()))
        if arguments.verilog:
            checks.append(("netlist", check_verilog, arguments.verilog, ()))
        if arguments.spef:
            checks.append(("SPEF", check_spef, arguments.spef, ()))
        if arguments.gds:
            if not arguments.lyt:
                raise Fault("--gds needs --lyt")
            checks.append(("GDS", check_gds, arguments.gds, (arguments.lyt, arguments.block)))
        if arguments.same_as:
            checks.append(("other revision", check_same, arguments.same_as, ()))
    except Fault as fault:
        print(f"FAIL pin order: {fault}")
        return 1

    failed = 0
    for view, run, path, extra in checks:
        try:
            print(f"PASS pin order, {view}: {run(rows, path, level, scale, die, pins, *extra)}")
        except Fault as fault:
            print(f"FAIL pin order, {view}: {fault}")
            failed += 1
        except (OSError, KeyError, IndexError, ValueError) as error:
            print(f"FAIL pin order, {view}: {path} could not be read ({error!r})")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
