import os
import sys

import klayout.lay as lay

# USAGE
# $PYTHON_EXE scripts/layout_picture.py build/harwich_sfn/final.gds runs/NAME_routed.png
gds, png = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1000, 720)
print(f"layout_picture: {png}")
