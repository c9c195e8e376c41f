"""Macro and tile placement, with the keep-outs around them."""

import os
import re

import odb

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
# Tiles sit on a multiple of 2.16 um, so that their M4 pins land on the
# top's M4 tracks (0.048 um pitch) and their outline on the rows.
TILE_Y_GRID = 2.16
BANK_CHANNEL = 10.0
# Keep-out below each bank's pin corner, where the channel's wires turn
# toward the logic. With cells up to the SRAM's halo, the fourth pass kept
# four router violations at bank 3's lowest pins for its last 10 passes.
CORNER_DEPTH = 4.0
CORNER_UNDER = 6.0
# half the gap between the lane SRAM and the queue, whose pin edge faces it:
# with 6 um the router found no way to some of its pins
QUEUE_GAP = 6.0


def primary_vt_tag():
    first = os.environ["VT_ORDER"].split()[0]
    return {"LVT": "L", "RVT": "R", "SLVT": "SL"}[first]


def find_master(block, name):
    for lib in block.getDb().getLibs():
        master = lib.findMaster(name)
        if master:
            return master
    raise SystemExit(f"macros: no master {name}")


def instances_of(block, master_name, pattern, count):
    """Instances of one master, ordered by the index that pattern captures."""
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != master_name:
            continue
        match = re.search(pattern, inst.getName().replace("\\", ""))
        if not match:
            raise SystemExit(f"macros: {inst.getName()} does not match {pattern}")
        found[int(match.group(1))] = inst
    if not count or sorted(found) != list(range(count)):
        raise SystemExit(f"macros: expected {count} of {master_name}, found {sorted(found)}")
    return [found[index] for index in range(count)]


def snap(value, origin, grid, up=True):
    steps = (value - origin) / grid
    steps = int(steps + (1 - 1e-9)) if up else int(steps + 1e-9)
    return origin + steps * grid


def place(block, inst, x, y, orient):
    dbu = block.getDbUnitsPerMicron()
    inst.setPlacementStatus("PLACED")
    inst.setOrient(orient)
    inst.setLocation(round(x * dbu), round(y * dbu))
    inst.setPlacementStatus("FIRM")
    master = inst.getMaster()
    print(f"macros: {inst.getName()} {master.getName()} at "
          f"({x:.3f}, {y:.3f}) {orient}")


def pin_span(inst):
    """x range of an SRAM's signal pins, which all lie on one edge."""
    for iterm in inst.getITerms():
        if iterm.getSigType() == "SIGNAL":
            box = iterm.getBBox()
            return box.xMin(), box.xMax()
    raise SystemExit(f"macros: {inst.getName()} has no signal pin")


def place_on_tracks(block, inst, x, y, orient):
    """Place an SRAM with its pins centred on the M4 tracks.

    The kit's SRAM pins sit half a track off the M4 grid when the macro
    stands on a row boundary, and the detailed router then finds no planar
    access to any of them (macroValidPlanarAp = 0). Reached only through
    vias, the pins along two edges had no way out (DRT-0255). The macro
    moves by less than one track, toward the core's inside.
    """
    dbu = block.getDbUnitsPerMicron()
    tracks = block.findTrackGrid(block.getDb().getTech().findLayer("M4")).getGridY()
    place(block, inst, x, y, orient)
    for iterm in inst.getITerms():
        if iterm.getSigType() == "SIGNAL":
            box = iterm.getBBox()
            centre = (box.yMin() + box.yMax()) // 2
            break
    nearest = min(tracks, key=lambda track: abs(track - centre))
    offsets = sorted({nearest - centre, nearest - centre + (tracks[1] - tracks[0]),
                      nearest - centre - (tracks[1] - tracks[0])}, key=abs)
    core = block.getCoreArea()
    height = inst.getMaster().getHeight()
    for offset in offsets:
        bottom = round(y * dbu) + offset
        if core.yMin() <= bottom and bottom + height <= core.yMax():
            place(block, inst, x, bottom / dbu, orient)
            return bottom / dbu
    raise SystemExit(f"macros: {inst.getName()} cannot sit on the M4 tracks inside the core")


def channel_blockage(block, x0, y0, x1, y1):
    """Keep-out over a bank channel: a cell in a channel that talks to a
    cell beyond the next SRAM is routed across it, where M2 and M4 are
    blocked, and the global router keeps to the pins' bounding box. With
    cells allowed in the channels the first tile run had 8,000 overflows
    there. The rows are cut as well, so that no tap or endcap stands under
    the blockage. Hold and mouth buffers of the bank pins stand below the
    row, and their wires climb the channel."""
    dbu = block.getDbUnitsPerMicron()
    left, bottom, right, top = (round(value * dbu) for value in (x0, y0, x1, y1))
    for row in list(block.getRows()):
        box = row.getBBox()
        if box.yMax() <= bottom or box.yMin() >= top or box.xMax() <= left or box.xMin() >= right:
            continue
        site = row.getSite()
        step = site.getWidth()
        name, orient, direction = row.getName(), row.getOrient(), row.getDirection()
        origin_x, origin_y = row.getOrigin()
        end = box.xMax()
        odb.dbRow_destroy(row)
        left_sites = (left - origin_x) // step
        if left_sites > 0:
            odb.dbRow_create(block, f"{name}_west", site, origin_x, origin_y, orient,
                             direction, left_sites, step)
        right_start = origin_x + -(-(right - origin_x) // step) * step
        right_sites = (end - right_start) // step
        if right_sites > 0:
            odb.dbRow_create(block, f"{name}_east", site, right_start, origin_y, orient,
                             direction, right_sites, step)
    return odb.dbBlockage_create(block, left, bottom, right, top)


def place_tile(block):
    """Bank row along the north edge, query SRAMs and queue on the south edge.

    Every kit SRAM has its pins on the west edge of its LEF, so MY turns
    them east: each bank faces the channel east of it, and the last one the
    strip along the east edge. Channels and strip hold no cells, so every
    bank wire runs down to the logic south of the row, where the bank mux
    and the crossbar target port sit.
    """
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    x0, y0 = core.xMin() / dbu, core.yMin() / dbu
    x1, y1 = core.xMax() / dbu, core.yMax() / dbu

    # bank row
    banks = instances_of(block, "fakeram_256x128", r"g_sram\[(\d)\]", 4)
    bank_width = banks[0].getMaster().getWidth() / dbu
    bank_height = banks[0].getMaster().getHeight() / dbu
    bank_y = y1 - bank_height
    x = x0
    for index, bank in enumerate(banks):
        row_y = place_on_tracks(block, bank, x, bank_y, "MY")
        pin_edge = x + bank_width
        x = snap(pin_edge + BANK_CHANNEL, x0, SITE_WIDTH)
        # The strip east of the row carries the north pins' wires down to
        # the logic; cells there drew bank wires across the last SRAM.
        east = x1 if index == len(banks) - 1 else min(x, x1)
        channel_blockage(block, pin_edge, row_y, east, y1)
        channel_blockage(block, pin_edge - CORNER_UNDER, row_y - CORNER_DEPTH, east, row_y)

    # query SRAM of each lane on the south edge, pins east toward its lane,
    # lane 0 at the west corner and lane 1 a third of the way across
    lane_count = sum(1 for inst in block.getInsts()
                     if inst.getMaster().getName() == "fakeregfile_64x64")
    lanes = instances_of(block, "fakeregfile_64x64", r"g_lane\[(\d)\]", lane_count)
    for index, lane in enumerate(lanes):
        lane_x = snap(x0 + 0.36 * index * (x1 - x0), x0, SITE_WIDTH)
        place_on_tracks(block, lane, lane_x, y0, "MY")

    # candidate queue in the south-west corner beside lane 0's SRAM. Placed
    # by the scheduler, three quarters across, it stood in the way of the
    # crossbar wires on M2 and M4 (2,500 global-route overflows).
    queue = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == "fakeram7_256x32"]
    if len(queue) != 1:
        raise SystemExit(f"macros: expected one fakeram7_256x32, found {len(queue)}")
    lane_box = lanes[0].getBBox()
    queue_x = snap(lane_box.xMax() / dbu + 2 * QUEUE_GAP, x0, SITE_WIDTH)
    place_on_tracks(block, queue[0], queue_x, y0, "MY")


def place_top(block, spine, channel, north_band):
    """Tiles 0 to 3 west (R0) north to south, 4 to 7 east (MY)."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    x0, y1 = core.xMin() / dbu, core.yMax() / dbu
    x1 = core.xMax() / dbu
    die_y0 = die.yMin() / dbu

    tiles = instances_of(block, "fme_tile", r"u_tile_(\d)$", 8)
    tile = tiles[0].getMaster()
    width = tile.getWidth() / dbu
    height = tile.getHeight() / dbu

    west_x = snap(x0 + channel, x0, SITE_WIDTH)
    east_x = snap(x1 - channel - width, x0, SITE_WIDTH, up=False)
    for row in range(4):
        top = y1 - north_band - row * (height + channel)
        y = snap(top - height, die_y0, TILE_Y_GRID, up=False)
        place(block, tiles[row], west_x, y, "R0")
        place(block, tiles[row + 4], east_x, y, "MY")
    print(f"macros: spine from {west_x + width:.3f} to {east_x:.3f} um")


def spine_groups(block, spine, channel, north_band):
    """Regions for the spine logic, found by instance name.

    The north band holds the interface logic and through-bus stage 1 over
    the spine; each row station sits in the spine beside its tile row; the
    crossbar and through-bus stage 2 sit at the centre between rows 1 and 2,
    and stage 3 in the south band over the spine.
    """
    dbu = block.getDbUnitsPerMicron()
    tiles = {int(re.search(r"u_tile_(\d)$", inst.getName().replace("\\", "")).group(1)): inst
             for inst in block.getInsts() if inst.getMaster().getName() == "fme_tile"}
    core = block.getCoreArea()
    x0, y0, x1, y1 = (core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)
    spine_x0 = tiles[0].getBBox().xMax() / dbu
    spine_x1 = tiles[4].getBBox().xMin() / dbu
    row_top = [tiles[row].getBBox().yMax() / dbu for row in range(4)]
    row_bottom = [tiles[row].getBBox().yMin() / dbu for row in range(4)]
    row_middle = [(top + bottom) / 2 for top, bottom in zip(row_top, row_bottom)]
    centre = (row_bottom[1] + row_top[2]) / 2
    thru_half = 3.0

    boxes = {
        "u_north": [(x0, row_top[0], spine_x0, y1), (spine_x1, row_top[0], x1, y1)],
        "u_thru_1": [(spine_x0, row_top[0], spine_x1, y1)],
        "u_row_0": [(spine_x0, row_bottom[0], spine_x1, row_top[0])],
        "u_row_1": [(spine_x0, row_middle[1], spine_x1, row_top[1])],
        "u_xbar": [(spine_x0, centre + thru_half, spine_x1, row_middle[1]),
                   (spine_x0, row_middle[2], spine_x1, centre - thru_half)],
        "u_thru_2": [(spine_x0, centre - thru_half, spine_x1, centre + thru_half)],
        "u_row_2": [(spine_x0, row_bottom[2], spine_x1, row_middle[2])],
        "u_row_3": [(spine_x0, row_bottom[3], spine_x1, row_top[3])],
        "u_thru_3": [(spine_x0, y0, spine_x1, row_bottom[3])],
    }
    # The APB slave and the reset synchronizers serve the north band's pins.
    members = {name: [name] for name in boxes}
    members["u_north"] += ["u_apb", "u_core_reset", "u_apb_reset", "u_preset_view"]

    regions = {}
    for name, rectangles in boxes.items():
        region = odb.dbRegion_create(block, name)
        region.setRegionType("INCLUSIVE")
        for rect in rectangles:
            odb.dbBox_create(region, *(round(value * dbu) for value in rect))
        regions[name] = region

    counts = dict.fromkeys(boxes, 0)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        prefix = re.split(r"[./]", inst.getName().replace("\\", ""))[0]
        for name, instances in members.items():
            if prefix in instances:
                regions[name].addInst(inst)
                counts[name] += 1
                break
    for name, count in counts.items():
        if not count:
            raise SystemExit(f"macros: no cells found for region {name}")
        print(f"macros: region {name} holds {count} cells")
