"""SLVT share of cells and the split of the static IR drop, under openroad -python."""

import argparse
import json
import os
import re
import sys

from openroad import Design, Tech

SLVT_MAX = 35.0
# the 3% static drop on each rail, shared between the levels
IR_SHARE = {"fme_tile": 1.0, "fme_top": 2.0}
IR_TOTAL = 3.0
# Cells are standard cells: macros, hardened tiles, fill, taps and decaps
# are left out. A cell is SLVT when its master ends in _SL.
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")

failures = []
# Tech and Design objects must outlive the blocks read through them.
sessions = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"check_targets: cannot read {path}")
    tech = Tech()
    design = Design(tech)
    sessions.append((tech, design))
    design.readDb(path)
    block = design.getBlock()
    if block is None or not block.getInsts():
        raise SystemExit(f"check_targets: {path} holds no design")
    return block


def count_cells(block):
    """Standard cells by flavour, and hardened blocks by master."""
    flavours = {"SL": 0, "L": 0, "R": 0}
    blocks = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            blocks[name] = blocks.get(name, 0) + 1
            continue
        if master.getType().startswith(PHYSICAL_TYPES) or name.startswith(PHYSICAL_PREFIXES):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if not match:
            raise SystemExit(f"check_targets: {inst.getName()} is {name}, of no known flavour")
        flavours[match.group(1)] += 1
    return flavours, blocks


def share(flavours):
    total = sum(flavours.values())
    if total == 0:
        raise SystemExit("check_targets: no standard cells counted")
    return 100.0 * flavours["SL"] / total


def check_slvt(tile_db, top_db):
    tile, _ = count_cells(load(tile_db))
    top, blocks = count_cells(load(top_db))
    tiles = blocks.get("fme_tile", 0)
    chip = {flavour: top[flavour] + tiles * tile[flavour] for flavour in tile}
    over = []
    print(f"{'level':<22} {'cells':>8} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'SLVT share':>10}")
    for label, flavours, bounded in (("fme_tile", tile, True), ("fme_top, own cells", top, True),
                                     (f"whole ({tiles} tiles)", chip, False)):
        value = share(flavours)
        print(f"{label:<22} {sum(flavours.values()):>8} {flavours['SL']:>7} {flavours['L']:>7} "
              f"{flavours['R']:>7} {value:>9.1f}%")
        if bounded and value > SLVT_MAX:
            over.append(f"{label} has {value:.1f}% SLVT cells, at most {SLVT_MAX:.0f}%")
    for message in over:
        fail(message)
    if tiles != 8:
        fail(f"{top_db} holds {tiles} fme_tile instances, expected 8")


def ir_figures(path, level):
    """The level's worst static drop and the drop on each supply net, in percent of the supply."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
        return None, {}
    if report.get("name") != level:
        fail(f"{path} is a report of {report.get('name')}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{path} holds no ir check")
        return None, {}
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    nets = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not match:
            fail(f"{level}: no drop for {name[5:]} in {path} ({item.get('text')})")
            continue
        nets[name[5:]] = float(match.group(1))
    if figure is None:
        fail(f"{path} gives no ir_drop_pct (ir check {check.get('status')})")
    return figure, nets


def check_ir(tile_report, top_report):
    figures = {}
    per_net = {}
    for level, path in (("fme_tile", tile_report), ("fme_top", top_report)):
        figure, nets = ir_figures(path, level)
        figures[level] = figure
        per_net[level] = nets
        if figure is None:
            continue
        words = ", ".join(f"{net} {value:.3f}%" for net, value in sorted(nets.items()))
        print(f"{level:<9} static drop {figure:.3f}% of the supply, at most {IR_SHARE[level]:.1f}%"
              + (f" ({words})" if words else ""))
        if figure > IR_SHARE[level]:
            fail(f"{level} static drop {figure:.3f}%, its share is {IR_SHARE[level]:.1f}%")
    if None in figures.values():
        return

    # The limit is per rail, so the levels' drops add on each supply net.
    nets = set(per_net["fme_tile"]) | set(per_net["fme_top"])
    if not nets:
        fail("neither level gives a drop for any supply net")
    for net in sorted(nets):
        missing = [level for level in ("fme_tile", "fme_top") if net not in per_net[level]]
        if missing:
            fail(f"{net}: no drop at {', '.join(missing)}")
            continue
        total = per_net["fme_tile"][net] + per_net["fme_top"][net]
        print(f"{net:<9} tile and top together {total:.3f}% of the supply, at most {IR_TOTAL:.1f}%")
        if total > IR_TOTAL:
            fail(f"{net}: tile and top drops add up to {total:.3f}%, at most {IR_TOTAL:.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-db", default="build/fme_tile/9_final.odb")
    parser.add_argument("--top-db", default="build/fme_top/9_final.odb")
    parser.add_argument("--tile-report", required=True, help="report.json of the tile's sign-off run")
    parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off run")
    args = parser.parse_args()
    check_slvt(args.tile_db, args.top_db)
    check_ir(args.tile_report, args.top_report)
    if failures:
        print(f"check_targets: {len(failures)} failures")
        sys.exit(1)
    print("check_targets: pass")


main()
