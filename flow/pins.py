"""Pin placement on the level's edges, on the routing tracks."""

import os
import re

import odb

PIN_WIDTH = 0.024
PIN_DEPTH = 0.2
# Pins keep this far from the die corners.
END_MARGIN = 2.0

# Tile pins from north to south on the east edge. The bank row fills the
# north half of the tile and its channels open southward, so the write bus
# and the crossbar target port, which feed and read the banks, sit just
# south of the row, where their wires reach the channel mouths without
# crossing an SRAM. The results and the lane's crossbar responses take the
# north end, whose wires come down the east strip beside the row.
TILE_GROUPS = [
    ["rs_credit", "rs_valid", "rs_last", "rs_data"],
    ["xi_rsp_valid", "xi_rsp_lane", "xi_rsp_data"],
    ["clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"],
    ["xt_req_valid", "xt_req_addr", "xt_rsp_data"],
    ["wr_valid", "wr_kind", "wr_addr", "wr_data", "wr_credit"],
    ["xi_req_valid", "xi_req_lane", "xi_req_bank", "xi_req_addr", "xi_credit"],
]


def bit_key(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name.replace("\\", ""))
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def signal_bterms(block):
    return {bterm.getName(): bterm for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND")}


def ordered(bterms, groups):
    """Pins in group order; within a bus, bit 0 first."""
    taken = []
    for base in groups:
        bits = [name for name in bterms if bit_key(name)[0] == base]
        if not bits:
            raise SystemExit(f"pins: no port {base}")
        taken.extend(sorted(bits, key=lambda name: bit_key(name)[1]))
    return taken


def tracks(block, layer_name, vertical, low, high):
    """Track positions of a layer between low and high, in dbu."""
    layer = block.getDb().getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    positions = grid.getGridX() if vertical else grid.getGridY()
    return [p for p in positions if low <= p <= high]


def spread(block, names, layer_name, edge, low, high):
    """Pins evenly over the tracks of one edge between low and high (um)."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    bterms = signal_bterms(block)
    layer = block.getDb().getTech().findLayer(layer_name)
    vertical_edge = edge in ("east", "west")
    positions = tracks(block, layer_name, not vertical_edge, round(low * dbu), round(high * dbu))
    if len(positions) < len(names):
        raise SystemExit(f"pins: {len(names)} pins, {len(positions)} tracks on the {edge} edge")
    step = len(positions) / len(names)
    half = round(PIN_WIDTH * dbu / 2)
    depth = round(PIN_DEPTH * dbu)
    for index, name in enumerate(names):
        at = positions[int(index * step + step / 2)]
        if edge == "east":
            box = (die.xMax() - depth, at - half, die.xMax(), at + half)
        elif edge == "west":
            box = (die.xMin(), at - half, die.xMin() + depth, at + half)
        elif edge == "north":
            box = (at - half, die.yMax() - depth, at + half, die.yMax())
        else:
            box = (at - half, die.yMin(), at + half, die.yMin() + depth)
        bpin = odb.dbBPin_create(bterms[name])
        odb.dbBox_create(bpin, layer, *box)
        bpin.setPlacementStatus("FIRM")
    print(f"pins: {len(names)} on the {edge} edge on {layer_name}, "
          f"{low:.2f} to {high:.2f} um, every {step:.1f} tracks")


def check_all_placed(block):
    missing = [name for name, bterm in signal_bterms(block).items() if not bterm.getBPins()]
    if missing:
        raise SystemExit(f"pins: {len(missing)} ports without a pin, such as {missing[:5]}")


def place_tile(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    names = ordered(signal_bterms(block), [base for group in TILE_GROUPS for base in group])
    low = die.yMin() / dbu + END_MARGIN
    high = die.yMax() / dbu - END_MARGIN
    # spread() fills from the low end, and the list runs north to south
    names.reverse()
    spread(block, names, os.environ["PIN_LAYER"], "east", low, high)
    check_all_placed(block)


def place_top(block, spine):
    """Fabric, APB, clocks and resets north, the through-bus over the spine,
    test ports south."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    x0, x1 = die.xMin() / dbu + END_MARGIN, die.xMax() / dbu - END_MARGIN
    centre = (die.xMin() + die.xMax()) / 2 / dbu
    spine_x0, spine_x1 = centre - spine / 2, centre + spine / 2
    layer = os.environ["PIN_LAYER"]
    bterms = signal_bterms(block)

    # north, west of the spine: the two input streams
    spread(block, ordered(bterms, ["qry_tvalid", "qry_tready", "qry_tlast", "qry_tdata",
                                   "ld_tvalid", "ld_tready", "ld_tlast", "ld_tdata"]),
           layer, "north", x0, spine_x0 - 1)

    # north, over the spine: through-bus in, with the core clock and reset
    # in its middle, where the clock trunk starts down the spine
    thru_in = ordered(bterms, ["thru_in_valid", "thru_in_data"])
    half = len(thru_in) // 2
    spread(block, thru_in[:half] + ["clk", "rst_n"] + thru_in[half:],
           layer, "north", spine_x0, spine_x1)

    # north, east of the spine: results, APB and its clock
    spread(block, ordered(bterms, ["res_tvalid", "res_tready", "res_tlast", "res_tdata",
                                   "pclk", "preset_n", "apb_psel", "apb_penable",
                                   "apb_pwrite", "apb_paddr", "apb_pwdata", "apb_prdata",
                                   "apb_pready", "apb_pslverr"]),
           layer, "north", spine_x1 + 1, x1)

    # south: through-bus out over the spine, test ports either side
    spread(block, ordered(bterms, ["thru_out_valid", "thru_out_data"]),
           layer, "south", spine_x0, spine_x1)
    spread(block, ordered(bterms, ["test_mode", "scan_en", "scan_in"]),
           layer, "south", x0, spine_x0 - 1)
    spread(block, ordered(bterms, ["scan_out"]), layer, "south", spine_x1 + 1, x1)
    check_all_placed(block)
