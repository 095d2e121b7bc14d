#!/usr/bin/env python3
# Reset from unknown state of the cluster RTL

import argparse
import os
import re
import subprocess
import sys
import threading
import time

SIGNALS = 48
TIME_LIMIT_S = 600


class CheckError(Exception):
    pass


def say(text):
    print(f"reset x: {text}", flush=True)


# The check was seen to fail on a damaged copy of the RTL, which `make reset-x-fault` makes under
# build/reset_x/fault. There the sequencer's cycle_parity_q has lost its reset, and the cycle_parity output of
# every tile stays unknown to the end of the run.
def main():
    parser = argparse.ArgumentParser(description="reset from unknown state of the cluster RTL")
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--idle", type=int, default=400)
    args = parser.parse_args()

    try:
        # File list
        files = args.sources + args.cells + args.models + [args.bench]
        for path in files + [args.simulator]:
            if not os.path.isfile(path):
                raise CheckError(f"{path} does not exist")
        os.makedirs(args.out, exist_ok=True)
        file_list = os.path.join(args.out, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

        # Simulate
        command = [args.simulator, file_list, "reset_x_tb", f"+idle={args.idle}"]
        say(f"simulation: {len(files)} files, {args.idle} idle cycles, log {args.out}/sim.log")
        started = time.time()
        results = {}
        summary = None
        with open(os.path.join(args.out, "sim.log"), "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       errors="replace")
            timer = threading.Timer(TIME_LIMIT_S, process.kill)
            timer.start()
            for line in process.stdout:
                log.write(line)
                if not line.startswith("reset x:"):
                    continue
                print(line.rstrip(), flush=True)
                match = re.match(r"reset x: (\S+) .* (PASS|FAIL)$", line.rstrip())
                if match:
                    results[match.group(1)] = match.group(2)
                match = re.match(r"reset x: (\d+) signals, (\d+) unknown", line)
                if match:
                    summary = (int(match.group(1)), int(match.group(2)))
            status = process.wait()
            timer.cancel()
        elapsed = time.time() - started
        if elapsed >= TIME_LIMIT_S:
            raise CheckError(f"the simulation was stopped after {TIME_LIMIT_S} s")
        say(f"simulation took {elapsed:.1f} s, exit {status}")

        # Verdict: every signal reported, none unknown after its deadline
        failed = sorted(name for name, result in results.items() if result != "PASS")
        if summary is None:
            say("the simulation ended before its summary")
        if len(results) != SIGNALS:
            say(f"{len(results)} signals reported, not {SIGNALS}")
        if failed:
            say(f"unknown after reset: {' '.join(failed)}")
        if status != 0 or summary is None or len(results) != SIGNALS or failed or summary[1] != 0:
            say("FAIL")
            return 1
        say("PASS")
        return 0
    except (CheckError, OSError) as error:
        say(f"{error}")
        say("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
