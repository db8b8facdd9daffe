#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "enable_check.sh"
TIME_LIMIT_S = 900


def need(path):
    if not Path(path).is_file():
        sys.exit(f"enable check: cannot read {path}")
    return Path(path).resolve()


def design_files(rtl):
    files = sorted(Path(rtl).glob("*.sv")) + sorted(Path(rtl, "models").glob("*.sv"))
    if not files:
        sys.exit(f"enable check: no RTL in {rtl}")
    cells = [ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_L.v", ROOT / "tb" / "mfib_part_enable_tb.sv"]
    return [need(path) for path in files + cells]


def run(seed, files, work):
    name = f"seed{seed}"
    file_list = work / f"{name}.f"
    log = work / f"{name}.log"
    log.unlink(missing_ok=True)
    file_list.write_text("".join(f"{path}\n" for path in files))
    try:
        result = subprocess.run([str(SIMULATE), str(file_list), "mfib_part_enable_tb", str(log), str(seed)],
                                cwd=ROOT, timeout=TIME_LIMIT_S)
        status = f"exit {result.returncode}"
        exited = result.returncode == 0
    except subprocess.TimeoutExpired:
        status = f"no end after {TIME_LIMIT_S} s"
        exited = False
    text = log.read_text(errors="replace") if log.is_file() else ""
    passed = exited and "ENABLES PASS" in text and "ENABLES FAIL" not in text
    for line in text.splitlines():
        if re.search(r"error|FIGURE|resets|loads|macro \d|ENABLES", line, re.IGNORECASE):
            print(f"  {line}")
    print(f"{name}: {'pass' if passed else 'FAIL'} ({status}, log {log})")
    return passed


def main():
    parser = argparse.ArgumentParser(
        description="cycle-by-cycle check of the bucket macro enables and the bucket data register loads")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder, with macro models in models/")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "enable"))
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    files = design_files(args.rtl)

    results = [run(seed, files, work) for seed in args.seeds]
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    if not results or not all(results):
        print("ENABLE CHECK FAIL")
        return 1
    print("ENABLE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
