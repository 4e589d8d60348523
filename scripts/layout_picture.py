# Placement picture, flops coloured by unit and other cells grey: klayout -zz -r scripts/layout_picture.py -rd placed=X.def -rd lefs="A.lef B.lef" -rd out=X.png
import re
import pya

colours = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f, 0x393b79, 0x637939]

# Cell sizes from the LEF views
sizes = {}
for path in lefs.split():
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

# Placed components from the DEF
text = open(placed).read()
microns = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")

picture = pya.Layout()
picture.dbu = 1.0 / microns
canvas = picture.create_cell("placement")
layers = {}
for name, master, x, y, orientation in pattern.findall(components):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    name = name.replace("\\", "")
    if "fakeram" in master or master == "hank_channel":
        unit = "macros"
    elif "." in name:
        unit = name.split(".")[0].split("[")[0]
    else:
        unit = "unnamed logic"
    if unit not in layers:
        layers[unit] = picture.layer(len(layers) + 1, 0, unit)
    left = int(x)
    bottom = int(y)
    canvas.shapes(layers[unit]).insert(pya.Box(left, bottom, left + int(width * microns), bottom + int(height * microns)))

# Die outline as a thin frame
outline = picture.layer(100, 0, "outline")
edge = int(0.4 * microns)
left, bottom, right, top = die
for side in (pya.Box(left, bottom, right, bottom + edge), pya.Box(left, top - edge, right, top),
             pya.Box(left, bottom, left + edge, top), pya.Box(right - edge, bottom, right, top)):
    canvas.shapes(outline).insert(side)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.add_missing_layers()
iterator = view.begin_layers()
number = 0
while not iterator.at_end():
    node = iterator.current()
    unit = list(layers)[number] if number < len(layers) else "outline"
    if unit == "outline":
        colour = 0x000000
    elif unit == "macros":
        colour = 0x606060
    elif unit == "unnamed logic":
        colour = 0xd8d8d8
    else:
        colour = colours[number % len(colours)]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.set_layer_properties(iterator, node)
    iterator.next()
    number += 1
view.max_hier()
view.zoom_fit()
height = 900
width = max(200, int(height * (right - left) / max(1, top - bottom)))
view.save_image(out, width, height)

for unit, index in layers.items():
    print(f"{unit}: {canvas.shapes(index).size()} cells")
