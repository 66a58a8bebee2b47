import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, image_path, *lef_paths = sys.argv[1:]
for path in [def_path, *lef_paths]:
    if not os.path.isfile(path):
        sys.exit(f"missing input {path}")

# units by instance name, first match wins
units = [
    ("spare cells", 0x000000, r"spare_\d+_\d+_"),
    ("ingress", 0x4e79a7, r"u_ingress/"),
    ("write butterfly", 0xf28e2b, r"u_write_network/"),
    ("bank registers", 0x9c755f, r"g_bank\[\d\]\.u_bank/"),
    ("read butterfly", 0xe15759, r"u_read_network/"),
    ("transpose buffer", 0x76b7b2, r"u_transpose_buffer/"),
    ("adder tree", 0x59a14f, r"u_add_tree/|u_pack/"),
    ("drain and egress", 0xb07aa1, r"u_accumulator/lanes\[\d\]\.u_drain/|u_egress/"),
    ("accumulator lanes", 0xedc948, r"u_accumulator/"),
    ("sequencer", 0xff9da7, r"u_seq/|u_core_reset/"),
    ("AXI target", 0x2f4b7c, r"u_csr/|u_status/|u_axi_reset/"),
    # with the top level's own few gates
    ("clock tree and buffers", 0xc8c8c8, r"_\d+_$"),
]

# The flow names its clock tree, port and repair buffers at the top level or
# at the leaf of the instance that they serve, so both levels are matched.
inserted = re.compile(r"(clkbuf|clkload|delaybuf|hold|load_slew|place|wire|input|output)(\d|_)"
                      r"|axi_clock_delay_|macro_clock_buffer_|scan_lockup$")

pin_groups = [
    ("ingress", 0x4e79a7, r"in_"),
    ("egress", 0xb07aa1, r"out_"),
    ("AXI", 0x2f4b7c, r"s_axi_"),
    ("scan", 0x00b5e2, r"scan_"),
    ("resets", 0xd400d4, r"(axi_)?rst_n$"),
    ("clocks", 0x000000, r"(axi_)?clk$"),
]

# site and cell sizes in nm
sizes = {}
for path in lef_paths:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                name = None

with open(def_path) as def_file:
    text = def_file.read()
if "UNITS DISTANCE MICRONS 1000 ;" not in text:
    sys.exit(f"{def_path}: expected 1000 units per micron")


def statements(section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        sys.exit(f"{def_path}: no {section} section")
    return match.group(1).split(";")[:-1]


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("nashira_rtu")
layers = {}


def shapes(key):
    return top.shapes(layers.setdefault(key, layout.layer()))


# die and core
die_area = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
die = db.Box(*map(int, die_area.groups()))
core = db.Box()
row_height = sizes["asap7sc7p5t"][1]
for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
    core += db.Box(int(x), int(y), int(x) + int(count) * int(step), int(y) + row_height)
shapes("outline").insert(db.Region(die) - db.Region(die.enlarged(-600, -600)))
shapes("outline").insert(db.Region(core) - db.Region(core.enlarged(-400, -400)))

# standard cells and banks
placement = re.compile(r"-\s+(\S+)\s+(\S+).*\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
banks = {}
for statement in statements("COMPONENTS"):
    match = placement.search(statement)
    if not match:
        sys.exit(f"unplaced component: {statement.strip()}")
    name, master, x, y, orient = match.groups()
    name = name.replace("\\", "")
    if re.match(r"FILLER|TAPCELL", master):
        continue
    if master not in sizes:
        sys.exit(f"{name}: no size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)

    if master == "fakeregfile_128x64":
        banks[int(re.match(r"g_bank\[(\d)\]", name).group(1))] = box
        continue
    levels = name.split("/")
    if inserted.match(levels[0]) or inserted.match(levels[-1]):
        unit = "clock tree and buffers"
    else:
        unit = next((unit for unit, _, pattern in units if re.match(pattern, name)), None)
    if unit is None:
        sys.exit(f"{name}: matches no unit")
    shapes(unit).insert(box)

if sorted(banks) != list(range(8)):
    sys.exit(f"expected banks 0 to 7, found {sorted(banks)}")

# bank outlines and labels
font = db.TextGenerator.default_generator()
for bank, box in banks.items():
    shapes("bank").insert(box)
    label = font.text(f"bank {bank}", layout.dbu, 6.0).transformed(db.Trans.R90)
    shapes("label").insert(label.moved(box.center() - label.bbox().center()))

# pins as marks outside the die edge
orients = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
           "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}
pin_statement = re.compile(r"-\s+(\S+).*?\+ USE (\w+)"
                           r".*?\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                           r".*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.S)
depth = 3000
for statement in statements("PINS"):
    match = pin_statement.search(statement)
    if not match:
        sys.exit(f"unparsed pin: {statement.strip()}")
    name, use, *shape, x, y, orient = match.groups()
    if use in ("POWER", "GROUND"):
        continue
    group = next((group for group, _, pattern in pin_groups if re.match(pattern, name)), None)
    if group is None:
        sys.exit(f"pin {name} is in no group")

    # Single pins are widened to 0.4 um so that they show, and the clock and
    # reset pins reach twice as far out to stand out among the south pins.
    pin = db.Box(*map(int, shape)).transformed(db.Trans(orients[orient], int(x), int(y)))
    pin = pin.enlarged(max(0, (400 - pin.width()) // 2), max(0, (400 - pin.height()) // 2))
    reach = 2 * depth if group in ("clocks", "resets") else depth
    if pin.left <= die.left:
        mark = db.Box(die.left - reach, pin.bottom, die.left, pin.top)
    elif pin.right >= die.right:
        mark = db.Box(die.right, pin.bottom, die.right + reach, pin.top)
    elif pin.bottom <= die.bottom:
        mark = db.Box(pin.left, die.bottom - reach, pin.right, die.bottom)
    else:
        mark = db.Box(pin.left, die.top, pin.right, die.top + reach)
    shapes("pin " + group).insert(mark)

# drawing, the last layer in the list on top
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()


def draw(key, fill, frame=None, width=1):
    if key not in layers:
        return
    props = lay.LayerPropertiesNode()
    props.source_layer_index = layers[key]
    props.fill_color = fill
    props.frame_color = fill if frame is None else frame
    props.dither_pattern = 0
    props.width = width
    view.insert_layer(view.end_layers(), props)


for unit, colour, _ in units:
    draw(unit, colour)
draw("bank", 0xf4f4f4, 0x202020, 3)
for group, colour, _ in pin_groups:
    draw("pin " + group, colour)
draw("outline", 0x404040)
draw("label", 0x202020)

view.max_hier()
frame = db.Box(die.left - depth - 1000, die.bottom - 2 * depth - 1000,
               die.right + depth + 1000, die.top + depth + 1000)
height = 880
width = round(height * frame.width() / frame.height())
view.save_image_with_options(image_path, width, height, 0, 1, 0, frame.to_dtype(layout.dbu), False)
