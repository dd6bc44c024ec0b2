import os
import re
import sys

import pya


def fail(message):
    print(f"layout image: {message}")
    sys.exit(1)


lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
lefs.append(os.path.join(lef_dir, "fakeram_256x128.lef"))
for path in [layout_def] + lefs:
    if not os.path.exists(path):
        fail(f"missing {path}")

# macro sizes from the LEFs
sizes = {}
for path in lefs:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))

# placed components from the DEF
with open(layout_def) as text:
    content = text.read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", content)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.S | re.M)
if not units or not die or not components:
    fail(f"{layout_def} has no units, die area or components")
scale = 1000.0 / int(units.group(1))
placement = re.compile(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;", re.S)

# one layer for each kind, so that each gets a solid colour
picture = pya.Layout()
picture.dbu = 0.001
cell = picture.create_cell("itm")
numbers = {"die": 1, "sram": 2, "cell": 3, "tap": 4}
kinds = {kind: picture.layer(number, 0) for kind, number in numbers.items()}
box = [int(int(value) * scale) for value in die.groups()]
cell.shapes(kinds["die"]).insert(pya.Box(*box))
counts = {"sram": 0, "cell": 0, "tap": 0}
for entry in components.group(1).split(";\n"):
    match = placement.search(entry + ";")
    if not match:
        continue
    master, x, y, orient = match.groups()
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = int(int(x) * scale)
    y0 = int(int(y) * scale)
    kind = "sram" if master.startswith("fakeram") else "tap" if master.startswith("TAPCELL") else "cell"
    cell.shapes(kinds[kind]).insert(pya.Box(x0, y0, x0 + int(width * 1000), y0 + int(height * 1000)))
    counts[kind] += 1
if counts["sram"] != 6 or counts["cell"] == 0:
    fail(f"{counts['sram']} SRAMs and {counts['cell']} cells placed in {layout_def}")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
colours = {"die": 0x202020, "sram": 0x3060c0, "cell": 0xd06020, "tap": 0x40a040}
for kind in numbers:
    node = pya.LayerPropertiesNode()
    node.source = f"{numbers[kind]}/0@1"
    node.fill_color = colours[kind]
    node.frame_color = colours[kind]
    node.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 600)
if not os.path.exists(image) or os.path.getsize(image) == 0:
    fail(f"{image} was not written")
print(f"layout image: {image}, {counts['cell']} cells, {counts['tap']} taps, {counts['sram']} SRAMs")
