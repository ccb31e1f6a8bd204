"""GDS merge of the routed design."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file, for its LEF and DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' layouts")
    parser.add_argument("--allow-empty", default="", help="pattern of masters that have no layout and stay empty")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--drawn-datatype", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the DEF with the kit's layer map, cells as LEF abstracts
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}, {layout.cells()} cells")

    # index the cells' layouts
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        print(f"gds: read {path}, {library.cells()} cells")

    # list the LEF's masters; the DEF reader's other cells are vias and stay as drawn
    masters = set()
    for path in args.lef:
        with open(path) as lef:
            masters.update(match.group(1) for match in re.finditer(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

    # replace each abstract by its layout; a master without one fails unless it may stay empty
    empty = re.compile(args.allow_empty) if args.allow_empty else None
    missing, replaced, emptied = [], 0, []
    for cell in list(layout.each_cell()):
        if cell.name not in masters:
            continue
        source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
            replaced += 1
        elif empty is not None and empty.fullmatch(cell.name):
            cell.clear()
            emptied.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        print(f"gds: no layout for {', '.join(sorted(missing))}", file=sys.stderr)
        return 1
    print(f"gds: {replaced} cells from the kit, left empty as black boxes: {', '.join(sorted(emptied)) or 'none'}")

    # draw the top cell's pins on the drawn metal too, so that the rule deck sees them
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != args.pin_datatype:
            continue
        drawn = layout.layer(info.layer, args.drawn_datatype)
        shapes = top.shapes(index)
        top.shapes(drawn).insert(shapes)
        copied += shapes.size()
    print(f"gds: {copied} pin shapes drawn on datatype {args.drawn_datatype} beside {args.pin_datatype}")

    # write GDS whatever the file's suffix, since make writes a temporary name first
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
