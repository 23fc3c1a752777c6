#!/usr/bin/env python3
"""A hand-off GDS read back: its top cell, layers, extent and the layouts merged into it."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--die", required=True, help="file with the line: die CELL XMIN YMIN XMAX YMAX (um)")
    parser.add_argument("--merged", nargs="*", default=[], help="cells whose layout must be merged in")
    parser.add_argument("--empty", nargs="*", default=[], help="cells that stand in as empty boxes")
    args = parser.parse_args()

    try:
        words = open(args.die).read().split()
        if len(words) != 6 or words[0] != "die":
            raise ValueError(f"{args.die}: not a die line")
        top_name = words[1]
        die = [float(value) for value in words[2:]]
    except (OSError, ValueError) as error:
        print(f"FAIL gds: cannot run: {error}")
        return 1

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL gds: cannot run: {error}")
        return 1

    failed = 0

    def judge(passed, message):
        nonlocal failed
        print(("PASS " if passed else "FAIL ") + message)
        failed += 0 if passed else 1

    tops = [cell.name for cell in layout.top_cells()]
    judge(tops == [top_name], f"gds top cell: {', '.join(tops)}")
    top = layout.cell(top_name)
    if top is None:
        return 1

    layers = [info for info in layout.layer_infos() if not top.bbox_per_layer(layout.layer(info)).empty()]
    print(f"gds layers in use: {len(layers)} layer and datatype pairs, "
          f"{len({info.layer for info in layers})} layers")
    box = top.dbbox()
    extent = [box.left, box.bottom, box.right, box.top]
    judge(all(abs(a - b) < 0.001 for a, b in zip(extent, die)),
          "gds extent: ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um, die ({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(
              *extent, *die))

    # instances of each named cell under the top, and whether it holds layout
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    for name in args.merged + args.empty:
        cell = layout.cell(name)
        if cell is None:
            judge(False, f"gds cell {name}: missing")
            continue
        shapes = sum(cell.dbbox_per_layer(index).area() > 0 for index in layout.layer_indexes())
        count = placed.get(name, 0)
        if name in args.merged:
            judge(count > 0 and not cell.dbbox().empty() and shapes > 0,
                  f"gds cell {name}: {count} placed, layout on {shapes} layer and datatype pairs, "
                  f"{cell.dbbox().width():.2f} x {cell.dbbox().height():.2f} um")
        else:
            judge(count > 0, f"gds cell {name}: {count} placed, left empty for its own layout "
                             f"({shapes} layer and datatype pairs drawn)")

    print(f"gds check: {'passed' if not failed else f'{failed} failed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
