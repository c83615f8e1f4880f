# The routed DEF becomes GDS through the kit's layer map, with the cells' own layouts in place of their LEF
# abstracts.
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
srams = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def view(folder, name):
    own = os.path.join(platform, folder, name)
    if os.path.exists(own):
        return own
    return os.path.join(kit, "libs.ref", "sg13g2_sram", folder, name)


lefs = [os.path.join(platform, "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef",
                                                          "bondpad_70x70.lef")]
lefs += [view("lef", sram + ".lef") for sram in srams]
layouts = [os.path.join(platform, "gds", name) for name in ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")]
layouts += [view("gds", sram + ".gds") for sram in srams]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = lefs
config.macro_layout_files = layouts
config.macro_resolution_mode = 0
config.dbu = 0.001

layout = pya.Layout()
layout.read(os.environ["STREAM_DEF"], options)
top = layout.top_cell()

# Every cell must come with its own layout, so that no LEF abstract is left in the GDS. The SRAMs' bit-cell
# frames are empty in the kit itself.
frames = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?$")
missing = sorted(cell.name for cell in layout.each_cell()
                 if (cell.is_ghost_cell() or cell.is_leaf() and cell.bbox().empty()) and not frames.match(cell.name))
if missing:
    print("cells without a layout: " + " ".join(missing), file=sys.stderr)
    sys.exit(1)

print("top cell %s, %d cells, die %s" % (top.name, layout.cells(), top.dbbox()))
# zero time stamps, so that one DEF always gives the same bytes
saving = pya.SaveLayoutOptions()
saving.gds2_write_timestamps = False
layout.write(os.environ["STREAM_GDS"], saving)
