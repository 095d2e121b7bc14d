# Layer-by-layer comparison of two GDS files
import re
import sys
import pya

# Layer names from the technology's layer map
names = {}
text = open(tech).read()
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
    names[(int(layer), int(datatype))] = name
allowed_names = set(allowed.split())
unknown = allowed_names - set(names.values())
if unknown:
    raise SystemExit(f"xor: layers not in the layer map: {' '.join(sorted(unknown))}")

layouts = []
for path in (before, after):
    layout = pya.Layout()
    layout.read(path)
    if layout.cell(design) is None:
        raise SystemExit(f"xor: no cell {design} in {path}")
    layouts.append(layout)
    print(f"xor: read {path}", flush=True)

# Compare each layer of either file, flat, in a hierarchical store
store = pya.DeepShapeStore()
store.threads = int(threads)
keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
differing = []
for key in keys:
    regions = []
    for layout in layouts:
        index = layout.find_layer(*key)
        top = layout.cell(design)
        regions.append(pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    count = difference.count()
    name = names.get(key, f"{key[0]}/{key[1]}")
    if count:
        area = difference.area() * layouts[0].dbu ** 2
        differing.append(name)
        print(f"xor: {name:10s} {count:8d} shapes differ, {area:.4f} um2", flush=True)
    else:
        print(f"xor: {name:10s} same", flush=True)

unlisted = [name for name in differing if name not in allowed_names]
with open(out, "w") as stream:
    stream.write("layer\tstate\n")
    for key in keys:
        name = names.get(key, f"{key[0]}/{key[1]}")
        state = "differs" if name in differing else "same"
        stream.write(f"{name}\t{state}\n")
if not keys:
    raise SystemExit("xor: FAIL, no layers read")
if unlisted:
    print(f"xor: FAIL, layers outside the list differ: {' '.join(unlisted)}")
    sys.exit(1)
print(f"xor: PASS, {len(differing)} layers differ, all in the list: {' '.join(differing)}")
