# ============================================================================
# gds.py : GDS of a routed level, from its DEF and the cells' layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1], sys.argv[2]
block_gds = sys.argv[3:]
level = os.environ["LEVEL"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")

# Views
cell_lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
macro_lefs = [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")]
# KLayout takes LEF paths from the DEF's folder, so the blocks' LEFs are
# given whole; relative, they were not found and the blocks were drawn as
# empty dummies, mirrored about the wrong width.
block_lefs = [os.path.abspath(re.sub(r"final\.gds$", os.path.basename(os.path.dirname(path)) + ".lef", path)) for path in block_gds]
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + cell_lefs + macro_lefs + block_lefs
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# The technology's layer map, with the LEF files given by absolute path,
# since the technology file counts its own paths from the DEF's folder
# and a via whose LEF is not found is dropped with a warning only.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

library_cells = set()
for path in cell_lefs + macro_lefs + block_lefs:
    with open(path) as file:
        library_cells.update(re.findall(r"^MACRO\s+(\S+)", file.read(), re.M))

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
if top.name != level:
    sys.exit(f"gds: the DEF's top cell is {top.name}, not {level}")

# Vias of the DEF, against the via instances that the reader made
via_names = set()
with open(def_path) as file:
    text = file.read()
for section in ("VIAS",):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if match:
        via_names.update(re.findall(r"^\s*-\s+(\S+)", match.group(1), re.M))
with open(lefs[0]) as file:
    via_names.update(re.findall(r"^VIA\s+(\S+)", file.read(), re.M))
routes = re.search(r"^SPECIALNETS.*?^END NETS", text, re.M | re.S).group(0)
def_vias = sum(1 for token in re.findall(r"\)\s+(\S+)", routes) if token in via_names)
del text, routes

layout_vias = 0
for instance in top.each_inst():
    if instance.cell.name not in library_cells:
        layout_vias += instance.size() if instance.is_regular_array() else 1
print(f"gds: {def_vias} vias in the DEF, {layout_vias} via instances read")
if layout_vias < def_vias:
    sys.exit("gds: vias of the DEF were lost")

# Cells in their own layouts
for cell in layout.each_cell():
    if cell.name in library_cells:
        cell.clear()

# The level's own vias carry its name, so that a block's GDS merges into
# the top unchanged and only library cells meet the top's by name. Sign-off
# holds each block in the top to its own GDS, cell for cell.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name not in library_cells:
        cell.name = f"{level}_{cell.name}"

# Hardened blocks first
for path in block_gds:
    source = db.Layout()
    source.read(path)
    block = source.top_cell()
    for cell in source.each_cell():
        if cell.cell_index() == block.cell_index() or cell.name in library_cells:
            continue
        if not cell.name.startswith(f"{block.name}_") or layout.cell(cell.name) is not None:
            sys.exit(f"gds: cell {cell.name} of {block.name} would clash in the merge")
    target = layout.cell(block.name)
    existing = {cell.name for cell in layout.each_cell()}
    mapping = db.CellMapping()
    mapping.from_names_full(target, block)
    target.copy_tree_shapes(block, mapping)
    # The mapping brings the instances of the cells that it creates (the
    # block's vias) but none of the cells that the top already holds by
    # name (library cells and macros): place those here.
    for instance in block.each_inst():
        child = source.cell(instance.cell_index)
        if child.name in existing:
            array = instance.cell_inst.dup()
            array.cell_index = layout.cell(child.name).cell_index()
            target.insert(array)
    if target.child_instances() != block.child_instances():
        sys.exit(f"gds: {block.name} has {target.child_instances()} instances in the top, "
                 f"{block.child_instances()} in its own GDS")
    print(f"gds: {block.name} merged with {target.child_instances()} instances")

for path in cell_gds:
    source = db.Layout()
    source.read(path)
    for cell in source.each_cell():
        target = layout.cell(cell.name)
        if target is not None and cell.name in library_cells and target.is_empty():
            target.copy_tree(cell)

# Macros without a layout stay empty, as black boxes
empty = sorted(cell.name for cell in layout.each_cell() if cell.name in library_cells and cell.is_empty())
used = {layout.cell(index).name for index in top.called_cells()}
missing = [name for name in empty if name in used and not name.startswith("fakeram")]
if missing:
    sys.exit(f"gds: no layout for {', '.join(missing)}")
print(f"gds: left as black boxes: {', '.join(name for name in empty if name in used) or 'none'}")

# Without the writer's timestamps, so that the same layout gives the same
# bytes and a rebuild keeps the GDS that sign-off judged
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_path, options)
print(f"gds: wrote {gds_path}")
