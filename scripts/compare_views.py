"""The tile's timing views against flat timing, at the tile pins of the best and the worst placement."""

import argparse
import csv
import sys
from pathlib import Path

from budgets_doc import flat_figures

CORNERS = {"slow": "SS", "fast": "FF"}
# An input is compared by the required times on the tile's side of its pin,
# and an output by the arrival times at the top's loads, so that neither
# depends on how the top's own ports are constrained. Each entry: direction,
# column, the sign that makes view less flat positive where the view is
# optimistic, the arc of the view that sets the figure, and whether a hold
# miss hides behind an optimistic figure.
ARCS = [("input", "late_ps", 1, "setup", False),
        ("input", "early_ps", -1, "hold", True),
        ("output", "late_ps", -1, "clock to output, late", False),
        ("output", "early_ps", 1, "clock to output, early", True)]


def read_ports(path):
    rows = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            rows[(row["tile"], row["port"])] = row
    if not rows:
        raise ValueError(f"{path} holds no pin")
    return rows


def placements(flat):
    """Each tile's worst port budget margin over both corners in func mode, from the flat run's figures."""
    margins = {}
    for (tile, _, _), (value, _) in flat_figures(flat)[0].items():
        margins[tile] = min(value, margins.get(tile, value))
    if len(margins) < 2:
        raise ValueError(f"{flat}: fewer than two tiles have budget figures")
    return margins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ports", required=True, help="folder of flat_CORNER.csv and view_CORNER.csv (scripts/port_timing.tcl)")
    parser.add_argument("--flat", required=True, help="the flat timing run's output folder")
    parser.add_argument("--hold-margin-ps", type=float, required=True, help="the tile's hold margin")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()

    problems = []
    try:
        margins = placements(Path(args.flat))
        ports = {(view, corner): read_ports(Path(args.ports) / f"{view}_{corner}.csv")
                 for view in ("flat", "view") for corner in CORNERS}
    except (OSError, ValueError, KeyError) as error:
        print(f"compare: FAIL {error}\nVIEWS AGAINST FLAT FAIL")
        return 1
    worst = min(margins, key=lambda tile: (margins[tile], tile))
    best = max(margins, key=lambda tile: (margins[tile], tile))

    lines = ["Tile timing views against flat timing (func mode) at each tile pin, in ps: required times at",
             "inputs, arrival times at the top's loads of outputs. Positive: the view is optimistic by that",
             f"much. Hold rows fail above the tile's {args.hold_margin_ps:g} ps hold margin.",
             f"Placements by worst port budget margin in the flat run: worst {worst} ({margins[worst]:.1f} ps),"
             f" best {best} ({margins[best]:.1f} ps).", ""]
    header = f"{'tile':9} {'corner':6} {'arc':23} {'pins':>5} {'optimistic':>10}  {'worst pin':18} {'pessimistic':>11}  {'worst pin':18}"
    lines += [header, "-" * len(header)]
    for tile in (worst, best):
        for corner, process in CORNERS.items():
            flat = ports[("flat", corner)]
            view = ports[("view", corner)]
            flat_names = {port for owner, port in flat if owner == tile}
            view_names = {port for owner, port in view if owner == tile}
            if not flat_names:
                problems.append(f"{tile} {process}: no pin in the flat figures")
                continue
            for port in sorted(flat_names ^ view_names):
                problems.append(f"{tile}/{port} {process}: timed {'flat only' if port in flat_names else 'in the view only'}")
            names = sorted(flat_names & view_names)
            for direction, column, sign, arc, hides_hold in ARCS:
                deltas = []
                for port in names:
                    flat_row = flat[(tile, port)]
                    view_row = view[(tile, port)]
                    if flat_row["direction"] != direction:
                        continue
                    flat_value = flat_row[column]
                    view_value = view_row[column]
                    if (flat_value == "") != (view_value == ""):
                        problems.append(f"{tile}/{port} {process} {arc}: a figure {'flat' if flat_value else 'in the view'} only")
                        continue
                    if flat_value:
                        deltas.append((sign * (float(view_value) - float(flat_value)), port))
                if not deltas:
                    problems.append(f"{tile} {process} {arc}: no pin timed")
                    continue
                high = max(deltas)
                low = min(deltas)
                lines.append(f"{tile:9} {process:6} {arc:23} {len(deltas):5} {high[0]:10.1f}  {high[1]:18} {low[0]:11.1f}  {low[1]:18}")
                if hides_hold and high[0] > args.hold_margin_ps:
                    problems.append(f"{tile} {process} {arc}: the view is {high[0]:.1f} ps optimistic at {high[1]}, "
                                    f"over the {args.hold_margin_ps:g} ps hold margin")
    lines.append("")
    lines += [f"compare: FAIL {problem}" for problem in problems]
    lines.append("VIEWS AGAINST FLAT FAIL" if problems else "VIEWS AGAINST FLAT PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
