import collections
import os
import pya

build = os.environ.get("FLOW_BUILD", "build/flow")
stage = os.environ.get("IMAGE_STAGE", "place")
picture = "doc/images/%s.png" % ("placed" if stage == "place" else "routed")
width = 1200

# UNIT GROUPS
# Synthesis flattens the design, so only registers keep their unit's instance path. A register that
# drives a net of the top level is named after that net, and takes the unit that drives it. Every
# other cell takes the group that most of its neighbours on small nets hold, spreading outward from
# the registers one net at a time.
groups = [
    ("line cache", "#1f77b4", ["u_line_cache", "lookup_", "read_", "redirect_target"]),
    ("build path", "#ff7f0e", ["u_build_path", "group_", "line_"]),
    ("line register", "#2ca02c", ["u_line_register", "register_"]),
    ("uop queue", "#d62728", ["u_uop_queue", "queue_"]),
    ("output stage, redirect", "#9467bd", ["u_output_stage", "uop_", "output_valid", "u_redirect_control",
                                           "stream_active"]),
    ("ring node, BIST, resets", "#8c564b", ["u_ring_node", "ring_", "u_bist_controller", "bist_", "u_core_reset",
                                            "u_ring_reset", "u_cache_enable_synchronizer", "u_start_synchronizer",
                                            "u_done_synchronizer"]),
]
unassigned = ("buffer trees, unassigned", "#b0b0b0")


def unit_group(name):
    for index, (_, _, prefixes) in enumerate(groups):
        for prefix in prefixes:
            if name.startswith(prefix + "." if prefix.startswith("u_") else prefix):
                return index
    return None


# CELLS AND MACROS
die = None
macros = []
cells = []
nets_of = []
for line in open("%s/%s_image.txt" % (build, stage)):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "die":
        die = pya.DBox(*map(float, fields[1:5]))
    elif fields[0] == "macro":
        sides = fields[6].split()
        macros.append((fields[1], pya.DBox(*map(float, fields[2:6])), dict(zip(sides[::2], map(int, sides[1::2])))))
    elif fields[0] == "cell":
        cells.append((fields[1], pya.DBox(*map(float, fields[3:7]))))
        nets_of.append([int(net) for net in fields[7].split(",") if net])
    else:
        raise ValueError("unknown line in the cell list: %s" % line)
if die is None or not macros or not cells:
    raise ValueError("the cell list of %s lacks the outline, the macros or the cells" % stage)

cells_of = collections.defaultdict(list)
for index, nets in enumerate(nets_of):
    for net in nets:
        cells_of[net].append(index)

group_of = [unit_group(name) for name, _ in cells]
named = sum(group is not None for group in group_of)
frontier = [index for index, group in enumerate(group_of) if group is not None]
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for index in frontier:
        for net in nets_of[index]:
            for other in cells_of[net]:
                if group_of[other] is None:
                    votes[other][group_of[index]] += 1
    for other, counter in votes.items():
        group_of[other] = min(counter, key=lambda group: (-counter[group], group))
    frontier = list(votes)

counts = collections.Counter(group_of)
print("layout image: %d cells, %d named by their unit or its net, %d macros" % (len(cells), named, len(macros)))
for index, (label, _, _) in enumerate(groups):
    print("layout image: %s %d cells" % (label, counts[index]))
print("layout image: %s %d cells" % (unassigned[0], counts[None]))

# DRAWING
layout = pya.Layout()
layout.dbu = 0.001
top = layout.cell(layout.add_cell("image"))
styles = []


def layer(fill, frame, hollow=False, line=1):
    index = layout.layer(len(styles), 0)
    styles.append((len(styles), fill, frame, hollow, line))
    return top.shapes(index)


cell_layers = [layer(colour, colour) for _, colour, _ in groups]
unassigned_layer = layer(unassigned[1], unassigned[1])
macro_layer = layer("#ececec", "#404040", line=1)
pin_layer = layer("#000000", "#000000")
outline_layer = layer("#000000", "#000000", hollow=True, line=2)
text_layer = layer("#000000", "#000000")

for (name, box), group in zip(cells, group_of):
    (unassigned_layer if group is None else cell_layers[group]).insert(box)

# Each side of a macro that holds signal pins gets a black bar along its edge.
bar = 1.5
for name, box, sides in macros:
    macro_layer.insert(box)
    for side in sides:
        pin_layer.insert({
            "W": pya.DBox(box.left, box.bottom, box.left + bar, box.top),
            "E": pya.DBox(box.right - bar, box.bottom, box.right, box.top),
            "S": pya.DBox(box.left, box.bottom, box.right, box.bottom + bar),
            "N": pya.DBox(box.left, box.top - bar, box.right, box.top),
        }[side])
outline_layer.insert(die)

# LEGEND
# Two rows under the outline, with text drawn as shapes so that it scales with the picture.
generator = pya.TextGenerator.default_generator()
text_height = die.height() / 50
swatch = text_height * 1.2
entries = [(label, cell_layers[index]) for index, (label, _, _) in enumerate(groups)]
entries += [(unassigned[0], unassigned_layer), ("macro, pin sides black", macro_layer)]
columns = (len(entries) + 1) // 2
column_width = die.width() / columns
for index, (label, shapes) in enumerate(entries):
    x = die.left + (index % columns) * column_width
    y = die.bottom - (2.2 + 2.0 * (index // columns)) * swatch
    shapes.insert(pya.DBox(x, y, x + swatch, y + swatch))
    if shapes is macro_layer:
        pin_layer.insert(pya.DBox(x, y, x + swatch / 4, y + swatch))
    text = generator.text(label, layout.dbu, text_height / (generator.height() * generator.dbu()))
    text_layer.insert(text.moved(int((x + 1.5 * swatch) / layout.dbu), int((y + 0.1 * swatch) / layout.dbu)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for number, fill, frame, hollow, line in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

margin = die.width() / 100
frame = pya.DBox(die.left - margin, die.bottom - 6.5 * swatch, die.right + margin, die.top + margin)
height = int(round(width * frame.height() / frame.width()))
view.save_image_with_options(picture, width, height, 0, 2, 0, frame, False)
print("layout image: %s, %d x %d pixels" % (picture, width, height))
