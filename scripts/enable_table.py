#!/usr/bin/env python3
# Registers by kind of enable, with their clock gates and load shares at the workload

import argparse
import collections
import re
import sys

KINDS = {"DFF_P": "plain", "SDFF_PP0": "reset", "SDFF_PP1": "reset", "DFFE_PP": "enable",
         "SDFFE_PP0P": "reset and enable", "SDFFE_PP1P": "reset and enable", "SDFFCE_PP0P": "reset and enable"}


class TableError(Exception):
    pass


def say(text):
    print(f"enable table: {text}", flush=True)


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def unit_of(name):
    return re.sub(r"\[\d+\]", "[*]", name.split("/")[0]) if "/" in name else "(top)"


# Toggle rate and share of time at 1 of every pin, from the activity that the power check used
def activity(path):
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            # The values end where the script that applies them begins
            if line.startswith("foreach "):
                break
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise TableError(f"{path} line {number} is not an activity line")
            found[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not found:
        raise TableError(f"{path} holds no activity")
    return found


def registers(path):
    rows = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 6:
            raise TableError(f"{path}: not a row of six fields: {line}")
        source, fate, instance, pin, polarity, detail = fields
        if fate not in ("kept", "copied", "merged", "removed", "moved", "made", "unknown"):
            raise TableError(f"{path}: unknown fate {fate}")
        if fate != "kept":
            continue
        match = re.search(r"\$_(\w+?)_?$", instance)
        kind = KINDS.get(match.group(1).rstrip("_")) if match else None
        if kind is None:
            raise TableError(f"{path}: no kind of enable known for {instance}")
        gate = None
        match = re.match(r"behind the clock gate (\S+)", detail)
        if match:
            gate = match.group(1)
        elif detail != "-":
            raise TableError(f"{path}: unparsed detail '{detail}' of {instance}")
        rows.append((unit_of(source), kind, instance, pin, gate))
    if not rows:
        raise TableError(f"{path} names no kept register")
    return rows


def main():
    parser = argparse.ArgumentParser(description="registers by kind of enable, gated, and their load shares")
    parser.add_argument("--registers", required=True, help="register record of the synthesis with clock gates")
    parser.add_argument("--activity", required=True, help="activity.tcl of the power check of that build")
    parser.add_argument("--clock", default="clk_core", help="port of the clock that the registers run on")
    args = parser.parse_args()
    try:
        pins = activity(args.activity)
        rows = registers(args.registers)
        if args.clock not in pins or not pins[args.clock][0]:
            raise TableError(f"no activity of the clock {args.clock}")
        frequency = pins[args.clock][0] / 2

        # Group by unit and kind: bits, gated bits, gates, share of clocks with the gate open, changes per clock
        groups = collections.defaultdict(lambda: {"bits": 0, "gated": 0, "gates": set(), "open": 0.0, "changes": 0.0,
                                                  "timed": 0})
        missing = []
        for unit, kind, instance, pin, gate in rows:
            group = groups[(unit, kind)]
            group["bits"] += 1
            output = pins.get(plain(f"{instance}.{pin}"))
            if output is None:
                missing.append(f"{instance}.{pin}")
            else:
                group["changes"] += output[0] / frequency
                group["timed"] += 1
            if gate:
                enable = pins.get(plain(f"{gate}.ENA"))
                if enable is None:
                    missing.append(f"{gate}.ENA")
                    continue
                group["gated"] += 1
                group["gates"].add(gate)
                group["open"] += enable[1]
        if missing:
            raise TableError(f"no activity for {len(missing)} pins, such as {missing[0]}")

        say(f"{len(rows)} registers, {sum(group['gated'] for group in groups.values())} behind "
            f"{len(set().union(*(group['gates'] for group in groups.values())))} clock gates, "
            f"{args.clock} at {frequency / 1e6:.1f} MHz")
        print(f"  {'unit':28s} {'kind':18s} {'bits':>6s} {'gated':>6s} {'gates':>6s} {'open':>7s} {'changes':>8s}")
        totals = collections.defaultdict(lambda: [0, 0, 0.0])
        for (unit, kind), group in sorted(groups.items()):
            share = f"{100 * group['open'] / group['gated']:6.1f}%" if group["gated"] else "      -"
            changes = group["changes"] / group["timed"] if group["timed"] else 0.0
            print(f"  {unit:28s} {kind:18s} {group['bits']:6d} {group['gated']:6d} {len(group['gates']):6d} "
                  f"{share} {100 * changes:7.1f}%")
            totals[kind][0] += group["bits"]
            totals[kind][1] += group["gated"]
            totals[kind][2] += group["open"]
        say("by kind of enable")
        for kind, (bits, gated, opened) in sorted(totals.items()):
            share = f"{100 * opened / gated:6.1f}%" if gated else "      -"
            print(f"  {kind:18s} {bits:6d} bits, {gated:6d} gated, gates open {share} of the clocks")
    except (OSError, TableError) as error:
        say(f"FAIL, {error}")
        return 1
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
