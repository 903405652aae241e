# ============================================================================
# placed_image.py : picture of the placed block from its DEF
# ============================================================================
# Run as: klayout -b -r scripts/placed_image.py with DEF, LEFS (technology
# first) and IMAGE in the environment. Cells show as grey outlines, macros as
# blue obstructions, hard blockages in red and ports in orange. ROUTING=1
# shows the signal wires of M2 to M7 in place of the cells, since fill cells
# cover every free row of a routed block.
import os

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["LEFS"].split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
routing = os.environ.get("ROUTING", "0") == "1"
config.produce_routing = routing
config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()

colours = {
    "OUTLINE": 0xa0a0a0,
    "M4.OBS": 0x4060e0,
    "PLACEMENT_BLK": 0xe02020,
    "M4.PIN": 0xe08000,
    "M5.PIN": 0xe08000,
    "M6.PIN": 0xe08000,
}
if routing:
    del colours["OUTLINE"]
    colours.update({
        "M2": 0x60b060,
        "M3": 0x6080d0,
        "M4": 0xd08060,
        "M5": 0xa060c0,
        "M6": 0xc0b040,
        "M7": 0x40c0c0,
    })
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source.split()[0] if node.source else ""
    node.visible = name in colours
    if name in colours:
        node.fill_color = colours[name]
        node.frame_color = colours[name]
        node.dither_pattern = 0 if name in ("M4.OBS", "PLACEMENT_BLK") or name.startswith("M") and "." not in name else 1
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(os.environ["IMAGE"], 1600, 1040)
