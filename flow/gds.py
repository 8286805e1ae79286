import os

import pya

platform = os.environ["PLATFORM_DIR"]
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{flavor}_220121a.gds" for flavor in ("R", "L", "SL")]
memories = ("fakeram7_256x32", "fakeregfile_64x64")

# READER
# The kit's layer map and units, with the LEF files named in full: the technology file counts its
# own LEF path from the DEF's folder, and a DEF streamed from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] \
    + [f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")] \
    + [f"{platform}/lef/{memory}.lef" for memory in memories]
options.lefdef_config = lefdef

# DESIGN
# def_file, gds_file and top_cell are given on the command line (-rd).
layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top_cell)
if design is None:
    raise SystemExit(f"gds: no cell {top_cell} in {def_file}")

# CELLS
# The LEF views of the cells give way to the kit's layouts. The memories have no layout and stay
# empty cells, which the checks take as black boxes.
used = {layout.cell(index).name for index in design.each_child_cell()}
for name in used:
    cell = layout.cell(name)
    if not name.startswith("VIA") and name not in memories:
        cell.clear()
for path in cell_gds:
    layout.read(path)
for memory in memories:
    if layout.has_cell(memory):
        layout.cell(memory).clear()

empty = sorted(name for name in used if not name.startswith("VIA") and name not in memories
               and layout.cell(name).bbox().empty())
if empty:
    raise SystemExit(f"gds: no layout for {', '.join(empty)}")

# The design alone, without the rest of the kit's libraries.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_cell).copy_tree(design)
result.write(gds_file)
print(f"gds: {gds_file} with {len(used)} masters under {top_cell}")
