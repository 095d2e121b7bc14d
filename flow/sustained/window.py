#!/usr/bin/env python3
# Power window, sequencer duty and SRAM access of power checks

import argparse
import json
import pathlib
import re
import sys
import tomllib


class WindowError(Exception):
    pass


def say(text):
    print(f"sustained window: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


# Bench files that print the end of the sustained run
def bench_prints_end(folder):
    files = sorted(pathlib.Path(folder).glob("*.sv")) + sorted(pathlib.Path(folder).glob("*.svh"))
    if not files:
        raise WindowError(f"no bench files in {folder}")
    return [path.name for path in files if re.search(r'"FIGURE workload_end_ns ', path.read_text())]


def figure(log, name):
    found = re.findall(rf"^FIGURE {name} (\d+)$", log, flags=re.M)
    if len(found) != 1:
        raise WindowError(f"the workload run printed {name} {len(found)} times, not once")
    return float(found[0])


def plusarg(command, name):
    found = re.findall(rf"\+{name}=(\S+)", command)
    return float(found[0]) if found else None


# Toggle rate and share of time at 1 of every pin
def activity(path):
    pins = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            if line.startswith("foreach "):
                break
            match = pattern.match(line.rstrip("\n"))
            if match:
                pins[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if "clk_core" not in pins or not pins["clk_core"][0]:
        raise WindowError(f"{path} has no activity of clk_core")
    return pins


def power_check(report):
    checks = report.get("checks", {})
    check = checks.get("power") if isinstance(checks, dict) else None
    if not check or check.get("status") != "pass":
        raise WindowError("the power check did not pass")
    return check


def measure(folder, to_end):
    folder = pathlib.Path(folder)
    report = json.loads((folder / "report.json").read_text())
    check = power_check(report)
    power = float(report["figures"]["power_mw"])
    log = (folder / "activity" / "run.log").read_text()
    command = (folder / "activity" / "run.log.cmd").read_text()

    # Window: the figures that the run printed, the counts that the check asked for and the one it reports
    start = figure(log, "workload_start_ns")
    counted = [re.search(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)", note)
               for note in check.get("notes", [])]
    counted = [match for match in counted if match]
    if len(counted) != 1:
        raise WindowError("the power check states no counted window")
    first, last, run_end = (float(value) for value in counted[0].groups())
    if plusarg(command, "so_from_ns") != start or first != start:
        raise WindowError(f"the window starts at {first:.0f} ns, not at workload_start_ns {start:.0f}")
    if to_end:
        end = run_end
        if plusarg(command, "so_to_ns") is not None or last != run_end:
            raise WindowError("the window does not run to the end of the workload run")
    else:
        end = figure(log, "workload_end_ns")
        if plusarg(command, "so_to_ns") != end or last != end:
            raise WindowError(f"the window ends at {last:.0f} ns, not at workload_end_ns {end:.0f}")
    if end <= start:
        raise WindowError(f"the window from {start:.0f} to {end:.0f} ns is empty")

    # Duty of the sequencer and share of cycles of each SRAM with its clock and chip enable on
    pins = activity(folder / "activity" / "activity.tcl")
    frequency = pins["clk_core"][0] / 2
    row = {"name": folder.name, "start": start, "end": end, "cycles": (end - start) * 1e-9 * frequency,
           "power": power, "duty": None, "srams": {}}
    for pin, (rate, high) in pins.items():
        match = re.match(r"u_sequencer\.running_q\S*\.(Q|QN)$", pin)
        if match:
            row["duty"] = high if match.group(1) == "Q" else 1 - high
        match = re.match(r"(\S+)\.u_ram\.(clk|ce_in)$", pin)
        if match:
            sram = row["srams"].setdefault(match.group(1), {})
            sram[match.group(2)] = rate / 2 / frequency if match.group(2) == "clk" else high
    if not row["srams"] or any(len(sram) != 2 for sram in row["srams"].values()):
        raise WindowError("no activity of the SRAMs' clock and chip enable")
    return row


# The cluster's configuration sets each tile to the tile's sustained figure
def tile_figure_check(folder, configs):
    name = pathlib.Path(folder).name
    if not name.startswith("cluster_"):
        return
    config = tomllib.loads((pathlib.Path(configs) / f"{name}.toml").read_text())
    setting = config.get("power", {}).get("macro_mw", {}).get("lec_tile")
    tile = pathlib.Path(folder).parent / name.replace("cluster_", "tile_", 1) / "report.json"
    measured = float(json.loads(tile.read_text())["figures"]["power_mw"])
    if setting is None or abs(setting - measured) > 0.0005:
        raise WindowError(f"the configuration takes each tile at {setting} mW, its sustained run gave {measured:.4f}")
    say(f"{name}: each tile at {setting} mW, the figure of {tile.parent.name}")


def main():
    parser = argparse.ArgumentParser(description="window, sequencer duty and SRAM access of power checks")
    parser.add_argument("folders", nargs="*", help="output folders of power checks")
    parser.add_argument("--bench", help="bench folder that the runs took, which must print workload_end_ns")
    parser.add_argument("--to-end", action="store_true", help="windows that run to the end of the workload run")
    parser.add_argument("--configs", help="analysis configurations whose clusters take their tiles' figures")
    args = parser.parse_args()
    failed = 0

    if args.bench:
        try:
            printing = bench_prints_end(args.bench)
            if not printing:
                raise WindowError(f"no file of the bench in {args.bench} prints workload_end_ns")
            say(f"{args.bench} prints workload_end_ns in {', '.join(printing)}")
        except (OSError, WindowError) as error:
            say(f"FAIL, {error}")
            failed += 1

    say(f"{'run':16s} {'from ns':>9s} {'to ns':>9s} {'cycles':>7s} {'power mW':>9s} {'duty':>7s}  SRAM clock / chip enable")
    for folder in args.folders:
        try:
            row = measure(folder, args.to_end)
            if args.configs:
                tile_figure_check(folder, args.configs)
        except (OSError, KeyError, ValueError, WindowError) as error:
            say(f"FAIL, {folder}: {error}")
            failed += 1
            continue
        duty = f"{100 * row['duty']:6.2f}%" if row["duty"] is not None else "      -"
        srams = ", ".join(f"{name.split('.')[-2] if '.' in name else name} {100 * sram['clk']:.2f}% / "
                          f"{100 * sram['ce_in']:.2f}%" for name, sram in sorted(row["srams"].items()))
        say(f"{row['name']:16s} {row['start']:9.0f} {row['end']:9.0f} {row['cycles']:7.0f} {row['power']:9.3f} "
            f"{duty}  {srams}")

    if failed:
        say(f"FAIL, {failed} of {len(args.folders) + bool(args.bench)} inputs")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
