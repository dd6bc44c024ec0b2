import os
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# the platform's layer map, with the LEFs named by absolute path because the technology counts them from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
lefs.append(os.path.join(lef_dir, "fakeram_256x128.lef"))
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# cells as instances of the kit's GDS; vias stay as read
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds.split(","):
    if not os.path.exists(path):
        fail(f"missing {path}")
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top.name)
final_top.copy_tree(top)

# the fakeram views ship without a GDS
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    fail(f"{len(empty)} cells have no GDS, first {empty[0]}")
final.write(gds)
print(f"gds: {gds} with {final.cells()} cells")
