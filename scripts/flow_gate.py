#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

SECTIONS = ("constraints", "unconstrained", "placement", "macros", "supply", "unrouted")
ITEMS = {
    "unmatched": "a constraint or query that names no object, at the final netlist or in a stage log",
    "unconstrained": "a timing endpoint with no check under the flow constraints",
    "placement": "an illegal cell placement",
    "macros": "a macro not fixed, outside the core, overlapping, off the grid or in an orientation its view forbids",
    "supply": "a supply pin on no net or the wrong one, or a supply net in parts",
    "unrouted": "a net of two pins or more with no wire",
    "opens": "an open, dead end, ring or joint in the routed wires",
    "drc": "a router DRC violation",
    "setup_slow": "negative setup slack at the slow corner",
    "setup_fast": "negative setup slack at the fast corner",
    "hold_slow": "negative hold slack at the slow corner",
    "hold_fast": "negative hold slack at the fast corner",
}
CORNERS = ("slow", "fast")
SHOWN = 5

# a constraint or query that named no object, as the timing engine warns of it
NO_MATCH = re.compile(r"not found|does nothing|match(es)? nothing|no \w+ match")
WARNING = re.compile(r"^\[WARNING [A-Z]+-\d+\]")
NUMBER = r"(-?(?:\d+(?:\.\d*)?|inf)(?:e[-+]?\d+)?)"
TIMING = re.compile(r"^(\w+) corner, period %s ps: setup WNS %s ps, TNS %s ps; hold WNS %s ps, TNS %s ps$"
                    % ((NUMBER,) * 5))
VIOLATION = re.compile(r"^violation type: (.+)$")
VIOLATION_DETAIL = re.compile(r"^\s+(srcs:.*|bbox = .*)$")


class Unreadable(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))


def require_fresh(path, source):
    if not os.path.exists(path):
        raise Unreadable("%s does not exist" % path)
    if not os.path.exists(source):
        raise Unreadable("%s does not exist" % source)
    if os.path.getmtime(path) < os.path.getmtime(source):
        raise Unreadable("%s is older than %s" % (path, source))


def read_sections(path, expected):
    sections = {}
    current = None
    for number, line in enumerate(read_lines(path), 1):
        where = "%s:%d" % (path, number)
        words = line.split(" ", 1)
        if current is None:
            if words[0] == "begin":
                name = words[1] if len(words) > 1 else ""
                if name not in expected or name in sections:
                    raise Unreadable("%s: unexpected section '%s'" % (where, name))
                current = {"name": name, "notes": [], "faults": [], "count": None}
            elif words[0] in ("end", "note", "fault", "faults"):
                raise Unreadable("%s: '%s' outside a section" % (where, line))
            continue
        if words[0] == "note" and len(words) > 1:
            current["notes"].append(words[1])
        elif words[0] == "fault" and len(words) > 1:
            current["faults"].append(words[1])
        elif words[0] == "faults" and len(words) > 1 and words[1].isdigit() and current["count"] is None:
            current["count"] = int(words[1])
        elif line == "end " + current["name"]:
            if current["count"] is None:
                raise Unreadable("%s: section %s has no fault count" % (where, current["name"]))
            if (current["count"] == 0) != (not current["faults"]):
                raise Unreadable("%s: section %s counts %d faults and lists %d" % (
                    where, current["name"], current["count"], len(current["faults"])))
            sections[current["name"]] = current
            current = None
        else:
            raise Unreadable("%s: unparsed line '%s'" % (where, line))
    if current is not None:
        raise Unreadable("%s: section %s has no end" % (path, current["name"]))
    missing = [name for name in expected if name not in sections]
    if missing:
        raise Unreadable("%s: no section %s" % (path, ", ".join(missing)))
    return sections


def read_metrics(path):
    # stage metrics may repeat a key; the last value is the final one
    try:
        with open(path) as handle:
            pairs = json.load(handle, object_pairs_hook=list)
    except (OSError, ValueError) as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    return dict(pairs)


def read_drc(path):
    violations = []
    for number, line in enumerate(read_lines(path), 1):
        found = VIOLATION.match(line)
        if found:
            violations.append(found.group(1))
        elif not VIOLATION_DETAIL.match(line) and line.strip():
            raise Unreadable("%s:%d: unparsed line '%s'" % (path, number, line))
    return violations


def read_timing(path, period):
    corners = {}
    for number, line in enumerate(read_lines(path), 1):
        found = TIMING.match(line)
        if not found:
            raise Unreadable("%s:%d: unparsed line '%s'" % (path, number, line))
        corner = found.group(1)
        setup, setup_total, hold, hold_total = [float(value) for value in found.groups()[2:]]
        if abs(float(found.group(2)) - period) > 0.05:
            continue
        if corner in corners:
            raise Unreadable("%s:%d: corner %s is given twice at %.1f ps" % (path, number, corner, period))
        corners[corner] = {"setup": (setup, setup_total), "hold": (hold, hold_total)}
    missing = [corner for corner in CORNERS if corner not in corners]
    if missing:
        raise Unreadable("%s: no %s corner at %.1f ps" % (path, " or ".join(missing), period))
    return corners


def read_period(path):
    try:
        with open(path) as handle:
            clocks = json.load(handle)["clocks"]
        return 1000.0 * next(clock["period_ns"] for clock in clocks if clock["port"] == "clk")
    except (OSError, ValueError, KeyError, StopIteration) as error:
        raise Unreadable("cannot read the period of clk from %s: %r" % (path, error))


def read_pending(path, level, levels):
    rows = {}
    if not os.path.exists(path):
        return rows
    for number, line in enumerate(read_lines(path), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        key = words[0]
        if not key.startswith("flow_"):
            continue
        owner = next((name for name in levels for item in ITEMS if key == "flow_%s_%s" % (name, item)), None)
        if owner is None:
            raise Unreadable("%s:%d: %s names no level and item of the flow gate" % (path, number, key))
        if len(words) < 2:
            raise Unreadable("%s:%d: %s gives no reason" % (path, number, key))
        if owner == level:
            rows[key] = words[1].strip()
    return rows


def listing(faults):
    shown = ", ".join(faults[:SHOWN])
    if len(faults) > SHOWN:
        shown += " and %d more" % (len(faults) - SHOWN)
    return shown


def judge(arguments):
    period = read_period(arguments.design)
    levels = [os.path.splitext(os.path.basename(path))[0]
              for path in glob.glob(os.path.join(os.path.dirname(arguments.design), "*.json"))]
    pending = read_pending(arguments.pending, arguments.level, levels)

    final = os.path.join(arguments.results, "6_final.odb")
    routed_from = os.path.join(arguments.results, "5_1_grt.odb")
    for path in (arguments.report, arguments.wiring, arguments.timing):
        require_fresh(path, final)
    drc_report = os.path.join(arguments.reports, "5_route_drc.rpt")
    route_metrics = os.path.join(arguments.logs, "5_2_route.json")
    for path in (drc_report, route_metrics):
        require_fresh(path, routed_from)

    sections = read_sections(arguments.report, SECTIONS)
    sections.update(read_sections(arguments.wiring, ("opens",)))
    results = {}

    # constraints that match nothing, at the final netlist and in every stage of the flow
    unmatched = [note for note in sections["constraints"]["notes"] if WARNING.match(note) and NO_MATCH.search(note)]
    logs = sorted(glob.glob(os.path.join(arguments.logs, "*.log")))
    if not any(os.path.basename(path).startswith("5_2_route") for path in logs):
        raise Unreadable("no routing log in %s" % arguments.logs)
    for path in logs:
        for line in read_lines(path):
            if WARNING.match(line) and NO_MATCH.search(line):
                unmatched.append("%s: %s" % (os.path.basename(path), line))
    results["unmatched"] = (unmatched, "%d constraint warnings of objects not found" % len(unmatched))

    unconstrained = sections["unconstrained"]["faults"]
    results["unconstrained"] = (unconstrained, "%d unconstrained endpoints" % len(unconstrained))
    for name, noun in (("placement", "placement faults"), ("macros", "macro faults"),
                       ("supply", "supply faults"), ("unrouted", "unrouted nets"), ("opens", "wiring faults")):
        section = sections[name]
        results[name] = (section["faults"] if section["count"] else [],
                         "%d %s" % (section["count"], noun))

    # router violations, by its report and by its metric
    violations = read_drc(drc_report)
    metrics = read_metrics(route_metrics)
    if "detailedroute__route__drc_errors" not in metrics:
        raise Unreadable("%s has no count of violations" % route_metrics)
    counted = int(metrics["detailedroute__route__drc_errors"])
    faults = violations or (["%d counted by the router" % counted] if counted else [])
    results["drc"] = (faults, "%d router DRC violations in the report, %d in the metrics" % (len(violations), counted))

    corners = read_timing(arguments.timing, period)
    for corner in CORNERS:
        for check in ("setup", "hold"):
            worst, total = corners[corner][check]
            faults = ["WNS %.1f ps, TNS %.1f ps" % (worst, total)] if worst < 0 else []
            results["%s_%s" % (check, corner)] = (faults, "%s WNS %.1f ps at the %s corner, %.1f ps" % (
                check, worst, corner, period))

    failed = 0
    passed = 0
    listed = 0
    print("flow gate %s" % arguments.level)
    for item in ITEMS:
        faults, summary = results[item]
        key = "flow_%s_%s" % (arguments.level, item)
        if faults and key in pending:
            print("PENDING  %-40s %s: %s" % (key, summary, listing(faults)))
            print("         listed: %s" % pending[key])
            listed += 1
        elif faults:
            print("FAIL     %-40s %s: %s" % (key, summary, listing(faults)))
            failed += 1
        elif key in pending:
            print("FAIL     %-40s %s, so the pending row must go" % (key, summary))
            failed += 1
        else:
            print("PASS     %-40s %s" % (key, summary))
            passed += 1
    print("%s: %d passed, %d pending, %d failed" % (arguments.level, passed, listed, failed))
    return 1 if failed else 0


def main():
    keys = "\n".join("  flow_LEVEL_%-14s %s" % (item, text) for item, text in ITEMS.items())
    parser = argparse.ArgumentParser(
        description="Judges the routed layout of one level by the reports of its flow. Slack is taken at the "
                    "period of clk in the design description.",
        epilog="An item fails unless the pending list has a row 'KEY reason' for it, and a row whose item "
               "passes fails too. Keys:\n" + keys,
        formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True, help="the level's design description")
    parser.add_argument("--report", required=True, help="report of the final database")
    parser.add_argument("--wiring", required=True, help="wiring report of the final database")
    parser.add_argument("--timing", required=True, help="final timing summary")
    parser.add_argument("--logs", required=True, help="folder of the flow's stage logs and metrics")
    parser.add_argument("--reports", required=True, help="folder of the flow's reports")
    parser.add_argument("--results", required=True, help="folder of the flow's databases")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    try:
        return judge(arguments)
    except Unreadable as error:
        print("ERROR    %s: %s" % (arguments.level, error))
        print("%s: the flow gate could not judge the layout" % arguments.level)
        return 2


if __name__ == "__main__":
    sys.exit(main())
