# picture of a GDS with KLayout: the top cell's own shapes and its instances' outlines
# usage: $PYTHON_EXE gds_image.py GDS PNG WIDTH [LEVELS]
import sys

import klayout.db as db
import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
levels = int(sys.argv[4]) if len(sys.argv) > 4 else 1
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier_levels = levels
view.min_hier_levels = 0
view.add_missing_layers()
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"{png}: {width} x {height} pixels, {levels} hierarchy level(s) of {gds}")
