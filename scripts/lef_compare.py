"""Compare the outline and pins of one macro in two LEF abstracts."""
import argparse
import re
import sys


def read_macro(path, name):
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"lef: no macro {name} in {path}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if not size:
        raise SystemExit(f"lef: macro {name} in {path} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        text = pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", text)
        use = re.search(r"USE\s+(\w+)", text)
        shapes = set()
        layer = None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, tuple(float(value) for value in words[1:5])))
        pins[pin.group(1)] = (direction and direction.group(1), use and use.group(1), frozenset(shapes))
    return (size.groups(), origin and origin.groups()), pins


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--macro", required=True)
args = parser.parse_args()

outline_before, pins_before = read_macro(args.before, args.macro)
outline_after, pins_after = read_macro(args.after, args.macro)
faults = []
if outline_before != outline_after:
    faults.append(f"outline {outline_before} became {outline_after}")
for name in sorted(set(pins_before) | set(pins_after)):
    if name not in pins_after:
        faults.append(f"pin {name} is gone")
    elif name not in pins_before:
        faults.append(f"pin {name} is new")
    elif pins_before[name] != pins_after[name]:
        faults.append(f"pin {name} changed its direction, use or shapes")
for fault in faults[:20]:
    print(f"lef {args.macro}: {fault}")
if not pins_before:
    faults.append("no pins read")
if faults:
    print(f"lef {args.macro}: FAIL, {len(faults)} differences between {args.before} and {args.after}")
    sys.exit(1)
print(f"lef {args.macro}: PASS, outline and {len(pins_before)} pins equal in {args.before} and {args.after}")
