import glob
import os
import sys

try:
    import pya as db
    import pya as lay
except ImportError:
    import klayout.db as db
    import klayout.lay as lay

KIT = os.environ.get("KIT", "build/kit/asap7")


def fail(text):
    print(f"picture: FAIL {text}")
    sys.exit(1)


def arguments():
    names = globals()
    if "layout" in names and "output" in names:
        return names["layout"], names["output"], int(names.get("width", 1000))
    if len(sys.argv) not in (3, 4):
        fail("usage: picture.py LAYOUT OUTPUT.png [WIDTH]")
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 1000
    return sys.argv[1], sys.argv[2], width


def load(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"cannot read {path}")
    options = db.LoadLayoutOptions()
    if path.endswith(".def") or path.endswith(".def.gz"):
        config = db.LEFDEFReaderConfiguration()
        lefs = [f"{KIT}/lef/asap7_tech_1x_201209.lef"]
        lefs += sorted(glob.glob(f"{KIT}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
        lefs += sorted(glob.glob(f"{KIT}/lef/fakeram*.lef"))
        lane_lef = "build/frx_lane/views/frx_lane.lef"
        if os.path.isfile(lane_lef):
            lefs.append(lane_lef)
        missing = [lef for lef in lefs if not os.path.isfile(lef)]
        if missing:
            fail(f"missing LEF {missing[0]}")
        # klayout looks for relative LEF paths beside the DEF
        config.lef_files = [os.path.abspath(lef) for lef in lefs]
        config.read_lef_with_def = False
        config.produce_labels = False
        config.produce_lef_labels = False
        # the power grid would hide the placement
        config.produce_special_routing = False
        options.lefdef_config = config
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"{path} does not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].bbox().empty():
        fail(f"{path} holds no single drawn top cell")
    return layout, tops[0]


def main():
    path, output, width = arguments()
    layout, top = load(path)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.add_missing_layers()
    view.set_config("cell-box-text-visible", "false")
    view.set_config("cell-box-visible", "true")
    view.set_config("cell-box-color", "#3050a0")
    view.set_config("text-visible", "false")
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.zoom_fit()

    # height follows the die outline
    box = top.dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(output, width, height)
    if not os.path.isfile(output) or os.path.getsize(output) == 0:
        fail(f"no image written to {output}")
    print(f"picture: {path} cell {top.name} to {output} ({width} x {height} px)")


main()
