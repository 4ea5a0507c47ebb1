import fnmatch
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import pya


def fail(text):
    print(f"gds_layer_diff: FAIL {text}")
    sys.exit(1)


settings = globals()
for name in ("before", "after", "top_name", "out_file"):
    if not settings.get(name):
        fail(f"-rd {name}= is not given")
frozen_names = settings.get("expect_unchanged", "").split()
threads = int(settings.get("threads", "4"))
xor_every_layer = settings.get("xor_every_layer", "0") == "1"

# A failed compare leaves no table behind, so that an older table is never taken for this one.
if os.path.exists(out_file):
    os.remove(out_file)

# layer names
# The first map that names a layer wins. By default these are the kit's technology file, whose
# map the GDS merge used, and then its layer properties for the cell layers it leaves out.
kit_maps = f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7/KLayout/asap7"
map_files = settings.get("layer_map", "").split() or [f"{kit_maps}.lyt", f"{kit_maps}.lyp"]
purposes = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
layer_names = {}
for path in map_files:
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"layer map {path}: {error.strerror}")
    entries = []
    if path.endswith(".lyt"):
        entries = [(name, int(number), int(datatype))
                   for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)]
    elif path.endswith(".lyp"):
        for properties in ElementTree.fromstring(text).iter("properties"):
            source = re.match(r"(\d+)/(\d+)", properties.findtext("source", ""))
            words = re.sub(r"^\s*\d+\s*/\s*\d+", "", properties.findtext("name", "")).split()
            if not source or not words:
                continue
            if len(words) > 1 and words[-1].lower() in purposes:
                name = "_".join(words[:-1]) + purposes[words[-1].lower()]
            else:
                name = "_".join(words)
            entries.append((name, int(source.group(1)), int(source.group(2))))
    else:
        for line in text.splitlines():
            line = line.split("#")[0]
            numbers = re.search(r"(\d+)/(\d+)", line)
            name = re.search(r"(?<![\w/])([A-Za-z][\w.]*)", line)
            if numbers and name:
                entries.append((name.group(1), int(numbers.group(1)), int(numbers.group(2))))
    if not entries:
        fail(f"layer map {path} names no layer")
    for name, number, datatype in entries:
        layer_names.setdefault((number, datatype), name)


def layer_name(key):
    return layer_names.get(key, f"{key[0]}/{key[1]}")


# both layouts
def read_layout(path, role):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{role} {path} cannot be read: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{role} {path} has no cell {top_name}")
    return layout, top


before_layout, before_top = read_layout(before, "before")
after_layout, after_top = read_layout(after, "after")
if before_layout.dbu != after_layout.dbu:
    fail(f"database units differ, {before_layout.dbu} um before and {after_layout.dbu} um after")
dbu = before_layout.dbu


# A layer counts as present where the top cell or any cell below it has a shape or label on it.
def present_layers(layout, top):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes() if not top.bbox(index).empty()}


keys = sorted(present_layers(before_layout, before_top) | present_layers(after_layout, after_top))
if not keys:
    fail(f"no layer has a shape below {top_name} in either file")

# frozen layers
frozen = set()
for pattern in frozen_names:
    if re.fullmatch(r"\d+/\d+", pattern):
        frozen.add(tuple(int(value) for value in pattern.split("/")))
        continue
    matches = {key for key, name in layer_names.items() if fnmatch.fnmatch(name.lower(), pattern.lower())}
    if not matches:
        fail(f"expect_unchanged names {pattern}, which is no layer of the map")
    frozen |= matches

# cell hierarchy
# Every cell below the top is compared with its namesake by content, and the top's instances are
# grouped by the cell they place. A layer whose own top shapes, cells and placements are all the
# same in both files is the same when flat, and needs no XOR. The cells listed as differing
# cannot be told apart from a moved instance in the layer table.
def hierarchy(layout, top):
    contents = {}
    for index in top.called_cells():
        cell = layout.cell(index)
        shapes = []
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            for shape in cell.shapes(layer).each():
                geometry = shape.text if shape.is_text() else shape.polygon
                shapes.append(f"{info.layer}/{info.datatype} {geometry}")
        shapes += [instance.to_s(True) for instance in cell.each_inst()]
        contents[cell.name] = sorted(shapes)
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    placements = defaultdict(list)
    members = Counter()
    for instance in top.each_inst():
        name = names[instance.cell_index]
        placements[name].append(instance.to_s(True))
        members[name] += instance.size()
    for entries in placements.values():
        entries.sort()
    return contents, placements, members


before_contents, before_placements, before_members = hierarchy(before_layout, before_top)
after_contents, after_placements, after_members = hierarchy(after_layout, after_top)
common_cells = sorted(set(before_contents) & set(after_contents))
differing_cells = {name for name in common_cells if before_contents[name] != after_contents[name]}
only_before = sorted(set(before_contents) - set(after_contents))
only_after = sorted(set(after_contents) - set(before_contents))
print(f"gds_layer_diff: {len(common_cells)} cells below {top_name} in both files, {len(differing_cells)} differ"
      f"{': ' + ' '.join(sorted(differing_cells)) if differing_cells else ''}")
if only_before or only_after:
    print(f"gds_layer_diff: cells only before: {' '.join(only_before) or 'none'}, "
          f"only after: {' '.join(only_after) or 'none'}")
del before_contents, after_contents


def layer_cells(layout, top, index):
    return {layout.cell(cell).name for cell in top.called_cells() if not layout.cell(cell).bbox(index).empty()}


def top_shapes(top, index):
    return sorted(str(shape.text if shape.is_text() else shape.polygon) for shape in top.shapes(index).each())


def same_hierarchy(key):
    before_index = before_layout.layer(*key)
    after_index = after_layout.layer(*key)
    cells = layer_cells(before_layout, before_top, before_index)
    if cells != layer_cells(after_layout, after_top, after_index) or cells & differing_cells:
        return False
    if any(before_placements[name] != after_placements[name] for name in cells):
        return False
    return top_shapes(before_top, before_index) == top_shapes(after_top, after_index)


def flat_count(layout, top, members, key):
    index = layout.layer(*key)
    counts = {}

    def count(cell):
        if cell.bbox(index).empty():
            return 0
        if cell.cell_index() not in counts:
            counts[cell.cell_index()] = cell.shapes(index).size() + sum(
                count(layout.cell(instance.cell_index)) * instance.size() for instance in cell.each_inst())
        return counts[cell.cell_index()]

    return top.shapes(index).size() + sum(count(layout.cell(name)) * number for name, number in members.items())


# layer compare
# Both regions live in one deep shape store, so the XOR keeps to the cell hierarchy as far as it can.
store = pya.DeepShapeStore()
store.threads = threads


def layer_shapes(layout, top, key):
    index = layout.layer(*key)
    region = pya.Region(top.begin_shapes_rec(index), store)
    labels = Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = pya.Shapes.STexts
    while not iterator.at_end():
        labels[str(iterator.shape().text.transformed(iterator.trans()))] += 1
        iterator.next()
    return region, labels


rows = []
changed = []
for key in keys:
    area = 0.0
    labels_differing = 0
    method = "hierarchy"
    if xor_every_layer or not same_hierarchy(key):
        method = "xor"
        before_region, before_labels = layer_shapes(before_layout, before_top, key)
        after_region, after_labels = layer_shapes(after_layout, after_top, key)
        difference = before_region ^ after_region
        area = difference.area() * dbu * dbu
        labels_differing = sum(((before_labels - after_labels) + (after_labels - before_labels)).values())
        if not difference.is_empty() or labels_differing > 0:
            changed.append(key)
        del before_region, after_region, difference
    rows.append([layer_name(key), f"{key[0]}/{key[1]}",
                 flat_count(before_layout, before_top, before_members, key),
                 flat_count(after_layout, after_top, after_members, key),
                 f"{area:.8f}", labels_differing, "yes" if key in changed else "no", method])

with open(out_file, "w") as handle:
    handle.write("layer\tnumber\tshapes_before\tshapes_after\txor_area_um2\tlabels_differing\tchanged\tcompared_by\n")
    for row in rows:
        handle.write("\t".join(str(value) for value in row) + "\n")

# verdict
changed_names = " ".join(layer_name(key) for key in changed) or "none"
print(f"gds_layer_diff: {len(rows)} layers compared, {len(changed)} changed: {changed_names}")
if frozen:
    frozen_changed = [layer_name(key) for key in changed if key in frozen]
    frozen_list = " ".join(sorted(layer_name(key) for key in frozen))
    if frozen_changed:
        fail(f"layers expected unchanged have changed: {' '.join(frozen_changed)}")
    print(f"gds_layer_diff: PASS none of the layers expected unchanged has changed ({frozen_list})")
