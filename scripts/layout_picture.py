# ============================================================================
# layout_picture.py : floorplan-level PNG of the final GDS
# ============================================================================

# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd png=FILE
#
# Shows the standard-cell area, the macros, the pins on the die's edges and
# the clock entry, with the M9 straps faint.

import pya

MACRO = "fakeram_256x128"
CLOCKS = ("clk", "aclk")

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "6")
layout = view.cellview(0).layout()
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Drawn marks
# ----------------------------------------------------------------------------

# Each mark goes on a layer of its own in the top cell, so the picture shows
# neither the cells' insides nor the signal wires.
def own_layer(number):
    return layout.layer(1000 + number, 0)

cells, macros, pins, straps, clocks, die = (own_layer(n) for n in range(6))

area = pya.Region()
macro_count = 0
for instance in top.each_inst():
    if instance.cell.name == MACRO:
        top.shapes(macros).insert(instance.bbox())
        macro_count += 1
    elif not instance.cell.name.startswith(("FILLER", "TAPCELL", "DECAP")):
        area.insert(instance.bbox())
top.shapes(cells).insert(area.merged())

# Pins are drawn 1 um larger than they are, or they vanish at this scale.
grow = int(1.0 / layout.dbu)
for level in (40, 50, 60, 70):
    index = layout.find_layer(level, 251)
    if index is not None:
        for shape in top.shapes(index).each():
            top.shapes(pins).insert(shape.bbox().enlarged(grow, grow))

index = layout.find_layer(90, 0)
if index is not None:
    for shape in top.shapes(index).each():
        top.shapes(straps).insert(shape.bbox())

index = layout.find_layer(235, 0)
top.shapes(die).insert(top.bbox() if index is None else top.bbox_per_layer(index))

# A clock port's label sits on its pin; the mark is 8 um wide around it.
mark = int(4.0 / layout.dbu)
for level in (40, 50, 60, 70):
    index = layout.find_layer(level, 2)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text() and shape.text_string in CLOCKS:
            at = shape.text_pos
            top.shapes(clocks).insert(pya.Box(at.x - mark, at.y - mark, at.x + mark, at.y + mark))
            top.shapes(clocks).insert(pya.Text(shape.text_string, pya.Trans(at.x + mark, at.y + mark)))

# ----------------------------------------------------------------------------
# Layers, bottom first
# ----------------------------------------------------------------------------

styles = [
    (cells, 0xd8d8d8, 0xb0b0b0, False),
    (straps, 0xeeeeff, 0xd0d0f0, True),
    (macros, 0x7d9cc8, 0x2a4a80, False),
    (pins, 0xd04010, 0xd04010, False),
    (die, 0xffffff, 0x000000, True),
    (clocks, 0x10a010, 0x10a010, True),
]

view.clear_layers()
for index, fill, frame, hollow in styles:
    info = layout.get_info(index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if hollow else 0
    node.width = 2 if index == clocks else 1
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(png, 1000, 680)
print(f"picture: {macro_count} macros, clock ports {', '.join(CLOCKS)}")
