# ==============================================================================
# gds.py   Stream a routed DEF to GDS with KLayout
# ==============================================================================

# Run as: klayout -zz -r flow/slice/gds.py -rd def=ROUTED.def -rd gds=OUT.gds -rd top=NAME
# The kit's technology file gives the layer map. Its LEF paths are relative, so
# the LEF files are named here in full, which keeps every via of the DEF.

import os
import sys

import pya

def_path = globals()["def"]
gds_path = globals()["gds"]
top_name = globals()["top"]

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
vts = ["L", "SL", "R"]
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
lef_files += [os.path.join(platform, "lef", f"{name}.lef")
              for name in ("fakeram_256x128", "fakeregfile_128x64", "fakeram7_256x32")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_layout_files = cell_gds
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)

# The kit has no layout for its SRAM macros, so they stay empty cells, as in
# the kit's own flow.
top_cell = layout.top_cell()
if top_cell.name != top_name:
    print(f"gds: top cell is {top_cell.name}, expected {top_name}")
    sys.exit(1)
empty = [layout.cell(index).name for index in top_cell.each_child_cell() if layout.cell(index).is_empty()]
print(f"gds: {def_path} -> {gds_path}, {layout.cells()} cells, empty: {' '.join(sorted(empty)) or 'none'}")
layout.write(gds_path)
