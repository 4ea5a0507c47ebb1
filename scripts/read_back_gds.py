import re
import sys
from collections import Counter, defaultdict

import pya

faults = 0


def fault(text):
    global faults
    faults += 1
    print(f"read_back FAIL gds: {text}")



die = None
pins = defaultdict(list)
cells = Counter()
with open(pins_file) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "die":
            die = tuple(float(value) for value in fields[1:5])
        elif fields[0] == "pin":
            name, use, layer = fields[1:4]
            pins[name].append((use, layer, tuple(float(value) for value in fields[4:8])))
        elif fields[0] == "cell":
            cells[fields[1]] = int(fields[2])
        else:
            sys.exit(f"read_back FAIL gds: line not understood in {pins_file}: {line}")
if die is None or not pins or not cells:
    sys.exit(f"read_back FAIL gds: {pins_file} holds no die, pins or cells")

layout = pya.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if [cell.name for cell in tops] != [top_name]:
    fault(f"top cells {[cell.name for cell in tops]}, not {top_name}")
    sys.exit(1)
top = tops[0]


def box_um(box):
    return tuple(round(value * layout.dbu, 4) for value in (box.left, box.bottom, box.right, box.top))


# pin, label and outline layers by the names in the kit's layer map (M4.PIN, M4.LABEL, DIEAREA)
with open(tech_file) as handle:
    layer_map = {name: (int(number), int(datatype))
                 for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", handle.read())}


def layer_index(name):
    if name not in layer_map:
        sys.exit(f"read_back FAIL gds: {name} is not in the layer map of {tech_file}")
    return layout.find_layer(*layer_map[name])


# outline
outline = layer_index("DIEAREA")
boxes = [box_um(shape.bbox()) for shape in top.shapes(outline).each()] if outline is not None else []
if boxes != [die]:
    fault(f"outline {boxes} against the die {die}")

# pin shapes and labels, by layer
shapes = defaultdict(set)
labels = defaultdict(list)
for layer in sorted({layer for entries in pins.values() for _, layer, _ in entries}):
    index = layer_index(f"{layer}.PIN")
    if index is not None:
        for shape in top.shapes(index).each():
            shapes[(layer, shape.property(1))].add(box_um(shape.bbox()))
    index = layer_index(f"{layer}.LABEL")
    if index is not None:
        for shape in top.shapes(index).each():
            if shape.is_text():
                text = shape.text
                labels[(layer, text.string)].append((text.x * layout.dbu, text.y * layout.dbu))

expected = defaultdict(set)
for name, entries in pins.items():
    for use, layer, box in entries:
        expected[(layer, name)].add(box)
for key in sorted(set(expected) | set(shapes)):
    layer, name = key
    if expected[key] != shapes[key]:
        missing = sorted(expected[key] - shapes[key])
        extra = sorted(shapes[key] - expected[key])
        fault(f"pin {name} on {layer}: {len(shapes[key])} shapes against {len(expected[key])} in the layout, "
              f"missing {missing[:1]}, extra {extra[:1]}")
for name, entries in sorted(pins.items()):
    inside = [
        (layer, x, y)
        for use, layer, box in entries
        for x, y in labels[(layer, name)]
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]
    ]
    if not inside:
        fault(f"pin {name} has no label on its shapes")

# every placed cell of the layout, by master; the SRAMs stay as their abstract, an empty cell
placed = Counter()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA"):
        placed[instance.cell.name] += instance.size() if instance.is_regular_array() else 1
for name in sorted(set(cells) | set(placed)):
    if cells[name] != placed[name]:
        fault(f"{placed[name]} instances of {name} against {cells[name]} in the layout")

signal = sum(1 for entries in pins.values() if entries[0][0] in ("SIGNAL", "CLOCK"))
print(f"gds: outline {die}, {signal} signal pins and {len(pins) - signal} supply pins with "
      f"{sum(len(entries) for entries in pins.values())} shapes, {sum(placed.values())} cells of {len(placed)} masters")
print("read_back FAIL gds" if faults else "read_back PASS gds")
sys.exit(1 if faults else 0)
