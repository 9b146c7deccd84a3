import glob
import os
import re
import sys

import pya


# KLayout returns 0 for sys.exit with a message, so the code is given apart
def stop(message):
    sys.stderr.write(f"gds: {message}\n")
    sys.exit(1)


kit = os.path.abspath(kit)
block_lefs = [os.path.abspath(path) for path in lefs.split()]
block_gds = [os.path.abspath(path) for path in blocks.split()]

# The .lyt names its LEF files relative to the DEF's folder, and a DEF read
# from anywhere else loses its vias with only a warning. Every LEF is given
# by absolute path in its place.
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += sorted(glob.glob(os.path.join(kit, "lef", "fakeram*.lef")))
lef_files += block_lefs
for path in lef_files:
    if not os.path.isfile(path):
        stop(f"{path} not found")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# The router can end a wire with a few nanometres of segment that carries no
# extension and lies inside the extension of the point before it. KLayout
# joins such a segment into the wire and then ends the whole wire without
# its extension, so the stream would lose a little metal at each of them.
# Such a segment at the end of a wire adds no metal, and it is dropped from
# a copy of the DEF. One that a via follows is kept, since it places the via.
dropped = []


def drop_end_stub(match):
    if abs(int(match.group(1)) - int(match.group(3))) > 9:
        return match.group(0)
    dropped.append(match.group(0))
    return match.group(0)[: match.start(2) - match.start(0)]


with open(def_file) as handle:
    text = handle.read()
wire_end = r"(?=\s*(?:;|NEW\b|\+))"
text = re.sub(r"\( (-?\d+) \* \)(\s+)\( (-?\d+) \* 0 \)" + wire_end, drop_end_stub, text)
text = re.sub(r"\( \* (-?\d+) \)(\s+)\( \* (-?\d+) 0 \)" + wire_end, drop_end_stub, text)
print(f"gds: {len(dropped)} wire end segments inside an extension dropped")
def_copy = out + ".def"
with open(def_copy, "w") as handle:
    handle.write(text)

layout = pya.Layout()
layout.read(def_copy, options)
os.remove(def_copy)
top = layout.cell(design)
if top is None:
    stop(f"{def_file} has no cell {design}")

# cells keep their names and take their layout from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in sorted(glob.glob(os.path.join(kit, "gds", "asap7sc7p5t_28_*.gds"))):
    layout.read(path)

# A hardened block is copied in from its own stream under its own name.
for path in block_gds:
    block = pya.Layout()
    block.read(path)
    source = block.top_cell()
    target = layout.cell(source.name)
    if target is None:
        stop(f"{design} places no {source.name}")
    target.copy_tree(source)

# copy_tree brings the block's standard cells in again as NAME$1, so their
# instances are pointed back at the kit's cells of the same name
standard_cell = re.compile(r"(.+_ASAP7_75t_(?:L|R|SL))\$\d+")
duplicates = 0
for cell in list(layout.each_cell()):
    match = standard_cell.fullmatch(cell.name)
    if match is None:
        continue
    original = layout.cell(match.group(1))
    if original is None:
        stop(f"{cell.name} has no kit cell {match.group(1)}")
    for parent_index in list(cell.each_parent_cell()):
        for instance in list(layout.cell(parent_index).each_inst()):
            if instance.cell_index == cell.cell_index():
                instance.cell_index = original.cell_index()
    layout.delete_cell(cell.cell_index())
    duplicates += 1
print(f"gds: {duplicates} copies of standard cells merged into the kit's cells")

# only what the design places, with the SRAMs left as empty black boxes
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)
faults = []
for cell in final.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        faults.append(f"{cell.name} has no layout")
    if cell.name != design and cell.parent_cells() == 0:
        faults.append(f"{cell.name} is placed nowhere")
if faults:
    stop("\n".join(faults))

final.write(out)
print(f"gds: {out} written with {final.cells()} cells")
