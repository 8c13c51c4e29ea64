"""GDS stream of the routed block"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="^$")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's layer map
    # The LEF files are given by full path, because the technology file looks for
    # them beside the DEF and drops every via it cannot find with a warning only.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = args.map
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    print(f"stream: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Fill the cells from their layouts
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for gds in args.gds:
        print(f"stream: merging {gds}")
        layout.read(gds, merge)

    # Check that every cell has a layout
    allowed = re.compile(args.allow_empty)
    used = [layout.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in used if cell.is_empty() and not allowed.search(cell.name))
    if empty:
        print(f"stream: {len(empty)} cells have no layout: {' '.join(empty[:20])}", file=sys.stderr)
        return 1

    # Write the top cell and its tree
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"stream: wrote {args.out} with {len(used)} cells under {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
