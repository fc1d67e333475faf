# klayout -zz -rd def_file=DEF -rd out_file=GDS -rd design=TOP [-rd macro_lefs=LEF,...] [-rd macro_gds=GDS,...] -r stream_gds.py
import fnmatch
import os
import sys

import pya


# klayout exits with 0 after sys.exit with a message, so print it and exit 1.
def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
cell_libraries = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("L", "R", "SL")]

# Macros
# Hardened blocks bring their own GDS. The fakeram macros have a LEF only, so
# their cells stay empty, as in the platform's own flow.
macro_lefs = [path for path in globals().get("macro_lefs", "").split(",") if path]
cell_libraries += [path for path in globals().get("macro_gds", "").split(",") if path]
abstract_only = "fakeram_*"

# Technology
# The platform's .lyt holds the layer map, but its LEF paths count from the
# DEF's folder, and a DEF in any other folder would lose its vias with only a
# warning. Absolute paths avoid that.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")
] + [os.path.abspath(path) for path in macro_lefs]
options.lefdef_config.read_lef_with_def = False

# Routed design
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_file} has no cell {design}")

# Cell layouts
# Only the cells that a GDS draws are cleared of their LEF shapes, so the
# via cells made from the DEF stay as they are.
kit_cells = set()
for path in cell_libraries:
    library = pya.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in kit_cells or fnmatch.fnmatch(cell.name, abstract_only):
        cell.clear()
for path in cell_libraries:
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

# Checks
empty = sorted(cell.name for cell in streamed.each_cell() if cell.is_empty() and not fnmatch.fnmatch(cell.name, abstract_only))
orphans = sorted(cell.name for cell in streamed.each_cell() if cell.name != design and cell.parent_cells() == 0)
via_cells = sum(1 for cell in streamed.each_cell()
                if cell.name not in kit_cells and cell.name != design and not fnmatch.fnmatch(cell.name, abstract_only))
print(f"Cells: {streamed.cells()}, of which {via_cells} via cells")
if empty or orphans:
    fail(f"empty cells {empty[:20]}, orphan cells {orphans[:20]}")
if via_cells == 0:
    fail("no via cells came from the DEF")

streamed.write(out_file)
