import argparse
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--gds", action="append", default=[], required=True)
    parser.add_argument("--black-box", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH THE PLATFORM'S LAYER MAP
    # The LEF files are given by absolute path, because the technology file's paths count from
    # the DEF's folder and a miss loses every via with only a warning.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = True
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # The DEF reader draws each cell from its LEF. Those drawings are cleared and the cells'
    # GDS read over them, so every cell stays an instance with its real layout.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(layout.cell(args.top))

    black_box = re.compile(args.black_box) if args.black_box else None
    errors = []
    for cell in result.each_cell():
        if cell.is_empty() and not (black_box and black_box.fullmatch(cell.name)):
            errors.append(f"cell {cell.name} has no layout")
        if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is not placed")

    # BLOCK PINS
    # The DEF reader puts the block's pins on the pin datatype alone. They are copied onto the
    # drawn metal, so that the top's wires that end on a pin meet metal.
    copied = 0
    for info in list(result.layer_infos()):
        if info.datatype != PIN_DATATYPE:
            continue
        source = result.layer(info)
        target = result.layer(info.layer, DRAWN_DATATYPE)
        shapes = result_top.shapes(source)
        for shape in shapes.each():
            result_top.shapes(target).insert(shape)
            copied += 1
    if copied == 0:
        errors.append("no pin shapes found in the top cell")

    if errors:
        sys.exit("stream: " + "\n stream: ".join(errors))

    result.write(args.out)
    print(f"stream: {args.out}, {sum(1 for _ in result.each_cell())} cells, {copied} pin shapes copied to drawn metal")


if __name__ == "__main__":
    main()
