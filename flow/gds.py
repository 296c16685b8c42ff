# ============================================================================
# gds.py
# Final DEF streamed to GDS with the cells' own layouts
# ============================================================================

# Run by KLayout with -rd def_file=F -rd sources=F -rd out=F. The sources
# file lists the technology file with its layer map, then the level's LEF and
# GDS files, one a line, each after its kind.

import pya

layer_map = None
lefs = []
layouts = []
with open(sources) as listing:
    for line in listing:
        kind, path = line.split()
        if kind == "technology":
            layer_map = path
        elif kind == "lef":
            lefs.append(path)
        elif kind == "gds":
            layouts.append(path)

technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths are absolute, so no via is lost to a path that counts from the
# DEF's folder. Cells with a layout take it; the SRAMs have none and keep
# their LEF shapes.
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layout_files = layouts
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cell()
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
if empty:
    print("cells without shapes: " + " ".join(empty))

layout.write(out)
print("wrote %s, top cell %s" % (out, top.name))
