"""Signal pins of a DEF as a table: name, layer, centre and size in microns, placement status."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--title", required=True)
args = parser.parse_args()

# Units and the pin section
text = open(args.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
if not units or not section:
    sys.exit(f"pins: no units or no PINS section in {args.def_file}")
scale = float(units.group(1))

# One row per signal pin with a single shape, placed or fixed, unrotated
rows = []
for entry in section.group(2).split("\n    - ")[1:]:
    name = entry.split()[0]
    if re.search(r"\+ USE (POWER|GROUND)", entry):
        continue
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if len(shapes) != 1 or not place or place.group(4) != "N":
        sys.exit(f"pins: {name} has {len(shapes)} shapes or no unrotated place in {args.def_file}")
    layer, x1, y1, x2, y2 = shapes[0]
    x, y = int(place.group(2)), int(place.group(3))
    centre_x = (x + (int(x1) + int(x2)) / 2) / scale
    centre_y = (y + (int(y1) + int(y2)) / 2) / scale
    rows.append((name, layer, centre_x, centre_y, (int(x2) - int(x1)) / scale, (int(y2) - int(y1)) / scale,
                 place.group(1)))

if not rows:
    sys.exit(f"pins: no signal pins in {args.def_file}")
with open(args.out, "w") as out:
    out.write(f"# {args.title}\n")
    for row in sorted(rows):
        out.write("%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s\n" % row)
print(f"pins: {len(rows)} signal pins of {args.def_file} written to {args.out}")
