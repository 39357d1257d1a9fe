# Stream the top's final DEF to GDS with the platform's layer map. Standard
# cells stay instances of their cells in the kit's GDS, and each bank copy an
# instance of the bank's own GDS, whose fakeram macros have no layout and
# stay empty cells that sign-off reads as black boxes.
# Run as: klayout -b -zz -r flow/gfd_top/gds.py -rd in_def=DEF -rd out=GDS -rd platform=DIR
#         -rd bank_lef=LEF -rd bank_gds=GDS
import os
import re
import sys

import pya

DESIGN = "gfd_top"
BANK = "gfd_bank"
FLAVORS = ("L", "R", "SL")
MACROS = ("fakeram_256x64", "fakeram_256x128")
EMPTY_ALLOWED = re.compile(r"^fakeram_")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")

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
    + [os.path.join(lef_dir, f"{macro}.lef") for macro in MACROS]
    + [os.path.abspath(bank_lef)]  # noqa: F821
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

# bank layout
# The bank's standard cells are the kit's and join the cells already read.
# Its other cells (vias of its own DEF, the fakeram black boxes) are copied,
# renamed where a cell of the top has the same name.
if not os.path.isfile(bank_gds):  # noqa: F821
    sys.exit(f"ERROR: bank GDS {bank_gds} does not exist")  # noqa: F821
bank_layout = pya.Layout()
bank_layout.read(bank_gds)  # noqa: F821
if bank_layout.dbu != layout.dbu:
    sys.exit(f"ERROR: bank GDS has a database unit of {bank_layout.dbu}, the top {layout.dbu}")
bank_top = bank_layout.cell(BANK)
if bank_top is None:
    sys.exit(f"ERROR: bank GDS has no cell {BANK}")
kit_cells = {cell.name: cell.cell_index() for cell in layout.each_cell() if KIT_CELL.search(cell.name)}
target = layout.cell(BANK)
mapping = {bank_top.cell_index(): target.cell_index()}
copied = [bank_top.cell_index()]
renamed = 0
for index in bank_top.called_cells():
    name = bank_layout.cell(index).name
    if name in kit_cells:
        mapping[index] = kit_cells[name]
    elif EMPTY_ALLOWED.match(name) and layout.has_cell(name):
        mapping[index] = layout.cell(name).cell_index()
    else:
        if layout.has_cell(name):
            name = f"{BANK}_{name}"
            renamed += 1
        mapping[index] = layout.add_cell(name)
        copied.append(index)

# shapes and instances of the bank's own cells. The kit's cells already hold
# their layout, so Cell.copy_tree_shapes, which copies into every mapped cell
# and no instances, would draw them twice and leave the bank without cells.
for index in copied:
    source = bank_layout.cell(index)
    destination = layout.cell(mapping[index])
    for layer in bank_layout.layer_indexes():
        shapes = source.shapes(layer)
        if not shapes.is_empty():
            destination.shapes(layout.layer(bank_layout.get_info(layer))).insert(shapes)
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapping[instance.cell_index]
        destination.insert(array)
print(f"bank layout: {len(bank_top.called_cells())} cells below {BANK}, {renamed} renamed")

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
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    if cell.name != DESIGN and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
bank_streamed = streamed.cell(BANK)
if bank_streamed is None or bank_streamed.child_instances() != bank_top.child_instances():
    print(f"ERROR: the streamed {BANK} holds a different number of instances than the bank's GDS")
    errors += 1
# a bank macro that the DEF reader did not find in its LEF has no size, and
# its mirrored copies then land on the row below
bank_boxes = [inst.dbbox() for inst in top.each_inst() if inst.cell.name == BANK]
for index, box in enumerate(bank_boxes):
    for other in bank_boxes[index + 1:]:
        if box.overlaps(other):
            print(f"ERROR: bank copies at {box} and {other} overlap")
            errors += 1
names = [cell.name for cell in streamed.each_cell()]
if len(names) != len(set(names)):
    print("ERROR: cell names repeat")
    errors += 1
if errors:
    sys.exit(1)

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
streamed.write(out, writer)  # noqa: F821
print(f"streamed {DESIGN}: {len(names)} cells, {top.child_instances()} instances in the top cell, to {out}")  # noqa: F821
