"""Stream a routed DEF to GDS with the kit's cell layouts.

Usage: stream_gds.py DEF GDS TOP LEF[,LEF...] CELL_GDS[,CELL_GDS...]

Cells that only have an abstract (the SRAM stand-ins) stay empty and are listed. Any other empty cell
fails the run, as does a cell left without a parent.
"""

import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    def_file, gds_file, top_name, lefs, gds_files = sys.argv[1:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Read the DEF with the technology's layer map and absolute LEF paths
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs.split(",")]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"stream: no cell {top_name} in {def_file}")
    print(f"stream: read {def_file}")

    # Replace the abstracts by the cell layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    # A hardened block's GDS holds kit cells too: later copies replace earlier ones instead of adding to them
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for gds in gds_files.split(","):
        layout.read(gds, merge)
        print(f"stream: merged {gds}")

    # Keep only the design's tree
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)
    errors = 0
    for cell in result.each_cell():
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"stream: orphan cell {cell.name}")
            errors += 1
        if cell.is_empty():
            if cell.name.startswith("fake"):
                print(f"stream: {cell.name} has no layout and stays a black box")
            else:
                print(f"stream: {cell.name} has no layout")
                errors += 1
    if errors:
        sys.exit(f"stream: {errors} errors, no GDS written")
    # No dates in the header, so that the same layout always streams to the same bytes: sign-off
    # compares a partition's GDS at the top with the one its own run read.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    result.write(gds_file, options)
    print(f"stream: wrote {gds_file}")


if __name__ == "__main__":
    main()
