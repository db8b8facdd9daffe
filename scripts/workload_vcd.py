#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

import scan_shift

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "workload_vcd.sh"
BENCH = "mfib_tb"
DUT = "dut"
DUMP = "mfib_tb_workload_dump"
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def fail(message):
    print(f"FAIL workload VCD: {message}")
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    return Path(path).resolve()


# The dump module stands beside the bench as a second top, so that the bench stays as it is. Depth 1
# keeps the dump to the nets of the top's own netlist, without the cells' and partitions' insides.
def dump_module(work, vcd):
    source = work / f"{DUMP}.sv"
    source.write_text(f"module {DUMP};\n\n"
                      "  initial begin\n"
                      f"    $dumpfile(\"{vcd}\");\n"
                      f"    $dumpvars(1, {BENCH}.{DUT});\n"
                      "  end\n\n"
                      "endmodule\n")
    return source


def figure(text, name):
    match = re.search(rf"^FIGURE {name} (\S+)", text, re.MULTILINE)
    return float(match.group(1)) if match else None


def time_unit(header):
    match = re.search(r"\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not match:
        fail("no time scale in the dump's header")
    return int(match.group(1)) * UNITS[match.group(2)], f"{match.group(1)}{match.group(2)}"


# Reads the header for the signals of the dut's own scope and counts the value changes in the window
# and the signals that hold X at some time in it. A dump that ends before the window does is taken
# as cut short.
def read_dump(vcd, begin, end):
    scopes = []
    signals = 0
    nested = 0
    changes = 0
    last = None
    values = {}
    unknown = set()
    with vcd.open("rb") as handle:
        for raw in handle:
            words = raw.decode(errors="replace").split()
            if not words:
                continue
            if words[0] == "$scope" and len(words) > 2:
                if scopes == [BENCH, DUT]:
                    nested += 1
                scopes.append(words[2])
            elif words[0] == "$upscope":
                if scopes:
                    scopes.pop()
            elif words[0] == "$var" and scopes == [BENCH, DUT]:
                signals += 1
            if "$enddefinitions" in words:
                break
        else:
            fail(f"{vcd} has no end of definitions")
        now = 0
        for raw in handle:
            if raw[:1] == b"#":
                try:
                    now = int(raw[1:])
                except ValueError:
                    fail(f"unread time step in {vcd}: {raw[:40]!r}")
                last = now
            elif raw[:1] not in (b"$", b"\n"):
                if raw[:1] in b"bBrR":
                    value, _, code = raw[1:].strip().partition(b" ")
                else:
                    value, code = raw[:1], raw[1:].strip()
                if now < begin:
                    values[code] = value
                elif now <= end:
                    changes += 1
                    if b"x" in value.lower():
                        unknown.add(code)
    unknown.update(code for code, value in values.items() if b"x" in value.lower())
    return signals, nested, changes, last, len(unknown)


def check_dump(vcd, window_start, window_end, random_start):
    if not vcd.is_file() or vcd.stat().st_size == 0:
        fail(f"no dump in {vcd}")
    with vcd.open("rb") as handle:
        head = handle.read(4096).decode(errors="replace")
    unit_seconds, unit = time_unit(head)
    begin = round(window_start * 1e-9 / unit_seconds)
    end = round(window_end * 1e-9 / unit_seconds)
    signals, nested, changes, last, unknown = read_dump(vcd, begin, end)
    print(f"dump: {vcd}, {vcd.stat().st_size / 1e6:.1f} MB, {signals} signals in {BENCH}.{DUT}, "
          f"{changes} value changes in the window, {unknown} signals X in it, last time step {last}")
    if signals == 0:
        fail(f"no signal of {BENCH}.{DUT} in {vcd}")
    if nested:
        fail(f"{nested} scopes below {BENCH}.{DUT} in {vcd}, where only its own nets belong")
    if last is None or last < end:
        fail(f"{vcd} ends at time step {last}, before the window's end at {end}")
    if changes == 0:
        fail(f"no value change in the window of {vcd}")
    # a signal still X after a random start has no activity that the dump can give
    if random_start and unknown:
        fail(f"{unknown} signals X in the window of {vcd} after a random start")
    return unit, begin, end


def main():
    parser = argparse.ArgumentParser(description="switching activity of the top's own nets in the workload run "
                                     "of the final netlists")
    parser.add_argument("--top-netlist", default=str(scan_shift.final_netlist("mfib")))
    parser.add_argument("--part-netlist", default=str(scan_shift.final_netlist("mfib_part")))
    parser.add_argument("--models", default=str(ROOT / "rtl" / "models"), help="folder of the SRAM models")
    parser.add_argument("--test", default="workload", help="bench run, with its vectors in tests/cases/TEST.hex")
    parser.add_argument("--period-ns", type=float, help="clock period of the run, the bench's own by default")
    parser.add_argument("--random-start", type=int, default=1, metavar="SEED",
                        help="seed of the random start state of the design under test; 0 starts it from X")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds before the simulation is ended")
    parser.add_argument("--work", default=str(ROOT / "build" / "ir_workload"))
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    vcd = work / f"{args.test}.vcd"
    log = work / f"{args.test}.log"
    file_list = work / f"{args.test}.f"
    for stale in (vcd, log):
        stale.unlink(missing_ok=True)

    models = [need(path) for path in sorted(Path(args.models).glob("*.sv"))]
    if not models:
        fail(f"no SRAM models in {args.models}")
    design = [need(args.part_netlist), need(args.top_netlist)] + models
    bench = need(ROOT / "tb" / f"{BENCH}.sv")
    need(ROOT / "tests" / "cases" / f"{args.test}.hex")
    # The scan shift run's cell models delay flop outputs, which keeps a gated flop from taking its
    # neighbour's new value while the clock tree has no delay.
    try:
        cells = scan_shift.cell_models(work)
    except SystemExit as error:
        fail(f"no cell models ({error})")
    files = [cells] + design + [bench, dump_module(work, vcd)]
    file_list.write_text("".join(f"{path}\n" for path in files))

    # simulation
    plusargs = [f"+test={args.test}"]
    if args.period_ns is not None:
        plusargs.append(f"+period_ns={args.period_ns}")
    environment = dict(os.environ)
    if args.random_start:
        environment.update(RANDOM_START=str(args.random_start), RANDOM_SCOPE=f"{BENCH}.{DUT}")
    start = time.monotonic()
    process = subprocess.Popen([str(SIMULATE), str(file_list), BENCH, DUMP, str(log)] + plusargs, cwd=ROOT,
                               env=environment, start_new_session=True)
    try:
        status = process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        status = None
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace") if log.is_file() else ""
    for line in text.splitlines():
        if re.search(r"error|FIGURE|BENCH|^test ", line, re.IGNORECASE):
            print(f"  {line}")
    print(f"simulation: {seconds:.1f} s, exit {status}, log {log}")
    if status is None:
        fail(f"the simulation ran past {args.timeout} s")
    if status != 0:
        fail(f"the simulation exited with {status}")
    if not re.search(r"^BENCH PASS$", text, re.MULTILINE):
        fail("the bench printed no BENCH PASS")

    # window
    window_start = figure(text, "lookup_window_start_ns")
    window_end = figure(text, "lookup_window_end_ns")
    if window_start is None or window_end is None:
        fail("the bench printed no lookup window")
    if window_end <= window_start:
        fail(f"empty lookup window, {window_start} to {window_end} ns")

    # dump
    unit, begin, end = check_dump(vcd, window_start, window_end, args.random_start)
    print(f"WORKLOAD_VCD file={vcd} scope={BENCH}/{DUT} time_unit={unit} begin_time={begin} end_time={end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
