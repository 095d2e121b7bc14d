#!/usr/bin/env python3
# Divider phase check of the cluster

import argparse
import os
import re
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
from scan_shift import CheckError, Library, Netlist, Parser, trace_module  # noqa: E402

CHECKS = {
    "rtl": ["power-up reset", "dividers forced out of step", "core reset", "bypass in shift", "scan shift"],
    "netlist": ["power-up reset", "core reset", "bypass in shift", "scan shift"],
}
TIME_LIMIT_S = 900
SHIFT_MARGIN = 40


def say(text):
    print(f"divider phase: {text}", flush=True)


def require(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")


def load(path, what):
    started = time.time()
    modules = Parser(path).modules()
    say(f"read {what} {path} in {time.time() - started:.1f} s")
    return modules


# Run-time file list of the netlists (cell models, threshold variants, memory models, tile and cluster) and the
# length of the longest scan chain
def netlist_files(args):
    require(args.cells + args.models + [args.netlist, args.tile_netlist])
    library = Library(args.cells + args.models)
    tile = load(args.tile_netlist, "tile netlist")
    cluster = load(args.netlist, "cluster netlist")
    if "lec_tile" not in tile or "lec_cluster" not in cluster:
        raise CheckError("the netlists hold no lec_tile or no lec_cluster")

    # Trace the chains, so that the shift fills every scan flop
    blocks = {"lec_tile": trace_module(Netlist(tile["lec_tile"], library, {}), {})}
    chains = trace_module(Netlist(cluster["lec_cluster"], library, {"lec_tile": tile["lec_tile"]}), blocks)
    lengths = [chain["length"] for chain in chains]
    say(f"scan chains of {' and '.join(str(length) for length in lengths)} flops")

    masters = {instance.master for module in (tile["lec_tile"], cluster["lec_cluster"])
               for instance in module.instances}
    masters -= {"lec_tile"}
    masters -= {name for name in masters if name.startswith("fakeram")}
    variants = os.path.join(args.out, "cell_variants.v")
    library.variants(masters, variants)
    return args.cells + [variants] + args.models + [args.tile_netlist, args.netlist], max(lengths)


# The check was seen to fail on a damaged copy of the RTL, which `make divider-phase-fault` makes under
# build/divider_phase/fault. There tile 3 takes the clear from a second register stage in its divider
# (clock_div_late), so it first rises one core edge after the other nine, and each window reports tile 3 out
# of phase with the rest.
def main():
    parser = argparse.ArgumentParser(description="divider phase check of the cluster")
    parser.add_argument("--level", choices=("rtl", "netlist"), required=True)
    parser.add_argument("--sources", nargs="*", default=[])
    parser.add_argument("--netlist")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", type=int, default=64)
    parser.add_argument("--shift", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        # File list
        os.makedirs(args.out, exist_ok=True)
        require([args.bench, args.simulator])
        if args.level == "rtl":
            if not args.sources:
                raise CheckError("no RTL sources given")
            require(args.sources + args.cells + args.models)
            files = args.sources + args.cells + args.models
            shift = args.shift
        else:
            if not args.netlist or not args.tile_netlist:
                raise CheckError("the netlist level needs --netlist and --tile-netlist")
            files, longest = netlist_files(args)
            shift = max(args.shift, longest + SHIFT_MARGIN)
        files.append(args.bench)
        file_list = os.path.join(args.out, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

        # Simulate
        plusargs = [f"+window={args.window}", f"+shift={shift}", f"+seed={args.seed}"]
        command = [args.simulator, file_list, f"divider_phase_{args.level}_tb"] + plusargs
        say(f"{args.level} simulation: {len(files)} files, log {args.out}/sim.log")
        started = time.time()
        results = {}
        summary = False
        with open(os.path.join(args.out, "sim.log"), "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       errors="replace")
            timer = threading.Timer(TIME_LIMIT_S, process.kill)
            timer.start()
            for line in process.stdout:
                log.write(line)
                if line.startswith("divider phase:"):
                    print(line.rstrip(), flush=True)
                    match = re.match(r"divider phase: (.+) (PASS|FAIL)$", line.rstrip())
                    if match:
                        results[match.group(1)] = match.group(2)
                    summary |= bool(re.match(r"divider phase: \d+ checks, \d+ failed", line))
            status = process.wait()
            timer.cancel()
        if time.time() - started >= TIME_LIMIT_S:
            raise CheckError(f"the simulation was stopped after {TIME_LIMIT_S} s")
        say(f"{args.level} simulation took {time.time() - started:.1f} s, exit {status}")

        # Verdict: every expected check present and passed
        missing = [name for name in CHECKS[args.level] if name not in results]
        failed = [name for name, result in results.items() if result != "PASS"]
        if missing:
            say(f"no result for {', '.join(missing)}")
        if not summary:
            say("the simulation ended before its summary")
        if status != 0 or missing or failed or not summary:
            say(f"{args.level} FAIL")
            return 1
        say(f"{args.level} PASS")
        return 0
    except (CheckError, OSError) as error:
        say(f"{error}")
        say(f"{args.level} FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
