# GDS read-back of a hand-off block
# Run: klayout -zz -r scripts/readback_gds.py -rd gds=FILE -rd lef=FILE -rd design=NAME -rd tech=LYT
#   -rd plan="W H" -rd out=FILE
import re
import pya

gds = globals()["gds"]
design = globals()["design"]
out = globals()["out"]
plan = [float(value) for value in globals()["plan"].split()]

# Outline of the abstract
text = open(globals()["lef"]).read()
size = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;" % re.escape(design), text, re.S)
if not size:
    raise RuntimeError(f"readback: no SIZE of {design} in {globals()['lef']}")
abstract = [float(size.group(1)), float(size.group(2))]

# Layer names of the kit's stream map
names = {}
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(globals()["tech"]).read()):
    names[(int(layer), int(datatype))] = name

layout = pya.Layout()
layout.read(gds)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"readback: no cell {design} in {gds}")
print(f"readback: {gds} read, top cell {design}")
dbu = layout.dbu


# Shapes beyond an outline at the origin, grouped by layer, cell and side, with the extent of their parts outside
def beyond(width, height):
    limit = pya.Box(0, 0, round(width / dbu), round(height / dbu))
    huge = 10 ** 9
    strips = {"west": pya.Box(-huge, -huge, limit.left, huge), "east": pya.Box(limit.right, -huge, huge, huge),
              "south": pya.Box(-huge, -huge, huge, limit.bottom), "north": pya.Box(-huge, limit.top, huge, huge)}
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        for side, strip in strips.items():
            shapes = top.begin_shapes_rec_overlapping(index, strip)
            while not shapes.at_end():
                shape = shapes.shape().bbox().transformed(shapes.trans())
                part = shape & strip
                if not shape.inside(limit) and not part.empty() and part.area() > 0:
                    entry = found.setdefault((layer, layout.cell(shapes.cell_index()).name, side), [0, pya.Box()])
                    entry[0] += 1
                    entry[1] += part
                shapes.next()
    return [(key, count, extent.to_dtype(dbu)) for key, (count, extent) in sorted(found.items())]


# Bounding box against the abstract's SIZE
box = top.dbbox()
lines = [f"abstract\t{abstract[0]:.3f}\t{abstract[1]:.3f}",
         f"bbox\t{box.left:.3f}\t{box.bottom:.3f}\t{box.right:.3f}\t{box.top:.3f}"]
for name, outline in (("abstract", abstract), ("plan", plan)):
    for (layer, cell, side), count, extent in beyond(*outline):
        lines.append(f"beyond_{name}\t{layer}\t{cell}\t{side}\t{count}\t{extent.left:.3f}\t{extent.bottom:.3f}\t"
                     f"{extent.right:.3f}\t{extent.top:.3f}")
same = abs(box.left) < 5e-4 and abs(box.bottom) < 5e-4 and abs(box.right - abstract[0]) < 5e-4 \
    and abs(box.top - abstract[1]) < 5e-4
lines.append(f"verdict\t{'PASS' if same else 'FAIL'}")

with open(out, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"readback: {design} GDS {box.width():.3f} x {box.height():.3f} um, SIZE {abstract[0]} x {abstract[1]} um: "
      f"{'PASS' if same else 'FAIL'}")
