#!/usr/bin/env python3
# Netlist copy with one clock gate enabled from a flop without reset

import argparse
import re
import sys

FLOP = "DFFHQNx1_ASAP7_75t_R"
ENABLE = "reset_x_fault_enable"


def say(text):
    print(f"reset x gates: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="copy of a netlist with one clock gate enabled from a flop without reset")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--scope", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name-out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Find the module and, in it, the first gate of the cell in the scope
    module = re.search(r"^module\s+" + re.escape(args.module) + r"\b.*?;(.*?)^endmodule", text, re.M | re.S)
    if not module:
        say(f"{args.netlist} holds no module {args.module}")
        return 1
    body_start, body_end = module.span(1)
    name = re.escape(args.scope) + r"\S*"
    gate = re.compile(r"^\s*" + re.escape(args.cell) + r"\s+\\?(" + name + r")\s*\((.*?)\);", re.M | re.S)
    found = gate.search(text, body_start, body_end)
    if not found:
        say(f"no {args.cell} {args.scope}* in {args.module} of {args.netlist}")
        return 1
    gate_name = found.group(1)
    pins = found.group(2)
    clock = re.search(r"\.CLK\s*\(\s*(.*?)\s*\)\s*(,|$)", pins, re.S)
    enable = re.search(r"\.ENA\s*\(\s*(.*?)\s*\)\s*(,|$)", pins, re.S)
    if not clock or not enable:
        say(f"{gate_name} has no CLK or ENA connection")
        return 1

    # Cut ENA from its net and drive it from a toggling flop on the gate's own clock, which never leaves X
    pins = pins[:enable.start(1)] + ENABLE + pins[enable.end(1):]
    wire = f"\n  wire {ENABLE};"
    flop = f"  {FLOP} reset_x_fault_flop (.QN({ENABLE}), .D({ENABLE}), .CLK({clock.group(1)}));\n"
    damaged = (text[:body_start] + wire + text[body_start:found.start(2)] + pins + text[found.end(2):body_end]
               + flop + text[body_end:])
    with open(args.out, "w") as handle:
        handle.write(damaged)
    with open(args.name_out, "w") as handle:
        handle.write(gate_name + "\n")
    say(f"damaged copy {args.out}: ENA of {gate_name} ({args.cell}) taken from {enable.group(1)} to a flop "
        f"without reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
