"""Pins of a layout against a reference table: the same pins on the same sides, in the same order along each side."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="pin table of the reference layout (scripts/def_pins.py)")
parser.add_argument("--reference-die", required=True, nargs=2, type=float, help="its die width and height, um")
parser.add_argument("--layout", required=True, help="pin table of the layout under check")
parser.add_argument("--layout-die", required=True, nargs=2, type=float, help="its die width and height, um")
args = parser.parse_args()


def sides(path, width, height):
    """Pins of each side, ordered west to east along south and north, south to north along west and east."""
    found = {"west": [], "east": [], "south": [], "north": []}
    count = 0
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            sys.exit(f"pin order: FAIL, unparsed line {number} of {path}: {line.strip()}")
        name, x, y = fields[0], float(fields[2]), float(fields[3])
        if x < 1:
            found["west"].append((y, name))
        elif x > width - 1:
            found["east"].append((y, name))
        elif y < 1:
            found["south"].append((x, name))
        elif y > height - 1:
            found["north"].append((x, name))
        else:
            sys.exit(f"pin order: FAIL, {name} of {path} is on no edge ({x:.3f}, {y:.3f})")
        count += 1
    if not count:
        sys.exit(f"pin order: FAIL, no pins in {path}")
    return {side: [name for _, name in sorted(pins)] for side, pins in found.items()}


reference = sides(args.reference, *args.reference_die)
layout = sides(args.layout, *args.layout_die)
failures = 0
for side in ("west", "east", "south", "north"):
    want, have = reference[side], layout[side]
    if want == have:
        print(f"pin order: pass: {side}, {len(have)} pins in the reference's order")
        continue
    failures += 1
    moved = sorted(set(want) ^ set(have))
    if moved:
        print(f"pin order: FAIL: {side}, pins on another side: {' '.join(moved[:10])}")
    else:
        first = next(k for k in range(len(want)) if want[k] != have[k])
        print(f"pin order: FAIL: {side}, order differs from pin {first}: {want[first]} in the reference, {have[first]} here")
if failures:
    print(f"pin order: FAIL, {failures} sides differ")
    sys.exit(1)
print("pin order: PASS")
