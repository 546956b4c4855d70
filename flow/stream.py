# Final GDS: the routed DEF streamed through the platform's layer map, each standard cell replaced by the kit's
# own layout. The SRAM models ship no layout, so they stay empty cells under their macro names.
import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_path = os.environ["STREAM_DEF"]
gds_path = os.environ["STREAM_GDS"]
flavours = ["L", "R", "SL"]
macros = ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64"]

# LEF paths are given in full, because the technology file counts its own from the DEF's folder.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
    + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
)

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Cell layouts from the kit
replaced = set()
for flavour in flavours:
    kit = db.Layout()
    kit.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
    for kit_cell in kit.each_cell():
        cell = layout.cell(kit_cell.name)
        if cell is None or cell.cell_index() == top.cell_index():
            continue
        cell.clear()
        cell.copy_tree(kit_cell)
        replaced.add(kit_cell.name)

# Every standard cell must now hold the kit's layout, and the SRAMs stay empty. Via cells from the DEF are the
# only others.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name in replaced or cell.name.startswith("VIA"):
        continue
    if cell.name in macros:
        cell.clear()
    else:
        missing.append(cell.name)
if missing:
    print("stream: no layout for", len(missing), "cells, such as", sorted(missing)[:5])

layout.write(gds_path)
print(f"stream: {gds_path} with {len(replaced)} kit cells, top {top.name}")
sys.exit(1 if missing else 0)
