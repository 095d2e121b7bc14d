#!/usr/bin/env python3
# Die and signal pins of a DEF against a reference DEF
import argparse
import re
import sys
from fractions import Fraction

EDGE_UM = 1


def say(text):
    print(f"pins equal: {text}", flush=True)


def stop(text):
    say(f"FAIL, {text}")
    sys.exit(1)


# Die and signal pins in microns, exact: name to direction, shapes and placement
def read(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        stop(f"no units, rectangular die or PINS section in {path}")
    scale = int(units.group(1))
    microns = lambda value: Fraction(int(value), scale)
    pins = {}
    for entry in section.group(2).split("\n    - ")[1:]:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shapes or not place:
            stop(f"{name} of {path} has no shape or is not placed")
        x, y = microns(place.group(1)), microns(place.group(2))
        pins[name] = {
            "direction": direction and direction.group(1),
            "orient": place.group(3),
            "shapes": sorted((layer, x + microns(x1), y + microns(y1), x + microns(x2), y + microns(y2))
                             for layer, x1, y1, x2, y2 in shapes),
        }
    if not pins:
        stop(f"no signal pins in {path}")
    return tuple(microns(value) for value in die.groups()), pins


# Side of a pin by its first shape's centre, and its place along that side
def side(pin, die):
    _, x1, y1, x2, y2 = pin["shapes"][0]
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    if x < die[0] + EDGE_UM:
        return "west", y
    if x > die[2] - EDGE_UM:
        return "east", y
    if y < die[1] + EDGE_UM:
        return "south", x
    if y > die[3] - EDGE_UM:
        return "north", x
    return "none", x


def um(value):
    return f"{float(value):.4f}".rstrip("0").rstrip(".")


parser = argparse.ArgumentParser(description="die and signal pins of a DEF against a reference DEF")
parser.add_argument("--reference", required=True)
parser.add_argument("--layout", required=True)
args = parser.parse_args()

say(f"{args.layout} against {args.reference}")
reference_die, reference = read(args.reference)
layout_die, layout = read(args.layout)
faults = 0

# Die
if layout_die == reference_die:
    say(f"pass: die ({um(layout_die[0])}, {um(layout_die[1])}) to ({um(layout_die[2])}, {um(layout_die[3])}) um")
else:
    faults += 1
    say(f"FAIL: die {' '.join(map(um, layout_die))} um, the reference's {' '.join(map(um, reference_die))} um")

# Pin names
missing = sorted(set(reference) - set(layout))
added = sorted(set(layout) - set(reference))
for names, what in ((missing, "missing"), (added, "not in the reference")):
    if names:
        faults += len(names)
        say(f"FAIL: {len(names)} pins {what}: {' '.join(names[:10])}")

# Sides and order along each side
order = {}
for label, pins, die in (("reference", reference, reference_die), ("layout", layout, layout_die)):
    order[label] = {}
    for name, pin in pins.items():
        edge, place = side(pin, die)
        order[label].setdefault(edge, []).append((place, name))
for edge in ("west", "east", "south", "north", "none"):
    want = [name for _, name in sorted(order["reference"].get(edge, []))]
    have = [name for _, name in sorted(order["layout"].get(edge, []))]
    if edge == "none":
        if have:
            faults += 1
            say(f"FAIL: {len(have)} pins on no edge: {' '.join(have[:10])}")
        continue
    if want == have:
        say(f"pass: {edge}, {len(have)} pins in the reference's order")
        continue
    faults += 1
    moved = sorted(set(want) ^ set(have))
    if moved:
        say(f"FAIL: {edge}, pins that the reference has on another side: {' '.join(moved[:10])}")
    else:
        first = next(k for k in range(len(want)) if want[k] != have[k])
        say(f"FAIL: {edge}, order differs from pin {first}: {want[first]} in the reference, {have[first]} here")

# Exact shapes, placement and direction of every common pin
differ = [name for name in sorted(set(reference) & set(layout)) if reference[name] != layout[name]]
for name in differ[:20]:
    want, have = reference[name], layout[name]
    if want["shapes"] != have["shapes"]:
        layer, x1, y1, x2, y2 = have["shapes"][0]
        layer_ref, rx1, ry1, rx2, ry2 = want["shapes"][0]
        say(f"FAIL: {name} {layer} ({um(x1)}, {um(y1)}) to ({um(x2)}, {um(y2)}), the reference's "
            f"{layer_ref} ({um(rx1)}, {um(ry1)}) to ({um(rx2)}, {um(ry2)})")
    else:
        say(f"FAIL: {name} has direction {have['direction']} and orientation {have['orient']}, the reference's "
            f"{want['direction']} and {want['orient']}")
if differ:
    faults += len(differ)
    say(f"FAIL: {len(differ)} pins differ in layer, shapes, orientation or direction")
else:
    say(f"pass: {len(reference)} signal pins with the same layer, shapes, orientation and direction")

if faults:
    say(f"FAIL, {faults} differences from the reference")
    sys.exit(1)
say("PASS")
