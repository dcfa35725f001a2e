import os
import pya

platform = os.path.abspath(platform)
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))

# LEF AND DEF
# The technology file names its LEF relative to the DEF's folder, so every LEF is given here by
# its full path. Without the cells' LEF the vias of the signal wires would be lost.
options = tech.load_layout_options
lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lefs.append("fakeram_256x64.lef")
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)

# CELL LAYOUTS
# The cells that the DEF placed from their LEF are emptied and filled again from the library's
# GDS, so that each stays an instance of its own cell. The kit ships no layout for
# fakeram_256x64, which stays an empty cell, a black box drawn by its LEF pins at sign-off.
libraries = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
drawn = set()
for path in libraries:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

top_cell = layout.cell(top)
placed = {layout.cell(index).name for index in top_cell.each_child_cell()}
for name in placed:
    cell = layout.cell(name)
    if name in drawn or name.startswith("fakeram"):
        cell.clear()
for path in libraries:
    layout.read(path)

missing = sorted(name for name in placed
                 if layout.cell(name).is_empty() and not name.startswith("fakeram") and name in drawn)
unknown = sorted(name for name in placed - drawn if not name.startswith("fakeram") and layout.cell(name).is_empty())
if missing or unknown:
    raise RuntimeError(f"cells without a layout: {', '.join(missing + unknown)}")

# TOP CELL ONLY
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
result.write(os.path.abspath(out))
print(f"stream_gds: {top} with {len(placed)} cell types written to {out}")
