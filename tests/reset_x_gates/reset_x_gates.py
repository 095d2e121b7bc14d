#!/usr/bin/env python3
# Reset from unknown state of the cluster netlists and their clock gates

import argparse
import os
import re
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "reset_x"))
sys.path.insert(0, os.path.join(HERE, "..", "scan_shift"))

import reset_x  # noqa: E402
import scan_shift  # noqa: E402

TILES = 8
GATE = re.compile(r"^ICG")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
SIMULATOR_ERROR = re.compile(r"\b(error|fatal)\b", re.I)
GATE_TEXT = re.compile(r"^\s*(ICG\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class CheckError(Exception):
    pass


def say(text):
    print(f"reset x gates: {text}", flush=True)


def escape(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def load(path, top, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} does not exist")
    started = time.time()
    modules = scan_shift.Parser(path).modules()
    if top not in modules:
        raise CheckError(f"{what} {path} holds no module {top}")
    say(f"read {what} {path} in {time.time() - started:.1f} s, {len(modules[top].instances)} instances")
    return modules


# Clock gates of one module, counted once more straight from the text so that a statement the parser skipped
# cannot hide a gate
def gates_of(module, path):
    found = [instance for instance in module.instances if GATE.match(instance.master)]
    with open(path) as handle:
        written = GATE_TEXT.findall(handle.read())
    if len(written) != len(found):
        raise CheckError(f"{path}: {len(written)} clock gates in the text, {len(found)} parsed")
    for instance in found:
        for pin in ("CLK", "ENA", "SE", "GCLK"):
            if not instance.pins.get(pin):
                raise CheckError(f"{path}: clock gate {instance.name} has no connection at {pin}")
    return found


# Scan outputs at the end of a chain show the functional state of the chain's last flop while scan_en is held low.
# A data register without reset leaves that unknown, so these outputs are reported but not judged.
def chain_tails(cluster, tile, library):
    netlist = scan_shift.Netlist(cluster, library, {"lec_tile": tile})
    tails = {}
    for bit in cluster.bits("scan_out"):
        (kind, name), _, net = netlist.source(bit)
        if kind != "cell":
            continue
        instance, pin = netlist.driver[net]
        flavor = netlist.kind(instance)
        if (flavor == "scan" and pin == "QN") or (flavor == "block" and pin.startswith("scan_out")):
            tails[scan_shift.bit_name(bit)] = name
    return tails


def masters(gates):
    counts = {}
    for gate in gates:
        counts[gate.master] = counts.get(gate.master, 0) + 1
    return ", ".join(f"{master} {count}" for master, count in sorted(counts.items()))


# Probes of every watched gate, each a pair of pins under the bench's cluster instance
def write_watch(path, watched):
    root = "reset_x_gates_tb.bench.dut"
    lines = ["// Clock gates of the netlists under test", "", "module reset_x_gates_watch;", "",
             f"  localparam int GATES = {len(watched)};", "",
             "  wire [GATES-1:0] enable;", "  wire [GATES-1:0] clock;", "  string names [GATES];", ""]
    for index, (name, scope) in enumerate(watched):
        lines.append(f"  assign enable[{index}] = {root}.{scope}.ENA;")
        lines.append(f"  assign clock[{index}] = {root}.{scope}.GCLK;")
    lines += ["", "  initial begin"]
    for index, (name, scope) in enumerate(watched):
        text = name.replace("\\", "\\\\").replace('"', '\\"')
        lines.append(f'    names[{index}] = "{text}";')
    lines += ["  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# The check was seen to fail on two damaged copies, which `make reset-x-gates-fault` writes under
# build/reset_x_gates/fault. In the synthesized tile the enable of u_window/clockgate$_1 comes from a flop without
# reset, and in the synthesized cluster that of u_emem/clockgate$_1. Each gate stays unknown to the end of the run
# while every control output becomes known, so only the gate watch fails them.
def main():
    parser = argparse.ArgumentParser(description="reset from unknown state of the cluster netlists")
    parser.add_argument("--label", required=True)
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--rtl-bench", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--idle", type=int, default=400)
    args = parser.parse_args()

    label = args.label
    try:
        for path in args.cells + args.models + [args.bench, args.rtl_bench, args.simulator]:
            if not os.path.isfile(path):
                raise CheckError(f"{path} does not exist")
        library = scan_shift.Library(args.cells + args.models)

        # Read the netlists and bind the cluster's tiles to the tile netlist
        cluster_modules = load(args.cluster, "lec_cluster", f"{label} cluster netlist")
        if "lec_tile" in cluster_modules:
            raise CheckError(f"{args.cluster} defines lec_tile itself")
        tile_modules = load(args.tile, "lec_tile", f"{label} tile netlist")
        cluster = cluster_modules["lec_cluster"]
        tile = tile_modules["lec_tile"]
        tiles = [instance for instance in cluster.instances if instance.master == "lec_tile"]
        if len(tiles) != TILES:
            raise CheckError(f"{args.cluster} holds {len(tiles)} tiles, not {TILES}")

        # Collect the gates to watch, the cluster's own and then those of every tile
        cluster_gates = gates_of(cluster, args.cluster)
        tile_gates = gates_of(tile, args.tile)
        say(f"{label} cluster: {len(cluster_gates)} clock gates ({masters(cluster_gates)})")
        say(f"{label} tile: {len(tile_gates)} clock gates ({masters(tile_gates)}) in each of {len(tiles)} tiles")
        watched = [(gate.name, escape(gate.name)) for gate in cluster_gates]
        for instance in tiles:
            watched += [(f"{instance.name}.{gate.name}", f"{escape(instance.name)}.{escape(gate.name)}")
                        for gate in tile_gates]
        if not watched:
            raise CheckError("the netlists hold no clock gate")

        # Find the scan outputs that end a chain
        tails = chain_tails(cluster, tile, library)
        for port, driver in sorted(tails.items()):
            say(f"{label} {port} ends a scan chain at {driver}")

        # Write the threshold variants, the gate probes and the file list
        os.makedirs(args.out, exist_ok=True)
        used = {instance.master for module in (cluster, tile) for instance in module.instances}
        used -= {"lec_tile"}
        used -= {name for name in used if name.startswith("fakeram")}
        variants = os.path.join(args.out, "cell_variants.v")
        library.variants(used, variants)
        watch = os.path.join(args.out, "gates_watch.sv")
        write_watch(watch, watched)
        files = args.cells + [variants] + args.models + [args.tile, args.cluster, args.rtl_bench, watch, args.bench]
        file_list = os.path.join(args.out, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

        # Simulate
        command = [args.simulator, file_list, "reset_x_gates_tb", f"+idle={args.idle}"]
        say(f"{label} simulation: {len(watched)} gates, {args.idle} idle cycles, log {args.out}/sim.log")
        started = time.time()
        results = {}
        summary = None
        gate_summary = None
        gate_failures = []
        errors = []
        with open(os.path.join(args.out, "sim.log"), "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       errors="replace")
            timer = threading.Timer(reset_x.TIME_LIMIT_S, process.kill)
            timer.start()
            for line in process.stdout:
                log.write(line)
                text = line.rstrip()
                if SIMULATOR_ERROR.search(text):
                    errors.append(text)
                if text.startswith("reset x gates:"):
                    print(text, flush=True)
                    match = re.match(r"reset x gates: FAIL (\S+)", text)
                    if match:
                        gate_failures.append(match.group(1))
                    match = re.match(r"reset x gates: (\d+) gates watched, (\d+) unknown after", text)
                    if match:
                        gate_summary = (int(match.group(1)), int(match.group(2)))
                elif text.startswith("reset x:"):
                    print(text, flush=True)
                    match = re.match(r"reset x: (\S+) .* (PASS|FAIL)$", text)
                    if match:
                        results[match.group(1)] = match.group(2)
                    match = re.match(r"reset x: (\d+) signals, (\d+) unknown", text)
                    if match:
                        summary = (int(match.group(1)), int(match.group(2)))
            status = process.wait()
            timer.cancel()
        elapsed = time.time() - started
        if elapsed >= reset_x.TIME_LIMIT_S:
            raise CheckError(f"the simulation was stopped after {reset_x.TIME_LIMIT_S} s")
        say(f"{label} simulation took {elapsed:.1f} s, exit {status}")

        # Require every control output and every gate reported, and none unknown after reset
        good = True
        failed = sorted(name for name, result in results.items() if result != "PASS")
        excused = [name for name in failed if name in tails]
        failed = [name for name in failed if name not in tails]
        for name in excused:
            say(f"{label} {name} unknown after reset, not judged")
        if summary is None or gate_summary is None:
            say("the simulation ended before its summary")
            good = False
        if len(results) != reset_x.SIGNALS:
            say(f"{len(results)} control outputs reported, not {reset_x.SIGNALS}")
            good = False
        if failed or (summary and summary[1] != len(excused)):
            say(f"control outputs unknown after reset: {' '.join(failed)}")
            good = False

        # Accept the release bench's own error only where the unjudged scan outputs alone raised it
        bench_error = f"reset x: {len(excused)} signals unknown after reset"
        errors = [line for line in errors if not (excused and bench_error in line)]
        for line in errors[:10]:
            say(f"simulator: {line}")
        if errors or (status != 0 and not (excused and not failed)):
            say(f"the simulator reported {len(errors)} errors and exit {status}")
            good = False
        if gate_summary and gate_summary[0] != len(watched):
            say(f"{gate_summary[0]} gates watched, not the {len(watched)} of the netlists")
            good = False
        if gate_failures or (gate_summary and gate_summary[1]):
            say(f"{max(len(gate_failures), gate_summary[1] if gate_summary else 0)} clock gates unknown after reset")
            good = False
        say(f"{label} {'PASS' if good else 'FAIL'}")
        return 0 if good else 1
    except (CheckError, scan_shift.CheckError, OSError) as error:
        say(f"{error}")
        say(f"{label} FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
