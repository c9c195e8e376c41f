"""Outline, rows, macros, pins and taps of one level, on OpenDB."""

import math
import os
import sys

from openroad import Design, Tech
import odb

sys.path.insert(0, "flow")
import macros  # noqa: E402
import pins  # noqa: E402

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
# Rows stop this far from a macro, and tapcell puts an endcap there.
MACRO_HALO = 2.0
# Die edge to core edge, room for the pins and the grid's ends.
CORE_MARGIN = 1.08


def snap(value, grid, up=True):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 6)


def tile_outline(block, utilization, aspect):
    """Core width and height for the utilization, taps included."""
    dbu = block.getDbUnitsPerMicron()
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area

    # One tap (0.108 um) every 25 um of row and at each end, and the rows
    # that macros cover carry none; two rounds settle the estimate.
    tap_area = 0.0
    for _ in range(2):
        core_area = (cell_area + macro_area + tap_area) / utilization
        width = math.sqrt(core_area / aspect)
        rows = aspect * width / ROW_HEIGHT
        tap_area = rows * (width / 25.0 + 2) * 0.108 * ROW_HEIGHT
    width = snap(width, SITE_WIDTH)
    height = snap(width * aspect, ROW_HEIGHT)
    print(f"floorplan: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"taps about {tap_area:.1f} um2, core {width:.3f} x {height:.3f} um")
    return width, height


def top_outline(block, spine, channel, north_band):
    """Die from the tile outline: two columns of four tiles around the spine."""
    tile = macros.find_master(block, "fme_tile")
    dbu = block.getDbUnitsPerMicron()
    tile_width = tile.getWidth() / dbu
    tile_height = tile.getHeight() / dbu
    width = snap(2 * (channel + tile_width) + spine, SITE_WIDTH)
    height = snap(north_band + 4 * tile_height + 3 * channel + north_band, ROW_HEIGHT)
    print(f"floorplan: tile {tile_width:.3f} x {tile_height:.3f} um, "
          f"core {width:.3f} x {height:.3f} um")
    return width, height


def run_tcl(design, command):
    """A Tcl command whose error stops the stage."""
    if design.evalTclString(f"catch {{{command}}} tcl_message") != "0":
        raise SystemExit(f"floorplan: {design.evalTclString('set tcl_message')}")


def main():
    tech = Tech()
    design = Design(tech)
    build = os.environ["BUILD_DIR"]
    level = os.environ["DESIGN"]
    design.evalTclString(f"set_thread_count {os.environ['THREADS']}")
    design.readDb(f"{build}/2_1_scan.odb")
    block = design.getBlock()

    if level == "fme_tile":
        width, height = tile_outline(block, float(os.environ["CORE_UTILIZATION"]),
                                     float(os.environ["ASPECT_RATIO"]))
    else:
        width, height = top_outline(block, float(os.environ["SPINE_WIDTH"]),
                                    float(os.environ["TILE_CHANNEL"]),
                                    float(os.environ["NORTH_BAND"]))

    margin = CORE_MARGIN
    die = (0, 0, width + 2 * margin, height + 2 * margin)
    core = (margin, margin, margin + width, margin + height)
    run_tcl(design,
        "initialize_floorplan -site asap7sc7p5t "
        f"-die_area {{{' '.join(map(str, die))}}} "
        f"-core_area {{{' '.join(map(str, core))}}}")
    run_tcl(design, f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

    if level == "fme_tile":
        macros.place_tile(block)
        pins.place_tile(block)
    else:
        macros.place_top(block, float(os.environ["SPINE_WIDTH"]),
                         float(os.environ["TILE_CHANNEL"]), float(os.environ["NORTH_BAND"]))
        pins.place_top(block, float(os.environ["SPINE_WIDTH"]))
        macros.spine_groups(block, float(os.environ["SPINE_WIDTH"]),
                            float(os.environ["TILE_CHANNEL"]), float(os.environ["NORTH_BAND"]))

    # taps and endcaps
    tap = f"TAPCELL_ASAP7_75t_{macros.primary_vt_tag()}"
    run_tcl(design,
        f"tapcell -distance 25 -tapcell_master {tap} -endcap_master {tap} "
        f"-halo_width_x {MACRO_HALO} -halo_width_y {MACRO_HALO}")

    # supplies
    run_tcl(design, "add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power")
    run_tcl(design, "add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground")
    run_tcl(design, "global_connect")

    run_tcl(design, "source flow/checks.tcl; check_macros; check_supplies 0")
    design.writeDb(f"{build}/2_floorplan.odb")


main()
