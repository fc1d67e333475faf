# klayout -zz -rd gds=GDS -rd lef=LEF -rd design=TOP -r handoff_check_gds.py
import fnmatch
import os
import re
import sys

import pya


# klayout exits with 0 after sys.exit with a message, so print it and exit 1.
def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
abstract_only = "fakeram_*"

# Layer map of the kit's LEF/DEF reader
technology = open(os.path.join(platform, "KLayout", "asap7.lyt")).read()
layer_map = {}
for name, number, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", technology):
    layer_map[name] = (int(number), int(datatype))
if "M1" not in layer_map:
    fail("no layer map in the kit's asap7.lyt")

# Abstract
lef_text = open(lef).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef_text, re.MULTILINE)
if not size:
    fail(f"{lef} has no SIZE")
lef_size = (float(size.group(1)), float(size.group(2)))
lef_layers = sorted(set(re.findall(r"^\s*LAYER\s+(\w+)\s*;", lef_text, re.MULTILINE)) & set(layer_map))

# Layout
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"{gds}: top cells {tops}, not {design}")
top = layout.top_cell()
box = top.dbbox()
print(f"{gds}: top cell {design}, {layout.cells()} cells, {box.width():.3f} x {box.height():.3f} um")
problems = []
if abs(box.width() - lef_size[0]) > 0.001 or abs(box.height() - lef_size[1]) > 0.001:
    problems.append(f"outline {box.width():.3f} x {box.height():.3f} um, the LEF's {lef_size[0]} x {lef_size[1]} um")

# Layers the abstract names must carry shapes.
bare = []
for name in lef_layers:
    number, datatype = layer_map[name]
    index = layout.find_layer(number, datatype)
    if index is None or layout.begin_shapes(top, index).at_end():
        bare.append(f"{name} ({number}/{datatype})")
print(f"Layers of the LEF: {' '.join(lef_layers)}, without shapes: {len(bare)}")
if bare:
    problems.append(f"no shapes on {', '.join(bare)}")

# Only the fakeram macros may stay empty.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not fnmatch.fnmatch(cell.name, abstract_only))
if empty:
    problems.append(f"empty cells {empty[:10]}")

if problems:
    fail(f"GDS of {design}: {'; '.join(problems)}")
print(f"PASS GDS of {design}: {len(lef_layers)} layers of the LEF, outline as the LEF")
