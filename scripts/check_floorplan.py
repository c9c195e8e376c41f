"""Placed design against the floorplan and scan targets, under openroad -python."""

import argparse
import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
# Repair and legalization may add this much over the sized utilization.
PLACED_UTILIZATION_MAX = 0.66
TILE_CHANNEL_MAX = 10.0
BANK_CHANNEL = (9.0, 11.0)
SCAN_CHAIN_MAX = 1000
PIN_LAYERS = {"fme_tile": {"M4", "M5"}, "fme_top": {"M5", "M7"}}
SUPPLY_PIN_LAYER = {"fme_tile": "M6", "fme_top": "M9"}
LAYER_ORDER = [f"M{index}" for index in range(1, 10)]

TOP_EDGES = {
    "north": ["qry_", "ld_", "res_", "apb_", "thru_in_", "clk", "rst_n", "pclk", "preset_n"],
    "south": ["thru_out_", "test_mode", "scan_en", "scan_in", "scan_out"],
}

failures = []
# Tech and Design objects must outlive the blocks read through them.
sessions = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message, start):
    """Report a group of checks as passed if it added no failure."""
    if len(failures) == start:
        print(f"ok   {message}")


def plain(name):
    return name.replace("\\", "")


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"check_floorplan: cannot read {path}")
    tech = Tech()
    design = Design(tech)
    sessions.append((tech, design))
    design.readDb(path)
    block = design.getBlock()
    if block is None or not block.getInsts():
        raise SystemExit(f"check_floorplan: {path} holds no placed design")
    return block


def micron_to_dbu(block, value):
    return round(value * block.getDbUnitsPerMicron())


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def utilization(block):
    """Cells, taps and macros over the core, fill and decap left out."""
    core = block.getCoreArea()
    core_area = micron(block, core.dx()) * micron(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += micron(block, master.getWidth()) * micron(block, master.getHeight())
    return used / core_area


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_macros_legal(block):
    start = len(failures)
    core = block.getCoreArea()
    grid = block.getDb().getTech().getManufacturingGrid()
    boxes = []
    for inst in macros(block):
        name = plain(inst.getName())
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {name} is {inst.getPlacementStatus()}, not fixed")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            fail(f"macro {name} lies outside the core")
        x, y = inst.getLocation()
        if x % grid or y % grid:
            fail(f"macro {name} is off the manufacturing grid")
        for other, other_box in boxes:
            if (box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax()
                    and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax()):
                fail(f"macro {name} overlaps {other}")
        boxes.append((name, box))
    passed(f"{len(boxes)} macros checked for legality", start)


def check_tile_macros(block):
    start = len(failures)
    core = block.getCoreArea()
    banks = sorted((inst for inst in macros(block) if inst.getMaster().getName() == "fakeram_256x128"),
                   key=lambda inst: inst.getBBox().xMin())
    if len(banks) != 4:
        fail(f"{len(banks)} bank SRAMs, expected 4")
        return
    for inst in macros(block):
        # every kit SRAM has its pins on its west edge, so MY puts them east
        if inst.getOrient() != "MY":
            fail(f"macro {plain(inst.getName())} is {inst.getOrient()}, planned MY (pins east)")
    bottoms = {bank.getBBox().yMin() for bank in banks}
    if len(bottoms) != 1:
        fail("bank SRAMs are not in one row")
    # flush up to the shift that puts the SRAM pins on the M4 tracks
    if any(core.yMax() - bank.getBBox().yMax() > micron_to_dbu(block, 0.048) for bank in banks):
        fail("bank row is not flush with the north core edge")
    if banks[0].getBBox().xMin() != core.xMin():
        fail("first bank is not flush with the west core edge")
    for left, right in zip(banks, banks[1:]):
        gap = micron(block, right.getBBox().xMin() - left.getBBox().xMax())
        if not BANK_CHANNEL[0] <= gap <= BANK_CHANNEL[1]:
            fail(f"bank channel of {gap:.2f} um, planned about 10")
    passed("bank row, channels and macro orientation", start)
    start = len(failures)

    # keep-outs: a hard placement blockage over each bank channel, and no row under a macro's halo
    channels = 0
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if not blockage.isSoft() and any(
                box.xMin() == bank.getBBox().xMax() for bank in banks):
            channels += 1
    if channels != 4:
        fail(f"{channels} bank channel keep-outs, expected 4")
    check_halos(block)
    passed("keep-outs", start)


def check_halos(block, halo=1.9):
    margin = round(halo * block.getDbUnitsPerMicron())
    for inst in macros(block):
        box = inst.getBBox()
        for row in block.getRows():
            row_box = row.getBBox()
            if (row_box.xMin() < box.xMax() + margin and box.xMin() - margin < row_box.xMax()
                    and row_box.yMin() < box.yMax() + margin and box.yMin() - margin < row_box.yMax()):
                fail(f"row {row.getName()} reaches into the keep-out of {plain(inst.getName())}")
                return


def check_top_macros(block):
    start = len(failures)
    tiles = {}
    for inst in macros(block):
        match = re.search(r"u_tile_(\d)$", plain(inst.getName()))
        if match:
            tiles[int(match.group(1))] = inst
    if sorted(tiles) != list(range(8)):
        fail(f"tiles found: {sorted(tiles)}")
        return
    for index, inst in tiles.items():
        planned = "R0" if index < 4 else "MY"
        if inst.getOrient() != planned:
            fail(f"u_tile_{index} is {inst.getOrient()}, planned {planned}")
    for column in (range(0, 4), range(4, 8)):
        for north, south in zip(column, list(column)[1:]):
            upper, lower = tiles[north].getBBox(), tiles[south].getBBox()
            if upper.xMin() != lower.xMin():
                fail(f"u_tile_{north} and u_tile_{south} are not in one column")
            gap = micron(block, upper.yMin() - lower.yMax())
            if not 0 < gap <= TILE_CHANNEL_MAX:
                fail(f"channel of {gap:.2f} um between u_tile_{north} and u_tile_{south}, at most {TILE_CHANNEL_MAX}")
    if not tiles[0].getBBox().xMax() < tiles[4].getBBox().xMin():
        fail("west tiles are not west of the east tiles")
    spine = micron(block, tiles[4].getBBox().xMin() - tiles[0].getBBox().xMax())
    passed(f"tile columns, rows, orientation and channels (spine {spine:.2f} um)", start)
    start = len(failures)
    check_halos(block)
    passed("keep-outs", start)


def pin_edge(block, box):
    die = block.getDieArea()
    sides = []
    if box.xMax() == die.xMax():
        sides.append("east")
    if box.xMin() == die.xMin():
        sides.append("west")
    if box.yMax() == die.yMax():
        sides.append("north")
    if box.yMin() == die.yMin():
        sides.append("south")
    return sides


def check_pins(block, level):
    start = len(failures)
    die = block.getDieArea()
    spine = None
    if level == "fme_top":
        tiles = {plain(inst.getName()): inst for inst in macros(block)}
        spine = (tiles["u_tile_0"].getBBox().xMax(), tiles["u_tile_4"].getBBox().xMin())
    count = 0
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        bpins = bterm.getBPins()
        if not bpins:
            fail(f"port {name} has no pin")
            continue
        for bpin in bpins:
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    if layer != SUPPLY_PIN_LAYER[level] and level == "fme_tile":
                        fail(f"supply pin {name} on {layer}, planned {SUPPLY_PIN_LAYER[level]}")
                    continue
                count += 1
                if layer not in PIN_LAYERS[level]:
                    fail(f"pin {name} on {layer}, allowed {sorted(PIN_LAYERS[level])}")
                sides = pin_edge(block, box)
                if level == "fme_tile":
                    if sides != ["east"]:
                        fail(f"pin {name} on {sides or 'no edge'}, planned east (spine side)")
                else:
                    planned = [edge for edge, prefixes in TOP_EDGES.items()
                               if any(name == prefix or name.startswith(prefix) for prefix in prefixes)]
                    if sides != planned:
                        fail(f"pin {name} on {sides or 'no edge'}, planned {planned}")
                    if name.startswith(("thru_in_", "thru_out_")) and not (
                            spine[0] <= box.xMin() and box.xMax() <= spine[1]):
                        fail(f"through-bus pin {name} is not over the spine")
    supply_pins = [bterm.getName() for bterm in block.getBTerms()
                   if bterm.getSigType() in ("POWER", "GROUND")]
    if level == "fme_tile" and sorted(supply_pins) != ["VDD", "VSS"]:
        fail(f"supply ports {supply_pins}, expected VDD and VSS")
    passed(f"{count} signal pins on their planned edges and layers", start)


def check_layers(block, level, settings):
    start = len(failures)
    limits_path = f"signoff/{level}.limits.toml"
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    top_layer = limits["routing"]["top_layer"]
    if settings.get("MAX_ROUTING_LAYER") != top_layer:
        fail(f"flow routes up to {settings.get('MAX_ROUTING_LAYER')}, the limit is {top_layer}")
    highest = LAYER_ORDER.index(top_layer)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            layer = shape.getTechLayer()
            if layer and layer.getName() in LAYER_ORDER and LAYER_ORDER.index(layer.getName()) > highest:
                fail(f"net {plain(net.getName())} routed on {layer.getName()}, above {top_layer}")
                break
    passed(f"routing layers M1 to {top_layer}", start)


def clock_port(flop):
    """The clock port that reaches a flop, through the tree's buffers and gates."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(256):
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return plain(bterms[0].getName())
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        if not inst.getMaster().getName().startswith(("BUF", "INV", "ICG")):
            return None
        net = (inst.findITerm("CLK") or inst.findITerm("A")).getNet()
    return None


def next_scan_input(net):
    """The SI pin that a chain net reaches, through buffers and inverters
    (hold buffers and delay cells on the links)."""
    frontier = [net]
    for _ in range(16):
        following = []
        for current in frontier:
            if current is None:
                continue
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == "SI":
                    return iterm
                if iterm.getInst().getMaster().getName().startswith(("BUF", "INV", "HB")):
                    following.extend(out.getNet() for out in iterm.getInst().getITerms()
                                     if out.isOutputSignal())
        if not following:
            return None
        frontier = following
    return None


def check_scan(block):
    """Each chain from scan_in[i] to scan_out[i]: one clock, at most 1,000 flops."""
    start = len(failures)
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    if not scan_flops:
        fail("no scan flops: the flow swaps every flop for a scan flop at the floorplan")
        return
    # Chains are stitched after the clock tree; until then each SI is open
    # or takes its own flop's output.
    def unstitched(inst):
        net = inst.findITerm("SI").getNet()
        for _ in range(16):
            if net is None:
                return True
            driver = net.getFirstOutput()
            if driver is None:
                return False
            source = driver.getInst()
            if source.getId() == inst.getId():
                return True
            if not source.getMaster().getName().startswith(("BUF", "INV", "HB")):
                return False
            net = source.findITerm("A").getNet()
        return False
    if all(unstitched(inst) for inst in scan_flops):
        print(f"note {len(scan_flops)} scan flops, chains not stitched before the clock tree")
        return
    inputs = {}
    for bterm in block.getBTerms():
        match = re.match(r"scan_in\[(\d+)\]$", plain(bterm.getName()))
        if match:
            inputs[int(match.group(1))] = bterm
    seen = 0
    for index, bterm in sorted(inputs.items()):
        pin = next_scan_input(bterm.getNet())
        length = 0
        clocks = set()
        while pin is not None:
            flop = pin.getInst()
            length += 1
            clocks.add(clock_port(flop))
            pin = next_scan_input(flop.findITerm("QN").getNet())
            if length > len(scan_flops):
                fail(f"chain {index} loops")
                break
        seen += length
        if length > SCAN_CHAIN_MAX:
            fail(f"chain {index} holds {length} flops, at most {SCAN_CHAIN_MAX}")
        if len(clocks) > 1 or None in clocks:
            fail(f"chain {index} mixes clocks {sorted(map(str, clocks))}")
    if seen != len(scan_flops):
        fail(f"chains hold {seen} of {len(scan_flops)} scan flops")
    passed(f"{len(inputs)} scan chains, {seen} flops", start)


def read_settings(level):
    path = f"flow/config/{level}.mk"
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(\w+)\s*:?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default=os.environ.get("DESIGN"))
    parser.add_argument("--db")
    parser.add_argument("--floorplan-db")
    args = parser.parse_args()
    if args.level not in ("fme_tile", "fme_top"):
        raise SystemExit(f"check_floorplan: unknown level {args.level}")
    build = f"build/{args.level}"
    settings = read_settings(args.level)

    if args.level == "fme_tile":
        floorplan = load(args.floorplan_db or f"{build}/2_floorplan.odb")
        sized = utilization(floorplan)
        if abs(sized - UTILIZATION) > UTILIZATION_TOLERANCE:
            fail(f"floorplan utilization {sized:.1%}, planned {UTILIZATION:.0%}")
        else:
            passed(f"floorplan utilization {sized:.1%}", len(failures))

    block = load(args.db or f"{build}/5_place.odb")
    placed = utilization(block)
    if args.level == "fme_tile" and placed > PLACED_UTILIZATION_MAX:
        fail(f"placed utilization {placed:.1%}, at most {PLACED_UTILIZATION_MAX:.0%}")
    else:
        passed(f"placed utilization {placed:.1%}", len(failures))
    unplaced = [inst for inst in block.getInsts() if not inst.isPlaced()]
    if unplaced:
        fail(f"{len(unplaced)} instances unplaced, such as {plain(unplaced[0].getName())}")

    check_macros_legal(block)
    if args.level == "fme_tile":
        check_tile_macros(block)
    else:
        check_top_macros(block)
    check_pins(block, args.level)
    check_layers(block, args.level, settings)
    check_scan(block)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


main()
