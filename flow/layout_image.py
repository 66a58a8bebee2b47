import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(layers)
view.max_hier()
view.set_config("text-visible", "false")

# signal metals only: the cells' own layers would cover the whole core, and
# the M8 and M9 chip grid covers two thirds of it
metals = {20: 0x8fa8e8, 30: 0xe89090, 40: 0x90d8a0, 50: 0xf0c080, 60: 0xc8a0e0, 70: 0x80d0d0}
view.set_config("background-color", "#ffffff")
for node in view.each_layer():
    node.visible = node.source_layer in metals and node.source_datatype == 0
    if node.visible:
        node.fill_color = metals[node.source_layer]
        node.frame_color = metals[node.source_layer]
        node.dither_pattern = 0
        node.transparent = False

box = view.cellview(0).cell.dbbox()
width = 800
height = round(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(image, width, height)
