#!/usr/bin/env python3
"""Supply pins of an abstract"""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("lef", type=Path)
parser.add_argument("--layer", required=True, help="the one layer that keeps supply pin shapes")
parser.add_argument("--out", type=Path, help="default: rewrite the abstract in place")
args = parser.parse_args()


def fail(number, message):
    sys.exit(f"supply pins: {args.lef}:{number}: {message}")


lines = args.lef.read_text().splitlines()
kept = []
moved = {}
counts = {}
macro = None
pin = None
supply = False
port = None
layer = None
obs_start = None

for number, line in enumerate(lines, 1):
    words = line.split()
    head = words[0] if words else ""

    # Find the macro, its pins and its obstructions
    if pin is None and port is None:
        if head == "MACRO":
            macro = words[1]
        elif head == "PIN" and macro:
            pin, supply = words[1], False
        elif head == "OBS" and macro:
            obs_start = len(kept)
        kept.append(line)
        continue

    # Keep a pin's header, noting whether it carries a supply
    if port is None:
        if head == "USE":
            supply = words[1].rstrip(";") in ("POWER", "GROUND")
        elif head == "PORT" and supply:
            port, layer = [line], None
            continue
        elif head == "END" and words[1:] == [pin]:
            pin = None
        kept.append(line)
        continue

    # Sort the shapes of a supply port by layer, keeping only those on the pin layer in the port
    if head == "END" and len(words) == 1:
        if any(entry.split()[0] in ("RECT", "POLYGON") for entry in port[1:]):
            kept.extend(port + [line])
        port = None
    elif not line.rstrip().endswith(";"):
        fail(number, f"statement of {pin} not ended on its line: {line.strip()}")
    elif head == "LAYER":
        if len(words) != 3:
            fail(number, f"layer statement of {pin} not understood: {line.strip()}")
        layer = words[1]
        if layer == args.layer:
            port.append(line)
    elif head in ("RECT", "POLYGON"):
        if layer is None:
            fail(number, f"shape of {pin} before any layer")
        counts.setdefault(pin, {}).setdefault(layer, 0)
        counts[pin][layer] += 1
        if layer == args.layer:
            port.append(line)
        else:
            moved.setdefault(layer, []).append(line.strip())
    elif head == "CLASS":
        port.append(line)
    else:
        fail(number, f"statement of {pin} not understood: {line.strip()}")

if macro is None or pin is not None or port is not None:
    sys.exit(f"supply pins: {args.lef}: no complete MACRO")
if not counts:
    sys.exit(f"supply pins: {args.lef}: no supply pin in {macro}")
for name, layers in counts.items():
    if not layers.get(args.layer):
        sys.exit(f"supply pins: {args.lef}: {macro} pin {name} has no shape on {args.layer}")

# Add the moved shapes to the obstructions of their layer, opening a group or a whole OBS where none is
if moved:
    if obs_start is None:
        end = max(index for index, line in enumerate(kept) if line.split() == ["END", macro])
        kept[end:end] = ["  OBS", "  END"]
        obs_start = end
    obs_end = next(index for index in range(obs_start + 1, len(kept)) if kept[index].split() == ["END"])
    groups = {}
    current = None
    for index in range(obs_start + 1, obs_end):
        match = re.match(r"\s*LAYER\s+(\S+)", kept[index])
        if match:
            current = match.group(1)
        if current:
            groups[current] = index

    # Put new groups last, so that shapes added to the last group stay above them
    additions = {}
    for name, shapes in moved.items():
        rows = [f"     {shape}" for shape in shapes]
        if name in groups:
            additions.setdefault((groups[name] + 1, 0), []).extend(rows)
        else:
            additions.setdefault((obs_end, 1), []).extend([f"    LAYER {name} ;"] + rows)
    for key in sorted(additions, reverse=True):
        kept[key[0]:key[0]] = additions[key]

out = args.out or args.lef
out.write_text("\n".join(kept) + "\n")
for name, layers in counts.items():
    others = ", ".join(f"{count} on {other}" for other, count in sorted(layers.items()) if other != args.layer)
    print(f"supply pins: {macro} {name} keeps {layers[args.layer]} shapes on {args.layer}"
          + (f", {others} moved to OBS" if others else ""))
print(f"supply pins: {out} written")
