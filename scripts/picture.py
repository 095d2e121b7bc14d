# Layout picture of a GDS, drawn by KLayout
# Run: klayout -zz -r scripts/picture.py -rd gds=FILE -rd png=FILE -rd width=PIXELS
import pya

gds = globals()["gds"]
png = globals()["png"]
width = int(globals().get("width", "600"))

# Load the layout with the kit's layer colors
view = pya.LayoutView()
view.load_layout(gds, True)
lyp = globals().get("lyp", "")
if lyp:
    view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Keep the die's aspect
box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
print("picture: %s, %d x %d pixels" % (png, width, height))
view.save_image(png, width, height)
