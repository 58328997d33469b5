"""GDS merge."""

import argparse
import os
import re
import sys

import klayout.db as db


def drawing(layout, cell):
    """Each layer's shapes of a cell and its children, in microns"""
    shapes = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = sorted(str(polygon.to_dtype(layout.dbu)) for polygon in region.merged().each())
    return shapes


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF and merge the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files that hold the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with every macro as an empty placeholder. The LEF paths
    # are made absolute, since the reader takes relative ones from the
    # DEF's folder and a missing file only costs a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {layout.cells()} cells")

    # Fill the placeholders from the cell libraries. A cell that an earlier
    # file already gave is kept as it is, so both must draw it alike: a
    # partition's GDS repeats the kit's cells and the vias of its own DEF.
    # A via of the partition's DEF may share its name with a different via
    # of this DEF, since both take their names from the via's rows and
    # columns, so such a via is renamed after the partition.
    for path in args.gds:
        other = db.Layout()
        other.read(path)
        source = path
        renamed = 0
        for cell in list(other.each_cell()):
            if layout.has_cell(cell.name) and not layout.cell(cell.name).is_ghost_cell():
                if drawing(layout, layout.cell(cell.name)) != drawing(other, cell):
                    if not cell.name.startswith("VIA"):
                        print(f"{path} draws {cell.name} unlike an earlier file", file=sys.stderr)
                        return 1
                    cell.name = f"{other.top_cell().name}_{cell.name}"
                    renamed += 1
        if renamed:
            source = f"{args.out}.{os.path.basename(path)}"
            other.write(source)
            print(f"{path}: {renamed} vias renamed after {other.top_cell().name}")
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
        layout.read(source, merge)
        if source != path:
            os.remove(source)
        print(f"merged {path}")

    # Stop on a used cell without layout, other than the allowed ones
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.bbox().empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"{cell.name} has no layout and stays an empty cell")
                cell.ghost_cell = False
            else:
                missing.append(cell.name)
    if missing:
        print(f"cells without layout: {', '.join(sorted(missing))}", file=sys.stderr)
        return 1

    # Write the top cell and what it uses
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"wrote {args.out}: {len(top.called_cells())} cells under {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
