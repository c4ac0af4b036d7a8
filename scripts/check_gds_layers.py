#!/usr/bin/env python3
"""Holds the GDS to the seven-layer stack: no shape on M8, M9, V7, V8, V9 or Pad."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

REMOVED = ("M8", "M9", "V7", "V8", "V9")
ROUTING = ("M2", "M3", "M4", "M5", "M6", "M7")


def layer_names(tech):
    """GDS layer and datatype of each name in the technology's LEF/DEF layer map."""
    text = Path(tech).read_text()
    block = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", block.group(1) if block else ""):
        names[(int(layer), int(datatype))] = name
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("gds")
    args = parser.parse_args()

    for path in (args.tech, args.gds):
        if not Path(path).is_file():
            print(f"FAIL inputs: {path} is missing")
            return 2
    names = layer_names(args.tech)
    if not names:
        print(f"FAIL inputs: {args.tech} has no LEF/DEF layer map")
        return 2

    # Pad has no entry in the map. It is caught with every other layer that
    # the map does not name, in the top cell, or anywhere on the numbers of the
    # removed layers.
    removed_numbers = {layer for (layer, _), name in names.items() if name.split(".")[0] in REMOVED}

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL inputs: {len(tops)} top cells")
        return 2
    top = tops[0]

    # Shapes are counted once for each cell that holds them, not per placement
    cells = [top] + [layout.cell(index) for index in top.called_cells()]
    everywhere, in_top = Counter(), Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        everywhere[key] = sum(cell.shapes(index).size() for cell in cells)
        in_top[key] = top.shapes(index).size()

    failed = []

    def check(name, passed, detail):
        print(f"{'ok  ' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            failed.append(name)

    for name in REMOVED:
        found = {key: count for key, count in everywhere.items()
                 if count and names.get(key, "").split(".")[0] == name}
        check(f"gds.{name}", not found,
              "no shapes" if not found
              else ", ".join(f"{count} shapes on {layer}/{datatype}" for (layer, datatype), count in found.items()))

    unknown = {key: count for key, count in in_top.items()
               if count and key not in names}
    near = {key: count for key, count in everywhere.items()
            if count and key not in names and key[0] in removed_numbers}
    unknown.update(near)
    check("gds.unmapped", not unknown,
          "no shape on a layer that the map lacks, such as Pad" if not unknown
          else ", ".join(f"{count} shapes on {layer}/{datatype}" for (layer, datatype), count
                         in sorted(unknown.items())))

    routed = {name: sum(count for key, count in everywhere.items() if names.get(key) == name)
              for name in ROUTING}
    check("gds.routing", all(routed.values()),
          ", ".join(f"{name} {count}" for name, count in routed.items()))

    if failed:
        print(f"GDS layer check: {len(failed)} failed ({', '.join(failed)})")
        return 1
    print("GDS layer check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
