"""A block's timing view with the margins that write_timing_model leaves out.

Reads the model that write_timing_model wrote and the figures of
flow/view_margins.tcl from the same session, and writes the view that the
top reads:

- each input's hold arcs get the hold that the block's own derates add
  (slack without derates less slack with them), and its setup arcs the
  setup that they add;
- each entry of an output's clock-to-output table of a transition is
  lowered, where it stands above it, to the earliest arrival of that
  transition at the entry's load, so that the top's early derate acts on
  the early figure.

A hold or setup figure is applied only where it adds margin, and a table
entry is only ever lowered. A single table serves the top's early and late
timing alike, so the lowered clock-to-output tables read the late arrival
early too: up to 55.7 ps on the north pins in the runs of
runs/view_margin_probe.rst, which flat timing judges. Every pin that has
figures must be found in the model with the arcs that they change, and the
model must parse as this script expects; otherwise the script stops without
writing the view.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class Problem(Exception):
    pass


def block_end(text, start):
    """The index just past the brace that closes the group opening at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise Problem(f"unbalanced braces after offset {start}")


def pins(text):
    """(name, start, end) of every pin group."""
    found = []
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        found.append((match.group(1), match.start(), block_end(text, match.start())))
    return found


def timings(text, start, end):
    """(timing_type, start, end) of every timing group in text[start:end]."""
    found = []
    for match in re.finditer(r"\btiming\(\)\s*\{", text[start:end]):
        begin = start + match.start()
        close = block_end(text, begin)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", text[begin:close])
        if not kind:
            raise Problem(f"a timing group at offset {begin} has no timing_type")
        found.append((kind.group(1), begin, close))
    return found


def shift_values(group, names, delta):
    """The group with delta added to every value of its tables called names."""
    count = 0

    def shifted(match):
        nonlocal count
        count += 1
        values = ", ".join(f"{float(value) + delta:.5f}" for value in re.findall(NUMBER, match.group(2)))
        return f'{match.group(1)}"{values}"'

    pattern = r"(\b(?:%s)\([^)]*\)\s*\{[^{}]*?values\()\"([^\"]*)\"" % "|".join(names)
    result = re.sub(pattern, shifted, group)
    if count != len(names):
        raise Problem(f"expected {len(names)} tables ({', '.join(names)}), found {count}")
    return result


def lower_table(group, name, index, earliest):
    """The group with each entry of table name lowered to earliest[load] where
    it stands above it, and the largest drop."""
    match = re.search(r"(\b%s\([^)]*\)\s*\{[^{}]*?values\()\"([^\"]*)\"" % name, group)
    if not match:
        raise Problem(f"no {name} table")
    own = re.search(r'index_1\("([^"]*)"\)', match.group(1))
    loads = [float(value) for value in re.findall(NUMBER, own.group(1))] if own else index
    values = [float(value) for value in re.findall(NUMBER, match.group(2))]
    if len(values) != len(loads):
        raise Problem(f"{name}: {len(values)} values against {len(loads)} loads")
    drop = 0.0
    new = []
    for load, value in zip(loads, values):
        key = min(earliest, key=lambda figure: abs(figure - load))
        if abs(key - load) > 1e-3 * max(1.0, load):
            raise Problem(f"{name}: no figure at the load of {load} fF")
        target = earliest[key]
        if target is not None and value > target:
            drop = max(drop, value - target)
            value = target
        new.append(value)
    text = ", ".join(f"{value:.5f}" for value in new)
    return group[:match.start(2) - 1] + f'"{text}"' + group[match.end(2) + 1:], drop


def number(row, key):
    text = row[key]
    return None if text == "" else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="the Liberty file that write_timing_model wrote")
    parser.add_argument("--figures", required=True, help="the CSV of flow/view_margins.tcl")
    parser.add_argument("--out", required=True, help="the view to write")
    args = parser.parse_args()

    try:
        text = Path(args.model).read_text()
        template = re.search(r"lu_table_template\(template_1\)\s*\{[^{}]*index_1\(\"([^\"]*)\"\)", text)
        if not template or "total_output_net_capacitance" not in text[template.start():template.end()]:
            raise Problem("template_1 is not indexed by the output load")
        index = [float(value) for value in re.findall(NUMBER, template.group(1))]
        figures = {}
        with open(args.figures, newline="") as handle:
            for row in csv.DictReader(handle):
                if row["direction"] == "output":
                    entry = figures.setdefault(row["pin"], {"direction": "output", "loads": {}})
                    entry["loads"][float(row["load_ff"])] = (number(row, "early_rise_ps"), number(row, "early_fall_ps"))
                elif row["pin"] in figures:
                    raise Problem(f"{row['pin']}: two rows")
                else:
                    figures[row["pin"]] = row
        if not figures:
            raise Problem(f"{args.figures} holds no pin")

        found = {name: (start, end) for name, start, end in pins(text)}
        missing = sorted(set(figures) - set(found))
        if missing:
            raise Problem(f"pins with figures but not in the model: {', '.join(missing[:5])}")

        edits = []
        worst = {"hold": (0.0, ""), "setup": (0.0, ""), "rise": (0.0, ""), "fall": (0.0, "")}
        changed = 0
        for name, row in figures.items():
            start, end = found[name]
            groups = timings(text, start, end)
            pin_changed = False
            if row["direction"] == "input":
                hold, hold_derated = number(row, "hold_slack_ps"), number(row, "hold_slack_derated_ps")
                setup, setup_derated = number(row, "setup_slack_ps"), number(row, "setup_slack_derated_ps")
                for kind, check, plain, derated in (("hold_rising", "hold", hold, hold_derated),
                                                    ("setup_rising", "setup", setup, setup_derated)):
                    if plain is None or derated is None:
                        continue
                    arcs = [(begin, close) for timing_type, begin, close in groups if timing_type == kind]
                    if not arcs:
                        raise Problem(f"{name}: a {check} figure but no {kind} arc")
                    delta = plain - derated
                    if delta <= 0:
                        continue
                    for begin, close in arcs:
                        edits.append((begin, close, shift_values(text[begin:close], ["rise_constraint", "fall_constraint"], delta)))
                    worst[check] = max(worst[check], (delta, name))
                    pin_changed = True
            elif row["direction"] == "output":
                arcs = [(begin, close) for timing_type, begin, close in groups if timing_type == "rising_edge"]
                if len(arcs) != 1:
                    raise Problem(f"{name}: {len(arcs)} clock-to-output arcs")
                begin, close = arcs[0]
                group = text[begin:close]
                for position, transition in enumerate(("rise", "fall")):
                    earliest = {load: pair[position] for load, pair in row["loads"].items()}
                    if all(value is None for value in earliest.values()):
                        continue
                    group, drop = lower_table(group, f"cell_{transition}", index, earliest)
                    if drop > 0:
                        worst[transition] = max(worst[transition], (drop, name))
                        pin_changed = True
                edits.append((begin, close, group))
            else:
                raise Problem(f"{name}: direction {row['direction']}")
            changed += pin_changed

        for begin, close, group in sorted(edits, reverse=True):
            text = text[:begin] + group + text[close:]
        note = ("  comment : \"written by write_timing_model; hold and setup arcs with the block's own derates, "
                "and clock-to-output tables at the earliest arrival, added by flow/view_margins.py\";\n")
        text, count = re.subn(r'  comment\s*:\s*"";\n', note, text, count=1)
        if count != 1:
            raise Problem("no empty library comment to replace")
        Path(args.out).write_text(text)
    except (OSError, KeyError, ValueError, AttributeError, Problem) as error:
        print(f"view margins: FAIL {error}")
        return 1
    print(f"view margins: {changed} of {len(figures)} pins changed; largest: "
          + ", ".join(f"{what} {value:.1f} ps at {pin or '-'}" for what, (value, pin) in worst.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
