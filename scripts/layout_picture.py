import glob
import os
import re

import pya

lefs = [os.environ["TECH_LEF"]] + sorted(path for pattern in os.environ["CELL_LEFS"].split() for path in glob.glob(pattern))
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
width = int(os.environ["PICTURE_WIDTH"])
height = int(os.environ["PICTURE_HEIGHT"])

style = os.environ.get("PICTURE_STYLE", "layout")
if style not in ("layout", "floorplan"):
    raise ValueError(f"PICTURE_STYLE is layout or floorplan, not {style}")

# LAYOUT
# Cells, the supply straps and the pins, at a size that fits a run record
if style == "layout":
    view = pya.LayoutView()
    view.load_layout(os.environ["PICTURE_DEF"], options, True)
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(os.environ["PICTURE_PNG"], width, height)
    raise SystemExit

# FLOORPLAN
# Outline, rows, placed cells, macros and channels, with the port pins as ticks outside the die.
# PICTURE_LAYERS names the routing layers whose supply straps are drawn faintly.
strap_layers = os.environ.get("PICTURE_LAYERS", "").split()

# KLayout takes a relative LEF path from the DEF's directory, where the tile's abstract is not
# found, so the paths are made absolute here. The layout picture keeps its old reading.
lefs = [os.path.abspath(path) for path in lefs]
options.lefdef_config.lef_files = lefs

# The view's own font is fixed at 8 by 15 pixels a character, and it is never rotated.
char_pixels = 8
line_pixels = 15
tick_pixels = 5
gap_pixels = 3
side_label_chars = 18


def lef_classes(paths):
    classes = {}
    sites = {}
    for path in paths:
        macro = site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, site = words[1], None
                elif words[0] == "SITE" and len(words) == 2:
                    macro, site = None, words[1]
                elif words[0] == "CLASS" and macro and macro not in classes:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and site:
                    sites[site] = float(words[3])
    return classes, sites


def def_outline(path):
    units = 1000
    die = None
    rows = []
    pins = []
    entry = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                die = pya.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]) / units, int(words[4]) / units, int(words[7]), int(words[11]) / units
                rows.append((words[2], words[5], x, y, count, step))
            elif words[0] == "PINS":
                entry = ""
            elif words[0] == "END" and words[1] == "PINS":
                break
            elif entry is not None:
                entry += line
                if line.rstrip().endswith(";"):
                    name = entry.split()[1].replace("\\", "")
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
                    if place and not re.search(r"USE (POWER|GROUND)", entry):
                        pins.append((name, int(place.group(1)) / units, int(place.group(2)) / units))
                    entry = ""
    return die, rows, pins


classes, sites = lef_classes(lefs)
die, rows, pins = def_outline(os.environ["PICTURE_DEF"])

# DESIGN
# Macros with a FOREIGN name come in as empty cells unless LEF geometry is asked for.
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = 1
# Special wires go to a datatype of their own, so that the straps can be told from signal wires.
options.lefdef_config.special_routing_suffix = ".STRAP"
options.lefdef_config.special_routing_datatype = 7
design = pya.Layout()
design.read(os.environ["PICTURE_DEF"], options)
design_top = design.top_cell()
outline_index = design.find_layer(pya.LayerInfo("OUTLINE"))

# SCALE
margin_pixels = tick_pixels + 2 * gap_pixels + line_pixels
scale = min((width - 2 * (tick_pixels + gap_pixels)) / die.width(), (height - 2 * margin_pixels) / die.height())
pixel = 1 / scale
gap = gap_pixels * pixel
view_box = pya.DBox(die.center().x - width / 2 * pixel, die.center().y - height / 2 * pixel,
                    die.center().x + width / 2 * pixel, die.center().y + height / 2 * pixel)

# PICTURE LAYERS
# Listed from the bottom up as name, fill, frame and dither pattern (0 solid, 1 hollow).
styles = [
    ("rows_n", "#f4f4f4", "#f4f4f4", 0),
    ("rows_fs", "#e8e8e8", "#e8e8e8", 0),
    ("cells", "#bcc8d4", "#bcc8d4", 0),
    ("straps", "#efcaca", "#efcaca", 0),
    ("channels", "#d4ac0d", "#b7950b", 5),
    ("tiles", "#d6e6f5", "#2e5c8a", 0),
    ("macros", "#fbe3bd", "#b9770e", 0),
    ("die", "#ffffff", "#303030", 1),
    ("pins", "#c0392b", "#c0392b", 0),
    ("labels", "#1b2631", "#1b2631", 0),
    ("pin_labels", "#922b21", "#922b21", 0),
]
picture = pya.Layout()
picture.dbu = design.dbu
top = picture.create_cell(design_top.name)
layers = {name: picture.layer(number + 1, 0, name) for number, (name, *_) in enumerate(styles)}


def add_box(layer, box):
    top.shapes(layers[layer]).insert(box)


# OUTLINE AND ROWS
add_box("die", die)
for site, orientation, x, y, count, step in rows:
    add_box("rows_fs" if orientation.startswith("F") else "rows_n", pya.DBox(x, y, x + count * step, y + sites[site]))

# CELLS AND MACROS
# Filler, decap and tap cells are left out, so the rows show where the logic sits.
blocks = []
cells = pya.Region()
for cell in design.each_cell():
    kind = classes.get(cell.name, "")
    if kind not in ("BLOCK", "CORE", "CORE TIEHIGH", "CORE TIELOW"):
        continue
    frame = cell.dbbox_per_layer(outline_index)
    for parent in cell.each_parent_inst():
        instance = parent.child_inst()
        box = frame.transformed(instance.dcplx_trans)
        if kind == "BLOCK":
            blocks.append((str(instance.property(1)).replace("\\", ""), cell.name, box))
        else:
            cells.insert(box.to_itype(design.dbu))
top.shapes(layers["cells"]).insert(cells.merged())

# The hardened tile is the one block that is not an SRAM macro of the platform.
for name, master, box in blocks:
    add_box("macros" if master.startswith("fake") else "tiles", box)

# CHANNELS AND STRAPS
blockage_index = design.find_layer(pya.LayerInfo("PLACEMENT_BLK"))
if blockage_index is not None:
    for shape in design_top.shapes(blockage_index).each():
        add_box("channels", shape.dbbox())
for layer_name in strap_layers:
    strap_index = design.find_layer(pya.LayerInfo(layer_name + ".STRAP"))
    if strap_index is not None:
        top.shapes(layers["straps"]).insert(design_top.shapes(strap_index))

# LABELS
taken = [box for _, _, box in blocks]


def text_box(lines, center):
    half_width = max(len(line) for line in lines) * char_pixels * pixel / 2
    half_height = len(lines) * line_pixels * pixel / 2
    return pya.DBox(center.x - half_width, center.y - half_height, center.x + half_width, center.y + half_height)


def add_text(layer, lines, box, align="center"):
    anchor = {"left": pya.DPoint(box.left, box.center().y), "right": pya.DPoint(box.right, box.center().y)}
    origin = anchor.get(align, box.center()) - pya.DPoint()
    text = pya.DText("\n".join(lines), pya.DTrans(origin), line_pixels * pixel, 0)
    text.halign = {"left": pya.HAlign.HAlignLeft, "right": pya.HAlign.HAlignRight}.get(align, pya.HAlign.HAlignCenter)
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(layers[layer]).insert(text)
    taken.append(box)


def free(box, own=pya.DBox()):
    inside_die = die.contains(box.p1) and die.contains(box.p2)
    return inside_die and not any(other.overlaps(box) for other in taken if not other.inside(own))


def fits(lines, box):
    return text_box(lines, box.center()).enlarged(2 * pixel, 2 * pixel).inside(box)


def split(name):
    cut = max(name.rfind("."), name.rfind("/"))
    return [name] if cut <= 0 else [name[:cut], name[cut:]]


def label_block(name, box):
    for lines in ([name], split(name)):
        if fits(lines, box):
            add_text("labels", lines, text_box(lines, box.center()))
            return
    for lines in ([name], split(name)):
        size = text_box(lines, pya.DPoint())
        half = pya.DVector(size.width() / 2, size.height() / 2)
        centers = [
            pya.DPoint(box.right + gap + half.x, box.center().y),
            pya.DPoint(box.left - gap - half.x, box.center().y),
            pya.DPoint(box.right - half.x, box.top + gap + half.y),
            pya.DPoint(box.left + half.x, box.top + gap + half.y),
            pya.DPoint(box.right - half.x, box.bottom - gap - half.y),
            pya.DPoint(box.left + half.x, box.bottom - gap - half.y),
        ]
        for center in centers:
            label = text_box(lines, center)
            if free(label, box):
                add_text("labels", lines, label)
                return
    print(f"no room for the label of {name}")


# Macros of one master side by side whose names differ only in an index, and whose names do
# not fit inside them, share one label such as g_sched[0:3].sched_ram/macro.
block_rows = {}
for name, master, box in blocks:
    block_rows.setdefault((master, re.sub(r"\d+", "#", name), box.bottom, box.top), []).append((name, box))
for members in block_rows.values():
    members.sort(key=lambda member: member[1].left)
    name, box = members[0]
    if len(members) == 1 or fits([name], box) or fits(split(name), box):
        for name, box in members:
            label_block(name, box)
        continue
    parts = [re.split(r"(\d+)", name) for name, _ in members]
    merged = "".join(part if all(other[index] == part for other in parts)
                     else f"{min(int(other[index]) for other in parts)}:{max(int(other[index]) for other in parts)}"
                     for index, part in enumerate(parts[0]))
    group = pya.DBox()
    for _, box in members:
        group += box
    label_block(merged, group)

# PORT PINS
# Pins are gathered by side and split where they leave a gap of a fifth of the side. The groups
# on the south and north sides are named below and above the die, those on the west and east
# sides inside it.
sides = {"south": [], "north": [], "west": [], "east": []}
for name, x, y in pins:
    distances = {"south": y - die.bottom, "north": die.top - y, "west": x - die.left, "east": die.right - x}
    sides[min(distances, key=distances.get)].append((name, x, y))


def pin_words(names):
    groups = {}
    for name in names:
        base = re.sub(r"\[\d+\]$", "", name)
        groups.setdefault(base.split("_")[0], set()).add(base)
    words = []
    for bases in groups.values():
        common = os.path.commonprefix(sorted(base.split("_") for base in bases))
        words.append(bases.pop() if len(bases) == 1 else "_".join(common) + "_*")
    return words


for side, side_pins in sides.items():
    across = side in ("south", "north")
    axis = 1 if across else 2
    side_pins.sort(key=lambda pin: pin[axis])
    length = die.width() if across else die.height()
    groups = []
    for pin in side_pins:
        if not groups or pin[axis] - groups[-1][-1][axis] > length / 5:
            groups.append([])
        groups[-1].append(pin)

    def group_label(group):
        words = pin_words(name for name, _, _ in group)
        count = f"({len(group)} pins)"
        middle = (group[0][axis] + group[-1][axis]) / 2
        if across:
            lines = [f"{', '.join(words)} {count}"]
            size = text_box(lines, pya.DPoint())
            x = min(max(middle, view_box.left + size.width() / 2), view_box.right - size.width() / 2)
            offset = (tick_pixels + gap_pixels) * pixel + size.height() / 2
            y = die.bottom - offset if side == "south" else die.top + offset
            return lines, text_box(lines, pya.DPoint(x, y))

        # Inside the die the label slides along the side until it clears the blocks.
        lines = [""]
        for index, word in enumerate(words + [count]):
            word += "," if index < len(words) - 1 else ""
            if lines[-1] and len(lines[-1]) + len(word) + 1 > side_label_chars:
                lines.append("")
            lines[-1] = f"{lines[-1]} {word}".strip()
        size = text_box(lines, pya.DPoint())
        offset = gap + size.width() / 2
        x = die.left + offset if side == "west" else die.right - offset
        step = line_pixels * pixel
        for shift in sorted(range(-len(side_pins), len(side_pins) + 1), key=abs):
            y = min(max(middle + shift * step, die.bottom + gap + size.height() / 2), die.top - gap - size.height() / 2)
            if free(text_box(lines, pya.DPoint(x, y))):
                break
        return lines, text_box(lines, pya.DPoint(x, y))

    # Neighbouring groups whose names would overlap share one label.
    merged = []
    for group in groups:
        merged.append(group)
        while len(merged) > 1 and group_label(merged[-2])[1].enlarged(gap, gap).overlaps(group_label(merged[-1])[1]):
            merged[-2:] = [merged[-2] + merged[-1]]

    for group in merged:
        for name, x, y in group:
            ticks = {
                "south": pya.DBox(x - pixel / 2, die.bottom - tick_pixels * pixel, x + pixel / 2, die.bottom),
                "north": pya.DBox(x - pixel / 2, die.top, x + pixel / 2, die.top + tick_pixels * pixel),
                "west": pya.DBox(die.left - tick_pixels * pixel, y - pixel / 2, die.left, y + pixel / 2),
                "east": pya.DBox(die.right, y - pixel / 2, die.right + tick_pixels * pixel, y + pixel / 2),
            }
            add_box("pins", ticks[side])
        add_text("pin_labels", *group_label(group), {"west": "left", "east": "right"}.get(side, "center"))

# DRAWING
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-lazy-rendering", "false")
view.clear_layers()
for number, (name, fill, frame, pattern) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.name = name
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 1, 1, 0, view_box, False)
