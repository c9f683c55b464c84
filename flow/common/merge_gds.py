# Stream a routed DEF to GDS: wires and pins through the platform's LEF/DEF
# layer map, cells from the library GDS files. Run in KLayout's batch mode
# with -rd def_file=, gds_file=, tech_file= (the platform's .lyt), lef_files=
# and layout_files= (both space separated).

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config

# The .lyt's LEF paths count from the DEF's folder, so they are replaced by
# the flow's own list of absolute paths.
config.lef_files = lef_files.split()
config.read_lef_with_def = False

# Cells take their layout from the library GDS files. A macro that has none
# (the memories) stays an empty cell of its name, as signoff reads it as a
# black box, and its LEF obstructions are not drawn as metal.
config.macro_layout_files = layout_files.split()
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty())
if empty:
    print("cells without layout: " + " ".join(empty))

layout.write(gds_file)
print("wrote %s: top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
