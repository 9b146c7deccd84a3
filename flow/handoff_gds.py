import os
import sys

import pya

handoff = os.path.abspath(handoff)
kit = os.path.abspath(kit)
faults = []


def fault(text):
    faults.append(text)
    print(f"handoff_gds: FAIL {text}")


def read(path, options=None):
    if not os.path.isfile(path):
        fault(f"{path} not found")
        return None
    layout = pya.Layout()
    if options is None:
        layout.read(path)
    else:
        layout.read(path, options)
    return layout


# shapes a layer and instances a cell, with the $1 that a copied cell takes dropped
def contents(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            counts[str(layout.get_info(index))] = size
    children = {}
    for instance in cell.each_inst():
        name = instance.cell.name.split("$")[0]
        children[name] = children.get(name, 0) + instance.size()
    return counts, children


# pin shapes and labels of a cell, by layer
def pins(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype not in (2, 251):
            continue
        items = []
        for shape in cell.shapes(index).each():
            items.append(shape.text_string if shape.is_text() else str(shape.dbox))
        if items:
            found[f"{info.layer}/{info.datatype}"] = sorted(items)
    return found


technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
lef_options = technology.load_layout_options
lef_options.lefdef_config.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]

streams = {}
for level in ("frx_lane", "frx_top"):
    gds = read(os.path.join(handoff, f"{level}.gds"))
    lef = read(os.path.join(handoff, f"{level}.lef"), lef_options)
    if gds is None or lef is None:
        continue
    streams[level] = gds
    tops = [cell.name for cell in gds.top_cells()]
    if tops != [level]:
        fault(f"{level}.gds has top cells {tops}")
        continue
    top = gds.top_cell()
    abstract = lef.cell(level)
    if abstract is None:
        fault(f"{level}.lef read by KLayout holds no cell {level}")
        continue
    if top.dbbox() != abstract.dbbox():
        fault(f"{level}.gds spans {top.dbbox()} and its abstract {abstract.dbbox()}")
    stream_pins = pins(gds, top)
    abstract_pins = pins(lef, abstract)
    if stream_pins != abstract_pins:
        layers = sorted(set(stream_pins) | set(abstract_pins))
        differ = [layer for layer in layers if stream_pins.get(layer) != abstract_pins.get(layer)]
        fault(f"{level} pins and labels differ between GDS and LEF on {differ}")
    shapes = sum(len(items) for layer, items in abstract_pins.items() if layer.endswith("/251"))
    print(f"handoff_gds: {level}.gds top cell {level}, {gds.cells()} cells, {top.dbbox()} um, {shapes} pin shapes")

# four lanes placed in the top, each the lane's own layout
top_stream = streams.get("frx_top")
lane_stream = streams.get("frx_lane")
if top_stream is not None and lane_stream is not None:
    top = top_stream.cell("frx_top")
    lane = top_stream.cell("frx_lane")
    placements = [instance for instance in top.each_inst() if instance.cell.name == "frx_lane"]
    for instance in placements:
        print(f"handoff_gds: frx_top places frx_lane at {instance.dcplx_trans}, {instance.dbbox()}")
    if len(placements) != 4:
        fault(f"frx_top places frx_lane {len(placements)} times")
    if lane is None or lane.is_empty() or lane.child_cells() == 0:
        fault("cell frx_lane in frx_top.gds has no geometry")
    else:
        own = lane_stream.cell("frx_lane")
        if contents(top_stream, lane) != contents(lane_stream, own):
            fault("cell frx_lane in frx_top.gds differs from frx_lane.gds")
        differ = []
        for index in lane.each_child_cell():
            child = top_stream.cell(index)
            own_child = lane_stream.cell(child.name.split("$")[0])
            if own_child is None or contents(top_stream, child) != contents(lane_stream, own_child):
                differ.append(child.name)
        if differ:
            fault(f"cells of frx_lane in frx_top.gds differ from frx_lane.gds: {differ[:5]}")
        counts, children = contents(top_stream, lane)
        print(f"handoff_gds: frx_lane in frx_top.gds holds {sum(counts.values())} shapes on {len(counts)} layers "
              f"and {sum(children.values())} instances of {len(children)} cells")
    renamed = sorted(cell.name for cell in top_stream.each_cell() if "$" in cell.name)
    print(f"handoff_gds: {len(renamed)} cells of frx_top.gds are lane copies of kit cells, such as {renamed[:2]}")

if faults:
    print(f"handoff_gds: FAIL, {len(faults)} faults")
    sys.exit(1)
print("handoff_gds: PASS")
