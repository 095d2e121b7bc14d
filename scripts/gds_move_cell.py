# Damaged copy of a GDS with one cell instance moved
import pya

layout = pya.Layout()
layout.read(gds)
top = layout.cell(design)
if top is None:
    raise SystemExit(f"move: no cell {design} in {gds}")

# Move the first instance of a standard cell by one placement site
step = int(round(float(distance) / layout.dbu))
for instance in top.each_inst():
    name = instance.cell.name
    if name.endswith("_ASAP7_75t_R") or name.endswith("_ASAP7_75t_L") or name.endswith("_ASAP7_75t_SL"):
        instance.transform(pya.Trans(step, 0))
        print(f"move: {name} moved by {distance} um in {out}")
        break
else:
    raise SystemExit(f"move: no standard cell in {design}")
layout.write(out)
