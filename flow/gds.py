#!/usr/bin/env python3
"""GDS of the routed block from its DEF and the cells' own layouts"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", help="routed DEF")
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    # Name the LEF files here: the technology file gives them relative to
    # the DEF's folder, and a DEF read from elsewhere would lose its vias
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    print(f"reading {args.def_path}", flush=True)
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()

    # Put each cell's drawn layout in place of the abstract that the LEF gave
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            if not layout.has_cell(source.name) or source.name in drawn:
                continue
            target = layout.cell(source.name)
            target.clear()
            target.copy_tree(source)
            drawn.add(source.name)
    used = {layout.cell(index).name for index in top.called_cells()}
    # Vias that the DEF defines are drawn from it; the rest must have a layout
    abstract = sorted(name for name in used - drawn if not name.startswith("VIA_"))
    print(f"{len(drawn & used)} cells drawn from their layouts; kept as LEF abstracts: {' '.join(abstract) or 'none'}")
    if any(not name.startswith("fakeram") for name in abstract):
        sys.exit("cells other than the memories have no layout")

    layout.write(args.out)
    print(f"wrote {args.out}, top cell {top.name}")


if __name__ == "__main__":
    main()
