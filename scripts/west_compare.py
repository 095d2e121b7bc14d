#!/usr/bin/env python3
# West input path of two builds, side by side

import argparse
import os
import sys

# Shares of the setup slack: a later capture clock adds to it, every other part takes from it. Hold is the
# other way round.
SIGN = {"capture clock arrival": 1, "clock uncertainty": 1, "reconvergence pessimism": 1, "library": 1,
        "reference clock arrival": -1, "input delay": -1, "port": -1, "input buffer": -1, "logic": -1,
        "hold buffers": -1, "wires": -1}
ORDER = ["reference clock arrival", "input delay", "port", "input buffer", "logic", "hold buffers", "wires",
         "capture clock arrival", "clock uncertainty", "reconvergence pessimism", "library"]


def say(text):
    print(f"west compare: {text}", flush=True)


# Group the stages by kind: the port's input buffer, hold buffers and the logic between
def read_parts(path):
    if not os.path.exists(path):
        raise ValueError(f"no table {path}; run make west-input for that build")
    parts = dict.fromkeys(ORDER, 0.0)
    counts = dict.fromkeys(["input buffer", "logic", "hold buffers"], 0)
    slack = None
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["part", "ps", "detail"]:
            raise ValueError(f"{path} line 1 is not the head line")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path} line {number} is not parsed: {line.strip()!r}")
            name, value = fields[0], float(fields[1])
            if name.startswith("port "):
                parts["port"] += value
            elif name.startswith("wire "):
                parts["wires"] += value
            elif name.startswith("cell "):
                instance = name[5:]
                kind = ("input buffer" if instance.startswith("input") else
                        "hold buffers" if instance.startswith("hold") else "logic")
                parts[kind] += value
                counts[kind] += 1
            elif name.startswith("library "):
                parts["library"] = value
            elif name == "slack":
                slack = value
            elif name in parts:
                parts[name] = value
    if slack is None:
        raise ValueError(f"{path} has no slack")
    return parts, counts, slack


def main():
    parser = argparse.ArgumentParser(description="path into the west port's register, two builds")
    parser.add_argument("base", help="folder of the first build's west_input tables")
    parser.add_argument("other", help="folder of the second build's")
    parser.add_argument("--table", default="west_flat_slow_setup.tsv")
    args = parser.parse_args()
    try:
        base, base_counts, base_slack = read_parts(os.path.join(args.base, args.table))
        other, other_counts, other_slack = read_parts(os.path.join(args.other, args.table))
    except ValueError as error:
        say(f"FAIL, {error}")
        return 1

    check = -1 if args.table.endswith("_hold.tsv") else 1
    say(f"{args.table}: {args.base} against {args.other}")
    say(f"{'part':26s} {'base':>8s} {'other':>8s} {'to slack':>9s}  (ps)")
    total = 0.0
    for name in ORDER:
        share = check * SIGN[name] * (other[name] - base[name])
        total += share
        count = ""
        if name in base_counts:
            count = f"  {base_counts[name]} and {other_counts[name]} cells"
        say(f"{name:26s} {base[name]:8.1f} {other[name]:8.1f} {share:+9.1f}{count}")
    say(f"{'slack':26s} {base_slack:8.1f} {other_slack:8.1f} {other_slack - base_slack:+9.1f}, parts {total:+.1f}")
    if abs(total - (other_slack - base_slack)) > 1.0:
        say("FAIL, the parts do not add up to the change of slack")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
