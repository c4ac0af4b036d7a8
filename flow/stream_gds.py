#!/usr/bin/env python3
"""Streams the routed DEF to GDS with the cells' own layouts, in KLayout."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_64x28.lef"]
CELL_GDS = ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds",
            "asap7sc7p5t_28_SL_220121a.gds"]

# The SRAMs come as abstracts only: they keep their LEF pins and stay black boxes.
ABSTRACT_ONLY = re.compile(r"fakeram")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = Path(args.platform).resolve()
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))

    # The layer map and reader settings are the platform's. Its LEF list counts
    # from the DEF's folder and names the kit's own tree, so the LEFs are given
    # here by full path. With a wrong path the vias drop out with only a warning.
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(platform / "lef" / "asap7_tech_7m.lef")] + \
        [str(platform / "lef" / name) for name in CELL_LEFS]
    lefdef.read_lef_with_def = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {top.child_instances()} instances")

    library = db.Layout()
    for name in CELL_GDS:
        library.read(str(platform / "gds" / name))

    masters = set()
    for name in CELL_LEFS:
        masters.update(re.findall(r"^MACRO (\S+)", (platform / "lef" / name).read_text(), re.M))

    missing = []
    replaced = 0
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        if cell.name not in masters:
            continue
        source = library.cell(cell.name)
        if source is None:
            if not ABSTRACT_ONLY.match(cell.name):
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        print(f"cells without a layout: {' '.join(sorted(missing))}", file=sys.stderr)
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"wrote {args.out}: {replaced} cells from the libraries' layouts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
