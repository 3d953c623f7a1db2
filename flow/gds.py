# GDS merge

import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))


def step(text):
    print(f"[flow] gds: {text}", flush=True)


# Take the layer map and reader settings of the platform's technology, with the LEF files named by
# absolute path, because the technology's own paths count from the folder of the DEF
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_dir = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(lef_dir, f"{macro}.lef") for macro in os.environ.get("GDS_MACROS", "").split()]
lef_files += [os.path.abspath(view) for view in os.environ.get("GDS_VIEWS", "").split()]
lefdef.lef_files = lef_files

# Collect the cell layouts, then the hardened blocks. A block holds copies of the same standard
# cells, so its copies are skipped and its instances point at the cells already read.
library = pya.Layout()
library.dbu = technology.dbu
for vt in ("R", "L", "SL"):
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for block in os.environ.get("GDS_BLOCKS", "").split():
    library.read(block, block_options)
    step(f"block {block}")

# Read the routed design with the cells taken from their layouts, never from LEF geometry
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = [library]
layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.top_cell()
step(f"read {os.environ['GDS_DEF']}, top cell {top.name}")

# Every instantiated cell must have a layout, except those allowed to be empty
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0 and not allow_empty.match(cell.name):
        missing.append(cell.name)
if missing:
    step(f"ERROR: cells without a layout: {' '.join(sorted(missing))}")
    sys.exit(1)

# Write no time stamps, so that the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.environ["GDS_OUT"], options)
step(f"wrote {os.environ['GDS_OUT']}, {layout.cells()} cells")
