# Tomura-QM layout picture
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
memories = ["fakeram7_2048x39", "fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"]

# Read the placed DEF over the kit's LEF views
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [platform + "asap7_tech_1x_201209.lef"]
    + [platform + f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    + [platform + memory + ".lef" for memory in memories]
)
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(os.environ["LAYOUT_DEF"], options, True)

# Hide the grid's upper layers so that cells and memories show
for layer in view.each_layer():
    if any(layer.source.startswith(name) for name in ("M5", "M6", "M8", "M9", "V")):
        layer.visible = False
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["LAYOUT_IMAGE"], 1600, 1000)
print("layout_image: wrote " + os.environ["LAYOUT_IMAGE"])
