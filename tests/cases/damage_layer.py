# klayout -zz -r damage_layer.py -rd gds_file=IN -rd out_file=OUT -rd layer=NUMBER/DATATYPE [-rd action=add|move]
# One shape on the layer changes, as a stray edit of a frozen layer would leave it: a 0.5 by 0.1 um
# rectangle is added in the top cell, or one of the top cell's own shapes moves one micron east.
import re
import sys

import pya

match = re.fullmatch(r"(\d+)/(\d+)", layer)
if not match:
    sys.exit(f"damage_layer: layer {layer} is not NUMBER/DATATYPE")
action = globals().get("action", "add")

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cells()[0]
index = layout.layer(int(match.group(1)), int(match.group(2)))
um = int(round(1.0 / layout.dbu))

if action == "add":
    # The rectangle goes where the layer holds nothing within 0.2 um, because one that lands on
    # metal already there would leave the merged layer as it was.
    rectangle = pya.Box(0, 0, um // 2, um // 10)
    outline = top.bbox()
    place = None
    for y in range(outline.center().y, outline.top - um, um):
        for x in range(outline.center().x, outline.right - um, um):
            candidate = rectangle.moved(x, y)
            if top.begin_shapes_rec_touching(index, candidate.enlarged(um // 5, um // 5)).at_end():
                place = candidate
                break
        if place:
            break
    if place is None:
        sys.exit(f"damage_layer: no free place for a rectangle on {layer}")
    top.shapes(index).insert(place)
    print(f"damage_layer: added {place.to_dtype(layout.dbu)} on {layer}")
elif action == "move":
    shapes = [shape for shape in top.shapes(index).each() if not shape.is_text()]
    if not shapes:
        sys.exit(f"damage_layer: the top cell has no shape of its own on {layer}")
    before = shapes[0].dbbox()
    shapes[0].transform(pya.Trans(um, 0))
    print(f"damage_layer: moved {before} on {layer} one micron east")
else:
    sys.exit(f"damage_layer: action {action} is neither add nor move")

layout.write(out_file)
