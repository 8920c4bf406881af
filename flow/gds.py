#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    platform = os.path.abspath(args.platform)
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config

    # the technology file names its LEF relative to the DEF's folder, and vias are lost without it,
    # so every LEF is given by its full path
    lef = os.path.join(platform, "lef")
    config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + sorted(
        glob.glob(os.path.join(lef, "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
        os.path.join(lef, "fakeregfile_128x64.lef"), os.path.join(lef, "fakeregfile_64x64.lef")]
    config.paths_relative_to_cwd = True

    # cells come in as empty shells by their FOREIGN names, to be filled from the kit's GDS
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"gds: {len(top)} top cells after reading {args.def_file}")
    top = top[0]
    print(f"gds: read {args.def_file}, top cell {top.name}")

    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for vt in ("R", "L", "SL"):
        gds = os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
        layout.read(gds, cell_options)
        print(f"gds: merged {gds}")

    # a cell of the design with no layout is an error unless it is allowed
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = set(top.called_cells())
    empty = []
    for index in used:
        cell = layout.cell(index)
        if cell.bbox().empty() and not cell.name.startswith("VIA"):
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and stays empty")
            else:
                empty.append(cell.name)
    if empty:
        sys.exit("gds: no layout for " + " ".join(sorted(empty)))

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.output, save)
    print(f"gds: wrote {args.output} with {len(used)} cells under {top.name}")


if __name__ == "__main__":
    main()
