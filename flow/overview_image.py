import re

import pya

# INPUTS
# Passed by klayout -rd: lefs (space-separated), def and out.
UNITS = [
    ("u_dfe", 0xe6194b),
    ("u_weight_estimator", 0x3cb44b),
    ("u_finger_engine", 0x4363d8),
    ("u_sample_reader", 0xf58231),
    ("u_sample_writer", 0x911eb4),
    ("u_axi_regs", 0x42d4f4),
    ("u_combiner", 0xf032e6),
    ("u_demapper", 0xbfef45),
    ("u_lock_detector", 0xbfef45),
    ("u_tx_pipe", 0xfabed4),
]
OTHER_COLOR = 0x808080
MACRO_COLOR = 0xdcbeff
PIN_COLOR = 0xffe119
SPARE_COLOR = 0x000000
SPARE_MARK_UM = 20  # half the side of the square drawn over each spare module
USED_COLOR = 0xff0000
USED_MARK_UM = 34  # half the side of the ring drawn round a module with used spares

# CELL SIZES
sizes = {}
for path in lefs.split():
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

# LAYOUT OF BOXES
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("overview")
layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(UNITS)}
other = layout.layer(50, 0)
macro = layout.layer(51, 0)
pins = layout.layer(52, 0)
die = layout.layer(53, 0)
spares = layout.layer(54, 0)
used_marks = layout.layer(55, 0)

# Optional: -rd used=FILE, spares that a metal-only change connects
used_file = globals().get("used", "")
used = {line.strip() for line in open(used_file) if line.strip()} if used_file else set()

components = {}
pin_points = []
nets = []
section = None
statement = ""
dbu_per_micron = 1000
for line in open(globals()["def"]):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        dbu_per_micron = int(words[3])
    elif words[0] == "DIEAREA":
        numbers = [int(n) for n in re.findall(r"-?\d+", line)]
        top.shapes(die).insert(pya.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
    elif words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
        section = words[0]
    elif words[0] == "END" and len(words) > 1 and words[1] == section:
        section = None
    elif section:
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement, ""
        if section == "NETS":
            head = text.split(" + ")[0]
            nets.append([inst.replace("\\", "") for inst, _ in re.findall(r"\( (\S+) (\S+) \)", head)
                         if inst != "PIN"])
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not place:
            continue
        x, y = int(place.group(1)), int(place.group(2))
        if section == "PINS":
            pin_points.append((x, y))
            continue
        fields = text.split()
        name, master = fields[1].replace("\\", ""), fields[2]
        if re.search(r"__(fill|tapvpwrvgnd|decap)_", master) or master not in sizes:
            continue
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        components[name] = pya.Box(x, y, x + int(width * dbu_per_micron), y + int(height * dbu_per_micron))

# UNIT OF EACH CELL
# Registers keep their unit's prefix, the logic between them does not. A
# cell takes the unit that most of its neighbours on small nets have.
unit_of = {name: next((unit for unit, _ in UNITS if name.startswith(unit + ".")), None) for name in components}
neighbours = {name: [] for name in components}
for members in nets:
    if 2 <= len(members) <= 12:
        for member in members:
            if member in neighbours:
                neighbours[member].extend(peer for peer in members if peer != member)
for _ in range(8):
    updates = {}
    for name, unit in unit_of.items():
        if unit is None:
            votes = {}
            for peer in neighbours[name]:
                if unit_of.get(peer):
                    votes[unit_of[peer]] = votes.get(unit_of[peer], 0) + 1
            if votes:
                updates[name] = max(votes, key=votes.get)
    if not updates:
        break
    unit_of.update(updates)

# SPARE MODULES
# Each module of spare cells is drawn as one black square over its cells,
# large enough to see beside the units.
modules = {}
for name, box in components.items():
    match = re.match(r"spare_(m\d+)_", name)
    if match:
        modules[match.group(1)] = modules.get(match.group(1), pya.Box()) + box
half_mark = SPARE_MARK_UM * dbu_per_micron
for box in modules.values():
    centre = box.center()
    top.shapes(spares).insert(pya.Box(centre.x - half_mark, centre.y - half_mark,
                                      centre.x + half_mark, centre.y + half_mark))

# Modules with used spares get a red ring round their square
used_modules = {re.match(r"spare_(m\d+)_", name).group(1) for name in used}
missing = used_modules - set(modules)
if missing:
    raise SystemExit(f"used spares in modules missing from the DEF: {sorted(missing)}")
outer = USED_MARK_UM * dbu_per_micron
inner = (USED_MARK_UM - 8) * dbu_per_micron
for module in used_modules:
    centre = modules[module].center()
    ring = pya.Region(pya.Box(centre.x - outer, centre.y - outer, centre.x + outer, centre.y + outer))
    ring -= pya.Region(pya.Box(centre.x - inner, centre.y - inner, centre.x + inner, centre.y + inner))
    top.shapes(used_marks).insert(ring)

for name, box in components.items():
    if name.startswith("spare_"):
        continue
    if box.width() > 100 * dbu_per_micron:
        target = macro
    else:
        target = layers[unit_of[name]] if unit_of[name] else other
    top.shapes(target).insert(box)

# Pins are drawn as squares large enough to see
half = 8000
for x, y in pin_points:
    top.shapes(pins).insert(pya.Box(x - half, y - half, x + half, y + half))

# PICTURE
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
colors = {layout.get_info(index).layer: color for index, color in
          [(layers[unit], color) for unit, color in UNITS] +
          [(other, OTHER_COLOR), (macro, MACRO_COLOR), (pins, PIN_COLOR), (die, 0x000000),
           (spares, SPARE_COLOR), (used_marks, USED_COLOR)]}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    color = colors.get(properties.source_layer, OTHER_COLOR)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if properties.source_layer == 53 else 0
    properties.width = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(out, 1520, 790)
