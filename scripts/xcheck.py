#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "xcheck.sh"
CELL_SUFFIXES = ("L", "R", "SL", "SRAM")
KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
PHYSICAL_CELLS = ("FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10",
                  "TAPCELL", "TAPCELL_WITH_FILLER")


def need(path):
    if not Path(path).is_file():
        sys.exit(f"xcheck: cannot read {path}")
    return Path(path).resolve()


# The kit models only its RVT cells, so a renamed copy stands in for each other flavour, and physical
# cells get empty modules.
def cell_models(work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("xcheck: FLOW_HOME is not set, so the cell models cannot be found")
    source = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    text = "".join(need(source / name).read_text() for name in KIT_MODELS)
    target = work / "asap7_cells.v"
    with target.open("w") as handle:
        for suffix in CELL_SUFFIXES:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            handle.write("".join(f"module {cell}_ASAP7_75t_{suffix};\nendmodule\n" for cell in PHYSICAL_CELLS))
    return target


def rtl_files(rtl):
    files = sorted(Path(rtl).glob("*.sv")) + sorted(Path(rtl, "models").glob("*.sv"))
    if not files:
        sys.exit(f"xcheck: no RTL in {rtl}")
    return [need(path) for path in files] + [need(ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_L.v")]


def run(name, top, files, work):
    file_list = work / f"{name}.f"
    log = work / f"{name}.log"
    log.unlink(missing_ok=True)
    file_list.write_text("".join(f"{path}\n" for path in files))
    result = subprocess.run([str(SIMULATE), str(file_list), top, str(log)], cwd=ROOT)
    text = log.read_text(errors="replace") if log.is_file() else ""
    passed = result.returncode == 0 and "XCHECK PASS" in text
    for line in text.splitlines():
        if re.search(r"error|FIGURE|responses|hits|XCHECK", line, re.IGNORECASE):
            print(f"  {line}")
    print(f"{name}: {'pass' if passed else 'FAIL'} (exit {result.returncode}, log {log})")
    return passed


def main():
    parser = argparse.ArgumentParser(description="four-state check that no control output is unknown after reset")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder, with macro models in models/")
    parser.add_argument("--netlist", action="store_true", help="run the synthesized netlists instead of the RTL")
    parser.add_argument("--top-netlist", default=str(ROOT / "build" / "mfib" / "synth.v"))
    parser.add_argument("--part-netlist", default=str(ROOT / "build" / "mfib_part" / "synth.v"))
    parser.add_argument("--level", choices=("both", "top", "part"), default="both")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "xcheck"))
    args = parser.parse_args()

    work = Path(args.work).resolve() / ("netlist" if args.netlist else "rtl")
    work.mkdir(parents=True, exist_ok=True)
    models = [need(path) for path in sorted(Path(args.rtl, "models").glob("*.sv"))]
    if not models:
        sys.exit(f"xcheck: no macro models in {args.rtl}/models")

    if args.netlist:
        cells = cell_models(work)
        part_design = [cells, need(args.part_netlist)] + models
        top_design = part_design + [need(args.top_netlist)]
    else:
        part_design = rtl_files(args.rtl)
        top_design = part_design

    results = []
    if args.level in ("both", "part"):
        bench = need(ROOT / "tb" / "mfib_part_xcheck_tb.sv")
        results.append(run("mfib_part", "mfib_part_xcheck_tb", part_design + [bench], work))
    if args.level in ("both", "top"):
        bench = need(ROOT / "tb" / "mfib_xcheck_tb.sv")
        results.append(run("mfib", "mfib_xcheck_tb", top_design + [bench], work))

    if not all(results):
        print("XCHECK FAIL")
        return 1
    print("XCHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
