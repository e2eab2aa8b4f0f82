# GDS of the final DEF with the kit's cell layouts: klayout -zz -r flow/gds.py -rd design=DEF -rd out=GDS
import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
macro_lefs = [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram7_256x256", "fakeram7_256x34", "fakeregfile_128x64")]
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += macro_lefs
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

# The kit ships no layout of its SRAM stand-ins, so they stay empty cells (black boxes)
may_be_empty = re.compile(r"^(fakeram7_.*|fakeregfile_.*)$")

# Layer map and options of the platform's technology, with the LEF files named in full:
# the technology's own LEF path counts from the DEF's folder, and a DEF read from elsewhere
# would lose its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
for path in lefs + cell_gds:
    if not os.path.isfile(path):
        sys.exit(f"ERROR: missing {path}")

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
if top is None:
    sys.exit("ERROR: the DEF gave no top cell")

# Cell layouts fill the empty cells that the DEF's instances refer to
for path in cell_gds:
    layout.read(path)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()
         and cell.parent_cells() > 0]
unexpected = [name for name in empty if not may_be_empty.match(name)]
if unexpected:
    sys.exit(f"ERROR: {len(unexpected)} cells have no layout, such as {', '.join(sorted(unexpected)[:5])}")

# Only the design's own top cell stays on top
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

layout.write(out)
print(f"GDS: {out}, top cell {top.name}, {len(empty)} macros without layout ({', '.join(sorted(set(empty)))})")
