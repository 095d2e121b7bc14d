# GDS merge
import pya

# Technology with this run's LEF files, and cell layouts from the kit's GDS; macros without one keep their LEF
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_layout_files = gds.split()

# Routed design
layout = pya.Layout()
layout.read(layout_def, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"gds: no cell {design} in {layout_def}")

# Every placed cell but the macros without a layout of their own must have one
import re
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.name != design and not re.fullmatch(allow_empty, cell.name))
if empty:
    raise RuntimeError("gds: cells without layout: " + " ".join(empty[:20]))

layout.write(out)
print(f"gds: {out}, {layout.cells()} cells")
