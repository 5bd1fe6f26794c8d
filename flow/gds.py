#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the platform's layer map and the cells' own layouts."""
import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's reader settings, with the LEF files named in full: a .lyt names them
    # relative to the DEF's folder, and vias go missing with only a warning where they don't resolve.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = args.gds
    lefdef.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every cell placed by the DEF must come from a layout, except those allowed to be empty,
    # which stay as cells without shapes, as the kit gives them no layout.
    emptied = []
    missing = []
    for cell in layout.each_cell():
        if not cell.is_ghost_cell():
            continue
        if args.empty and fnmatch.fnmatch(cell.name, args.empty):
            cell.ghost_cell = False
            emptied.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit("GDS: no layout for cells %s" % ", ".join(sorted(missing)))

    layout.write(args.out)
    print("GDS: %s, top cell %s, %d cells, empty: %s"
          % (args.out, top.name, layout.cells(), ", ".join(sorted(emptied)) or "none"))


if __name__ == "__main__":
    main()
