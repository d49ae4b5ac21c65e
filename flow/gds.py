"""GDS of the routed block: the routed DEF merged with the kit's cell layouts."""

import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN_NAME"]
macros = os.environ["MACROS"].split()
def_file = os.environ["DEF_FILE"]
gds_file = os.environ["GDS_FILE"]

# The kit ships no layout for its memories, so their cells stay empty.
allow_empty = re.compile(r"fake.*")

# LEF files by full path
# The technology file names its LEF relative to the DEF's folder, so it is replaced here, or
# the signal vias would be lost.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    + [f"{platform}/lef/{macro}.lef" for macro in macros]
)

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cell abstracts out, layouts in
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

empty = []
missing = []
for index in merged_top.called_cells():
    cell = merged.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        (empty if allow_empty.fullmatch(cell.name) else missing).append(cell.name)
for name in sorted(missing):
    print(f"gds: {name} has no layout")
if missing:
    sys.exit(1)

merged.write(gds_file)
print(f"gds: {gds_file} with {len(list(merged_top.called_cells()))} cells,"
      f" {len(empty)} memory cells without layout ({', '.join(sorted(empty))})")
