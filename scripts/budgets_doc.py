"""Tables of the tile port budget note, from flat timing: slack of each port group in each placement at both
corners, the budget margins and the boundary skew. They replace the note's text between its markers."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

BEGIN = ".. begin generated tables"
END = ".. end generated tables"
CORNERS = [("slow", "SS, 0.63 V, 100 C"), ("fast", "FF, 0.77 V, 25 C")]
# port groups in the order of the budget table: name, direction, port names or prefixes
GROUPS = [
    ("crossbar initiator", "input", ["xi_credit", "xi_rsp_"]),
    ("crossbar initiator", "output", ["xi_req_"]),
    ("crossbar target", "input", ["xt_req_"]),
    ("crossbar target", "output", ["xt_"]),
    ("write bus", "input", ["wr_valid", "wr_kind", "wr_addr", "wr_data"]),
    ("write bus", "output", ["wr_credit"]),
    ("results", "input", ["rs_credit"]),
    ("results", "output", ["rs_"]),
    ("reset and test", "input", ["rst_n", "test_mode", "scan_en"]),
    ("scan chains", "input", ["scan_in"]),
    ("scan chains", "output", ["scan_out"]),
]


def group_of(port, direction):
    for index, (_, way, prefixes) in enumerate(GROUPS):
        if way == direction and any(port == prefix or port.startswith(prefix) and (prefix.endswith("_") or port[len(prefix)] == "[")
                                    for prefix in prefixes):
            return index
    return None


def section(text, title):
    """The lines of a report section, from its title to the next blank line."""
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.startswith(title):
            body = []
            for row in lines[index + 1:]:
                if not row.strip():
                    break
                body.append(row)
            return body
    raise ValueError(f"no section '{title}'")


def flat_figures(flat, mode="func"):
    """Budget margins and boundary skew of the flat timing run, in one mode.

    margins: {(instance, "input setup", corner): (margin_ps, worst port)}, the worst port of each check;
    skews: {(instance, corner): (skew_ps, "launch -> capture")}. The run writes budgets.json; runs before
    it wrote a figures file and a report for each session, which are read instead.
    """
    margins = {}
    skews = {}
    summary = flat / "budgets.json"
    if summary.is_file():
        data = json.loads(summary.read_text())
        if data.get("format") != "flat-budgets 1":
            raise ValueError(f"{summary}: format {data.get('format')!r} is not known")
        for record in data["budgets"]:
            if record["mode"] != mode or record["status"] != "timed":
                continue
            key = (record["instance"], f"{record['direction']} {record['check']}", record["corner"])
            if key not in margins or record["margin_ps"] < margins[key][0]:
                margins[key] = (record["margin_ps"], record["port"])
        for record in data["skew"]:
            if record["mode"] == mode:
                skews[(record["instance"], record["corner"])] = (record["skew_ps"], f"{record['launch']} -> {record['capture']}")
        return margins, skews
    for corner, _ in CORNERS:
        path = flat / f"{mode}_{corner}.rpt"
        report = path.read_text()
        for line in section(report, "Port budget margins")[1:]:
            match = re.fullmatch(r"(\S+)\s+(input|output) (setup|hold)\s+(\S+)\s+(\S+)", line.strip())
            if not match:
                raise ValueError(f"{path}: unparsed budget line: {line}")
            margins[(match.group(1), f"{match.group(2)} {match.group(3)}", corner)] = (float(match.group(4)), match.group(5))
        for line in section(report, "Boundary skew")[1:]:
            match = re.fullmatch(r"(\S+)\s+(\S+)\s+(\d+)\s+(.*)", line.strip())
            if not match:
                raise ValueError(f"{path}: unparsed skew line: {line}")
            skews[(match.group(1), corner)] = (float(match.group(2)), match.group(4))
    return margins, skews


def list_table(header, rows, widths=None):
    out = [".. list-table::", "   :header-rows: 1"]
    if widths:
        out.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    out.append("")
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" for cell in row[1:]]
    return out


def placement(tile):
    index = int(tile.rsplit("_", 1)[1])
    return f"{'west' if index < 4 else 'east'}, row {index % 4}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ports", required=True, help="folder of flat_CORNER.csv (scripts/port_timing.tcl)")
    parser.add_argument("--flat", required=True, help="the flat timing run's output folder")
    parser.add_argument("--run", required=True, help="the run's name, as the documents give it")
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    problems = []
    doc = Path(args.doc)
    text = doc.read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        print(f"budgets: FAIL {doc} needs one '{BEGIN}' line and one '{END}' line after it")
        return 1

    out = [BEGIN, "", f".. Generated by scripts/budgets_doc.py (make budgets-doc) from flat timing of the {args.run}.",
           "   Edit the generator, not the tables.", ""]
    tiles = None
    for corner, conditions in CORNERS:
        path = Path(args.ports) / f"flat_{corner}.csv"
        worst = {}
        names = {}
        try:
            with open(path, newline="") as handle:
                for row in csv.DictReader(handle):
                    index = group_of(row["port"], row["direction"])
                    if index is None:
                        problems.append(f"{path}: {row['port']} ({row['direction']}) is in no port group")
                        continue
                    names.setdefault(index, set()).add(re.sub(r"\[\d+\]$", "", row["port"]))
                    for check in ("setup", "hold"):
                        value = row[f"{check}_ps"]
                        if value == "":
                            continue
                        key = (index, row["tile"], check)
                        worst[key] = min(float(value), worst.get(key, float(value)))
        except (OSError, KeyError, ValueError) as error:
            problems.append(f"{path}: {error}")
            continue
        found = sorted({tile for _, tile, _ in worst}, key=lambda name: int(name.rsplit("_", 1)[1]))
        if tiles is None:
            tiles = found
        if found != tiles or len(found) != 8:
            problems.append(f"{path}: tiles {found}, eight expected")
        rows = []
        for index, (name, direction, _) in enumerate(GROUPS):
            ports = ", ".join(f"``{port}``" for port in sorted(names.get(index, ())))
            cells = []
            for tile in tiles:
                pair = [worst.get((index, tile, check)) for check in ("setup", "hold")]
                if None in pair:
                    problems.append(f"{path}: no {'setup' if pair[0] is None else 'hold'} slack for {name} {direction}s of {tile}")
                cells.append(" / ".join("-" if value is None else f"{value:.0f}" for value in pair))
            rows.append([f"{name} {direction}s: {ports}"] + cells)
        title = f"Slack by port group, {corner} corner ({conditions})"
        out += [title, "~" * len(title), ""]
        out += list_table(["Ports"] + [f"``{tile}``" for tile in tiles], rows, [30] + [9] * len(tiles))
        out.append("")

    try:
        margins, skews = flat_figures(Path(args.flat))
    except (OSError, ValueError, KeyError) as error:
        problems.append(f"flat timing run: {error}")
        margins, skews = {}, {}

    if tiles:
        title = "Budget margins"
        out += [title, "~" * len(title), "",
                "The margin of each tile's worst port against its budget window in func mode, as the flat timing "
                "run measures it, in ps (negative is a miss).", ""]
        checks = ["input setup", "input hold", "output setup", "output hold"]
        rows = []
        for tile in tiles:
            row = [f"``{tile}`` ({placement(tile)})"]
            for check in checks:
                cells = []
                for corner, _ in CORNERS:
                    if (tile, check, corner) not in margins:
                        problems.append(f"no {check} margin for {tile} at {corner}")
                        cells.append("-")
                        continue
                    value, port = margins[(tile, check, corner)]
                    cells.append(f"{value:.1f} (``{port}``)")
                row.append(" / ".join(cells))
            rows.append(row)
        out += list_table(["Tile", "Input setup, SS / FF", "Input hold, SS / FF", "Output setup, SS / FF",
                           "Output hold, SS / FF"], rows, [16, 21, 21, 21, 21])
        out.append("")

        title = "Boundary skew"
        out += [title, "~" * len(title), "",
                "The largest clock skew between a register that launches a path across the tile boundary and the "
                "one that captures it, in ps.", ""]
        rows = []
        for tile in tiles:
            row = [f"``{tile}`` ({placement(tile)})"]
            for corner, _ in CORNERS:
                if (tile, corner) not in skews:
                    problems.append(f"no boundary skew for {tile} at {corner}")
                    row.append("-")
                    continue
                value, pair = skews[(tile, corner)]
                row.append(f"{value:.1f}")
            row.append(f"``{skews.get((tile, 'slow'), (0, '-'))[1]}``")
            rows.append(row)
        out += list_table(["Tile", "SS", "FF", "Worst pair at SS"], rows, [16, 8, 8, 68])
        out.append("")

    out.append(END)
    if problems:
        for problem in problems:
            print(f"budgets: FAIL {problem}")
        print("BUDGET TABLES FAIL")
        return 1
    start = text.index(BEGIN)
    stop = text.index(END) + len(END)
    doc.write_text(text[:start] + "\n".join(out) + text[stop:])
    print(f"budgets: {doc} tables rewritten from the {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
