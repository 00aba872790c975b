#!/usr/bin/env python3
"""Streams the routed DEF to GDS with the cells' own layouts, and checks the result."""

import argparse
import fnmatch
import mmap
import re
import sys

import klayout.db as db

# ASAP7 layers: LEF name to GDS layer, drawn on datatype 0
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
CUTS = {"V0": 18, "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
OUTLINE = (235, 0)


def layer_map():
    lines = [f"{name} : {number}/0" for name, number in {**METALS, **CUTS}.items()]
    for name, number in METALS.items():
        lines.append(f"{name}.PIN : {number}/{PIN_DATATYPE}")
        lines.append(f"{name}.LABEL : {number}/{LABEL_DATATYPE}")
    lines.append(f"OUTLINE : {OUTLINE[0]}/{OUTLINE[1]}")
    return db.LayerMap.from_string("\n".join(lines))


def read_def(def_path, lef_paths):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.layer_map = layer_map()
    config.create_other_layers = False
    config.dbu = 0.00025

    # LEF files are given by their full paths. A path relative to the DEF's folder that
    # does not resolve costs every via of the design, with only a warning.
    config.lef_files = lef_paths
    config.read_lef_with_def = False

    # Macros are drawn from their LEF here. The cells that have a layout are replaced
    # afterwards, and the black boxes are emptied.
    config.macro_resolution_mode = 1
    config.produce_routing = True
    config.routing_suffix = ""
    config.routing_datatype = 0
    config.produce_special_routing = True
    config.special_routing_suffix = ""
    config.special_routing_datatype = 0
    config.produce_via_geometry = True
    config.via_geometry_suffix = ""
    config.via_geometry_datatype = 0
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = PIN_DATATYPE
    config.produce_lef_pins = True
    config.lef_pins_suffix = ".PIN"
    config.lef_pins_datatype = PIN_DATATYPE
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = LABEL_DATATYPE
    config.produce_lef_labels = True
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_net_names = True
    config.produce_inst_names = True

    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def vias_used(def_path):
    """Names of the vias that the routing of the DEF places, with their counts."""
    words = {b"RECT", b"VIRTUAL", b"NEW", b"MASK"}
    found = {}
    with open(def_path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        for section in (b"SPECIALNETS", b"NETS"):
            start = data.find(b"\n" + section + b" ")
            end = data.find(b"\nEND " + section, start)
            if start < 0 or end < 0:
                continue
            for match in re.finditer(rb"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s;()]*)", data[start:end]):
                name = match.group(1)
                if name not in words:
                    found[name.decode()] = found.get(name.decode(), 0) + 1
    return found


def library_cells(gds_paths):
    cells = {}
    libraries = []
    for path in gds_paths:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            cells.setdefault(cell.name, cell)
    return cells, libraries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--black-box", action="append", default=[], help="masters without a layout, as patterns")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_path, args.lef)
    tops = [cell.name for cell in layout.top_cells()]
    failures = []
    if tops != [args.top]:
        failures.append(f"top cells {tops}, expected only {args.top}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_path}")

    # cells from their own layouts
    # Every LEF macro placed in the design needs a layout, or must be named a black box.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    cells, _libraries = library_cells(args.gds)
    replaced = 0
    boxes = []

    # Shapes are copied layer by layer. A copy of the cell tree would sort the millions of
    # instances of the top cell again after every cell.
    layout.start_changes()
    for cell in list(layout.each_cell()):
        if cell.name not in macros:
            continue
        source = cells.get(cell.name)
        if source is not None:
            if source.child_cells() > 0:
                failures.append(f"{cell.name} holds cells of its own, which this script does not copy")
            cell.clear()
            for index in source.layout().layer_indexes():
                target = layout.layer(source.layout().get_info(index))
                cell.shapes(target).insert(source.shapes(index))
            replaced += 1
        elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.black_box):
            # A memory without a layout stays an empty cell, as in the stock flow. Drawn from
            # its abstract, its pins count as a layout, and its own pin-to-strap gaps of
            # 24 nm are then judged as spacing markers of the block.
            cell.clear()
            boxes.append(cell.name)
        elif cell.parent_cells() > 0:
            failures.append(f"no layout for {cell.name}")

    layout.end_changes()

    # cuts and wires of the routing, counted outside the library cells
    skipped = [layout.cell(name).cell_index() for name in set(cells) | set(boxes) if layout.cell(name) is not None]
    counts = {}
    for name, number in {**CUTS, **METALS}.items():
        index = layout.find_layer(number, 0)
        if index is None:
            counts[name] = 0
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index)
        shapes.unselect_cells(skipped)
        counts[name] = db.Region(shapes).count()
    print("routing shapes: " + ", ".join(f"{name} {counts[name]}" for name in list(CUTS) + list(METALS)))

    # Every via that the DEF places must have come through with its cuts. A via whose
    # definition was not found is dropped by the reader with only a warning.
    cut_layers = [layout.find_layer(number, 0) for number in CUTS.values()]
    used = vias_used(args.def_path)
    for name, count in sorted(used.items()):
        cell = layout.cell("VIA_" + name)
        if cell is None or not any(index is not None and not cell.shapes(index).is_empty() for index in cut_layers):
            failures.append(f"via {name}, placed {count} times in the DEF, has no cuts in the layout")
    print(f"vias: {len(used)} kinds placed {sum(used.values())} times in the DEF")
    print(f"cells from layouts: {replaced}, without a layout: {', '.join(sorted(boxes)) or 'none'}")

    layout.write(args.out)
    print(f"wrote {args.out}")
    if failures:
        for failure in failures:
            print(f"gds: {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
