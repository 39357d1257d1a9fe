# Stream the final DEF to GDS with the platform's layer map. Every standard
# cell stays an instance of its cell in the kit's GDS, and the fakeram macros,
# which have no layout, stay empty cells that sign-off reads as black boxes.
# Run as: klayout -b -zz -r flow/gfd_bank/gds.py -rd in_def=DEF -rd out=GDS -rd platform=DIR
import os
import re
import sys

import pya

DESIGN = "gfd_bank"
FLAVORS = ("L", "R", "SL")
EMPTY_ALLOWED = re.compile(r"^fakeram_")

platform_dir = platform  # noqa: F821, set by -rd
lef_dir = os.path.join(platform_dir, "lef")
gds_dir = os.path.join(platform_dir, "gds")

# the .lyt names its technology LEF relative to the DEF's folder, so every LEF
# is given here by its full path instead
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in FLAVORS]
    + [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram_256x128")]
)
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821
top_index = layout.cell(DESIGN).cell_index()

# cells from the kit's GDS in place of their LEF views
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for flavor in FLAVORS:
    layout.read(os.path.join(gds_dir, f"asap7sc7p5t_28_{flavor}_220121a.gds"))

streamed = pya.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(DESIGN)
top.copy_tree(layout.cell(DESIGN))

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        if EMPTY_ALLOWED.match(cell.name):
            print(f"black box {cell.name}: no layout, left empty")
        else:
            print(f"ERROR: cell {cell.name} has no layout in the kit's GDS")
            errors += 1
    if cell.name != DESIGN and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
streamed.write(out, writer)  # noqa: F821
print(f"streamed {DESIGN}: {sum(1 for _ in streamed.each_cell())} cells, "
      f"{top.child_instances()} instances in the top cell, to {out}")  # noqa: F821
