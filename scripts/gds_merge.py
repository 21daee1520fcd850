# ----------------------------------------------------------------------
# gds_merge.py
# Streams a routed DEF and merges cell layouts
# ----------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

LAYER_MAP = [
    ("BOUNDARY", 100, 0), ("DIEAREA", 235, 0), ("GATE", 7, 0), ("COMP", 101, 0),
    ("V0", 18, 0), ("V1", 21, 0), ("V2", 25, 0), ("V3", 35, 0), ("V4", 45, 0),
    ("V5", 55, 0), ("V6", 65, 0), ("V7", 75, 0), ("V8", 85, 0), ("V9", 95, 0),
]
METALS = [("M%d" % index, 10 * index) for index in range(2, 10)] + [("M1", 19)]


def reader_options(lefs, layouts):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.macro_layout_files = layouts
    config.read_lef_with_def = False
    config.dbu = 0.00025

    # LEF geometry never stands in for a cell: a macro without a layout
    # stays an empty black box
    config.macro_resolution_mode = 2

    config.produce_net_names = True
    config.produce_inst_names = True
    config.produce_cell_outlines = True
    config.cell_outline_layer = "DIEAREA (235/0)"
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_via_geometry = True
    config.via_geometry_datatype = 0
    config.via_geometry_suffix = ""
    config.produce_pins = True
    config.pins_datatype = 251
    config.pins_suffix = ".PIN"
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = True
    config.labels_datatype = 2
    config.labels_suffix = ".LABEL"
    config.produce_routing = True
    config.routing_datatype = 0
    config.routing_suffix = ""

    text = []
    for name, layer, datatype in LAYER_MAP:
        text.append("%s : %d/%d" % (name, layer, datatype))
    for name, layer in METALS:
        text.append("%s : %d/0" % (name, layer))
        text.append("%s.PIN : %d/251" % (name, layer))
        text.append("%s.LABEL : %d/2" % (name, layer))
    config.layer_map = db.LayerMap.from_string("\n".join(text))
    config.create_other_layers = False

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--empty", action="append", default=[], help="macros allowed without a layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The reader takes relative paths from the DEF's folder
    lefs = [os.path.abspath(path) for path in args.lef]
    layouts = [os.path.abspath(path) for path in args.gds]
    for path in lefs + layouts:
        if not os.path.isfile(path):
            sys.exit("gds_merge: no file %s" % path)

    # Without the technology LEF the DEF's vias have no layers, and the
    # reader drops them with warnings alone
    with open(lefs[0]) as first:
        if "TYPE ROUTING" not in first.read():
            sys.exit("gds_merge: the first LEF, %s, is not a technology LEF" % lefs[0])

    layout = db.Layout()
    layout.read(args.def_file, reader_options(lefs, layouts))
    top = layout.cell(args.top)
    if top is None:
        sys.exit("gds_merge: no cell %s in %s" % (args.top, args.def_file))

    # Every instantiated cell needs a layout, except the listed black boxes
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and cell.name not in args.empty:
            missing.append(cell.name)
    if missing:
        sys.exit("gds_merge: no layout for %s" % ", ".join(sorted(missing)))

    layout.write(args.out)
    print("gds_merge: %s written, %d cells" % (args.out, layout.cells()))


if __name__ == "__main__":
    main()
