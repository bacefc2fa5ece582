# Top GDS merge

import os
import sys

import klayout.db as db

def_file, gds_file, partition_gds, *macro_lefs = sys.argv[1:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
thresholds = ("R", "L", "SL")

# Read the top's layout through the kit's layer map
# LEF paths are made absolute, since the technology file would count them from the DEF's folder.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in thresholds]
    + [os.path.abspath(lef) for lef in macro_lefs])
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge_gds: read {def_file}, top cell {top.name}")

# Fill the cells from the kit's layouts
# A cell that is already drawn keeps its first layout, so the kit cells inside the partition's GDS are not
# added a second time.
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for vt in thresholds:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"), cell_options)


# List a cell's own shapes
def drawing(owner, cell):
    shapes = []
    for index in owner.layer_indexes():
        info = owner.get_info(index)
        shapes.extend((info.layer, info.datatype, str(shape.polygon)) for shape in cell.shapes(index).each())
    return sorted(shapes)


# Fill the partition from its own GDS
# Its via cells can share a name with the top's and differ in their cuts, so those are renamed before the
# merge, and the partition keeps its own drawing.
partition = db.Layout()
partition.read(partition_gds)
renamed = 0
for cell in list(partition.each_cell()):
    own = layout.cell(cell.name)
    if own is not None and not own.is_ghost_cell() and drawing(layout, own) != drawing(partition, cell):
        cell.name = f"{partition.top_cell().name}_{cell.name}"
        renamed += 1
renamed_gds = gds_file.replace(".gds", "_partition.gds")
partition.write(renamed_gds)
layout.read(renamed_gds, cell_options)
os.remove(renamed_gds)
print(f"merge_gds: read the kit's cells and {partition_gds}, {renamed} of its cells renamed")

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Keep the kit's SRAMs as empty cells
# The kit has no layout for its SRAMs, so sign-off takes them as black boxes at their placed instances.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        empty.append(cell.name)
        cell.ghost_cell = False
strays = [name for name in empty if not name.startswith("fake")]
if strays:
    sys.exit(f"merge_gds: no layout for {', '.join(sorted(strays))}")
print(f"merge_gds: {len(empty)} SRAM cells left empty: {', '.join(sorted(empty))}")

layout.write(gds_file)
print(f"merge_gds: wrote {gds_file}")
