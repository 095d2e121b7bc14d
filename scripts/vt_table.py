"""Cells and area of a final netlist by threshold-voltage class, the tile counted once per copy in the cluster."""
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--tile", required=True, help="final netlist of the tile")
parser.add_argument("--cluster", help="final netlist of the cluster, whose lec_tile instances take the tile's cells")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Cell areas from the abstracts
area = {}
for path in args.lefs:
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(path).read(),
                                          re.M | re.S):
        area[name] = float(width) * float(height)
if not area:
    sys.exit("vt: no cell sizes read")


def vt_class(cell):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return name
    return None


# Instances of one netlist by class, with cells that are physical only kept apart
def count(path, top):
    text = open(path).read()
    module = re.search(rf"^module {top}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"vt: no module {top} in {path}")
    cells, areas, others = Counter(), Counter(), Counter()
    for cell in re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(", module.group(1), re.M):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        kind = vt_class(cell)
        if kind is None:
            others[cell] += 1
            continue
        if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            kind = "physical " + kind
        if cell not in area:
            sys.exit(f"vt: no size for {cell}")
        cells[kind] += 1
        areas[kind] += area[cell]
    return cells, areas, others


tile_cells, tile_areas, tile_others = count(args.tile, "lec_tile")
levels = [("tile", tile_cells, tile_areas)]
if args.cluster:
    top_cells, top_areas, top_others = count(args.cluster, "lec_cluster")
    copies = top_others.get("lec_tile", 0)
    if copies != 8:
        sys.exit(f"vt: expected 8 lec_tile instances in {args.cluster}, found {copies}")
    cells = Counter({kind: top_cells[kind] + copies * tile_cells[kind] for kind in set(top_cells) | set(tile_cells)})
    areas = Counter({kind: top_areas[kind] + copies * tile_areas[kind] for kind in set(top_areas) | set(tile_areas)})
    levels += [("cluster top", top_cells, top_areas), ("cluster with 8 tiles", cells, areas)]

# Table: logic cells by class and their SLVT share, then the physical-only cells
with open(args.out, "w") as out:
    out.write("level\tclass\tcells\tarea_um2\n")
    for level, cells, areas in levels:
        logic = sum(cells[kind] for kind in ("RVT", "LVT", "SLVT"))
        for kind in sorted(cells):
            out.write(f"{level}\t{kind}\t{cells[kind]}\t{areas[kind]:.1f}\n")
        share = 100.0 * cells["SLVT"] / logic if logic else 0.0
        print(f"vt: {level}: {logic} logic cells, RVT {cells['RVT']}, LVT {cells['LVT']}, SLVT {cells['SLVT']} "
              f"({share:.1f}%), area RVT {areas['RVT']:.1f}, LVT {areas['LVT']:.1f}, SLVT {areas['SLVT']:.1f} um2")
print(f"vt: table written to {args.out}")
