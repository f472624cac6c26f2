# stream a level's DEF to GDS with the platform's layer map, every cell kept
# as an instance of its own layout; run by klayout -zz -r with -rd settings
import os
import re
import sys

import pya


def setting(name):
    return globals()[name]


# the reader takes a relative LEF path from the DEF's folder and passes over
# one that it does not find, so every path is made absolute
def paths(name):
    return [os.path.abspath(path) for path in setting(name).split()]


# a LEF that is missing would leave its cells without a size, and DEF
# places a mirrored cell by its size
missing = [path for path in paths("lefs") + paths("gds_files") if not os.path.isfile(path)]
if missing:
    print("missing: " + " ".join(missing))
    sys.exit(1)

technology = pya.Technology()
technology.load(setting("lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = paths("lefs")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(setting("def_file"), options)
top = layout.cell(setting("design"))

# cell layouts
# the abstracts that the DEF brought are emptied and the libraries' layouts
# read over them; vias stay as the DEF drew them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in paths("gds_files"):
    layout.read(path)

# a copy with the design's tree alone
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(setting("design")).copy_tree(top)

empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and cell.name != setting("design")
         and not re.fullmatch(setting("allow_empty"), cell.name)]
if empty:
    print("cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

result.write(setting("out"))
print("wrote %s with %d cells" % (setting("out"), result.cells()))
