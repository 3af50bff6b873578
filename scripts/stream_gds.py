import os
import sys

import klayout.db as db

# SETTINGS FROM MAKE
design = os.environ["DESIGN_TOP"]
def_file = os.environ["STREAM_DEF"]
gds_file = os.environ["STREAM_GDS"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
macros = os.environ["MACROS"].split()

lef_files = [os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
             os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", macro + ".lef") for macro in macros]
cell_gds = [os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
cell_gds += [os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", macro + ".gds") for macro in macros]

# CELL LAYOUTS
# The DEF reader places the kit's own layouts of the cells and SRAMs in place of their LEF abstracts.
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layouts = libraries
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != design:
    sys.exit("stream: %s has no top cell %s" % (def_file, design))

# Every cell that the design places must now have a layout of its own. Inside the SRAMs, the kit leaves some
# cells empty on purpose.
empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
if empty:
    sys.exit("stream: %d cells have no layout, such as %s" % (len(empty), ", ".join(empty[:5])))

layout.write(gds_file)
print("stream: %s with %d cells" % (gds_file, layout.cells()))
