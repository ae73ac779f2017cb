# Renders a placed or routed DEF of the block to a small PNG with KLayout.
# usage: $PYTHON_EXE scripts/layout_image.py DEF PNG [WIDTH [LAYER...]]
# Without layers it draws the cell and macro outlines (a placement); with
# layers (such as M4 M5 M6 M7) it draws those layers' shapes (a routing).
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 640
layers = sys.argv[4:]
colors = [0x4080ff, 0xff8040, 0x40c060, 0xc040c0, 0xc0c040, 0x40c0c0]

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(kit, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(kit, name + ".lef") for name in ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64")]
for lef in lefs:
    if not os.path.exists(lef):
        sys.exit(f"FAIL layout_image: missing {lef}")

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()

# cell and macro outlines only, so the supply mesh does not hide the
# placement, or the routing layers named
layout = view.active_cellview().layout()
shown = set()
for node in view.each_layer():
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    name = str(info).split(" ")[0].upper() if info is not None else ""
    if layers:
        node.visible = name in [layer.upper() for layer in layers]
    else:
        node.visible = info is not None and "OUTLINE" in str(info).upper()
    if node.visible:
        shown.add(str(info))
        color = colors[[layer.upper() for layer in layers].index(name) % len(colors)] if layers else 0x4080ff
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 1
if not shown:
    sys.exit(f"FAIL layout_image: no layer of {layers or ['OUTLINE']} in {def_path}")
print("layout_image: layers " + ", ".join(sorted(shown)))
view.zoom_fit()
bbox = view.active_cellview().cell.bbox()
height = max(1, int(width * bbox.height() / max(1, bbox.width())))
view.save_image(png_path, width, height)
print(f"layout_image: {png_path} {width}x{height}")
