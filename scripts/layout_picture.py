#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as kdb
import numpy as np

# units of each level, in legend order, and the registers that carry each unit
LEVELS = {
    "mfib_part": {
        "units": {
            "pivots": "#4e79a7",
            "pivot encoder": "#f28e2b",
            "bucket store": "#59a14f",
            "entry compare": "#e15759",
            "priority select": "#b07aa1",
        },
        # The pivot encoder, the entry compare and the priority select have no registers of their
        # own, so the stage registers of the partition that capture their results stand for them.
        "registers": [
            (r"u_pivots\.", "pivots"),
            (r"s3_search(?![a-z])", "pivot encoder"),
            (r"u_buckets\.", "bucket store"),
            (r"(s4_data|s5_match|s5_error|s5_priority|s5_search|s5_bucket|u_s5_search_gate)\b", "entry compare"),
            (r"(s5_read|s6_read|rtn_rd_data|u_s5_read_gate|u_s6_read_gate)", "bucket store"),
            (r"(s6_|rtn_|u_s6_search_gate)", "priority select"),
            (r"(s2_|s3_|s4_|u_s2_|u_s3_|u_s4_)", "bucket store"),
        ],
        # the encoder's result goes straight to the macro address, so its cone is walked forward
        "launch": [(r"u_pivots\.match\\?\[", "pivot encoder")],
        "macros": [(r"u_buckets\.g_macro\\?\[(\d+)\\?\]\..*", r"bucket RAM \1", "bucket store")],
    },
    "mfib": {
        "units": {
            "request": "#4e79a7",
            "overflow": "#f28e2b",
            "spine": "#59a14f",
            "merge": "#e15759",
            "result": "#b07aa1",
            "response": "#76b7b2",
            "reset": "#ff9da7",
        },
        "registers": [
            (r"u_request\.", "request"),
            (r"u_overflow\.", "overflow"),
            (r"u_spine\.", "spine"),
            (r"u_merge\.", "merge"),
            (r"u_result\.", "result"),
            (r"u_response\.", "response"),
            (r"u_reset\.", "reset"),
        ],
        "launch": [],
        "macros": [
            (r"(u_part\d)", r"\1", None),
            (r"u_result\.g_pair\\?\[(\d+)\\?\]\.u_half(\d)\..*", r"result RAM \1.\2", "result"),
        ],
    },
}

EXTRAS = {
    "clock tree": "#edc948",
    "repair buffers": "#c9b29b",
    "other": "#5a5a5a",
}
PHYSICAL_COLOR = "#e8e8e8"
MACRO_COLOR = "#dde3eb"
OUTLINE_COLOR = "#303030"
TEXT_COLOR = "#202020"

SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ICG)")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
CLOCK = re.compile(r"(clkbuf_|clkinv_|clock_|memory_clock_buffer|u_clock_mux\.)")
REPAIR = re.compile(r"(hold|rebuffer|load_slew|max_length|wire|split|input|output)\d+$")
SCAN = re.compile(r"scan_(enable_buffer|out_\d+_scan_buffer)")
# clock, scan and test pins, which no walk follows
NOT_DATA = re.compile(r"(CLK|SE|SI|clk|scan_en|scan_in.*)$")

HEAT_BINS = [
    (0.25, "#2c7bb6", "< 25%"),
    (0.50, "#74add1", "25-50%"),
    (0.70, "#abd9e9", "50-70%"),
    (0.80, "#e6f5c9", "70-80%"),
    (0.90, "#fee08b", "80-90%"),
    (1.00, "#fdae61", "90-100%"),
    (1.0001, "#d7191c", "100%"),
    (float("inf"), "#e7298a", "> 100%"),
]
BLOCKED_COLOR = "#cfcfcf"


def fail(message):
    sys.exit("layout_picture: " + message)


def rgb(color):
    return np.array([int(color[i:i + 2], 16) for i in (1, 3, 5)], dtype=np.uint8)


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        name = pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                masters[name] = {"size": None, "pins": {}, "class": None}
            elif name is None:
                continue
            elif words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][unescape(pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not masters:
        fail("no cells in the LEF files")
    return masters


def read_def(path):
    layout = {"design": None, "dbu": None, "die": None, "components": [], "nets": []}
    placed = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    pin_pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    section = None
    pending = ""
    in_header = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and layout["design"] is None:
                    layout["design"] = words[1]
                elif words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                pending += " " + stripped
                if not stripped.endswith(";"):
                    continue
                found = placed.match(pending.strip())
                if found:
                    name, master, x, y, orient = found.groups()
                    layout["components"].append((name, master, int(x), int(y), orient))
                pending = ""
            else:
                if stripped.startswith("- "):
                    layout["nets"].append([])
                    stripped = stripped[2:].split(None, 1)[1] if len(stripped.split()) > 2 else ""
                    in_header = True
                if not in_header:
                    continue
                head = re.split(r"(?:^|\s)\+|;", stripped, maxsplit=1)
                layout["nets"][-1].extend(pin_pair.findall(head[0]))
                if len(head) > 1:
                    in_header = False
    if not layout["design"] or not layout["dbu"] or not layout["die"]:
        fail(f"{path} has no DESIGN, UNITS or DIEAREA line")
    if not layout["components"] or not layout["nets"]:
        fail(f"{path} has no placed components or no nets")
    return layout


def cell_box(master, x, y, orient, dbu):
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * dbu), y + round(height * dbu)


def name_unit(name, rules):
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    return None


def macro_label(name, level):
    for pattern, template, unit in level["macros"]:
        if re.fullmatch(pattern, name):
            return re.sub(pattern, template, name), unit
    return unescape(name), None


# Registers, clock gates and macros take their unit from the instance name. A logic cell takes the
# unit of the registers that capture its result: a breadth-first walk goes backward over nets from
# their data pins, through logic and repair buffers, and where one cell feeds several units the
# unit that reaches it most often in the walk's first step to it wins. A level's launch rules walk
# forward instead, from registers whose fan-out cone is a unit without registers of its own, and
# take precedence. Logic that only drives ports takes the unit of the registers that launch it.
# Clock, scan enable and scan input pins are never walked.
def assign_units(layout, masters, level):
    names = [component[0] for component in layout["components"]]
    index = {name: position for position, name in enumerate(names)}
    kinds = []
    units = [None] * len(names)
    for position, (name, master_name, _, _, _) in enumerate(layout["components"]):
        master = masters[master_name]
        if PHYSICAL.match(master_name):
            kinds.append("physical")
        elif master["class"] in ("BLOCK", "RING"):
            kinds.append("macro")
            units[position] = macro_label(name, level)[1]
        elif CLOCK.match(name):
            kinds.append("fixed")
            units[position] = "clock tree"
        elif REPAIR.match(name):
            kinds.append("through")
            units[position] = "repair buffers"
        elif SCAN.match(name):
            kinds.append("fixed")
            units[position] = "other"
        elif SEQUENTIAL.match(master_name):
            kinds.append("register")
            units[position] = name_unit(name, level["registers"]) or "other"
        else:
            kinds.append("logic")

    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for pins in layout["nets"]:
        drivers, sinks = [], []
        for instance, pin in pins:
            position = index.get(instance)
            if position is None:
                continue
            direction = masters[layout["components"][position][1]]["pins"].get(unescape(pin))
            if direction == "OUTPUT":
                drivers.append(position)
            elif direction == "INPUT" and not NOT_DATA.match(unescape(pin)):
                sinks.append(position)
        for sink in sinks:
            inputs[sink].extend(drivers)
        for driver in drivers:
            outputs[driver].extend(sinks)

    order = {unit: rank for rank, unit in enumerate(list(level["units"]) + list(EXTRAS))}
    walkable = {"logic", "through"}

    def walk(seeds, neighbours):
        reached = {}
        frontier = list(seeds)
        label = dict(seeds)
        while frontier:
            votes = defaultdict(Counter)
            for cell in frontier:
                for other in neighbours[cell]:
                    if kinds[other] in walkable and other not in label:
                        votes[other][label[cell]] += 1
            frontier = []
            for other, count in votes.items():
                label[other] = min(count, key=lambda unit: (-count[unit], order[unit]))
                reached[other] = label[other]
                frontier.append(other)
        return reached

    captures = {position: units[position] for position, kind in enumerate(kinds)
                if kind in ("register", "macro") and units[position] in level["units"]}
    backward = walk(captures, inputs)
    launches = {position: unit for position in range(len(names)) for unit in
                [name_unit(names[position], level["launch"])] if unit and kinds[position] == "register"}
    forward = walk(launches, outputs)
    fallback = walk(captures, outputs)
    for position, kind in enumerate(kinds):
        if kind == "logic":
            units[position] = forward.get(position) or backward.get(position) or fallback.get(position) or "other"
    return kinds, units


class Canvas:
    def __init__(self, layout, width, title, legend_lines):
        self.die = layout["die"]
        self.margin = 12
        self.title_height = 26
        die_width = self.die[2] - self.die[0]
        die_height = self.die[3] - self.die[1]
        self.scale = (width - 2 * self.margin) / die_width
        self.die_pixels = (round(die_width * self.scale), round(die_height * self.scale))
        self.top = self.title_height
        height = self.top + self.die_pixels[1] + 8 + 20 * legend_lines + self.margin
        self.image = np.full((height, width, 3), 255, dtype=np.uint8)
        self.legend_top = self.top + self.die_pixels[1] + 10
        self.title = title
        self.text(title, self.margin, 6, 13)

    def pixel(self, x, y):
        return (self.margin + (x - self.die[0]) * self.scale, self.top + (self.die[3] - y) * self.scale)

    def paste(self, picture):
        self.image[self.top:self.top + picture.shape[0], self.margin:self.margin + picture.shape[1]] = picture

    def rectangle(self, box, color):
        left, bottom = self.pixel(box[0], box[1])
        right, top = self.pixel(box[2], box[3])
        left, right, top, bottom = round(left), round(right) - 1, round(top), round(bottom) - 1
        shade = rgb(color)
        self.image[top, left:right + 1] = shade
        self.image[bottom, left:right + 1] = shade
        self.image[top:bottom + 1, left] = shade
        self.image[top:bottom + 1, right] = shade

    # text from the layout library's stroke font, drawn where a pixel is over a third covered
    def text(self, words, x, y, height, color=TEXT_COLOR, upright=False, centre=False, backdrop=False):
        glyphs = kdb.TextGenerator.default_generator().text(words, 0.001, 1.0)
        if upright:
            glyphs = glyphs.transformed(kdb.Trans(kdb.Trans.R90))
        box = glyphs.bbox()
        step = max(1, round(800 / height))
        columns = box.width() // step + 2
        rows = box.height() // step + 2
        if centre:
            x -= columns // 2
            y -= rows // 2
        cover = np.array(glyphs.rasterize(kdb.Point(box.left - step, box.bottom - step), kdb.Vector(step, step),
                                          columns, rows))[::-1] / float(step * step)
        x, y = int(round(x)), int(round(y))
        if backdrop:
            self.image[max(y - 1, 0):y + rows + 1, max(x - 1, 0):x + columns + 1] = 255
        window = self.image[y:y + rows, x:x + columns]
        mask = cover[:window.shape[0], :window.shape[1]] > 0.33
        window[mask] = rgb(color)

    def text_width(self, words, height):
        return kdb.TextGenerator.default_generator().text(words, 0.001, 1.0).bbox().width() / max(1, round(800 / height))

    def legend(self, entries):
        x, y = self.margin, self.legend_top
        for label, color in entries:
            width = 14 + 5 + int(self.text_width(label, 11)) + 16
            if x + width > self.image.shape[1] - self.margin:
                x, y = self.margin, y + 20
            if color is None:
                self.text(label, x, y + 2, 11)
                x += width - 19
                continue
            self.image[y + 3:y + 15, x:x + 14] = rgb(color)
            self.text(label, x + 19, y + 2, 11)
            x += width

    def macros(self, boxes, backdrop=False):
        for box, label in boxes:
            self.rectangle(box, OUTLINE_COLOR)
            left, top = self.pixel(box[0], box[3])
            right, bottom = self.pixel(box[2], box[1])
            width, height = right - left, bottom - top
            size = 22 if min(width, height) > 120 else 12
            upright = height > width and self.text_width(label, size) > width - 4
            self.text(label, (left + right) / 2, (top + bottom) / 2, size, upright=upright, centre=True,
                      backdrop=backdrop)

    def outline(self):
        self.rectangle(self.die, OUTLINE_COLOR)

    def save(self, path):
        pixels = self.image.reshape(-1, 3)
        colors, indices = np.unique(pixels, axis=0, return_inverse=True)
        height, width = self.image.shape[:2]
        if len(colors) <= 256:
            header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
            rows = indices.reshape(height, width).astype(np.uint8)
            chunks = [(b"IHDR", header), (b"PLTE", colors.astype(np.uint8).tobytes())]
        else:
            header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
            rows = self.image.reshape(height, width * 3)
            chunks = [(b"IHDR", header)]
        chunks.append((b"tEXt", b"Title\0" + self.title.encode()))
        chunks.append((b"tEXt", b"Software\0scripts/layout_picture.py"))
        raw = np.hstack([np.zeros((height, 1), dtype=np.uint8), rows]).tobytes()
        chunks.append((b"IDAT", zlib.compress(raw, 9)))
        chunks.append((b"IEND", b""))
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            for kind, data in chunks:
                handle.write(struct.pack(">I", len(data)) + kind + data)
                handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def draw_units(args):
    masters = read_lefs(args.lef)
    layout = read_def(args.layout)
    level = LEVELS.get(layout["design"])
    if level is None:
        fail(f"no unit table for design {layout['design']}")
    missing = sorted({component[1] for component in layout["components"] if component[1] not in masters})
    if missing:
        fail(f"no LEF for {', '.join(missing[:5])}")
    kinds, units = assign_units(layout, masters, level)

    classes = list(level["units"]) + list(EXTRAS)
    colors = dict(level["units"], **EXTRAS)
    counts = Counter(unit for kind, unit in zip(kinds, units) if kind not in ("physical", "macro"))
    physical = kinds.count("physical")

    canvas = Canvas(layout, args.width, f"{layout['design']}: standard cells by unit, {args.stage}",
                    legend_lines=2)
    # Cells are painted on a raster of 0.1 um or finer, and each pixel shows the unit that covers
    # most of it, lighter where logic covers little of the pixel, so that lone cells stay visible.
    fine = max(2, int(np.ceil(10.0 / (canvas.scale * layout["dbu"]))))
    columns, rows = canvas.die_pixels
    raster = np.zeros((rows * fine, columns * fine), dtype=np.uint8)
    factor = canvas.scale * fine
    die = layout["die"]
    macro_boxes = []
    for (name, master_name, x, y, orient), kind, unit in zip(layout["components"], kinds, units):
        box = cell_box(masters[master_name], x, y, orient, layout["dbu"])
        if kind == "macro":
            macro_boxes.append((box, macro_label(name, level)[0]))
            code = len(classes) + 2
        elif kind == "physical":
            code = len(classes) + 1
        else:
            code = classes.index(unit) + 1
        left = round((box[0] - die[0]) * factor)
        right = round((box[2] - die[0]) * factor)
        top = round((die[3] - box[3]) * factor)
        bottom = round((die[3] - box[1]) * factor)
        raster[max(top, 0):bottom, max(left, 0):right] = code

    shares = np.stack([(raster == code).reshape(rows, fine, columns, fine).sum(axis=(1, 3))
                       for code in range(len(classes) + 3)]) / float(fine * fine)
    logic = shares[1:len(classes) + 1]
    logic_share = logic.sum(axis=0)
    winner = logic.argmax(axis=0)
    strength = np.select([logic_share < 0.12, logic_share < 0.3], [0.55, 0.8], 1.0)
    palette = np.array([rgb(colors[unit]) for unit in classes], dtype=float)
    white = np.array([255.0, 255.0, 255.0])
    picture = np.full((rows, columns, 3), 255.0)
    picture[shares[len(classes) + 1] > 0.2] = rgb(PHYSICAL_COLOR)
    picture[shares[len(classes) + 2] > 0.5] = rgb(MACRO_COLOR)
    painted = logic_share > 0.03
    blend = white + (palette[winner] - white) * strength[..., None]
    picture[painted] = blend[painted]
    canvas.paste(np.round(picture).astype(np.uint8))
    canvas.macros(macro_boxes)
    canvas.outline()

    entries = [(f"{unit} {counts[unit]:,}", colors[unit]) for unit in classes if counts[unit]]
    entries.append((f"fill, decap, tap {physical:,}", PHYSICAL_COLOR))
    canvas.legend(entries)
    canvas.save(args.output)
    print(f"{args.output}: {layout['design']}, " + ", ".join(f"{unit} {counts[unit]}" for unit in classes if counts[unit]))


def read_grid(path):
    grid = {"macros": [], "layers": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    position = 0
    while position < len(lines):
        words = lines[position].split()
        position += 1
        if not words:
            continue
        if words[0] == "design":
            grid["design"] = words[1]
        elif words[0] == "dbu":
            grid["dbu"] = int(words[1])
        elif words[0] == "die":
            grid["die"] = tuple(int(value) for value in words[1:5])
        elif words[0] in ("x", "y"):
            grid[words[0]] = np.array([int(value) for value in words[1:]])
        elif words[0] == "macro":
            grid["macros"].append((words[1], tuple(int(value) for value in words[3:7])))
        elif words[0] == "layer":
            rows = len(grid["y"])
            values = np.array(" ".join(lines[position:position + rows]).split(), dtype=np.int32)
            if values.size != rows * len(grid["x"]) * 2:
                fail(f"{path}: layer {words[1]} has {values.size} values, not {rows * len(grid['x']) * 2}")
            values = values.reshape(rows, len(grid["x"]), 2)
            grid["layers"].append((words[1], words[2], values[..., 0], values[..., 1]))
            position += rows
        else:
            fail(f"{path}: unexpected line {lines[position - 1][:60]!r}")
    if "die" not in grid or not grid["layers"]:
        fail(f"{path} has no die or no layers")
    return grid


def read_segments(path, grid):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    segments = re.findall(r"^(\d+) (\d+) (\S+) (\d+) (\d+) (\S+)$", text, re.M)
    if not segments:
        fail(f"{path} holds no route segments")
    layers = {name: position for position, (name, _, _, _) in enumerate(grid["layers"])}
    unknown = {segment[2] for segment in segments} - set(layers)
    if unknown:
        fail(f"{path} routes on layers that the grid lacks: {', '.join(sorted(unknown))}")
    demand = np.zeros((len(layers), len(grid["y"]), len(grid["x"])), dtype=np.int32)
    wires = [segment for segment in segments if segment[2] == segment[5]]
    values = np.array([[int(x1), int(y1), int(x2), int(y2)] for x1, y1, _, x2, y2, _ in wires]).reshape(-1, 4)
    layer = np.array([layers[segment[2]] for segment in wires], dtype=np.int64)
    left = np.searchsorted(grid["x"], np.minimum(values[:, 0], values[:, 2]), side="right") - 1
    right = np.searchsorted(grid["x"], np.maximum(values[:, 0], values[:, 2]), side="right") - 1
    low = np.searchsorted(grid["y"], np.minimum(values[:, 1], values[:, 3]), side="right") - 1
    high = np.searchsorted(grid["y"], np.maximum(values[:, 1], values[:, 3]), side="right") - 1
    # A wire from gcell a to gcell b takes a track on each edge between them, kept at the edge's
    # western or southern gcell as the router keeps it. A net with a wider rule counts one track.
    length = (right - left) + (high - low)
    repeat = np.repeat(np.arange(len(wires)), length)
    offset = np.arange(length.sum()) - np.repeat(np.cumsum(length) - length, length)
    across = (right > left)[repeat]
    np.add.at(demand, (layer[repeat], low[repeat] + np.where(across, 0, offset),
                       left[repeat] + np.where(across, offset, 0)), 1)
    return demand


# The router's gcell usage includes the tracks that obstructions, power straps and its layer
# derating take. Those are taken out of both sides here, so that each gcell shows the wires that
# the global route put through it over the tracks that were free for them, the usage that the
# router's own congestion report gives, in its fuller direction (horizontal or vertical layers).
def draw_congestion(args):
    grid = read_grid(args.grid)
    demand = read_segments(args.segments, grid)
    level = LEVELS.get(grid.get("design"), {"macros": []})
    shape = (len(grid["y"]), len(grid["x"]))
    totals = defaultdict(lambda: [np.zeros(shape), np.zeros(shape)])
    over = np.zeros(shape, dtype=bool)
    summary = []
    for position, (name, direction, capacity, usage) in enumerate(grid["layers"]):
        if not capacity.any():
            continue
        wires = demand[position]
        free = capacity - np.maximum(usage - wires, 0)
        totals[direction][0] += free
        totals[direction][1] += wires
        overflow = usage > capacity
        over |= overflow
        summary.append(f"{name} {int(wires.sum())}/{int(free.sum())} {int(overflow.sum())} over")
    if not summary:
        fail(f"{args.grid} gives no layer any capacity, so it holds no global route")
    ratio = np.full(shape, -1.0)
    for free, wires in totals.values():
        share = np.where(free > 0, wires / np.maximum(free, 1), np.where(wires > 0, np.inf, -1.0))
        ratio = np.maximum(ratio, share)

    layout = {"dbu": grid["dbu"], "die": grid["die"]}
    canvas = Canvas(layout, args.width, f"{grid['design']}: global route, wires over free tracks, {args.stage}",
                    legend_lines=2)
    columns, rows = canvas.die_pixels
    # each pixel shows the fullest gcell under it
    spans_x = grid["die"][0] + np.arange(columns + 1) / canvas.scale
    spans_y = grid["die"][3] - np.arange(rows + 1) / canvas.scale
    by_column = np.empty((shape[0], columns))
    for column in range(columns):
        low = max(np.searchsorted(grid["x"], spans_x[column], side="right") - 1, 0)
        high = max(np.searchsorted(grid["x"], spans_x[column + 1], side="left") - 1, low)
        by_column[:, column] = ratio[:, low:high + 1].max(axis=1)
    pooled = np.empty((rows, columns))
    for row in range(rows):
        low = max(np.searchsorted(grid["y"], spans_y[row + 1], side="right") - 1, 0)
        high = max(np.searchsorted(grid["y"], spans_y[row], side="left") - 1, low)
        pooled[row] = by_column[low:high + 1].max(axis=0)

    picture = np.full((rows, columns, 3), rgb(BLOCKED_COLOR), dtype=np.uint8)
    lower = 0.0
    for upper, color, _ in HEAT_BINS:
        picture[(pooled >= lower) & (pooled < upper)] = rgb(color)
        lower = upper
    canvas.paste(picture)
    boxes = [(box, macro_label(name, level)[0]) for name, box in grid["macros"]]
    canvas.macros(boxes, backdrop=True)
    canvas.outline()

    entries = [(label, color) for _, color, label in HEAT_BINS]
    entries.append(("no free track", BLOCKED_COLOR))
    gcells = int((ratio >= 0).sum())
    entries.append((f"{int(over.sum()):,} of {gcells:,} gcells ({grid['x'][1] - grid['x'][0]} nm) over capacity",
                    None))
    canvas.legend(entries)
    canvas.save(args.output)
    print(f"{args.output}: {grid['design']}, {int(over.sum())} of {gcells} gcells over capacity; wires/free tracks: "
          + ", ".join(summary))


def main():
    parser = argparse.ArgumentParser(description="Draw a level's cells by unit, or its global route congestion.")
    commands = parser.add_subparsers(dest="command", required=True)
    units = commands.add_parser("units", help="standard cells coloured by unit, from a placed or routed DEF")
    units.add_argument("layout", help="DEF of the level")
    units.add_argument("output", help="PNG to write")
    units.add_argument("--lef", action="append", required=True, help="LEF of cells, macros and partitions")
    units.add_argument("--stage", default="routed", help="stage named in the title")
    units.add_argument("--width", type=int, default=1000)
    units.set_defaults(draw=draw_units)
    congestion = commands.add_parser("congestion", help="usage over capacity of each gcell, from the grid dump")
    congestion.add_argument("grid", help="gcell grid written by scripts/congestion_grid.tcl")
    congestion.add_argument("segments", help="route segments written by scripts/congestion_grid.tcl")
    congestion.add_argument("output", help="PNG to write")
    congestion.add_argument("--stage", default="5_1_grt", help="stage named in the title")
    congestion.add_argument("--width", type=int, default=1000)
    congestion.set_defaults(draw=draw_congestion)
    args = parser.parse_args()
    args.draw(args)


if __name__ == "__main__":
    main()
