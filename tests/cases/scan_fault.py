#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^ (SDFH\w+) (\\\S+|\S+)\s+\((.*?)\);$", re.MULTILINE | re.DOTALL)
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def scan_inputs(text):
    found = []
    for flop in SCAN_FLOP.finditer(text):
        pin = SCAN_INPUT.search(flop.group(3))
        if pin:
            start = flop.start(3) + pin.start(1)
            found.append((flop.group(2), start, flop.start(3) + pin.end(1)))
    return found


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with one scan link cut or inverted, or two scan inputs swapped")
    parser.add_argument("fault", choices=("cut", "invert", "swap"))
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--first", type=int, default=1000, help="scan flop, counted in netlist order")
    parser.add_argument("--second", type=int, default=6000, help="the other scan flop of a swap")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops = scan_inputs(text)
    if max(args.first, args.second) >= len(flops):
        sys.exit(f"scan_fault: {len(flops)} scan flops in {args.netlist}")

    first = flops[args.first]
    if args.fault == "cut":
        edits = [(first, "")]
        print(f"{first[0]}: SI {text[first[1]:first[2]]} cut")
    elif args.fault == "invert":
        net = text[first[1]:first[2]]
        edits = [(first, "scan_fault_inverted")]
        inverter = f" INVx1_ASAP7_75t_L scan_fault_inverter (.A({net}),\n    .Y(scan_fault_inverted));\n"
        last_end = text.rindex("endmodule")
        text = text[:last_end] + inverter + text[last_end:]
        print(f"{first[0]}: SI {net} inverted")
    else:
        second = flops[args.second]
        first_net = text[first[1]:first[2]]
        second_net = text[second[1]:second[2]]
        edits = [(first, second_net), (second, first_net)]
        print(f"{first[0]}: SI {first_net} becomes {second_net}")
        print(f"{second[0]}: SI {second_net} becomes {first_net}")
    # edit from the end of the text, so that the earlier offsets stay valid
    for (_, start, end), net in sorted(edits, key=lambda edit: edit[0][1], reverse=True):
        text = text[:start] + net + text[end:]

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
