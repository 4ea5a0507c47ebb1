# klayout -zz -r damage_gds.py -rd gds_file=IN -rd out_file=OUT -rd pin=NAME
# The pin's shapes and labels on every layer move one micron east, as a stale or edited GDS would have
# them.
import sys

import pya

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cells()[0]
step = int(round(1.0 / layout.dbu))
moved = 0
for index in layout.layer_indexes():
    for shape in top.shapes(index).each():
        if shape.property(1) == pin or (shape.is_text() and shape.text.string == pin):
            shape.transform(pya.Trans(step, 0))
            moved += 1
if not moved:
    sys.exit(f"no shape of {pin} in {gds_file}")
print(f"gds: moved {moved} shapes of {pin} one micron east")
layout.write(out_file)
