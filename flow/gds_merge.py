#!/usr/bin/env python3
# =============================================================================
# gds_merge.py : routed DEF and cell layouts into one GDS
# =============================================================================
"""Stream a routed DEF with the platform's layer map and put the cells'
own layouts in place of their LEF views, keeping every cell an instance."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of cells, macros and blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are made absolute, because the reader counts relative ones
    # from the DEF's folder and passes over a missing file without an error.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    # The reader makes an empty stand-in for a cell that no LEF holds, and
    # places a mirrored one wrongly, so every master must have its LEF.
    known = set()
    for path in args.lef:
        with open(path) as lef:
            known.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    with open(args.def_file) as def_file:
        text = def_file.read()
    components = text[text.find("\nCOMPONENTS"):text.find("\nEND COMPONENTS")]
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))
    if masters - known:
        sys.exit(f"gds_merge: no LEF holds {', '.join(sorted(masters - known))}")

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")

    # LEF views of the cells give way to their layouts; vias stay.
    used = {layout.cell(index).name for index in top.called_cells()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Only the design's own tree is kept.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    faults = []
    for cell in merged.each_cell():
        if cell.name == args.top or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds_merge: {cell.name} has no layout and stays empty (allowed)")
        else:
            faults.append(f"{cell.name} has no layout")
    for cell in merged.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            faults.append(f"{cell.name} is placed nowhere")

    if faults:
        for fault in faults:
            print(f"gds_merge: FAULT: {fault}")
        sys.exit(1)
    # No timestamps, so the same layout always gives the same file.
    saving = db.SaveLayoutOptions()
    saving.gds2_write_timestamps = False
    merged.write(args.out, saving)
    print(f"gds_merge: {len(used)} cells in {args.out}")


if __name__ == "__main__":
    main()
