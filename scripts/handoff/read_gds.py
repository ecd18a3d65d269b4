#!/usr/bin/env python3
import sys

import klayout.db as db


def read(path, top_name, block_name=None, placements=0):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        print(f"FAIL gds {path}: {error}")
        return False
    tops = [cell.name for cell in layout.top_cells()]
    layers = len(layout.layer_indexes())
    print(f"INFO gds {path}: top cells {', '.join(tops)}, {layout.cells()} cells, {layers} layers, "
          f"dbu {layout.dbu} um")
    if tops != [top_name]:
        print(f"FAIL gds {path}: top cell is not {top_name} alone")
        return False
    top = layout.cell(top_name)
    if top.bbox().empty():
        print(f"FAIL gds {path}: {top_name} is empty")
        return False
    box = top.dbbox()
    print(f"INFO gds {path}: {top_name} spans {box.width():.3f} x {box.height():.3f} um")
    if block_name is None:
        return True

    # the block's cell must carry its own layout, not an empty placeholder
    block = layout.cell(block_name)
    if block is None:
        print(f"FAIL gds {path}: no cell {block_name}")
        return False
    shapes = sum(1 for index in layout.layer_indexes() if not block.bbox(index).empty())
    instances = sum(1 for instance in top.each_inst() if instance.cell.name == block_name)
    print(f"INFO gds {path}: {instances} placements of {block_name}, which has shapes on {shapes} layers")
    if instances != placements or not shapes:
        print(f"FAIL gds {path}: expected {placements} placements of a non-empty {block_name}")
        return False
    return True


def main():
    partition, top = sys.argv[1:3]
    passed = read(partition, "vre_raycore")
    passed = read(top, "vre_top", "vre_raycore", 4) and passed
    print("PASS gds: both layouts read" if passed else "FAIL gds")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
