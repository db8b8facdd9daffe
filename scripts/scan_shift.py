#!/usr/bin/env python3
import argparse
import contextlib
import io
import json
import re
import subprocess
import sys
import time
from pathlib import Path

import check_floorplan
import xcheck

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "scan_shift.sh"
BUILD = ROOT / "build"
PARTITIONS = 4


def need(path):
    if not Path(path).is_file():
        sys.exit(f"scan_shift: cannot read {path}")
    return Path(path).resolve()


def final_netlist(level):
    return BUILD / level / "orfs" / "results" / "asap7" / level / "base" / "6_final.v"


def flow_lengths(source, text, pattern=r"chains: \d+, lengths"):
    match = re.search(rf"^{pattern} \[([\d, ]*)\]", text, re.MULTILINE)
    if not match:
        sys.exit(f"scan_shift: no chain lengths in {source}")
    return [int(value) for value in match.group(1).split(",")]


# A layout traced against the chain plan stands in for the floorplan check's report, so that an ECO
# layout is compared with its own chains. A broken, unbalanced or incomplete chain fails the run.
def traced_chains(plan_path, layout_path):
    check = check_floorplan.Check()
    report = io.StringIO()
    try:
        plan = json.loads(need(plan_path).read_text())
        design = check_floorplan.read_def(str(need(layout_path)))
        with contextlib.redirect_stdout(report):
            check_floorplan.check_chains(check, plan, design, check_floorplan.asynchronous_inputs(plan))
    except (check_floorplan.Unreadable, KeyError, ValueError) as error:
        sys.exit(f"scan_shift: cannot trace the chains of {layout_path}: {error}")
    for line in report.getvalue().splitlines():
        print(f"  {layout_path} {line}")
    for failure in check.failures:
        print(f"  {layout_path} FAIL: {failure}")
    return report.getvalue(), not check.failures


def chain_lengths(report, plan, layout):
    if plan is None and layout is None:
        return str(report), need(report).read_text(), True
    if plan is None or layout is None:
        sys.exit("scan_shift: a chain plan needs its DEF and a DEF its chain plan")
    text, traced = traced_chains(plan, layout)
    return str(layout), text, traced


# The clock tree has no delay under -nospecify, so a flop behind a clock gate gets its edge a few
# delta cycles after an ungated neighbour and could take that neighbour's new output. Flop and
# latch outputs therefore get 20 ps, which stands for a chain whose hold is met.
def cell_models(work):
    models = xcheck.cell_models(work)
    text, count = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.02 (\1, \2);", models.read_text())
    if count == 0:
        sys.exit(f"scan_shift: no flop outputs found in {models}")
    models.write_text(text)
    return models


def run(name, top, files, work, seed):
    file_list = work / f"{name}.f"
    log = work / f"{name}.log"
    log.unlink(missing_ok=True)
    file_list.write_text("".join(f"{path}\n" for path in files))
    start = time.monotonic()
    result = subprocess.run([str(SIMULATE), str(file_list), top, str(log), str(seed)], cwd=ROOT)
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace") if log.is_file() else ""
    lengths = {int(chain): int(length) for chain, length in re.findall(r"^chain (\d+) length (\d+)", text, re.MULTILINE)}
    for line in text.splitlines():
        if re.search(r"error|FIGURE|SCAN", line, re.IGNORECASE):
            print(f"  {line}")
    passed = result.returncode == 0 and re.search(r"^SCAN PASS$", text, re.MULTILINE) is not None
    return passed, lengths, seconds, log


def compare(name, measured, expected):
    mismatches = []
    for chain, length in enumerate(expected):
        if measured.get(chain) != length:
            mismatches.append(f"chain {chain}: {measured.get(chain, 'none')} measured, {length} in the flow's report")
    for line in mismatches:
        print(f"  {name} {line}")
    return not mismatches


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of the routed netlists")
    parser.add_argument("--part-netlist", default=str(final_netlist("mfib_part")))
    parser.add_argument("--top-netlist", default=str(final_netlist("mfib")))
    parser.add_argument("--part-report", default=str(BUILD / "mfib_part" / "floorplan_check.txt"),
                        help="floorplan check report that gives the partition's chain lengths")
    parser.add_argument("--top-report", default=str(BUILD / "mfib" / "floorplan_check.txt"),
                        help="floorplan check report that gives the top's own chain lengths")
    parser.add_argument("--part-plan", help="floorplan.json of the partition, whose chains are traced in --part-def "
                        "instead of reading --part-report")
    parser.add_argument("--part-def", help="partition DEF in which the chains of --part-plan are traced")
    parser.add_argument("--top-plan", help="floorplan.json of the top, whose chains are traced in --top-def "
                        "instead of reading --top-report")
    parser.add_argument("--top-def", help="top DEF in which the chains of --top-plan are traced")
    parser.add_argument("--level", choices=("both", "top", "part"), default="both")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=str(BUILD / "scan"))
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    part_netlist = need(args.part_netlist)
    part_source, part_text, chains_sound = chain_lengths(args.part_report, args.part_plan, args.part_def)
    part_lengths = flow_lengths(part_source, part_text)
    bucket_ram = need(ROOT / "rtl" / "models" / "fakeram7_64x256.sv")
    checker = need(ROOT / "tb" / "mfib_scan_checker.sv")
    runs = []
    if args.level in ("both", "part"):
        bench = need(ROOT / "tb" / "mfib_part_scan_tb.sv")
        runs.append(("mfib_part", "mfib_part_scan_tb", [part_netlist, bucket_ram, checker, bench], part_lengths))
    if args.level in ("both", "top"):
        top_netlist = need(args.top_netlist)
        result_ram = need(ROOT / "rtl" / "models" / "fakeram7_2048x39.sv")
        bench = need(ROOT / "tb" / "mfib_scan_tb.sv")
        # partition chains end on own flops of the top, which its report counts
        top_source, top_text, top_sound = chain_lengths(args.top_report, args.top_plan, args.top_def)
        chains_sound = chains_sound and top_sound
        ends = flow_lengths(top_source, top_text, r"partition chains: \d+, own flops")
        if len(ends) != len(part_lengths) * PARTITIONS:
            sys.exit(f"scan_shift: {len(ends)} partition chains in {top_source}")
        expected = [length + own for length, own in zip(part_lengths * PARTITIONS, ends)]
        expected += flow_lengths(top_source, top_text)
        runs.append(("mfib", "mfib_scan_tb", [part_netlist, top_netlist, bucket_ram, result_ram, checker, bench],
                     expected))
    models = cell_models(work)

    results = []
    for name, top, files, expected in runs:
        passed, measured, seconds, log = run(name, top, [models] + files, work, args.seed)
        matched = compare(name, measured, expected)
        lengths = [measured.get(chain, 0) for chain in range(len(expected))]
        print(f"{name}: {len(measured)} chains, lengths {lengths}, "
              f"{'equal to' if matched else 'NOT equal to'} the flow's report")
        print(f"{name}: {'pass' if passed and matched else 'FAIL'} in {seconds:.1f} s (log {log})")
        results.append(passed and matched)

    if not all(results) or not chains_sound:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
