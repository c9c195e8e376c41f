"""Supply feed points of the top for sign-off's IR-drop analysis, under openroad -python.

Prints the [power] sources lines of signoff/fme_top.toml. Each rail has a bump
every 50 um in both axes, and each bump's 16 um pad feeds the M9 straps of its
net that lie under it in their full width, at four points along each strap.
"""

import argparse
import math

from openroad import Design, Tech

PITCH = 50.0
PAD = 16.0
POINTS = 4
LAYER = "M9"


def straps(block, name, dbu):
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"bump_sources: no net {name}")
    found = set()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            found.add((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    if not found:
        raise SystemExit(f"bump_sources: {name} has no {LAYER} straps")
    for box in found:
        if box[3] - box[1] <= box[2] - box[0]:
            raise SystemExit(f"bump_sources: {name} has a {LAYER} strap that is not vertical at {box}")
    return sorted(found)


def strap_pitch(boxes, name):
    centres = [(box[0] + box[2]) / 2 for box in boxes]
    steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
    if len(steps) != 1:
        raise SystemExit(f"bump_sources: {name} {LAYER} straps are not evenly spaced ({sorted(steps)})")
    return steps.pop()


def bumps(die, shift):
    """Bump centres of both rails: as many columns and rows as fit with every pad inside the die.

    The VSS array is the VDD array moved by shift in x and half a pitch in y,
    and the two together are centred in the die.
    """
    x0, y0, x1, y1 = die
    columns = math.floor((x1 - x0 - PAD - abs(shift)) / PITCH) + 1
    rows = math.floor((y1 - y0 - PAD - PITCH / 2) / PITCH) + 1
    left = x0 + (x1 - x0 - (columns - 1) * PITCH - abs(shift)) / 2 + max(0.0, -shift)
    bottom = y0 + (y1 - y0 - (rows - 1) * PITCH - PITCH / 2) / 2
    vdd = [(left + i * PITCH, bottom + j * PITCH) for j in range(rows) for i in range(columns)]
    vss = [(x + shift, y + PITCH / 2) for x, y in vdd]
    return vdd, vss


def points(boxes, die, centres, name):
    """Feed points of every bump: along each strap of the net that its pad covers across."""
    half = PAD / 2
    chosen = []
    for x, y in centres:
        pad = (x - half, y - half, x + half, y + half)
        if pad[0] < die[0] or pad[1] < die[1] or pad[2] > die[2] or pad[3] > die[3]:
            raise SystemExit(f"bump_sources: the {name} pad at ({x:.3f}, {y:.3f}) leaves the die")
        found = 0
        for box in boxes:
            if box[0] < pad[0] or box[2] > pad[2]:
                continue
            low, high = max(pad[1], box[1]), min(pad[3], box[3])
            if low >= high:
                continue
            found += 1
            for step in range(POINTS):
                along = (step + 0.5) / POINTS
                point = (round((box[0] + box[2]) / 2, 3), round(low + along * (high - low), 3))
                if point not in chosen:
                    chosen.append(point)
        if not found:
            raise SystemExit(f"bump_sources: no {name} strap across the pad at ({x:.3f}, {y:.3f})")
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default="build/fme_top/9_final.odb")
    args = parser.parse_args()
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    box = block.getDieArea()
    die = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    grid = {net: straps(block, net, dbu) for net in ("VDD", "VSS")}

    # Both nets' straps share one pitch and the VSS straps sit a fixed step
    # from the VDD ones. Moving the VSS bumps by that step puts each VSS pad
    # over its straps exactly as its VDD neighbour lies over theirs.
    pitch = strap_pitch(grid["VDD"], "VDD")
    if strap_pitch(grid["VSS"], "VSS") != pitch:
        raise SystemExit("bump_sources: VDD and VSS straps differ in pitch")
    step = (grid["VSS"][0][0] - grid["VDD"][0][0]) % pitch
    shift = round(step - pitch if step > pitch / 2 else step, 3)

    centres = dict(zip(("VDD", "VSS"), bumps(die, shift)))
    feeds = {net: points(grid[net], die, centres[net], net) for net in ("VDD", "VSS")}
    if len(feeds["VDD"]) != len(feeds["VSS"]):
        raise SystemExit(f"bump_sources: {len(feeds['VDD'])} VDD and {len(feeds['VSS'])} VSS feed points")
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["{LAYER}", {x}, {y}]' for x, y in feeds[net])
        print(f"sources.{net} = [{entries}]")


main()
