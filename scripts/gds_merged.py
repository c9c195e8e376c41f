"""Check that a level's GDS holds each hardened block's own layout, placed the expected number of times."""

import argparse
import sys
from collections import Counter

import klayout.db as db


def signature(layout, cell):
    """Shapes of the cell itself by layer, and its child instances by cell name."""
    shapes = Counter()
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] += count
    children = Counter(layout.cell(inst.cell_index).name for inst in cell.each_inst() for _ in range(inst.size()))
    return shapes, children


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the level's GDS")
    parser.add_argument("--top", required=True, help="the level's top cell")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS:COUNT, a block's own GDS and its copies")
    args = parser.parse_args()

    problems = [] if args.block else ["no block named"]
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds: FAIL no cell {args.top} in {args.gds}")
        return 1

    for entry in args.block:
        name, rest = entry.split("=", 1)
        path, count = rest.rsplit(":", 1)
        block = layout.cell(name)
        if block is None:
            problems.append(f"{name}: no such cell in {args.gds}")
            continue
        placed = sum(inst.size() for inst in top.each_inst() if inst.cell_index == block.cell_index())
        if placed != int(count):
            problems.append(f"{name}: {placed} copies in {args.top}, {count} expected")

        own = db.Layout()
        own.read(path)
        reference = own.cell(name)
        if reference is None:
            problems.append(f"{name}: no such cell in {path}")
            continue
        merged_shapes, merged_children = signature(layout, block)
        own_shapes, own_children = signature(own, reference)
        if not merged_shapes and not merged_children:
            problems.append(f"{name}: the cell is empty in {args.gds}")
        if merged_shapes != own_shapes:
            layers = sorted(set(merged_shapes) | set(own_shapes))
            differ = [f"{layer}/{datatype}: {merged_shapes[(layer, datatype)]} against {own_shapes[(layer, datatype)]}"
                      for layer, datatype in layers if merged_shapes[(layer, datatype)] != own_shapes[(layer, datatype)]]
            problems.append(f"{name}: shapes differ from {path} on {len(differ)} layers, such as {differ[:3]}")
        if merged_children != own_children:
            differ = [f"{cell}: {merged_children[cell]} against {own_children[cell]}"
                      for cell in sorted(set(merged_children) | set(own_children)) if merged_children[cell] != own_children[cell]]
            problems.append(f"{name}: child cells differ from {path} in {len(differ)} names, such as {differ[:3]}")
        if block.bbox() != reference.bbox():
            problems.append(f"{name}: extent {block.bbox()} against {reference.bbox()} in {path}")
        print(f"gds: {name}: {placed} copies, {sum(merged_shapes.values())} shapes and "
              f"{sum(merged_children.values())} child instances in the merged cell")

    for problem in problems:
        print(f"gds: FAIL {problem}")
    print("GDS MERGE FAIL" if problems else "GDS MERGE PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
