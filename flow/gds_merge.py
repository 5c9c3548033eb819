#!/usr/bin/env python3
"""Stream a routed level's DEF to GDS with the layouts of its cells and blocks."""
import argparse
import os
import sys

import klayout.db as db

# GDS layer and datatypes of sky130
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
CUTS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}
DRAWING = 20
PIN = 16
LABEL = 5
FILL = 28


def layer_map():
    entries = []
    for name, number in METALS.items():
        entries.append("%s.drawing : %d/%d" % (name, number, DRAWING))
        entries.append("%s.pin : %d/%d" % (name, number, PIN))
        entries.append("%s.label : %d/%d" % (name, number, LABEL))
        entries.append("%s.fill : %d/%d" % (name, number, FILL))
    for name, (number, datatype) in CUTS.items():
        entries.append("%s.drawing : %d/%d" % (name, number, datatype))
    entries.append("prBoundary.boundary : 235/4")
    return db.LayerMap.from_string("\n".join(entries))


def read_def(def_file, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.layer_map = layer_map()
    config.create_other_layers = False
    # The reader takes relative paths from the DEF's folder
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "prBoundary.boundary"
    config.produce_via_geometry = True
    config.via_geometry_suffix = ".drawing"
    config.produce_routing = True
    config.routing_suffix = ".drawing"
    config.produce_special_routing = True
    config.special_routing_suffix = ".drawing"
    config.produce_pins = True
    config.pins_suffix = ".pin"
    config.produce_lef_pins = True
    config.lef_pins_suffix = ".pin"
    config.produce_fills = True
    config.fills_suffix = ".fill"
    config.produce_labels = True
    config.labels_suffix = ".label"
    config.produce_lef_labels = True
    config.lef_labels_suffix = ".label"
    config.produce_net_names = False
    config.produce_inst_names = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, arguments.lef)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit("gds_merge.py: no top cell %s" % arguments.top)

    # Cell layouts
    # Each placed cell or block loses the pins that the DEF reader drew from
    # its LEF and takes the cells of the same name from the GDS files. A
    # black box keeps its LEF pins and labels alone.
    placed = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA_"):
            placed[cell.name] = cell
    for name, cell in placed.items():
        if name not in arguments.black_box:
            cell.clear_shapes()
        else:
            print("black box %s: pins and labels from its LEF" % name)
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for gds in arguments.gds:
        layout.read(gds, options)
    missing = [name for name, cell in placed.items()
               if name not in arguments.black_box and cell.bbox().empty()]
    if missing:
        sys.exit("gds_merge.py: no layout for %s" % ", ".join(sorted(missing)))

    # Cells of the libraries that the level does not use
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Pin shapes of the top cell are drawn metal too, or wires of the level
    # above stop short of them.
    copied = 0
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        for shape in top.shapes(pin).each():
            if shape.is_text():
                continue
            top.shapes(drawing).insert(shape)
            copied += 1
    print("top pins copied to drawing: %d shapes" % copied)

    # No time stamps in the library and structure headers, so that a rebuild
    # gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)
    print("wrote %s" % arguments.output)


if __name__ == "__main__":
    main()
