# Streams the routed DEF to GDS with the platform's cell layouts, cells kept as instances.
# Run: klayout -zz -r flow/stream_gds.py -rd def_file=... -rd gds=... -rd top=... -rd platform=...
#      -rd lefs="..." -rd cell_gds="..." [-rd allow_empty=REGEX] [-rd macro_gds="..."]

import re
import sys

import pya

tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")  # noqa: F821
options = tech.load_layout_options
config = options.lefdef_config

# The .lyt names its LEF relative to the DEF's folder, and a DEF streamed from anywhere
# else would lose its vias with only a warning. Every LEF is given by its full path.
config.lef_files = lefs.split()  # noqa: F821
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_name = top  # noqa: F821
if not layout.has_cell(top_name):
    print(f"[ERROR] no cell {top_name} in the DEF")
    sys.exit(1)
top_cell = layout.cell(top_name)

# LEF views of the cells give way to their GDS layouts; the DEF's vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():  # noqa: F821
    layout.read(path)

# A hardened block's own layout replaces its LEF abstract. Cells that the layout holds
# already (standard cells, vias) are kept, and the block's copies of them are skipped.
skip_known = pya.LoadLayoutOptions()
skip_known.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in (macro_gds.split() if "macro_gds" in globals() else []):  # noqa: F821
    block = pya.Layout()
    block.read(path)
    block_name = block.top_cell().name
    if not layout.has_cell(block_name):
        print(f"[ERROR] {path} holds {block_name}, which the DEF does not place")
        sys.exit(1)
    abstract = layout.cell(block_name)
    abstract.name = f"{block_name}_abstract"
    layout.read(path, skip_known)
    full = layout.cell(block_name)
    for parent in list(abstract.each_parent_cell()):
        parent_cell = layout.cell(parent)
        for inst in list(parent_cell.each_inst()):
            if inst.cell_index == abstract.cell_index():
                inst.cell_index = full.cell_index()
    layout.delete_cell(abstract.cell_index())
    print(f"[INFO] {block_name} from {path}")

# Pins on the drawn datatype as well as the pin datatype. The KLayout deck reads metal on
# datatype 0 only, and the pin shapes stand for the wire stubs under them.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        top_cell.shapes(drawn).insert(top_cell.shapes(index))

# Only the top and what it instantiates go out
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top_cell)

errors = 0
allowed = re.compile(allow_empty) if "allow_empty" in globals() and allow_empty else None  # noqa: F821
for cell in output.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"[WARNING] {cell.name} has no layout; it stays a black box")
        else:
            print(f"[ERROR] {cell.name} has no layout")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

# Without timestamps, a rebuild from the same database writes the same bytes, so that the
# stages that read the GDS see no change
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
output.write(gds, options)  # noqa: F821
print(f"[INFO] wrote {gds} with {sum(1 for _ in output.each_cell())} cells")  # noqa: F821
sys.exit(1 if errors else 0)
