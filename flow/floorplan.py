#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
WIDTH_GRID = 0.432
HEIGHT_GRID = 2.16
# two rows, so that a partition mirrored about x keeps the rail order of the top's rows
PARTITION_HEIGHT_GRID = 0.54
CORE_MARGIN = 1.08
HALO = 2.0
MIN_ROW_LENGTH = 14.0
ROW_MARGIN = 1.08
PORT_ROWS = 20
ROUTED_UTILIZATION = 0.62
# the tree, repair and hold buffers over the scan netlist's area, measured at the routed partition
ROUTING_GROWTH = 0.08
HOLD_BUFFERS_PER_MACRO_INPUT = 5
HOLD_BUFFER_CELL = "BUFx2_ASAP7_75t_L"
PIN_TRACK = 0.048
MACRO_Y_GRID = 0.048
MACRO_ROW_GAP = 0.48
PIN_OFFSET = 0.012
M5_TRACK_OFFSET = 0.012
M4_TRACK_OFFSET = 0.012
SCAN_SWAP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

PARTITION_COLUMNS = 5
CHANNEL_LAYERS = {"M3": 0.036, "M5": 0.048}
TRACKS_PER_MACRO_PIN = 2.0
PARTITION_ROWS = 2

TOP_CHANNEL = 12.0
TOP_ASPECT = 2.0
TOP_UTILIZATION = 0.55
SPINE_ROUTING_SHARE = 0.5
SPINE_LAYERS = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
SPINE_POWER_SHARE = 0.15


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_nearest(value, grid):
    return round(value / grid) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"width": 0.0, "height": 0.0, "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1].lower()
                elif name and words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    masters[name]["pins"].pop(pin, None)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit("floorplan: module %s not found in %s" % (top, path))
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, rng, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[[^\]]*\])?\s*([^;]*);", body):
        width = 1
        if rng:
            high, low = [int(x) for x in rng.strip("[]").split(":")]
            width = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    instances = []
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
    for chunk in split_statements(body):
        found = statement.match(chunk)
        if not found or found.group(1) in ("input", "output", "inout", "wire", "assign", "logic"):
            continue
        instances.append((found.group(1), found.group(2), connections(found.group(3))))
    return ports, instances


def split_statements(body):
    statement, escaped = [], False
    for char in body:
        if escaped:
            escaped = not char.isspace()
        elif char == "\\":
            escaped = True
        elif char == ";":
            yield "".join(statement)
            statement = []
            continue
        statement.append(char)


def connections(text):
    pins = {}
    for found in re.finditer(r"\.(\w+)\s*\(", text):
        depth, escaped, index = 1, False, found.end()
        while depth and index < len(text):
            char = text[index]
            if escaped:
                escaped = not char.isspace()
            elif char == "\\":
                escaped = True
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        value = text[found.end():index - 1].strip()
        if not value:
            continue
        if value.startswith("{"):
            parts = [part.strip() for part in value.strip("{}").split(",")]
            for bit, part in enumerate(reversed(parts)):
                pins["%s[%d]" % (found.group(1), bit)] = part
        else:
            pins[found.group(1)] = value
    return pins


def union_area(boxes):
    xs = sorted(set(v for box in boxes for v in (box[0], box[2])))
    ys = sorted(set(v for box in boxes for v in (box[1], box[3])))
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx, cy = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def master_area(masters, name):
    master = masters.get(name)
    if master is None:
        sys.exit("floorplan: no LEF for %s" % name)
    return master["width"] * master["height"]


def scan_master(name):
    for plain, scan in SCAN_SWAP.items():
        if name.startswith(plain + "_"):
            return scan + name[len(plain):]
    return name


def is_register(name):
    return name.startswith(("DFF", "SDF"))


def is_macro(masters, name):
    return masters[name]["height"] > 10 * ROW_HEIGHT


def graph(masters, instances):
    drivers = {}
    loads = {}
    for index, (master, _, pins) in enumerate(instances):
        directions = masters[master]["pins"]
        for pin, net in pins.items():
            if directions.get(pin) == "output":
                drivers[net] = (index, pin)
            elif directions.get(pin) == "input":
                loads.setdefault(net, []).append((index, pin))
    return drivers, loads


def forward(masters, instances, loads, nets):
    logic, registers = set(), set()
    todo = list(nets)
    seen = set(todo)
    while todo:
        net = todo.pop()
        for index, _ in loads.get(net, []):
            master, _, pins = instances[index]
            if is_macro(masters, master) or master.startswith("ICG"):
                continue
            if is_register(master):
                registers.add(index)
                continue
            if index in logic:
                continue
            logic.add(index)
            for pin, out in pins.items():
                if masters[master]["pins"].get(pin) == "output" and out not in seen:
                    seen.add(out)
                    todo.append(out)
    return logic, registers


def backward(masters, instances, drivers, nets):
    logic = set()
    todo = list(nets)
    seen = set(todo)
    while todo:
        net = todo.pop()
        if net not in drivers:
            continue
        index, _ = drivers[net]
        master, _, pins = instances[index]
        if is_register(master) or is_macro(masters, master) or index in logic:
            continue
        logic.add(index)
        for pin, source in pins.items():
            if masters[master]["pins"].get(pin) == "input" and source not in seen:
                seen.add(source)
                todo.append(source)
    return logic


def macro_datapath(masters, instances, drivers, loads):
    read_nets, write_nets = [], []
    for master, _, pins in instances:
        if not is_macro(masters, master):
            continue
        for pin, net in pins.items():
            if pin.startswith("rd_out"):
                read_nets.append(net)
            elif pin.startswith("wd_in"):
                write_nets.append(net)
    read_logic, data_registers = forward(masters, instances, loads, read_nets)
    register_outputs = []
    for index in data_registers:
        master, _, pins = instances[index]
        register_outputs += [net for pin, net in pins.items() if masters[master]["pins"].get(pin) == "output"]
    compare_logic, compare_registers = forward(masters, instances, loads, register_outputs)
    merge_logic = backward(masters, instances, drivers, write_nets)
    cells = read_logic | data_registers | compare_logic | compare_registers | merge_logic
    return cells, len(data_registers), len(compare_registers)


def cell_areas(masters, instances):
    total = 0.0
    registers = 0
    for master, _, _ in instances:
        if is_macro(masters, master):
            continue
        total += master_area(masters, scan_master(master))
        registers += is_register(master)
    return total, registers


def grown(area):
    return area * (1.0 + ROUTING_GROWTH)


def macro_inputs(masters, name):
    return sum(1 for pin, direction in masters[name]["pins"].items() if direction == "input" and pin != "clk")


def report(title, rows):
    print(title)
    for name, value in rows:
        print("  %-40s %s" % (name, value))


def partition(arguments, masters):
    ports, instances = read_netlist(arguments.netlist, arguments.top)
    macros = [(name, master) for master, name, _ in instances if is_macro(masters, master)]
    macro_master = {master for _, master in macros}
    if len(macros) != PARTITION_COLUMNS * PARTITION_ROWS or len(macro_master) != 1:
        sys.exit("floorplan: expected %d macros of one kind, found %d of %s"
                 % (PARTITION_COLUMNS * PARTITION_ROWS, len(macros), sorted(macro_master)))
    macro_master = macro_master.pop()
    macro_width = masters[macro_master]["width"]
    macro_height = masters[macro_master]["height"]

    drivers, loads = graph(masters, instances)
    channel_cells, data_registers, compare_registers = macro_datapath(masters, instances, drivers, loads)
    cell_area, registers = cell_areas(masters, instances)
    channel_area = sum(master_area(masters, scan_master(instances[i][0])) for i in channel_cells)
    hold_area = (len(macros) * macro_inputs(masters, macro_master)
                 * HOLD_BUFFERS_PER_MACRO_INPUT * master_area(masters, HOLD_BUFFER_CELL))
    routed_channel = grown(channel_area) + hold_area
    routed_north = grown(cell_area - channel_area)

    # macro band: two rows stacked on the far edge, channels between facing pin edges
    # stacked rows keep a sliver apart, since the memories' M4 supply bars at their edges would break spacing
    band_height = PARTITION_ROWS * macro_height + (PARTITION_ROWS - 1) * MACRO_ROW_GAP
    channel_rows_per_column = routed_channel / len(macros) * PARTITION_ROWS / (ROUTED_UTILIZATION * band_height)
    # each macro pin that faces a channel takes vertical tracks there to leave the macro's edge
    macro_pins = len(masters[macro_master]["pins"])
    vertical_tracks = sum(1.0 / pitch for pitch in CHANNEL_LAYERS.values())
    pin_rows_per_column = macro_pins * TRACKS_PER_MACRO_PIN / vertical_tracks - 2 * HALO
    # rows keep a margin over the least length, since endcaps and the site grid shorten them
    single_rows = snap_up(max(MIN_ROW_LENGTH + ROW_MARGIN, channel_rows_per_column, pin_rows_per_column), SITE_WIDTH)
    shared_rows = snap_up(max(MIN_ROW_LENGTH + ROW_MARGIN, 2 * channel_rows_per_column,
                              2 * macro_pins * TRACKS_PER_MACRO_PIN / vertical_tracks - 2 * HALO), SITE_WIDTH)

    # columns west to east: channel, R0 | MY, channel, R0 | MY, channel, R0 at the east edge;
    # backs abut, so no gap is left too narrow for tapped rows
    columns = []
    x = single_rows + HALO
    columns.append({"x": x, "orient": "R0", "channel": "west"})
    x += macro_width
    for pair in ("middle", "east"):
        columns.append({"x": x, "orient": "MY", "channel": pair})
        x += macro_width + HALO + shared_rows + HALO
        columns.append({"x": x, "orient": "R0", "channel": pair})
        x += macro_width
    core_width = snap_up(x, SITE_WIDTH)
    # blocks of abutting columns, with their halo sides; the last stands at the core's east edge
    blocks = [(0, 2, 2), (2, 4, 2), (4, 5, 1)]
    keepout_estimate = sum((macro_width * (last - first) + sides * HALO) * (band_height + HALO)
                           for first, last, sides in blocks)
    core_height = ((routed_channel + routed_north) / ROUTED_UTILIZATION + keepout_estimate) / core_width
    core_height = snap_up(max(core_height, band_height + HALO + PORT_ROWS * ROW_HEIGHT), ROW_HEIGHT)

    die_width = snap_up(core_width + 2 * CORE_MARGIN, WIDTH_GRID)
    die_height = snap_nearest(core_height + 2 * CORE_MARGIN, PARTITION_HEIGHT_GRID)
    core = [CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + snap_down(die_width - 2 * CORE_MARGIN, SITE_WIDTH),
            CORE_MARGIN + snap_down(die_height - 2 * CORE_MARGIN, ROW_HEIGHT)]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    columns[-1]["x"] = core_width - macro_width

    # macro slots, numbered so that neighbouring bucket bits share a channel; rows on the pins' track grid
    slots = []
    order = [(0, 1), (0, 0), (1, 0), (1, 1), (2, 1), (2, 0), (3, 0), (3, 1), (4, 1), (4, 0)]
    band_y = snap_up(core[1], MACRO_Y_GRID)
    # the northern row is mirrored about x, so that its data pins face the pin edge
    for column, row in order:
        orient = columns[column]["orient"]
        if row == PARTITION_ROWS - 1:
            orient = {"R0": "MX", "MY": "R180"}[orient]
        slots.append({"x": round(core[0] + columns[column]["x"], 3),
                      "y": round(band_y + row * (macro_height + MACRO_ROW_GAP), 3),
                      "orient": orient, "column": column, "row": row, "channel": columns[column]["channel"]})
    blockages = []
    channels = {"west": [core[0], core[0] + columns[0]["x"] - HALO]}
    for pair, first in (("middle", 1), ("east", 3)):
        channels[pair] = [core[0] + columns[first]["x"] + macro_width + HALO, core[0] + columns[first + 1]["x"] - HALO]

    macro_area = len(macros) * (macro_width * macro_height)
    keepout_area = union_area([[max(core[0], slot["x"] - HALO), max(core[1], slot["y"] - HALO),
                                min(core[2], slot["x"] + macro_width + HALO),
                                min(core[3], slot["y"] + macro_height + HALO)] for slot in slots])
    free_area = core_width * core_height - keepout_area
    planned_utilization = (routed_channel + routed_north) / free_area
    placed_utilization = cell_area / free_area

    pins = partition_pins(ports, die_width, die_height)

    report("partition %s" % arguments.top, [
        ("standard cells", len(instances) - len(macros)),
        ("registers", registers),
        ("cell area with scan flops (um2)", "%.1f" % cell_area),
        ("bucket data registers", data_registers),
        ("compare result registers", compare_registers),
        ("macro channel cell area (um2)", "%.1f" % channel_area),
        ("macro hold buffer allowance (um2)", "%.1f" % hold_area),
        ("routed channel area (um2)", "%.1f" % routed_channel),
        ("routed area near the pins (um2)", "%.1f" % routed_north),
        ("macro band height (um)", "%.3f" % band_height),
        ("macro pins facing a channel, each", macro_pins),
        ("channel rows for the cells, a macro column (um)", "%.3f" % channel_rows_per_column),
        ("single channel rows (um)", "%.3f" % single_rows),
        ("shared channel rows (um)", "%.3f" % shared_rows),
        ("region between macros and pins (um)", "%.3f" % (core[3] - band_y - band_height - HALO)),
        ("die width x height (um)", "%.3f x %.3f" % (die_width, die_height)),
        ("die area (um2)", "%.1f" % (die_width * die_height)),
        ("core", " ".join("%.3f" % v for v in core)),
        ("macro area (um2)", "%.1f" % macro_area),
        ("macro and halo area (um2)", "%.1f" % keepout_area),
        ("free core area (um2)", "%.1f" % free_area),
        ("utilization as synthesized (%)", "%.1f" % (100 * placed_utilization)),
        ("utilization planned at routing (%)", "%.1f" % (100 * planned_utilization)),
        ("pin pitch west / east (um)", "%.3f / %.3f" % (pins["west_pitch"], pins["east_pitch"])),
    ])
    return {
        "level": "partition",
        "design": arguments.top,
        "die": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
        "core": [round(v, 3) for v in core],
        "halo": HALO,
        "min_row_length": MIN_ROW_LENGTH,
        "utilization": ROUTED_UTILIZATION,
        "macro_master": macro_master,
        "macro_size": [macro_width, macro_height],
        "slots": slots,
        "channels": {name: [round(a, 3), round(b, 3)] for name, (a, b) in channels.items()},
        "blockages": blockages,
        "pins": pins,
        "pin_layers": {"north": "M5"},
        "scan_ports": [["scan_in[%d]" % i, "scan_out[%d]" % i] for i in range(8)],
        "scan_edge": "north",
        "routing_layers": ["M1", "M6"],
        "supply_pin_layer": "M6",
        "scan_chains": 8,
        "max_chain_length": 1600,
    }


def spread(names, low, high, track):
    count = len(names)
    pitch = snap_down((high - low) / max(count, 1), track)
    if pitch < track:
        sys.exit("floorplan: %d pins do not fit between %.3f and %.3f" % (count, low, high))
    start = snap_up(low + ((high - low) - pitch * (count - 1)) / 2, track)
    return pitch, [[name, round(start + i * pitch, 3)] for i, name in enumerate(names)]


def bits(ports, prefixes):
    names = []
    for name, (_, width) in ports.items():
        if name.startswith(prefixes):
            names += [name] if width == 1 else ["%s[%d]" % (name, bit) for bit in range(width)]
    return names


def partition_pins(ports, width, height):
    west = bits(ports, ("cmd_",)) + bits(ports, ("scan_in",))
    east = bits(ports, ("rtn_",)) + bits(ports, ("scan_out",))
    middle = [name for name in ("rst_n", "scan_en") if name in ports]
    center = snap_down(width / 2, PIN_TRACK)
    margin = 4 * CORE_MARGIN
    west_pitch, west_pins = spread(west, margin, center - 10.0, PIN_TRACK)
    east_pitch, east_pins = spread(east, center + 10.0, width - margin, PIN_TRACK)
    placed = west_pins + [["clk", round(center, 3)]]
    placed += [[name, round(center + (i + 1) * 20 * PIN_TRACK, 3)] for i, name in enumerate(middle)]
    placed += east_pins
    known = set(name for name, _ in placed)
    missing = [name for name in bits(ports, ("",)) if name not in known]
    if missing:
        sys.exit("floorplan: ports without a place: %s" % " ".join(missing[:8]))
    return {"north": placed, "west_pitch": west_pitch, "east_pitch": east_pitch}


def top(arguments, masters):
    ports, instances = read_netlist(arguments.netlist, arguments.top)
    part = json.load(open(arguments.partition))
    part_width, part_height = part["die"][2], part["die"][3]
    blocks = [name for master, name, _ in instances if master == part["design"]]
    rams = [(name, master) for master, name, _ in instances if master in masters and is_macro(masters, master)]
    if len(blocks) != 4 or len(rams) != 4:
        sys.exit("floorplan: expected 4 partitions and 4 result macros, found %d and %d" % (len(blocks), len(rams)))
    ram_master = rams[0][1]
    ram_width = masters[ram_master]["width"]
    ram_height = masters[ram_master]["height"]
    own = [(m, n, p) for m, n, p in instances if m != part["design"]]
    cell_area, registers = cell_areas(masters, own)
    routed = grown(cell_area)
    arrangement = arguments.memories
    keepout = (ram_width + 2 * HALO) * (ram_height + 2 * HALO)
    extra = []

    # spine height from the east-west wires and the cells that live there
    block_inputs = sum(w for name, (d, w) in part_ports(part).items() if d == "input")
    block_outputs = sum(w for name, (d, w) in part_ports(part).items() if d == "output")
    east_west_wires = block_inputs + 4 * block_outputs
    tracks_per_um = sum(1.0 / pitch for pitch in SPINE_LAYERS.values()) * (1.0 - SPINE_POWER_SHARE)
    spine_for_wires = east_west_wires / (SPINE_ROUTING_SHARE * tracks_per_um)

    ram_channel = MIN_ROW_LENGTH + ROW_MARGIN
    response_rows = MIN_ROW_LENGTH + ROW_MARGIN
    pair_width = ram_width + HALO + ram_channel + HALO + ram_width
    spine_for_memories = 0.0
    if arrangement == "row":
        # east region: the four result macros upright in one row, facing pairs, response rows at the pins
        east_width = HALO + 2 * pair_width + HALO + response_rows
    elif arrangement == "column":
        # east region: the two facing pairs upright, one above the other, flush with the core's edges
        east_width = HALO + pair_width + HALO + response_rows
        spine_for_memories = 2 * ram_height + 2 * HALO - 2 * part_height
    else:
        # spine: the macros rotated, a bank's pair below and above a shared channel that their pins face
        east_width = response_rows
        read_nets, write_nets = [], []
        for master, _, pins in own:
            if is_macro(masters, master):
                read_nets += [net for pin, net in pins.items() if pin.startswith("rd_out")]
                write_nets += [net for pin, net in pins.items() if pin.startswith("wd_in")]
        drivers, loads = graph(masters, own)
        read_logic, data_registers = forward(masters, own, loads, read_nets)
        write_logic = backward(masters, own, drivers, write_nets)
        datapath_area = sum(master_area(masters, scan_master(own[i][0])) for i in read_logic | data_registers | write_logic)
        hold_area = (len(rams) * macro_inputs(masters, ram_master)
                     * HOLD_BUFFERS_PER_MACRO_INPUT * master_area(masters, HOLD_BUFFER_CELL))
        channel_for_cells = (grown(datapath_area) + hold_area) / 2 / (TOP_UTILIZATION * ram_height)
        # every pin of both macros turns east or west in the channel
        macro_pins = len(masters[ram_master]["pins"])
        channel_for_wires = 2 * macro_pins / (SPINE_ROUTING_SHARE * tracks_per_um)
        ram_channel = snap_up(max(channel_for_cells, channel_for_wires), ROW_HEIGHT)
        stack_height = 2 * ram_width + 4 * HALO + ram_channel
        # over the macros only M6 runs east-west
        crossing = SPINE_ROUTING_SHARE * (1.0 - SPINE_POWER_SHARE) / SPINE_LAYERS["M6"] * stack_height
        spine_for_wires = stack_height + max(0.0, east_west_wires - crossing) / (SPINE_ROUTING_SHARE * tracks_per_um)
        extra += [("macro pins facing a channel, each", macro_pins),
                  ("macro channel for cells / wires (um)", "%.3f / %.3f" % (channel_for_cells, channel_for_wires)),
                  ("macro pair with its halos (um)", "%.3f" % stack_height)]
    west_width = MIN_ROW_LENGTH + ROW_MARGIN
    partitions_width = 2 * part_width + TOP_CHANNEL
    core_width_guess = west_width + partitions_width + east_width

    spine_for_cells = 0.0
    fixed_area = ((west_width + east_width) * (2 * part_height) - 4 * keepout)
    remaining = routed / TOP_UTILIZATION - fixed_area
    if remaining > 0:
        spine_for_cells = remaining / core_width_guess
    spine_for_aspect = (core_width_guess + 2 * CORE_MARGIN) / TOP_ASPECT - 2 * CORE_MARGIN - 2 * part_height
    spine = snap_up(max(spine_for_wires, spine_for_cells, spine_for_aspect, spine_for_memories), HEIGHT_GRID)
    core_height = 2 * part_height + spine
    if arrangement != "spine" and core_height < ram_height + 2 * HALO:
        sys.exit("floorplan: result macros taller than the die")
    die_height = snap_up(core_height + 2 * CORE_MARGIN, HEIGHT_GRID)
    die_width = snap_up(core_width_guess + 2 * CORE_MARGIN, WIDTH_GRID)
    core = [CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + snap_down(die_width - 2 * CORE_MARGIN, SITE_WIDTH),
            CORE_MARGIN + snap_down(die_height - 2 * CORE_MARGIN, ROW_HEIGHT)]

    # partitions: the northern pair mirrored about x so that every pin edge faces the spine
    south_y = core[1]
    spine_low = south_y + part_height
    north_y = spine_low + spine
    west_x = snap_up(core[0] + west_width, WIDTH_GRID)
    east_x = snap_down(west_x + part_width + TOP_CHANNEL, WIDTH_GRID)
    partitions = []
    for index, (x, y, orient) in enumerate([(west_x, north_y, "MX"), (east_x, north_y, "MX"),
                                            (west_x, south_y, "R0"), (east_x, south_y, "R0")]):
        partitions.append({"x": round(x, 3), "y": round(y, 3), "orient": orient})
    south_y_spine = south_y + part_height
    north_y_spine = north_y

    ram_slots = []
    if arrangement == "row":
        # result macros centred on the spine, bank pairs facing across their channels
        ram_y = round(snap_down((south_y_spine + north_y_spine) / 2 - ram_height / 2, MACRO_Y_GRID), 3)
        x = east_x + part_width + HALO
        for bank in range(2):
            ram_slots.append({"x": round(x, 3), "y": ram_y, "orient": "MY", "bank": bank})
            x += ram_width + HALO + ram_channel + HALO
            ram_slots.append({"x": round(x, 3), "y": ram_y, "orient": "R0", "bank": bank})
            x += ram_width
    elif arrangement == "column":
        # bank 0 on the south edge, bank 1 on the north edge mirrored about x, so that the clock and
        # address pins of both pairs lie near the middle, where the trunk and the merge are
        x = east_x + part_width + HALO
        for bank, y, orients in ((0, snap_up(core[1], MACRO_Y_GRID), ("MY", "R0")),
                                 (1, snap_down(core[3] - ram_height, MACRO_Y_GRID), ("R180", "MX"))):
            ram_slots.append({"x": round(x, 3), "y": round(y, 3), "orient": orients[0], "bank": bank})
            ram_slots.append({"x": round(x + ram_width + HALO + ram_channel + HALO, 3), "y": round(y, 3),
                              "orient": orients[1], "bank": bank})
        extra += [("gap between the stacked pairs (um)", "%.3f" % (ram_slots[2]["y"] - ram_slots[0]["y"] - ram_height))]
    else:
        # channel centred on the spine in whole rows; the macros' pin centres on M4 and M5 tracks
        channel_low = core[1] + snap_nearest((south_y_spine + north_y_spine) / 2 - ram_channel / 2 - core[1], ROW_HEIGHT)
        channel_high = channel_low + ram_channel
        low_y = snap_down(channel_low - HALO - PIN_OFFSET - M4_TRACK_OFFSET, PIN_TRACK) + M4_TRACK_OFFSET + PIN_OFFSET - ram_width
        high_y = snap_up(channel_high + HALO + PIN_OFFSET - M4_TRACK_OFFSET, PIN_TRACK) + M4_TRACK_OFFSET - PIN_OFFSET
        # bank 1 ends a halo west of the east partitions' edge, bank 0 two halos west of bank 1; below
        # the channel the pins face north (MYR90), above it south (R90), both with rd_out at the east end
        x_end = east_x + part_width - HALO
        for bank in (1, 0):
            x = x_end - ram_height
            ram_slots.append({"x": on_pin_tracks(x, "MYR90", ram_height), "y": round(low_y, 3), "orient": "MYR90",
                              "bank": bank})
            ram_slots.append({"x": on_pin_tracks(x, "R90", ram_height), "y": round(high_y, 3), "orient": "R90",
                              "bank": bank})
            x_end = x - 2 * HALO
        ram_slots.sort(key=lambda slot: (slot["bank"], slot["orient"] != "MYR90"))
        extra += [("macro channel (um)", "%.3f" % ram_channel),
                  ("macros from x (um)", "%.3f" % min(s["x"] for s in ram_slots)),
                  ("macros at y (um)", "%.3f and %.3f" % (low_y, high_y))]
    column_gap = [round(west_x + part_width, 3), core[1], round(east_x, 3), core[3]]
    blockages = [[column_gap[0], core[1], column_gap[2], round(south_y_spine, 3)],
                 [column_gap[0], round(north_y_spine, 3), column_gap[2], core[3]]]

    free_area = ((core[2] - core[0]) * (core[3] - core[1]) - 4 * part_width * part_height - 4 * keepout)
    # scan pins of a partition stand below its column, those of the top's chains spread along the edge
    columns = {}
    for master, name, pins_of in instances:
        if master == part["design"]:
            place = next(p for p, n in zip(partitions, sorted(blocks, key=block_order)) if n == name)
            for net in pins_of.values():
                if net.startswith("scan_"):
                    columns[net] = (place["x"], place["x"] + part_width)
    pins = top_pins(ports, die_width, die_height, columns, core)
    report("top %s, result macros: %s" % (arguments.top, arrangement), [
        ("standard cells", len(own) - len(rams)),
        ("registers", registers),
        ("cell area with scan flops (um2)", "%.1f" % cell_area),
        ("routed cell area (um2)", "%.1f" % routed),
        ("partition width x height (um)", "%.3f x %.3f" % (part_width, part_height)),
        ("east-west wires in the spine", east_west_wires),
        ("spine height for wires (um)", "%.3f" % spine_for_wires),
        ("spine height for cells (um)", "%.3f" % spine_for_cells),
        ("spine height for a %.0f:1 die (um)" % TOP_ASPECT, "%.3f" % spine_for_aspect),
        ("spine height for the macros (um)", "%.3f" % spine_for_memories),
        ("spine height (um)", "%.3f" % spine),
    ] + extra + [
        ("west strip width (um)", "%.3f" % west_width),
        ("channel between partition columns (um)", "%.3f" % (east_x - west_x - part_width)),
        ("east region width (um)", "%.3f" % east_width),
        ("die width x height (um)", "%.3f x %.3f" % (die_width, die_height)),
        ("aspect ratio", "%.2f" % (die_width / die_height)),
        ("die area (um2)", "%.1f" % (die_width * die_height)),
        ("free core area (um2)", "%.1f" % free_area),
        ("utilization as synthesized (%)", "%.1f" % (100 * cell_area / free_area)),
        ("utilization planned at routing (%)", "%.1f" % (100 * routed / free_area)),
    ])
    names = sorted(blocks, key=block_order)
    plan = {
        "level": "top",
        "design": arguments.top,
        "die": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
        "core": [round(v, 3) for v in core],
        "halo": HALO,
        "min_row_length": MIN_ROW_LENGTH,
        "utilization": TOP_UTILIZATION,
        "partition_design": part["design"],
        "partition_size": [part_width, part_height],
        "partitions": [dict(slot, name=name) for slot, name in zip(partitions, names)],
        "column_channel": TOP_CHANNEL,
        "spine": [core[0], round(south_y_spine, 3), core[2], round(north_y_spine, 3)],
        "macro_master": ram_master,
        "macro_size": [ram_width, ram_height],
        "slots": ram_slots,
        "blockages": blockages,
        "pins": pins,
        "pin_layers": {"west": "M4", "east": "M4", "south": "M5"},
        "scan_ports": [["scan_in[%d]" % i, "scan_out[%d]" % i] for i in range(32, 40)],
        "scan_edge": "south",
        "routing_layers": ["M1", "M7"],
        "supply_pin_layer": "M7",
        "scan_chains": 8,
        "max_chain_length": 1600,
    }
    if arrangement == "column":
        plan["tap_line"] = round((ram_slots[0]["y"] + ram_height + ram_slots[2]["y"]) / 2, 3)
    if arrangement == "spine":
        plan["memory_channel"] = [core[0], round(channel_low, 3), core[2], round(channel_high, 3)]
        plan["tap_line"] = round((channel_low + channel_high) / 2, 3)
    return plan


# the memory's pin centres sit 0.012 um above a 0.048 um pitch; rotated, they land on M5 tracks
def on_pin_tracks(x, orient, length):
    first = PIN_OFFSET if orient in ("R270", "MXR90") else length - PIN_OFFSET
    return round(snap_down(x + first - M5_TRACK_OFFSET, PIN_TRACK) + M5_TRACK_OFFSET - first, 3)


def block_order(name):
    return [int(n) for n in re.findall(r"\d+", name)] or [0]


def part_ports(part):
    ports = {}
    for name, _ in part["pins"]["north"]:
        base = name.split("[")[0]
        direction = "output" if base.startswith(("rtn_", "scan_out")) else "input"
        width = ports.get(base, (direction, 0))[1] + 1
        ports[base] = (direction, width)
    return ports


# buses sit on the spine, ten tracks apart where the edge allows
def centred(count, middle, low, high):
    length = count * 10 * PIN_TRACK
    return max(low, middle - length / 2), min(high, middle + length / 2), PIN_TRACK


def top_pins(ports, width, height, columns, core):
    west = bits(ports, ("req_",))
    east = bits(ports, ("rsp_",))
    margin = 4 * CORE_MARGIN
    west_pitch, west_pins = spread(west, *centred(len(west), height / 2, margin, height - margin))
    east_pitch, east_pins = spread(east, *centred(len(east), height / 2, margin, height - margin))
    control = [name for name in ("scan_clk", "rst_n", "test_mode", "scan_en") if name in ports]
    south = [["clk", round(snap_up(margin, PIN_TRACK), 3)]]
    south += [[name, round(south[0][1] + (i + 1) * 20 * PIN_TRACK, 3)] for i, name in enumerate(control)]
    scan = bits(ports, ("scan_in", "scan_out"))
    groups = {}
    for name in scan:
        groups.setdefault(columns.get(name, None), []).append(name)
    start = south[-1][1] + 20 * PIN_TRACK
    wanted = []
    for span, names in groups.items():
        if span is None:
            low, high = start, core[2] - margin
            chains = sorted(set(int(re.search(r"\[(\d+)\]", n).group(1)) for n in names))
            for i, chain in enumerate(chains):
                centre = low + (i + 0.5) * (high - low) / len(chains)
                wanted += [[centre - 10 * PIN_TRACK, "scan_in[%d]" % chain], [centre + 10 * PIN_TRACK, "scan_out[%d]" % chain]]
        else:
            _, placed = spread(sorted(names, key=natural_key), max(span[0], start), span[1], PIN_TRACK)
            wanted += [[position, name] for name, position in placed]
    position = start
    for goal, name in sorted(wanted):
        position = max(snap_up(goal, PIN_TRACK), position)
        south.append([name, round(position, 3)])
        position += 10 * PIN_TRACK
    known = set(name for name, _ in west_pins + east_pins + south)
    missing = [name for name in bits(ports, ("",)) if name not in known]
    if missing:
        sys.exit("floorplan: ports without a place: %s" % " ".join(missing[:8]))
    return {"west": west_pins, "east": east_pins, "south": south,
            "west_pitch": west_pitch, "east_pitch": east_pitch}


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def tcl(value):
    if isinstance(value, dict):
        return " ".join("%s {%s}" % (key, tcl(item)) for key, item in value.items())
    if isinstance(value, (list, tuple)):
        return " ".join("{%s}" % tcl(item) for item in value)
    if isinstance(value, float):
        return "%.3f" % value
    return str(value)


def write_outputs(plan, outdir):
    os.makedirs(outdir, exist_ok=True)
    with open(os.path.join(outdir, "floorplan.json"), "w") as out:
        json.dump(plan, out, indent=1)
    die, core = plan["die"], plan["core"]
    with open(os.path.join(outdir, "floorplan.mk"), "w") as out:
        out.write("# written by flow/floorplan.py\n")
        out.write("export DIE_AREA = %s\n" % " ".join("%.3f" % v for v in die))
        out.write("export CORE_AREA = %s\n" % " ".join("%.3f" % v for v in core))
    with open(os.path.join(outdir, "floorplan.tcl"), "w") as out:
        out.write("# written by flow/floorplan.py\n")
        out.write("set ::floorplan {%s}\n" % tcl(plan))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("netlist")
    parser.add_argument("outdir")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", help="floorplan.json of the partition")
    parser.add_argument("--memories", choices=["row", "column", "spine"], default="row",
                        help="the top's result macros: upright in one row or in one column east of the partitions, "
                             "or rotated in the spine")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    lefs = []
    for pattern in arguments.lef:
        found = glob.glob(pattern)
        if not found:
            sys.exit("floorplan: no LEF matches %s" % pattern)
        lefs += found
    masters = read_lefs(lefs)
    plan = partition(arguments, masters) if arguments.level == "partition" else top(arguments, masters)
    write_outputs(plan, arguments.outdir)


if __name__ == "__main__":
    main()
