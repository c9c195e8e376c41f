"""Supply feed points of the top for sign-off's IR-drop analysis, under openroad -python.

Prints the [power] sources lines of signoff/fme_top.toml. Each rail has a bump
every 50 um in both axes (VSS offset by half a pitch), and each bump's 16 um
pad feeds every M9 strap of its net under it, at four points along the strap.
"""

import argparse
import sys

from openroad import Design, Tech

PITCH = 50.0
PAD = 16.0
POINTS = 4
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
    """Feed points of every bump: along each strap of the net under its pad."""
    x0, y0, x1, y1 = die
    half = PAD / 2
    chosen = []
    y = y0 + offset
    while y < y1:
        x = x0 + offset
        while x < x1:
            pad = (max(x0, x - half), max(y0, y - half), min(x1, x + half), min(y1, y + half))
            found = 0
            for box in boxes:
                lo_x, lo_y = max(pad[0], box[0]), max(pad[1], box[1])
                hi_x, hi_y = min(pad[2], box[2]), min(pad[3], box[3])
                if lo_x >= hi_x or lo_y >= hi_y:
                    continue
                found += 1
                upright = box[3] - box[1] > box[2] - box[0]
                for step in range(POINTS):
                    along = (step + 0.5) / POINTS
                    if upright:
                        point = ((box[0] + box[2]) / 2, lo_y + along * (hi_y - lo_y))
                    else:
                        point = (lo_x + along * (hi_x - lo_x), (box[1] + box[3]) / 2)
                    point = (round(point[0], 3), round(point[1], 3))
                    if point not in chosen:
                        chosen.append(point)
            if not found:
                raise SystemExit(f"bump_sources: no {LAYER} strap under the pad at ({x}, {y})")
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
