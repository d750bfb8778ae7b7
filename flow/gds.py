import re
import sys

import pya

# klayout -zz -r flow/gds.py -rd tech=LYT -rd lefs="..." -rd def_file=DEF
#   -rd gds_files="..." -rd top=NAME -rd empty=PATTERN -rd out=GDS

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# LEF paths in the technology file count from the DEF's folder, and a DEF
# read from elsewhere loses its vias with a warning only, so every LEF is
# named here by its full path
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# the ring fences are a placement matter and have no layer in the kit
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# the cells come from their GDS; what the LEF drew of them goes
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# The kit has no layout for the SRAM models, so they stay empty cells that
# match the allowed pattern. Any other empty cell is an error.
allowed = re.compile(empty)
used = set(top_cell.called_cells())
missing = sorted({layout.cell(index).name for index in used if layout.cell(index).is_empty()})
errors = [name for name in missing if not allowed.fullmatch(name)]
for name in missing:
    print(("error: no layout for " if name in errors else "empty by design: ") + name)

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top_cell.cell_index())
layout.write(out, save)
sys.exit(1 if errors else 0)
