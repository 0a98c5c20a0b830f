import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
out_dir = os.environ.get("FLOW_OUT", "build/flow")
design = os.environ.get("FLOW_GDS_DEF", os.path.join(out_dir, "5_route.def"))
ram = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# LAYOUT FROM THE DEF
# Cells and RAMs come from the kit's GDS through their LEF FOREIGN names, so that the stream holds
# their real layout rather than LEF abstracts.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(kit, "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", ram + ".lef")]
config.macro_resolution_mode = 0
config.macro_layout_files = [os.path.join(kit, "gds", name) for name in ("sg13g2_stdcell.gds", ram + ".gds")]

layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()

# CHECKS
# A macro cell left without shapes means a master was not found in the kit's GDS. KLayout's
# interpreter ends with status 0 on sys.exit with a message, so the status is given as a number.
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst() if layout.cell(inst.cell_index).is_empty()})
if empty:
    print("gds: no layout for " + ", ".join(empty[:10]), file=sys.stderr)
    sys.exit(1)

# WRITE
# Without time stamps the same DEF always streams to the same bytes, so a GDS can be named by its checksum.
target = os.path.join(out_dir, "6_final.gds")
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(target, save_options)
print(f"gds: {target}, top cell {top.name}, {top.child_instances()} instances, {layout.cells()} cells")
