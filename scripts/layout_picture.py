# ==============================================================================
# layout_picture.py
# Floorplan picture of a routed stage
# ==============================================================================

import collections
import fnmatch
import os
import re

import klayout.db as db
import klayout.lay as lay

# ==============================================================================
# Design
# ==============================================================================

# Special nets and vias are not read, so the power mesh is left out. Cells
# take their LEF shapes and outlines, since the default mode leaves them as
# empty ghost cells without a size.
if not lefs.split():
    raise RuntimeError("picture: no LEF files given")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_regions = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.instance_property_name = "name"
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
die = top.bbox()
um = round(1 / layout.dbu)


def read_blocks(paths):
    blocks = set()
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and macro:
                blocks.add(macro)
    return blocks


# The reader keeps region shapes but not their names, so both are read from
# the DEF, whose REGIONS section comes before the components.
def read_regions(path):
    regions = []
    inside = False
    for line in open(path):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            break
        if words[:1] == ["REGIONS"]:
            inside = True
        elif words[:2] == ["END", "REGIONS"]:
            inside = False
        elif inside and words[:1] == ["-"]:
            pairs = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            numbers = [int(value) for pair in pairs for value in pair]
            boxes = [db.Box(*numbers[index:index + 4]) for index in range(0, len(numbers), 4)]
            regions.append((words[1], boxes))
    return regions


# Optional window in um (left bottom right top), or "highlight" for the
# middle 80% of the highlighted cells in each direction with 10 um around
# them, and cells to highlight, by name patterns
window = globals().get("window", "").split()
highlight = globals().get("highlight", "").split()
if window and len(window) != 4 and window != ["highlight"]:
    raise RuntimeError(f"picture: window needs four values in um or highlight, not {window}")

blocks = read_blocks(lefs.split())
regions = read_regions(def_file)
if top.child_instances() == 0:
    raise RuntimeError(f"picture: no placed cells in {def_file}")

# ==============================================================================
# Objects
# ==============================================================================

# Macros, named by the instance that holds the RAM
macros = []
for inst in top.each_inst():
    if inst.cell.name in blocks:
        name = inst.property("name") or inst.cell.name
        holder = re.split(r"[./]", name)
        label = ".".join(holder[:-1]) if len(holder) > 1 else name
        macros.append((label, inst.cell.name, inst.bbox()))

# Highlighted cells, by their DEF names with the escapes taken out
marked = []
if highlight:
    for inst in top.each_inst():
        name = (inst.property("name") or "").replace("\\", "")
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in highlight):
            marked.append(inst.bbox())
    if not marked:
        raise RuntimeError(f"picture: no cell matches {highlight}")

# Standard cell area as the merged outlines of every other cell
outlines = top.begin_shapes_rec(layout.find_layer("OUTLINE"))
outlines.min_depth = 1
cell_area = db.Region(outlines)
for _, _, box in macros:
    cell_area -= db.Region(box)
cell_area.merge()

# Pins by edge, from the pin labels of the DEF
pins = collections.defaultdict(list)
for index in layout.layer_indexes():
    if not layout.get_info(index).name.endswith(".LABEL"):
        continue
    for shape in top.shapes(index).each():
        if not shape.is_text():
            continue
        point = shape.text.trans.disp
        name = re.sub(r"\[\d+\]$", "", shape.text.string)
        edges = {"west": point.x - die.left, "east": die.right - point.x,
                 "south": point.y - die.bottom, "north": die.top - point.y}
        edge = min(edges, key=edges.get)
        if edges[edge] < um:
            along = point.y if edge in ("west", "east") else point.x
            pins[edge].append((along, name))

# Pins of one edge closer than the gap share a label
PIN_GAP = 40 * um
pin_groups = []
for edge, entries in pins.items():
    entries.sort()
    group = [entries[0]]
    for entry in entries[1:]:
        if entry[0] - group[-1][0] > PIN_GAP:
            pin_groups.append((edge, group))
            group = []
        group.append(entry)
    pin_groups.append((edge, group))


def pin_label(group):
    names = sorted({name for _, name in group})
    if len(names) == 1:
        count = len(group)
        return f"{names[0]}[{count - 1}:0]" if count > 1 else names[0]
    return " ".join(sorted({name.split("_")[0] + "_*" for name in names}))


if highlight:
    print(f"picture: {len(marked)} cells highlighted")
print(f"picture: {len(macros)} macros, {len(regions)} regions, "
      f"{sum(len(group) for _, group in pin_groups)} pins in {len(pin_groups)} groups")
for label, master, box in macros:
    print(f"picture: macro {label} {master} at {box.left / um:.2f} {box.bottom / um:.2f}")
for edge, group in pin_groups:
    print(f"picture: pins {edge} {pin_label(group)} {len(group)}")

# ==============================================================================
# Picture shapes
# ==============================================================================

shapes = collections.defaultdict(list)
BAR = 2 * um
GAP = um
PIN_SIZE = 6 * um
REGION_SIZE = 6 * um
CAPTION_SIZE = 5 * um
ADVANCE = 0.9


# The view draws texts in its own font, so a label's length is estimated
# from the glyph advance of that font, about 0.9 of the text size. Texts are
# centered on their capitals and the underscores hang below, so a label with
# its underscores toward a bar keeps its center 0.9 to 1.1 of its size away.
def label_size(string, length, thickness):
    return min(0.9 * length / (ADVANCE * len(string)), 0.6 * thickness)


def label(kind, string, size, center, rotation=db.Trans.R0):
    text = db.Text(string, db.Trans(rotation, center - db.Point()))
    text.size = round(size)
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    shapes[kind + "_text"].append(text)


# Macros and their names
shapes["cells"] = [cell_area]
size = min((label_size(name, max(box.width(), box.height()), min(box.width(), box.height()))
            for name, _, box in macros), default=0)
for name, _, box in macros:
    shapes["macro"].append(box)
    turn = db.Trans.R90 if box.height() > box.width() else db.Trans.R0
    label("macro", name, size, box.center(), turn)

# Placement regions and their names. A name that does not fit across its
# region goes beyond the nearer of the north and south die edges instead.
for name, boxes in regions:
    shapes["region"].extend(boxes)
    box = boxes[0]
    length = ADVANCE * len(name) * REGION_SIZE
    if length < 0.9 * box.width():
        plate = db.Box(0, 0, round(length + um), round(1.4 * REGION_SIZE))
        shapes["plate"].append(plate.moved(box.center() - plate.center()))
        label("region", name, REGION_SIZE, box.center())
        continue
    middle = min(max(box.center().x, die.left + length / 2), die.right - length / 2)
    if die.top - box.top < box.bottom - die.bottom:
        y = die.top + GAP + 0.9 * REGION_SIZE
    else:
        y = die.bottom - GAP - 0.6 * REGION_SIZE
    label("region", name, REGION_SIZE, db.Point(round(middle), round(y)))

# Pin groups as bars outside their edge, named beyond the bars. Names on the
# west and east edges run along them with the underscores toward the die.
turns = {"west": db.Trans.R90, "east": db.Trans.R270}
for edge, group in pin_groups:
    low, high = group[0][0], group[-1][0]
    name = pin_label(group)
    length = ADVANCE * len(name) * PIN_SIZE
    if edge == "west":
        bar = db.Box(die.left - GAP - BAR, low, die.left - GAP, high)
        center = db.Point(bar.left - GAP - round(1.1 * PIN_SIZE), high - length // 2)
    elif edge == "east":
        bar = db.Box(die.right + GAP, low, die.right + GAP + BAR, high)
        center = db.Point(bar.right + GAP + round(1.1 * PIN_SIZE), high - length // 2)
    elif edge == "north":
        bar = db.Box(low, die.top + GAP, high, die.top + GAP + BAR)
        center = db.Point((low + high) // 2, bar.top + GAP + round(0.9 * PIN_SIZE))
    else:
        bar = db.Box(low, die.bottom - GAP - BAR, high, die.bottom - GAP)
        center = db.Point((low + high) // 2, bar.bottom - GAP - round(0.6 * PIN_SIZE))
    shapes["pins"].append(bar.enlarged(um // 4, um // 4))
    label("pins", name, PIN_SIZE, center, turns.get(edge, db.Trans.R0))

# Highlighted cells
shapes["marked"] = marked

# Picture window
area = die.enlarged(15 * um, 15 * um)
if window == ["highlight"]:
    xs = sorted(box.center().x for box in marked)
    ys = sorted(box.center().y for box in marked)
    low, high = len(marked) // 10, len(marked) - 1 - len(marked) // 10
    area = db.Box(xs[low], ys[low], xs[high], ys[high]).enlarged(10 * um, 10 * um)
elif window:
    area = db.DBox(*[float(value) for value in window]).to_itype(layout.dbu)

# Design and stage, under the south-east corner of the die or inside that
# of the window
caption = f"{top.name}  {os.path.splitext(os.path.basename(def_file))[0]}"
length = ADVANCE * len(caption) * CAPTION_SIZE
if window:
    caption_size = area.height() / 40
    length = ADVANCE * len(caption) * caption_size
    label("caption", caption, caption_size,
          db.Point(round(area.right - length / 2 - caption_size), round(area.bottom + caption_size)))
else:
    label("caption", caption, CAPTION_SIZE,
          db.Point(round(die.right - length / 2), die.bottom - GAP - round(0.6 * PIN_SIZE)))

shapes["die"] = [die]

# ==============================================================================
# View
# ==============================================================================

# Each entry is drawn over the ones before it. Routing is drawn as outlines
# only, in dark colors, so that it shades the floorplan without hiding it.
# The cell area is filled below the routing and outlined above it. Text
# layers keep a line width of 0, since any other width also marks each text
# origin with a dot.
STYLE = [
    # name          fill      frame     width
    ("cells",         0x1d3b2a, 0x1d3b2a, 1),
    ("M2",            None,     0x26384f, 1),
    ("M3",            None,     0x2b4232, 1),
    ("M4",            None,     0x34487a, 1),
    ("M5",            None,     0x4a3a24, 1),
    ("M6",            None,     0x2b5866, 1),
    ("M7",            None,     0x4d2733, 1),
    ("cells",         None,     0x5fae6e, 1),
    ("marked",        0xffe14d, 0xffe14d, 1),
    ("region",        None,     0xf0b429, 2),
    ("die",           None,     0x9a9a9a, 1),
    ("macro",         0x16324f, 0x4fc3f7, 2),
    ("pins",          0xff5c8a, 0xff5c8a, 1),
    ("plate",         0x000000, 0x000000, 1),
    ("region_text",   None,     0xf0b429, 0),
    ("macro_text",    None,     0xffffff, 0),
    ("pins_text",     None,     0xff5c8a, 0),
    ("caption_text",  None,     0x9a9a9a, 0),
]

sources = {}
for number, (kind, items) in enumerate(sorted(shapes.items()), start=1000):
    index = layout.layer(db.LayerInfo(number, 0, kind))
    for item in items:
        top.shapes(index).insert(item)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    sources[info.name] = f"{info.layer}/{info.datatype}"

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, fill, frame_color, line in STYLE:
    if name not in sources:
        continue
    entry = lay.LayerPropertiesNode()
    entry.source = sources[name]
    entry.frame_color = frame_color
    entry.width = line
    if fill is None:
        entry.dither_pattern = 1
    else:
        entry.fill_color = fill
        entry.dither_pattern = 0
    view.insert_layer(view.end_layers(), entry)

for key, value in (("background-color", "#000000"), ("grid-visible", "false"),
                   ("grid-show-ruler", "false"), ("text-visible", "true"),
                   ("apply-text-trans", "true"), ("text-font", "2"),
                   ("text-lazy-rendering", "false")):
    view.set_config(key, value)

width = int(width)
height = round(width * area.height() / area.width())
view.save_image_with_options(png, width, height, 0, 2, 0, area.to_dtype(layout.dbu))
print(f"picture: wrote {png}, {width} x {height} pixels")
