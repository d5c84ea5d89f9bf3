# Run by KLayout: klayout -zz -r flow/gds.py -rd in_def=DEF -rd out_gds=GDS
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ("R", "L", "SL")

# The technology file holds the kit's layer map for LEF and DEF.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours] + \
    [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_2048x39", "fakeregfile_64x64")]

# Cells take their drawing from the kit's GDS, never from LEF. Mode 2 takes every macro from the
# layout files; mode 1 had drawn the cells from their LEF abstracts, which LVS rejects.
config.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds")
                             for flavour in flavours]
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()

# The memories have no GDS, and the reader fills them from their LEF. They stay empty cells, as in
# the kit's own flow, since LEF blockages drawn as metal would short the wires at their pins.
for name in ("fakeram7_2048x39", "fakeregfile_64x64"):
    layout.cell(name).clear()

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name)
unexpected = [name for name in empty if not name.startswith("fake")]
if unexpected:
    raise RuntimeError(f"cells without a drawing: {', '.join(unexpected[:10])}")

layout.write(out_gds)
print(f"gds: {top.name} with {layout.cells()} cells, empty memories: {', '.join(empty)}")
