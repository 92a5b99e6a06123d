# ==============================================================================
# gds.py   Routed DEF to GDS, with a hardened block merged
# ==============================================================================

# Run as: klayout -zz -r flow/common/gds.py -rd def=FINAL.def -rd gds=OUT.gds -rd top=NAME
#         [-rd block=NAME -rd block_lef=BLOCK.lef -rd block_gds=BLOCK.gds]

import os
import sys

import pya

def_path = globals()["def"]
gds_path = globals()["gds"]
top_name = globals()["top"]
block_name = globals().get("block")
block_lef = os.path.abspath(globals()["block_lef"]) if block_name else None
block_gds = globals()["block_gds"] if block_name else None

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------
# The LEF paths of the kit's technology file count from the DEF's folder, and
# so does a relative path given here, so every LEF is named in full. A LEF
# that is not found is skipped without an error, and a block would then be
# placed by an empty outline.
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
vts = ["L", "SL", "R"]
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
lef_files += [os.path.join(platform, "lef", f"{name}.lef")
              for name in ("fakeram_256x128", "fakeregfile_128x64", "fakeram7_256x32")]
if block_name:
    lef_files.append(block_lef)
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_layout_files = cell_gds
config.read_lef_with_def = False

# ------------------------------------------------------------------------------
# Layout from the DEF
# ------------------------------------------------------------------------------
layout = pya.Layout()
layout.read(def_path, options)
top_cell = layout.top_cell()
if top_cell.name != top_name:
    print(f"gds: top cell is {top_cell.name}, expected {top_name}")
    sys.exit(1)

# ------------------------------------------------------------------------------
# Block layout
# ------------------------------------------------------------------------------
# The DEF reader draws the block from its abstract. That cell is emptied and
# the block's own GDS is read over it. Its standard cells come from the same
# kit files, so overwriting them changes nothing.
sources = def_path
if block_name:
    block_cell = layout.cell(block_name)
    if block_cell is None:
        print(f"gds: no {block_name} cell in {def_path}")
        sys.exit(1)
    block_cell.clear()
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(block_gds, merge)

    block_cell = layout.cell(block_name)
    if block_cell.is_empty() or block_cell.bbox().empty():
        print(f"gds: {block_gds} holds no layout for {block_name}")
        sys.exit(1)
    # The die starts at the origin, so a block left of it or below it was
    # placed by a wrong outline.
    for inst in top_cell.each_inst():
        if inst.cell.name == block_name and (inst.bbox().left < 0 or inst.bbox().bottom < 0):
            print(f"gds: a {block_name} at {inst.trans} lies outside the die")
            sys.exit(1)
    if len(layout.top_cells()) != 1:
        names = " ".join(cell.name for cell in layout.top_cells())
        print(f"gds: more than one top cell after the merge: {names}")
        sys.exit(1)
    sources += (f" + {block_gds}, {block_name} {block_cell.bbox().width() * layout.dbu:.3f}"
                f" x {block_cell.bbox().height() * layout.dbu:.3f} um")

# The kit has no layout for its SRAM macros, so they stay empty cells, as in
# the kit's own flow.
empty = sorted({layout.cell(index).name for index in top_cell.each_child_cell()
                if layout.cell(index).is_empty()})
print(f"gds: {sources} -> {gds_path}, {layout.cells()} cells, empty: {' '.join(empty) or 'none'}")
layout.write(gds_path)
