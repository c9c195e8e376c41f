"""Supply feed points of the top for sign-off's IR-drop analysis, under openroad -python.

Prints the [power] sources lines of signoff/fme_top.toml: one point per bump
on a 50 um grid for each rail (VSS offset by half a pitch in both axes), each
moved onto the nearest M9 strap of its net.
"""

import argparse
import sys

from openroad import Design, Tech

PITCH = 50.0
LAYER = "M9"


def straps(block, name, dbu):
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"bump_sources: no net {name}")
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            found.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    if not found:
        raise SystemExit(f"bump_sources: {name} has no {LAYER} straps")
    return found


def points(boxes, die, offset):
    x0, y0, x1, y1 = die
    chosen = []
    y = y0 + offset
    while y < y1:
        x = x0 + offset
        while x < x1:
            box = min(boxes, key=lambda b: abs((b[0] + b[2]) / 2 - x) + max(0, b[1] - y, y - b[3]))
            px = round((box[0] + box[2]) / 2, 3)
            py = round(min(max(y, box[1] + 1), box[3] - 1), 3)
            if (px, py) not in chosen:
                chosen.append((px, py))
            x += PITCH
        y += PITCH
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default="build/fme_top/3_pdn.odb")
    args = parser.parse_args()
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    box = block.getDieArea()
    die = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    for net, offset in (("VDD", PITCH / 4), ("VSS", PITCH * 3 / 4)):
        chosen = points(straps(block, net, dbu), die, offset)
        entries = ", ".join(f'["{LAYER}", {x}, {y}]' for x, y in chosen)
        print(f"sources.{net} = [{entries}]")


main()
