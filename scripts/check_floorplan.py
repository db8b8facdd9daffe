#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
# the repair also buffers with the clock inverters (CKINVDC)
REPEATERS = ("BUF", "INV", "HB", "CKINV", "CKBUF")
ROW_HEIGHT = 0.27
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes


def section(text, name):
    found = re.search(r"^%s\b.*?;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not found:
        raise Unreadable("the DEF has no %s section" % name)
    return found.group(1)


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Unreadable("the DEF has no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(v) / scale for v in die.groups()], "components": {}, "pins": {}, "nets": {},
              "rows": [], "blockages": []}
    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = [int(v) for v in found.groups()]
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"][name] = {"master": master, "status": status, "x": int(x) / scale,
                                          "y": int(y) / scale, "orient": orient}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            design["components"][name] = {"master": entry.split()[2], "status": "UNPLACED"}
    for entry in section(text, "PINS").split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not found:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][found.group(1)] = {
            "net": found.group(2), "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None, "y": int(place.group(2)) / scale if place else None}
    for entry in section(text, "NETS").split(";"):
        found = re.search(r"-\s+(\S+)", entry)
        if not found:
            continue
        design["nets"][found.group(1)] = {
            "terms": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0]),
            "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", entry))}
    if "BLOCKAGES" in text:
        for found in re.finditer(r"-\s+PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section(text, "BLOCKAGES"), re.S):
            design["blockages"].append([int(v) / scale for v in found.groups()])
    return design


def read_config(path):
    settings = {}
    for line in read_text(path).splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def cells(design, sizes):
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            raise Unreadable("no LEF size for %s" % master)
        if sizes[master][1] > 2.0:
            continue
        yield name, component


def check_utilization(check, plan, design, sizes, stage):
    core = plan["core"]
    halo = plan["halo"]
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for _, c in cells(design, sizes)
                    if not c["master"].startswith(PHYSICAL_ONLY))
    keepouts = []
    for component in design["components"].values():
        if sizes[component["master"]][1] > 2.0:
            box = box_of(component, sizes)
            keepouts.append([max(core[0], box[0] - halo), max(core[1], box[1] - halo),
                             min(core[2], box[2] + halo), min(core[3], box[3] + halo)])
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(keepouts)
    utilization = 100.0 * cell_area / free
    target = 100.0 * plan["utilization"]
    print("utilization: %.1f%% of %.1f um2 free core (target %.0f%% routed)" % (utilization, free, target))
    if plan["level"] == "partition" and stage == "routed":
        check.expect(abs(utilization - target) <= 3.0, "routed utilization %.1f%% is not within 3 points of %.0f%%"
                     % (utilization, target))
    else:
        check.expect(utilization <= target, "utilization %.1f%% is over %.0f%%" % (utilization, target))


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


def check_keepouts(check, plan, design, sizes):
    halo = plan["halo"]
    keepouts = [[b[0] - halo + 0.01, b[1] - halo + 0.01, b[2] + halo - 0.01, b[3] + halo - 0.01]
                for b in (box_of(c, sizes) for c in design["components"].values() if sizes[c["master"]][1] > 2.0)]
    keepouts += plan["blockages"]
    intruders = [name for name, c in cells(design, sizes)
                 if c["status"] != "UNPLACED" and any(overlaps(box_of(c, sizes), k) for k in keepouts)]
    print("keep-outs: %d macro halos and blockages, %d cells inside" % (len(keepouts), len(intruders)))
    check.expect(not intruders, "cells inside halos or blockages: %s" % " ".join(intruders[:5]))
    unplaced = [name for name, c in design["components"].items() if c["status"] == "UNPLACED"]
    check.expect(not unplaced, "unplaced instances: %s" % " ".join(unplaced[:5]))
    short = [row for row in design["rows"] if row[2] - row[0] < plan["min_row_length"] - 1e-6]
    check.expect(not short, "%d rows shorter than %.0f um, first at %s" % (len(short), plan["min_row_length"],
                                                                           short[0][:2] if short else ""))
    for box in plan["blockages"]:
        check.expect(any(abs(b[0] - box[0]) < 0.01 and abs(b[1] - box[1]) < 0.01 and abs(b[2] - box[2]) < 0.01
                         and abs(b[3] - box[3]) < 0.01 for b in design["blockages"]),
                     "planned blockage %s is not in the layout" % box)


def edge_of(pin, die):
    distances = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
                 "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
    return min(distances, key=distances.get), min(distances.values())


def check_pins(check, plan, design):
    die = design["die"]
    planned = {}
    for edge, pins in plan["pins"].items():
        if edge in plan["pin_layers"]:
            for name, position in pins:
                planned[name] = (edge, position, plan["pin_layers"][edge])
    wrong = []
    for name, (edge, position, layer) in planned.items():
        pin = design["pins"].get(name)
        if pin is None or pin["x"] is None:
            wrong.append("%s unplaced" % name)
            continue
        side, distance = edge_of(pin, die)
        along = pin["x"] if edge in ("north", "south") else pin["y"]
        if side != edge or distance > 1.0 or pin["layer"] != layer or abs(along - position) > 0.1:
            wrong.append("%s on %s %s" % (name, side, pin["layer"]))
    extra = [name for name in design["pins"] if name not in planned and name not in ("VDD", "VSS")]
    print("pins: %d planned, %d off their edge, layer or place, %d unplanned" % (len(planned), len(wrong), len(extra)))
    check.expect(not wrong, "pins off plan: %s" % ", ".join(wrong[:5]))
    check.expect(not extra, "ports without a plan: %s" % " ".join(extra[:5]))

    if plan["level"] == "partition":
        clock = design["pins"]["clk"]["x"]
        west = [design["pins"][n]["x"] for n in planned if n.startswith("cmd_") and n in design["pins"]]
        east = [design["pins"][n]["x"] for n in planned if n.startswith("rtn_") and n in design["pins"]]
        check.expect(west and max(west) < clock, "cmd_ pins do not all lie west of clk")
        check.expect(east and min(east) > clock, "rtn_ pins do not all lie east of clk")
    else:
        clock = design["pins"]["clk"]
        corner = ((clock["x"] - die[0]) ** 2 + (clock["y"] - die[1]) ** 2) ** 0.5
        check.expect(corner < 10.0, "clk is %.1f um from the southwest corner" % corner)
        for prefix, edge in (("req_", "west"), ("rsp_", "east"), ("scan_", "south"), ("rst_n", "south"),
                             ("test_mode", "south")):
            sides = {edge_of(p, die)[0] for n, p in design["pins"].items() if n.startswith(prefix)}
            check.expect(sides == {edge}, "%s pins on %s, not only %s" % (prefix, sorted(sides), edge))


def check_macros(check, plan, design, sizes):
    macros = sorted((name for name, c in design["components"].items() if c["master"] == plan["macro_master"]),
                    key=natural)
    check.expect(len(macros) == len(plan["slots"]), "%d %s for %d slots" % (len(macros), plan["macro_master"],
                                                                            len(plan["slots"])))
    misplaced = []
    for name, slot in zip(macros, plan["slots"]):
        component = design["components"][name]
        if (component["orient"] != def_orient(slot["orient"]) or component["status"] != "FIXED"
                or abs(component["x"] - slot["x"]) > 0.1 or abs(component["y"] - slot["y"]) > 0.1):
            misplaced.append("%s %s at %.2f %.2f" % (name, component["orient"], component["x"], component["y"]))
    print("macros: %d %s, %d off their slot or orientation" % (len(macros), plan["macro_master"], len(misplaced)))
    check.expect(not misplaced, "macros off plan: %s" % "; ".join(misplaced[:4]))

    # pin edges face rows, never another macro or the core edge
    halo = plan["halo"]
    for name in macros:
        component = design["components"][name]
        box = box_of(component, sizes)
        edge = {"N": "west", "FS": "west", "FN": "east", "S": "east", "W": "south", "FW": "south", "E": "north",
                "FE": "north"}[component["orient"]]
        if edge in ("west", "east"):
            edge_x = box[0] - halo - 3.0 if edge == "west" else box[2] + halo
            probe = [edge_x, box[1] + 1.0, edge_x + 3.0, box[3] - 1.0]
            rows = [row for row in design["rows"] if probe[1] <= row[1] <= probe[3] and row[0] < probe[2] and row[2] > probe[0]]
            facing = len(rows) * ROW_HEIGHT >= 0.5 * (probe[3] - probe[1])
        else:
            edge_y = box[1] - halo - 3.0 if edge == "south" else box[3] + halo
            probe = [box[0] + 1.0, edge_y, box[2] - 1.0, edge_y + 3.0]
            rows = [row for row in design["rows"] if probe[1] <= row[1] <= probe[3]
                    and min(row[2], probe[2]) - max(row[0], probe[0]) >= 0.9 * (probe[2] - probe[0])]
            facing = len(rows) * ROW_HEIGHT >= 0.5 * (probe[3] - probe[1])
        check.expect(facing, "the pin edge of %s faces no rows" % name)

    for place in plan.get("partitions", []):
        component = design["components"].get(place["name"])
        if not check.expect(component is not None, "partition %s missing" % place["name"]):
            continue
        check.expect(component["orient"] == def_orient(place["orient"]) and abs(component["x"] - place["x"]) < 0.1
                     and abs(component["y"] - place["y"]) < 0.1,
                     "partition %s is %s at %.2f %.2f" % (place["name"], component["orient"], component["x"],
                                                         component["y"]))
        box = box_of(component, sizes)
        spine = plan["spine"]
        facing = box[1] >= spine[3] - 0.01 if place["orient"] == "MX" else box[3] <= spine[1] + 0.01
        check.expect(facing and ((place["orient"] == "MX") == (box[1] >= spine[3] - 0.01)),
                     "partition %s does not face the spine" % place["name"])
    if plan.get("partitions"):
        columns = sorted({round(p["x"], 3) for p in plan["partitions"]})
        gap = columns[1] - (columns[0] + plan["partition_size"][0])
        check.expect(gap <= plan["column_channel"] + 0.01, "partition columns %.2f um apart" % gap)


def def_orient(orient):
    return {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S", "R90": "W", "R270": "E", "MXR90": "FW",
            "MYR90": "FE"}.get(orient, orient)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_chains(check, plan, design, asynchronous):
    loads = {}
    drivers = {}
    for net, data in design["nets"].items():
        for inst, pin in data["terms"]:
            if inst == "PIN":
                continue
            master = design["components"].get(inst, {}).get("master", "")
            if pin in ("Y", "QN"):
                drivers[net] = (inst, pin)
            loads.setdefault(net, []).append((inst, pin, master))
    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    output_net = {}
    for name in scan_flops:
        output_net[name] = None
    for net, data in design["nets"].items():
        for inst, pin in data["terms"]:
            if pin == "QN" and inst in output_net:
                output_net[inst] = net
    pin_net = {name: pin["net"] for name, pin in design["pins"].items()}

    outputs_of = {}
    for net, data in design["nets"].items():
        for inst, pin in data["terms"]:
            if pin == "Y":
                outputs_of[inst] = net

    def follow(net):
        found, ports, todo, seen = [], [], [net], set()
        while todo:
            current = todo.pop()
            for inst, pin in design["nets"].get(current, {"terms": []})["terms"]:
                if inst == "PIN":
                    ports.append(pin)
                    continue
                master = design["components"].get(inst, {}).get("master", "")
                if pin == "SI" and inst in scan_flops:
                    found.append(inst)
                elif pin == "A" and master.startswith(REPEATERS) and inst not in seen:
                    seen.add(inst)
                    todo.append(outputs_of.get(inst))
        return found, ports

    chained = set()
    broken = []

    # flops from a net to the ports where the chain leaves, or None if it breaks off
    def trace(net, name):
        length = 0
        last = None
        ports = None
        while net is not None:
            found, ports = follow(net)
            if len(found) > 1:
                broken.append("%s branches after %d flops" % (name, length))
                ports = None
                break
            if not found:
                break
            ports = None
            last = found[0]
            if last in chained:
                broken.append("%s loops at %s" % (name, last))
                break
            chained.add(last)
            length += 1
            net = output_net.get(last)
        if last is not None and first_stage(design, last, drivers, loads, asynchronous):
            broken.append("%s ends on the synchronizer stage %s" % (name, last))
        return length, ports

    lengths = []
    for scan_in, scan_out in plan["scan_ports"]:
        length, ports = trace(pin_net.get(scan_in), scan_in)
        if ports is not None and scan_out not in ports:
            broken.append("%s ends after %d flops away from %s" % (scan_in, length, scan_out))
        lengths.append(length)

    # partition chains may pass through own flops on their way to the ports
    partitions = {place["name"] for place in plan.get("partitions", [])}
    ends = {}
    for net, data in design["nets"].items():
        for inst, pin in data["terms"]:
            if inst in partitions and pin.startswith("scan_out"):
                name = "%s/%s" % (inst, pin)
                length, ports = trace(net, name)
                outputs = [port for port in ports or [] if port.startswith("scan_out")]
                if len(outputs) != 1 or outputs[0] in ends:
                    broken.append("%s reaches the ports %s" % (name, outputs))
                else:
                    ends[outputs[0]] = length
    print("chains: %d, lengths %s, %d of %d scan flops chained" % (len(lengths), lengths, len(chained),
                                                                     len(scan_flops)))
    if partitions:
        print("partition chains: %d, own flops %s" % (len(ends), [ends[port] for port in sorted(ends, key=natural)]))
        own = {scan_out for _, scan_out in plan["scan_ports"]}
        ports = sorted(name for name in design["pins"] if name.startswith("scan_out") and name not in own)
        check.expect(sorted(ends) == ports, "partition chains reach %d of %d scan_out ports" % (len(ends), len(ports)))
    check.expect(not broken, "broken chains: %s" % "; ".join(broken[:4]))
    check.expect(len(lengths) == plan["scan_chains"], "%d chains, planned %d" % (len(lengths), plan["scan_chains"]))
    check.expect(lengths and max(lengths) <= plan["max_chain_length"],
                 "a chain of %d flops is over %d" % (max(lengths or [0]), plan["max_chain_length"]))
    check.expect(lengths and max(lengths) - min(lengths) <= max(2, 0.01 * max(lengths)),
                 "chains are not balanced: %s" % lengths)
    check.expect(chained == scan_flops, "%d scan flops are on no chain" % len(scan_flops - chained))
    plain = [name for name, c in design["components"].items() if c["master"].startswith("DFF")]
    check.expect(not plain, "flops without scan: %s" % " ".join(plain[:5]))


# A synchronizer's first stage takes an asynchronous input, maybe through repeaters, and feeds one
# flop only. A pipeline register at a synchronous port has the same shape, so the port decides.
def first_stage(design, inst, drivers, loads, asynchronous):
    net = next((n for n, entry in design["nets"].items() if (inst, "D") in entry["terms"]), None)
    while net is not None and net in drivers:
        source, _ = drivers[net]
        if not design["components"][source]["master"].startswith(REPEATERS):
            return False
        net = next((n for n, entry in design["nets"].items() if (source, "A") in entry["terms"]), None)
    if net is None or not any(term[0] == "PIN" and term[1] in asynchronous for term in design["nets"][net]["terms"]):
        return False
    # the flop's inverted output may reach the second stage through repeaters
    outputs = {source: net for net, (source, pin) in drivers.items()}
    sinks, todo, seen = [], [outputs.get(inst)], set()
    while todo:
        for term in loads.get(todo.pop(), []):
            if term[1] in ("SI", "QN", "Y") or term[0] in seen:
                continue
            if term[2].startswith(REPEATERS) and term[1] == "A":
                seen.add(term[0])
                todo.append(outputs.get(term[0]))
            else:
                sinks.append(term)
    return len(sinks) == 1 and sinks[0][1] == "D"


# the level's asynchronous inputs, from its design description: a reset that is not synchronous
def asynchronous_inputs(plan):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "designs", plan["design"] + ".json")
    reset = json.loads(read_text(path)).get("reset")
    if reset is None or "sync" not in reset:
        raise Unreadable("%s gives no reset with its sync flag" % path)
    return set() if reset["sync"] else {reset["port"]}


def check_layers(check, plan, design, config):
    low, high = plan["routing_layers"]
    check.expect(config.get("MAX_ROUTING_LAYER") == high, "MAX_ROUTING_LAYER is %s, planned %s"
                 % (config.get("MAX_ROUTING_LAYER"), high))
    check.expect(config.get("MIN_ROUTING_LAYER") in LAYERS[LAYERS.index(low):LAYERS.index(high) + 1],
                 "MIN_ROUTING_LAYER is %s" % config.get("MIN_ROUTING_LAYER"))
    above = [name for name, net in design["nets"].items()
             if any(LAYERS.index(layer) > LAYERS.index(high) for layer in net["layers"])]
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(high)]
    print("layers: %s to %s, %d nets and %d pins above" % (low, high, len(above), len(high_pins)))
    check.expect(not above, "nets routed above %s: %s" % (high, " ".join(above[:5])))
    check.expect(not high_pins, "pins above %s: %s" % (high, " ".join(high_pins[:5])))
    supply = plan["supply_pin_layer"]
    check.expect(design["pins"].get("VDD", {}).get("layer") in (supply, None) or plan["level"] == "top",
                 "VDD pin is not on %s" % supply)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan")
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    arguments = parser.parse_args()
    check = Check()
    try:
        plan = json.loads(read_text(arguments.plan))
        lefs = [path for pattern in arguments.lef for path in sorted(glob.glob(pattern))]
        if len(lefs) < len(arguments.lef):
            raise Unreadable("a LEF pattern matches nothing: %s" % " ".join(arguments.lef))
        sizes = read_lef_sizes(lefs)
        design = read_def(arguments.def_file)
        config = read_config(arguments.config)
        check_utilization(check, plan, design, sizes, arguments.stage)
        check_keepouts(check, plan, design, sizes)
        check_pins(check, plan, design)
        check_macros(check, plan, design, sizes)
        check_chains(check, plan, design, asynchronous_inputs(plan))
        check_layers(check, plan, design, config)
    except (Unreadable, KeyError, ValueError) as error:
        print("FAIL: floorplan check cannot run: %s" % error)
        return 2
    for failure in check.failures:
        print("FAIL: %s" % failure)
    print("floorplan: %d passed, %d failed" % (check.passes, len(check.failures)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
