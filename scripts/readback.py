#!/usr/bin/env python3
"""Hand-off read-back summary."""
import argparse
import fnmatch
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True, help="folder of the read-back sessions")
parser.add_argument("--levels", nargs="+", required=True, help="level:design pairs")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--tolerance", type=float, required=True, help="largest optimism of a model, ps")
parser.add_argument("--unmodeled", nargs="*", default=[], help="ports whose bound the model cannot carry")
parser.add_argument("--out", required=True)
args = parser.parse_args()
work = Path(args.work)
lines = []
failed = []


def table(path):
    if not path.is_file():
        raise SystemExit(f"readback: missing {path}")
    return [row.rstrip("\n").split("\t") for row in path.open() if row.strip()]


def verdict(rows, source):
    last = rows[-1]
    if last[0] != "verdict" or last[1] not in ("PASS", "FAIL"):
        raise SystemExit(f"readback: {source} has no verdict")
    return last[1]


# Abstracts in the scratch placement
lines.append("Abstracts (LEF with the technology LEF, one placed copy of each block)")
rows = table(work / "abstract.tsv")
for row in rows[:-1]:
    if row[0] == "size":
        lines.append(f"  {row[1]}: SIZE {row[2]} x {row[3]} um, DEF die {row[4]} x {row[5]} um")
    elif row[0] == "pins":
        lines.append(f"  {row[1]}: {row[2]} signal pins, {row[3]} in the DEF; by side {row[4]}")
    elif row[0] == "pin_layers":
        lines.append(f"  {row[1]}: pin shapes {row[2]}")
    elif row[0] == "obstructions":
        lines.append(f"  {row[1]}: obstructions {row[2]}")
for message in (work / "abstract.log").read_text().splitlines() if (work / "abstract.log").is_file() else []:
    if message.startswith("readback: ") and ("differs" in message or "beyond" in message or "off every" in message
                                             or "missing" in message or ", on " in message
                                             or "supply pin" in message):
        lines.append("  " + message[len("readback: "):])
result = verdict(rows, "abstract.tsv")
lines.append(f"  abstracts: {result}")
if result != "PASS":
    failed.append("abstracts")

# GDS against the abstracts
lines.append("")
lines.append("GDS (top cell's bounding box against the LEF SIZE)")
for level in args.levels:
    name, design = level.split(":")
    rows = table(work / f"{name}_gds.tsv")
    fields = {row[0]: row[1:] for row in rows if row[0] in ("abstract", "bbox")}
    left, bottom, right, top = fields["bbox"]
    lines.append(f"  {design}: SIZE {fields['abstract'][0]} x {fields['abstract'][1]} um, "
                 f"GDS box ({left}, {bottom}) to ({right}, {top}) um")
    groups = [row for row in rows if row[0] == "beyond_abstract"]
    lines.append("    shapes beyond the LEF SIZE: layer, cell, side, count, extent in um" if groups
                 else "    no shape beyond the LEF SIZE")
    for row in groups:
        lines.append(f"      {row[1]:<8} {row[2]:<24} {row[3]:<5} {row[4]:>6}  "
                     f"({row[5]}, {row[6]}) to ({row[7]}, {row[8]})")

    # Beyond the plan's outline, one line a side, with via cells counted together
    sides = {}
    for row in rows:
        if row[0] != "beyond_plan":
            continue
        entry = sides.setdefault(row[3], {"count": 0, "layers": set(), "cells": set(), "box": None})
        entry["count"] += int(row[4])
        entry["layers"].add(row[1])
        entry["cells"].add("vias" if row[2].upper().startswith("VIA_") else row[2])
        box = [float(value) for value in row[5:9]]
        old = entry["box"]
        entry["box"] = box if old is None else [min(old[0], box[0]), min(old[1], box[1]),
                                                max(old[2], box[2]), max(old[3], box[3])]
    lines.append("    shapes beyond the plan's outline, by side:" if sides else "    no shape beyond the plan's outline")
    for side, entry in sorted(sides.items()):
        box = entry["box"]
        lines.append(f"      {side}: {entry['count']} shapes within ({box[0]:.3f}, {box[1]:.3f}) to "
                     f"({box[2]:.3f}, {box[3]:.3f}); layers {' '.join(sorted(entry['layers']))}; "
                     f"cells {' '.join(sorted(entry['cells']))}")
    result = verdict(rows, f"{name}_gds.tsv")
    lines.append(f"  {design} GDS: {result}")
    if result != "PASS":
        failed.append(f"{design} GDS")

# Case values of the resolved constraints against their written modes
lines.append("")
lines.append("Resolved constraints (case values against the written mode)")
rows = table(work / "case.tsv")
modes = {}
for row in rows:
    if row[0] == "case":
        modes.setdefault(row[1], []).append(row)
for mode, entries in modes.items():
    ports = ", ".join(f"{row[3]} {row[5]}" for row in entries if row[2] == "get_ports")
    pins = sum(1 for row in entries if row[2] == "get_pins")
    lines.append(f"  {mode}: ports {ports or 'none'}; {pins} pins")
for row in rows:
    if row[0] == "difference":
        lines.append(f"  {row[1]}")
result = verdict(rows, "case.tsv")
lines.append(f"  case values: {result}")
if result != "PASS":
    failed.append("case values")

# Timing models against netlist and parasitics
lines.append("")
lines.append("Timing models against the netlist and parasitics (slack of the model minus that of the netlist, "
             "zero port budgets)")
for level in args.levels:
    name, design = level.split(":")
    for corner in args.corners:
        model = {(row[0], row[2]): row for row in table(work / f"{name}_model_{corner}.tsv")[1:]}
        flat = {(row[0], row[2]): row for row in table(work / f"{name}_flat_{corner}.tsv")[1:]}
        if set(model) != set(flat) or not model:
            raise SystemExit(f"readback: {name} {corner}: the two sessions timed different ports")
        compared = []
        one_sided = []
        for key in sorted(model):
            slack_model, slack_flat = model[key][3], flat[key][3]
            if slack_model == "none" and slack_flat == "none":
                continue
            if "none" in (slack_model, slack_flat):
                one_sided.append((key, slack_model, slack_flat))
                continue
            unmodeled = any(fnmatch.fnmatchcase(key[0], pattern) for pattern in args.unmodeled)
            compared.append((float(slack_model) - float(slack_flat), key, unmodeled, model[key][4], flat[key][4]))
        if not compared:
            raise SystemExit(f"readback: {name} {corner}: no check was timed in both sessions")
        modeled = [entry for entry in compared if not entry[2]]
        largest = max(modeled, key=lambda entry: abs(entry[0]))
        optimistic = max(entry[0] for entry in modeled)
        lines.append(f"  {design} {corner}: {len(compared)} checks; largest difference {largest[0]:+.1f} ps at "
                     f"{largest[1][0]} {largest[1][1]} ({largest[3]} in the model, {largest[4]} in the netlist); "
                     f"most optimistic {optimistic:+.1f} ps")
        for check in ("setup", "hold"):
            for direction, title in (("input", "inputs"), ("output", "outputs")):
                subset = [entry for entry in modeled if entry[1][1] == check
                          and model[entry[1]][1] == direction]
                if subset:
                    worst = max(subset, key=lambda entry: abs(entry[0]))
                    lines.append(f"    {check} at {title}: {len(subset)} ports, largest {worst[0]:+.1f} ps "
                                 f"at {worst[1][0]}")
        for difference, key, unmodeled, _, _ in compared:
            if unmodeled:
                lines.append(f"    not modeled: {key[0]} {key[1]} {difference:+.1f} ps")
        for key, slack_model, slack_flat in one_sided:
            lines.append(f"    timed on one side only: {key[0]} {key[1]} (model {slack_model}, netlist {slack_flat})")
        if optimistic > args.tolerance:
            failed.append(f"{design} {corner} model")
            lines.append(f"    FAIL: the model is {optimistic:.1f} ps optimistic, more than {args.tolerance} ps")

lines.append("")
lines.append(f"readback: {'FAIL (' + ', '.join(failed) + ')' if failed else 'PASS'}")
Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
