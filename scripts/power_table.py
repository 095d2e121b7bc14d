#!/usr/bin/env python3
# Power by component, unit and cell class

import argparse
import collections
import json
import re
import sys

COMPONENTS = ["power", "internal_power", "switching_power", "leakage_power", "clock_power", "sequential_power",
              "combinational_power", "macro_power"]


class TableError(Exception):
    pass


def say(text):
    print(f"power table: {text}", flush=True)


def figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise TableError(f"can't read {path}: {error}")
    found = report.get("figures", report)
    missing = [name for name in COMPONENTS if f"{name}_mw" not in found]
    if missing:
        raise TableError(f"{path} has no figure {', '.join(missing)}")
    return {name: float(found[f"{name}_mw"]) for name in COMPONENTS}


# Cell class of an instance, by its cell and name
def cell_class(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAM"
    if cell.startswith("lec_tile"):
        return "tile"
    if cell.startswith("ICG"):
        return "clock gate"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "register"
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
        return "fill"
    if re.match(r"(BUF|INV|HB)", cell) and re.search(r"(clkbuf|clk_|clknet|delay)", instance):
        return "clock buffer"
    return "logic"


def unit_of(instance):
    if "/" not in instance:
        return "(top)"
    return re.sub(r"\[\d+\]", "[*]", instance.split("/")[0])


def instances(path):
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    try:
        handle = open(path)
    except OSError as error:
        raise TableError(f"can't read {path}: {error}")
    with handle:
        head = handle.readline().rstrip("\n").split("\t")
        if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise TableError(f"{path} has an unknown head line: {head}")
        count = 0
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise TableError(f"{path} line {number} is not a row of six fields")
            instance, cell = fields[:2]
            try:
                internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
            except ValueError:
                raise TableError(f"{path} line {number} has a value that is not a number")
            for table, key in ((units, unit_of(instance)), (classes, cell_class(instance, cell))):
                row = table[key]
                row[0] += 1
                row[1] += internal
                row[2] += switching
                row[3] += leakage
            count += 1
    if not count:
        raise TableError(f"{path} has no instances")
    return units, classes


def print_rows(title, rows, before=None):
    say(title)
    print(f"  {'':22s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}"
          + (f" {'before':>9s} {'change':>9s}" if before is not None else ""))
    keys = sorted(set(rows) | set(before or {}), key=lambda key: -sum(rows.get(key, [0, 0, 0, 0])[1:]))
    for key in keys:
        count, internal, switching, leakage = rows.get(key, [0, 0.0, 0.0, 0.0])
        total = internal + switching + leakage
        text = f"  {key:22s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:9.4f} {total:9.3f}"
        if before is not None:
            old = sum(before.get(key, [0, 0.0, 0.0, 0.0])[1:])
            text += f" {old:9.3f} {total - old:+9.3f}"
        print(text)


def main():
    parser = argparse.ArgumentParser(description="power by component, unit and cell class, in mW")
    parser.add_argument("--report", required=True, help="report.json of a power check")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the same run")
    parser.add_argument("--before-report", help="report.json to compare with")
    parser.add_argument("--before-instances", help="power/instances.tsv to compare with")
    args = parser.parse_args()
    try:
        after = figures(args.report)
        units, classes = instances(args.instances)
        before = before_units = before_classes = None
        if args.before_report or args.before_instances:
            if not (args.before_report and args.before_instances):
                raise TableError("a comparison needs both --before-report and --before-instances")
            before = figures(args.before_report)
            before_units, before_classes = instances(args.before_instances)

        say(f"components of {args.report} (mW)")
        for name in COMPONENTS:
            text = f"  {name:22s} {after[name]:9.3f}"
            if before:
                text += f"  before {before[name]:9.3f}  change {after[name] - before[name]:+8.3f}"
                if before[name]:
                    text += f" ({100 * (after[name] - before[name]) / before[name]:+.1f}%)"
            print(text)

        # The instance table leaves out the power that the configuration adds to each macro
        listed = sum(sum(row[1:]) for row in classes.values())
        added = after["power"] - listed
        say(f"instances list {listed:.3f} mW, the configuration adds {added:.3f} mW to the macros")
        if added < -0.001:
            raise TableError("the instances list more power than the report's total")
        print_rows("by unit (mW)", units, before_units)
        print_rows("by cell class (mW)", classes, before_classes)
    except TableError as error:
        say(f"FAIL, {error}")
        return 1
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
