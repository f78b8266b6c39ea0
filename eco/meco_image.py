import re

import pya

# INPUTS
# Passed by klayout -rd: lefs (space-separated), def, nets (the changed
# nets, one a line), used (the used spares), edits (the spare map's edits,
# whose other instances are the port buffers that move), window (x1 y1 x2
# y2 in um) and out; optionally registers, the name prefixes (space-
# separated) of the registers drawn in blue (the LLR registers by default),
# which are drawn so even where the edits name them.
CELL_COLOR = 0xc8c8c8
REGISTER_COLOR = 0x4363d8
USED_COLOR = 0xe6194b
PORT_COLOR = 0x00b8c8
SPARE_COLOR = 0x000000
WIRE_COLORS = {"met1": 0x3cb44b, "met2": 0xf58231, "met3": 0x911eb4, "met4": 0x808000}
WIRE_WIDTH_UM = 0.8  # drawn width, wider than the wires so that they show at this scale

sizes = {}
for path in lefs.split():
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
register_prefix = tuple(globals().get("registers", "u_demapper.llr_").split())
changed = {line.strip() for line in open(nets) if line.strip()}
used_spares = {line.strip() for line in open(used) if line.strip()}
port_buffers = {line.split()[1] for line in open(edits) if line.startswith("connect ")} - used_spares
if not port_buffers:
    raise SystemExit(f"no port buffer among the edits of {edits}")
x1, y1, x2, y2 = (float(value) for value in window.split())

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("patch")
layers = {"cell": layout.layer(1, 0), "spare": layout.layer(4, 0), "frame": layout.layer(5, 0)}
for index, name in enumerate(WIRE_COLORS):
    layers[name] = layout.layer(10 + index, 0)

# Registers, port buffers and used spares are drawn over the wires
layers.update(register=layout.layer(20, 0), used=layout.layer(21, 0), port=layout.layer(22, 0))
frame = pya.Box(int(x1 * 1000), int(y1 * 1000), int(x2 * 1000), int(y2 * 1000))
top.shapes(layers["frame"]).insert(frame)

# CELLS AND WIRES OF THE CHANGED NETS
section = None
statement = ""
found_nets = 0
half = int(WIRE_WIDTH_UM * 500)
for line in open(globals()["def"]):
    words = line.split()
    if not words:
        continue
    if words[0] in ("COMPONENTS", "NETS") and section is None:
        section = words[0]
        continue
    if words[0] == "END" and len(words) > 1 and words[1] == section:
        section = None
        continue
    if not section:
        continue
    statement += " " + line.strip()
    if not statement.rstrip().endswith(";"):
        continue
    text, statement = statement, ""
    fields = text.split()
    if section == "COMPONENTS":
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        name, master = fields[1].replace("\\", ""), fields[2]
        if not place or master not in sizes or re.search(r"__(fill|tapvpwrvgnd|decap)_", master):
            continue
        x, y = int(place.group(1)), int(place.group(2))
        width, height = sizes[master]
        box = pya.Box(x, y, x + int(width * 1000), y + int(height * 1000))
        if not box.overlaps(frame):
            continue
        if name in used_spares:
            target = "used"
        elif name.startswith(register_prefix):
            target = "register"
        elif name in port_buffers:
            target = "port"
        elif name.startswith("spare_"):
            target = "spare"
        else:
            target = "cell"
        top.shapes(layers[target]).insert(box)
        continue
    if fields[1] not in changed:
        continue
    found_nets += 1
    for layer, points in re.findall(r"(?:ROUTED|NEW) (met\d) ((?:\( [-\d*]+ [-\d*]+ (?:[-\d]+ )?\) ?)+)", text):
        coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
        previous = None
        for x_text, y_text in coordinates:
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous and layer in WIRE_COLORS:
                box = pya.Box(min(previous[0], x) - half, min(previous[1], y) - half,
                              max(previous[0], x) + half, max(previous[1], y) + half)
                top.shapes(layers[layer]).insert(box)
            previous = (x, y)
if found_nets != len(changed):
    raise SystemExit(f"found {found_nets} of {len(changed)} changed nets in the DEF")

# PICTURE
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colors = {layout.get_info(layers["cell"]).layer: CELL_COLOR, layout.get_info(layers["register"]).layer: REGISTER_COLOR,
          layout.get_info(layers["used"]).layer: USED_COLOR, layout.get_info(layers["spare"]).layer: SPARE_COLOR,
          layout.get_info(layers["frame"]).layer: 0x000000, layout.get_info(layers["port"]).layer: PORT_COLOR}
for name, color in WIRE_COLORS.items():
    colors[layout.get_info(layers[name]).layer] = color
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    color = colors[properties.source_layer]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if properties.source_layer == 5 else 0
    properties.width = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.save_image(out, 1500, int(1500 * (y2 - y1) / (x2 - x1)))
