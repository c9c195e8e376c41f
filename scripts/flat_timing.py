"""Flat timing of fme_top with its tile copies, in every mode at the slow and fast corners.

The modes are the top's [[mode]] entries, and the tile must have the same
ones. Port budgets are the tile's [[timing.port]] entries with their includes,
applied as sign-off applies them: in a mode, every entry whose name and modes
match a port narrows its window. An entry or key that this script can't apply
stops the run.

Besides each session's log, report (.rpt) and figures (.tsv), OUT holds:

budgets.json
    format ("flat-budgets 1"), design, block, instances, modes, corners,
    skew_limit_ps, verdict ("PASS" or "FAIL") and problems, then three lists
    of records. Times are in ps unless the key says ns, and a margin below
    zero is a miss.
    timing: mode, corner, process, check ("setup", "hold"), paths ("all",
        "inside", "crossing", "top"), worst_ps, tns_ps, violating, start, end
    budgets: mode, corner, process, instance, group (the port name without
        its bit index), direction, check, status ("timed", "constant",
        "no path", "open", "clock", "no budget"), budget_ns ([min, max] or null),
        entries (the names of the entries that set it), margin_ps and port
        (the worst bit; null unless timed), bits, timed (bits with a figure)
    skew: mode, corner, process, instance, skew_ps, pairs, launch, capture
budgets.txt
    the budget records as tables, one for each mode and corner, with a
    line for each group and check and a column for each instance
summary.txt
    worst slack by path class, misses by port group and check, boundary
    skew by instance, and the verdict line (FLAT TIMING PASS or FAIL)
"""

import argparse
import concurrent.futures
import fnmatch
import glob
import json
import os
import re
import subprocess
import sys
import tomllib
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FORMAT = "flat-budgets 1"

# sign-off names its extracted parasitics by process corner
CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = ["setup", "hold"]
PATHS = ["all", "inside", "crossing", "top"]

# Keys of [[timing.port]] that flat timing applies. driver and load_ff model
# the surroundings of the block on its own, and flat timing has the real ones.
PORT_KEYS = {"name", "modes", "input_ns", "output_ns", "driver", "load_ff", "against", "optional"}
MODE_KEYS = {"name", "sdc", "vars"}
TIMING_KEYS = {"clock", "port", "max_slew_ns", "max_fanout", "max_delay_ns", "depth_derates", "mesh",
               "slower_variant", "offset", "macro_pin", "analog_port"}

# field counts of the session figures, by record kind
RECORDS = {"flat": 3, "timing": 8, "instance": 4, "port": 7, "skew": 6, "end": 2}
STATUSES = {"timed", "constant", "no_path", "open", "clock"}


class Problem(Exception):
    pass


# sign-off configuration

def read_config(path):
    """A configuration and its includes, as a list of (file, table) in reading order."""
    found = []
    pending = [Path(path)]
    while pending:
        name = pending.pop(0)
        if name in [file for file, _ in found]:
            raise Problem(f"{name} is included twice")
        try:
            table = tomllib.loads((ROOT / name).read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Problem(f"{name}: {error}")
        found.append((name, table))
        include = table.get("include", [])
        pending += [Path(item) for item in ([include] if isinstance(include, str) else include)]
    return found


def expand(path, variables, where):
    def value(match):
        name = match.group(1) or match.group(2)
        if name in variables:
            return str(variables[name])
        if name in ("FLOW_HOME", "PDK_ROOT") and name in os.environ:
            return os.environ[name]
        raise Problem(f"{where}: ${name} in {path} is not set")

    text = re.sub(r"\$\{(\w+)\}|\$(\w+)", value, path)
    if any(mark in text for mark in "*?["):
        matches = sorted(glob.glob(str(ROOT / text)))
        if not matches:
            raise Problem(f"{where}: {path} matches no file")
        return [os.path.relpath(match, ROOT) for match in matches]
    if not (ROOT / text).is_file():
        raise Problem(f"{where}: {text} does not exist")
    return [text]


def modes_of(config):
    """{mode: {"sdc": [files], "vars": {name: value}}} of a configuration."""
    modes = {}
    variables = {}
    for file, table in config:
        variables.update(table.get("vars", {}))
        if "corner" in table:
            raise Problem(f"{file}: [[corner]] entries are not applied by flat timing, which times SS and FF")
    for file, table in config:
        for entry in table.get("mode", []):
            where = f"{file}: [[mode]] {entry.get('name', '?')}"
            unknown = set(entry) - MODE_KEYS
            if unknown:
                raise Problem(f"{where}: {', '.join(sorted(unknown))} not understood by flat timing")
            if "name" not in entry or "sdc" not in entry:
                raise Problem(f"{where}: needs name and sdc")
            if entry["name"] in modes:
                raise Problem(f"{where}: mode given twice")
            sdc = entry["sdc"] if isinstance(entry["sdc"], list) else [entry["sdc"]]
            files = [name for item in sdc for name in expand(item, variables, where)]
            modes[entry["name"]] = {"sdc": files, "vars": {key: str(value) for key, value in entry.get("vars", {}).items()}}
    if not modes:
        raise Problem(f"{config[0][0]}: no [[mode]]")
    return modes


def window(entry, key, where):
    value = entry.get(key)
    if value is None:
        return None
    if (not isinstance(value, list) or len(value) != 2
            or not all(isinstance(number, (int, float)) for number in value) or value[0] > value[1]):
        raise Problem(f"{where}: {key} = {value} is not a (min, max) pair")
    return (float(value[0]), float(value[1]))


def budgets_of(config, modes):
    """The [[timing.port]] entries as dicts with name, modes, input, output and optional."""
    entries = []
    for file, table in config:
        timing = table.get("timing", {})
        unknown = set(timing) - TIMING_KEYS
        if unknown:
            raise Problem(f"{file}: [timing] {', '.join(sorted(unknown))} not understood by flat timing")
        for entry in timing.get("port", []):
            where = f"{file}: [[timing.port]] {entry.get('name', '?')}"
            unknown = set(entry) - PORT_KEYS
            if unknown:
                raise Problem(f"{where}: {', '.join(sorted(unknown))} not understood by flat timing")
            if entry.get("against", "mean") != "mean":
                raise Problem(f"{where}: against = {entry['against']} is not understood by flat timing, "
                              "which counts from the mean clock arrival")
            name = entry.get("name")
            if not isinstance(name, str) or not name or any(mark in name for mark in "[]\\"):
                raise Problem(f"{where}: name must be a port name or a pattern of * and ?")
            entry_modes = entry.get("modes", list(modes))
            if not isinstance(entry_modes, list) or not entry_modes:
                raise Problem(f"{where}: modes must be a list of mode names")
            strange = [mode for mode in entry_modes if mode not in modes]
            if strange:
                raise Problem(f"{where}: mode {', '.join(strange)} is not a [[mode]] of the configuration")
            ranges = {kind: window(entry, f"{kind}_ns", where) for kind in ("input", "output")}
            if not any(ranges.values()):
                raise Problem(f"{where}: neither input_ns nor output_ns")
            entries.append({"name": name, "modes": entry_modes, "input": ranges["input"],
                            "output": ranges["output"], "optional": bool(entry.get("optional", False)),
                            "matched": set()})
    if not entries:
        raise Problem(f"{config[0][0]}: no [[timing.port]] budget")
    return entries


def budget(entries, port, direction, mode):
    """(min, max, names) of the window that the matching entries leave, or None."""
    low, high, names = None, None, []
    for entry in entries:
        # A bus name stands for each of its bits, as in get_ports.
        if mode not in entry["modes"] or not (fnmatch.fnmatchcase(port, entry["name"])
                                              or fnmatch.fnmatchcase(group_of(port), entry["name"])):
            continue
        entry["matched"].add(mode)
        limits = entry[direction]
        if limits is None:
            continue
        low = limits[0] if low is None else max(low, limits[0])
        high = limits[1] if high is None else min(high, limits[1])
        names.append(entry["name"])
    if not names:
        return None
    if low > high:
        raise Problem(f"the {direction} budgets {', '.join(names)} leave {port} no window in {mode}")
    return (low, high, names)


# sessions

def run(command, log, env=None):
    with open(log, "w") as output:
        return subprocess.run(command, cwd=ROOT, env=env, stdout=output, stderr=subprocess.STDOUT).returncode


def tcl_list(words):
    for word in words:
        if not word or any(mark in word for mark in " \t\n{}\\\"$[];"):
            raise Problem(f"{word!r} can't be passed to the timing session")
    return " ".join(words)


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise Problem(f"{where}: {text!r} is not a number")


def read_figures(path, mode, corner, instances):
    """The figures of one session, checked for every section and every instance."""
    if not path.is_file():
        raise Problem(f"{path} was not written")
    lines = path.read_text().split("\n")
    if lines[-1] != "":
        raise Problem(f"{path}: ends inside a line")
    found = {"timing": {}, "instance": {}, "port": {}, "skew": {}, "end": None}
    for index, line in enumerate(lines[:-1], 1):
        where = f"{path}:{index}"
        fields = line.split("\t")
        kind = fields[0]
        if kind not in RECORDS or len(fields) != RECORDS[kind]:
            raise Problem(f"{where}: unparsed line {line!r}")
        if found["end"] is not None:
            raise Problem(f"{where}: a line after the end")
        if index == 1 and kind != "flat" or index > 1 and kind == "flat":
            raise Problem(f"{where}: the header must be the first line and only there")
        if kind == "flat":
            if fields[1:] != [mode, corner]:
                raise Problem(f"{where}: figures of {fields[1]} {fields[2]}, not {mode} {corner}")
        elif kind == "timing":
            check, paths = fields[1:3]
            if check not in CHECKS or paths not in PATHS or (check, paths) in found["timing"]:
                raise Problem(f"{where}: unparsed line {line!r}")
            found["timing"][check, paths] = {
                "worst_ps": number(fields[3], where), "tns_ps": number(fields[4], where),
                "violating": int(number(fields[5], where)), "start": fields[6], "end": fields[7]}
        elif kind == "instance":
            if fields[1] in found["instance"]:
                raise Problem(f"{where}: {fields[1]} twice")
            found["instance"][fields[1]] = {"mean_ps": number(fields[2], where),
                                            "registers": int(number(fields[3], where))}
        elif kind == "port":
            instance, port, direction, status = fields[1:5]
            if instance not in found["instance"] or direction not in ("input", "output") or status not in STATUSES:
                raise Problem(f"{where}: unparsed line {line!r}")
            if (instance, port) in found["port"]:
                raise Problem(f"{where}: {instance}/{port} twice")
            late, early = number(fields[5], where), number(fields[6], where)
            if (status == "timed") != (late is not None or early is not None):
                raise Problem(f"{where}: status {status} does not fit its figures")
            found["port"][instance, port] = (direction, status, late, early)
        elif kind == "skew":
            if fields[1] not in found["instance"] or fields[1] in found["skew"]:
                raise Problem(f"{where}: unparsed line {line!r}")
            found["skew"][fields[1]] = {"skew_ps": number(fields[2], where), "pairs": int(number(fields[3], where)),
                                        "launch": fields[4], "capture": fields[5]}
        else:
            found["end"] = int(number(fields[1], where))

    if found["end"] is None:
        raise Problem(f"{path}: no end line, so the session stopped early")
    missing = [f"{check} {paths}" for check in CHECKS for paths in PATHS if (check, paths) not in found["timing"]]
    if missing:
        raise Problem(f"{path}: no timing figures for {', '.join(missing)}")
    if sorted(found["instance"]) != sorted(instances):
        raise Problem(f"{path}: figures for {' '.join(sorted(found['instance'])) or 'no instance'}, "
                      f"not for the named {' '.join(instances)}")
    for instance in instances:
        if instance not in found["skew"]:
            raise Problem(f"{path}: no skew figure for {instance}")
        if not any(key[0] == instance for key in found["port"]):
            raise Problem(f"{path}: no port figures for {instance}")
    return found


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def judge(figures, mode, corner, instances, entries, problems):
    """Budget records of one session, a record for each instance, port group and check."""
    ports = sorted({port for _, port in figures["port"]})
    directions = {port: direction for (_, port), (direction, *_) in figures["port"].items()}

    # Every copy must show each port alike, so that no budget goes unjudged at one placement.
    for port in ports:
        seen = {}
        for instance in instances:
            entry = figures["port"].get((instance, port))
            if entry is None:
                problems.append(f"{mode} {corner}: {instance} has no figure for {port}")
                continue
            direction, status, late, early = entry
            seen[instance] = (direction, status, late is None, early is None)
        if len(set(seen.values())) > 1:
            shown = ", ".join(f"{instance} {value[1]}" for instance, value in seen.items())
            problems.append(f"{mode} {corner}: {port} is not timed alike at every placement ({shown})")

    groups = {}
    for port in ports:
        groups.setdefault(group_of(port), []).append(port)

    records = []
    for group, bits in groups.items():
        direction = directions[bits[0]]
        windows = {}
        for port in bits:
            if directions[port] != direction:
                raise Problem(f"{mode} {corner}: the bits of {group} differ in direction")
            found = budget(entries, port, direction, mode)
            windows[port] = None if found is None else (found[0], found[1], tuple(found[2]))
        if len({value[:2] if value else None for value in windows.values()}) > 1:
            raise Problem(f"{mode} {corner}: the bits of {group} have different budgets, "
                          "which a group's record can't state")
        limits = windows[bits[0]]
        names = sorted({name for value in windows.values() if value for name in value[2]})

        for instance in instances:
            statuses = [figures["port"][instance, port][1] for port in bits if (instance, port) in figures["port"]]
            for check in CHECKS:
                record = {"mode": mode, "corner": corner, "process": CORNERS[corner], "instance": instance,
                          "group": group, "direction": direction, "check": check, "status": None,
                          "budget_ns": list(limits[:2]) if limits else None, "entries": names,
                          "margin_ps": None, "port": None, "bits": len(bits), "timed": 0}
                worst = None
                for port in bits:
                    entry = figures["port"].get((instance, port))
                    if entry is None:
                        continue
                    _, _, late, early = entry
                    delay = late if check == "setup" else early
                    if delay is None:
                        continue
                    record["timed"] += 1
                    if limits is None:
                        continue
                    margin = limits[1] * 1000 - delay if check == "setup" else delay - limits[0] * 1000
                    if worst is None or margin < worst[0]:
                        worst = (margin, port)
                if worst is not None:
                    record["status"] = "timed"
                    record["margin_ps"] = round(worst[0], 1)
                    record["port"] = worst[1]
                elif record["timed"]:
                    record["status"] = "no budget"
                elif statuses and all(status == "constant" for status in statuses):
                    record["status"] = "constant"
                elif statuses and all(status == "open" for status in statuses):
                    record["status"] = "open"
                elif statuses and all(status == "clock" for status in statuses):
                    record["status"] = "clock"
                else:
                    record["status"] = "no path"
                records.append(record)
    return records


# reports

def cell(value):
    return "-" if value is None else f"{value:.1f}"


def budget_tables(records, instances, sessions):
    lines = ["Tile port budget margins in ps, the worst bit of each group against its window in ns",
             "(negative is a miss; const, open and no path mark groups with nothing to time)", ""]
    for mode, corner in sessions:
        lines += [f"{mode} mode, {corner} corner ({CORNERS[corner]})", ""]
        header = ["group", "dir", "check", "budget"] + instances + ["worst"]
        widths = [14, 4, 6, 14] + [9] * (len(instances) + 1)
        lines.append(" ".join(f"{word:<{width}}" if index < 4 else f"{word:>{width}}"
                              for index, (word, width) in enumerate(zip(header, widths))))
        rows = {}
        for record in records:
            if (record["mode"], record["corner"]) != (mode, corner) or record["status"] == "clock":
                continue
            rows.setdefault((record["group"], record["direction"], record["check"]), {})[record["instance"]] = record
        for (group, direction, check), by_instance in sorted(rows.items()):
            sample = next(iter(by_instance.values()))
            limits = sample["budget_ns"]
            words = [group, direction[:3], check, "-" if limits is None else f"{limits[0]:.3f} {limits[1]:.3f}"]
            margins = []
            for instance in instances:
                record = by_instance.get(instance)
                if record is None:
                    words.append("missing")
                elif record["status"] == "timed":
                    words.append(cell(record["margin_ps"]))
                    margins.append(record["margin_ps"])
                else:
                    words.append({"constant": "const", "no budget": "unbudg."}.get(record["status"], record["status"]))
            words.append(cell(min(margins)) if margins else "-")
            lines.append(" ".join(f"{word:<{width}}" if index < 4 else f"{word:>{width}}"
                                  for index, (word, width) in enumerate(zip(words, widths))))
        lines.append("")
    return lines


def summary_lines(timing, records, skews, instances, sessions, limit):
    lines = ["Flat timing: worst slack by path (all, inside a tile, crossing, top), TNS and violating",
             "endpoints, in ps", ""]
    header = ["session", "setup", "inside", "crossing", "top", "TNS", "violating",
              "hold", "inside", "crossing", "top", "TNS", "violating"]
    lines.append(" ".join(f"{word:>10}" for word in header))
    for mode, corner in sessions:
        row = [f"{mode}_{corner}"]
        for check in CHECKS:
            found = {entry["paths"]: entry for entry in timing
                     if (entry["mode"], entry["corner"], entry["check"]) == (mode, corner, check)}
            row += [cell(found[paths]["worst_ps"]) if paths in found else "-" for paths in PATHS]
            row += [cell(found["all"]["tns_ps"]) if "all" in found else "-",
                    str(found["all"]["violating"]) if "all" in found else "-"]
        lines.append(" ".join(f"{word:>10}" for word in row))

    lines += ["", "Port budget misses by group and check (placements and sessions that miss, worst in ps)", ""]
    misses = {}
    for record in records:
        if record["status"] == "timed" and record["margin_ps"] < 0:
            key = (record["group"], record["direction"], record["check"])
            misses.setdefault(key, []).append(record)
    if not misses:
        lines.append("none")
    else:
        lines.append(f"{'group':<14} {'dir':<4} {'check':<6} {'misses':>6} {'worst':>8}  where")
        for (group, direction, check), found in sorted(misses.items(), key=lambda item: min(r["margin_ps"] for r in item[1])):
            worst = min(found, key=lambda record: record["margin_ps"])
            lines.append(f"{group:<14} {direction[:3]:<4} {check:<6} {len(found):>6} {worst['margin_ps']:>8.1f}  "
                         f"{worst['instance']} {worst['port']} {worst['mode']} {worst['corner']}")
        total = sum(len(found) for found in misses.values())
        lines.append(f"{total} misses of {sum(1 for record in records if record['status'] == 'timed')} "
                     "judged group records")

    lines += ["", f"Worst boundary skew by instance (ps, limit {limit:g})", ""]
    lines.append(" ".join(f"{word:>10}" for word in ["instance"] + [f"{mode}_{corner}" for mode, corner in sessions]))
    for instance in instances:
        row = [instance]
        for mode, corner in sessions:
            found = [entry for entry in skews if (entry["mode"], entry["corner"], entry["instance"]) == (mode, corner, instance)]
            row.append(cell(found[0]["skew_ps"]) if found else "-")
        lines.append(" ".join(f"{word:>10}" for word in row))

    not_judged = sorted({(record["group"], record["check"], record["mode"], record["status"])
                         for record in records if record["status"] != "timed"})
    if not_judged:
        lines += ["", "Port groups without a judged figure (at every placement alike)", ""]
        lines += [f"{group} {check} in {mode}: {status}" for group, check, mode, status in not_judged]
    lines.append("")
    return lines


def verdict(problems, lines=()):
    lines = list(lines) + [f"flat: FAIL {problem}" for problem in problems]
    lines.append("FLAT TIMING FAIL" if problems else "FLAT TIMING PASS")
    print("\n".join(lines))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--top", required=True, help="the top's sign-off output folder")
    parser.add_argument("--block", required=True, help="the tile's sign-off output folder")
    parser.add_argument("--instances", required=True, help="the tile's instances in the top, space separated")
    parser.add_argument("--config", default="signoff/fme_tile.toml", help="the tile's sign-off configuration")
    parser.add_argument("--top-config", default="signoff/fme_top.toml", help="the top's sign-off configuration")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4, help="threads in all, shared by the sessions")
    parser.add_argument("--sessions", type=int, default=2, help="sta sessions at once")
    parser.add_argument("--skew-ps", type=float, default=30.0)
    parser.add_argument("--figures-only", action="store_true",
                        help="judge the figures already in OUT without running the sessions again")
    args = parser.parse_args()

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").unlink(missing_ok=True)
    try:
        for name in ("budgets.txt", "budgets.json"):
            (out / name).unlink(missing_ok=True)
        return flat(args, out)
    except Exception:
        # A crash of this script is a failure like any other.
        problems = ["flat_timing.py stopped:\n" + traceback.format_exc().rstrip()]
        (out / "summary.txt").write_text("\n".join(verdict(problems)) + "\n")
        return 1


def flat(args, out):
    top = Path(args.top)
    block = Path(args.block)
    instances = args.instances.split()
    problems = []

    if not instances:
        problems.append("no tile instance named")
    if len(set(instances)) != len(instances):
        problems.append(f"an instance is named twice in {args.instances}")
    if "FLOW_HOME" not in os.environ:
        problems.append("FLOW_HOME is not set")
    inputs = [top / "layout/final.v", block / "layout/final.v"]
    inputs += [level / f"parasitics/{process}.spef" for level in (top, block) for process in CORNERS.values()]
    problems += [f"{path} is missing" for path in inputs if not (ROOT / path).is_file()]
    try:
        tile_config = read_config(args.config)
        top_modes = modes_of(read_config(args.top_config))
        tile_modes = modes_of(tile_config)
        if sorted(top_modes) != sorted(tile_modes):
            raise Problem(f"the top's modes ({', '.join(top_modes)}) differ from the tile's ({', '.join(tile_modes)})")
        entries = budgets_of(tile_config, tile_modes)
    except Problem as error:
        problems.append(f"configuration: {error}")
    if problems:
        (out / "summary.txt").write_text("\n".join(verdict(problems)) + "\n")
        return 1
    sessions = [(mode, corner) for mode in top_modes for corner in CORNERS]

    if not args.figures_only:
        problems += run_sessions(args, out, top, block, instances, top_modes, sessions)
        if any(problem.endswith("SPEF not stitched") for problem in problems):
            (out / "summary.txt").write_text("\n".join(verdict(problems)) + "\n")
            return 1

    # figures of each session
    timing, records, skews = [], [], []
    for mode, corner in sessions:
        name = f"{mode}_{corner}"
        log = out / f"{name}.log"
        if not log.is_file():
            problems.append(f"{name}: no log")
            continue
        for line in log.read_text().splitlines():
            if line.startswith("flat: FAIL "):
                problems.append(f"{name}: {line[len('flat: FAIL '):]}")
            elif not line.startswith("flat: "):
                problems.append(f"{name}: unparsed line in {log.name}: {line}")
        try:
            figures = read_figures(out / f"{name}.tsv", mode, corner, instances)
            if figures["end"]:
                problems.append(f"{name}: the session counted {figures['end']} problems")
            records += judge(figures, mode, corner, instances, entries, problems)
        except Problem as error:
            problems.append(f"{name}: {error}")
            continue
        for (check, paths), entry in figures["timing"].items():
            timing.append({"mode": mode, "corner": corner, "process": CORNERS[corner], "check": check,
                           "paths": paths, **entry})
        for instance, entry in figures["skew"].items():
            skews.append({"mode": mode, "corner": corner, "process": CORNERS[corner], "instance": instance, **entry})

    # judgement
    judged = {entry["mode"] for entry in timing}
    for entry in timing:
        if entry["paths"] != "all":
            continue
        where = f"{entry['mode']}_{entry['corner']}"
        if entry["worst_ps"] is None:
            problems.append(f"{where}: no {entry['check']} path found")
        elif entry["worst_ps"] < 0:
            problems.append(f"{where}: {entry['check']} slack {entry['worst_ps']:.1f} ps at {entry['violating']} "
                            f"endpoints, worst {entry['start']} -> {entry['end']}")
    for entry in entries:
        for mode in entry["modes"]:
            if mode in judged and mode not in entry["matched"] and not entry["optional"]:
                problems.append(f"budget {entry['name']} matches no port of the tile in {mode}")
    misses = {}
    for record in records:
        if record["status"] == "timed" and record["margin_ps"] < 0:
            misses.setdefault((record["group"], record["direction"], record["check"]), []).append(record)
    for (group, direction, check), found in misses.items():
        worst = min(found, key=lambda record: record["margin_ps"])
        problems.append(f"budgets: {group} {direction} {check} misses at {len(found)} placements and sessions, "
                        f"by up to {-worst['margin_ps']:.1f} ps ({worst['instance']} {worst['port']}, "
                        f"{worst['mode']} {worst['corner']})")
    for entry in skews:
        if entry["pairs"] == 0:
            problems.append(f"{entry['mode']}_{entry['corner']}: skew: {entry['instance']} has no register pair "
                            "across its boundary")
        elif entry["skew_ps"] > args.skew_ps:
            problems.append(f"{entry['mode']}_{entry['corner']}: skew: {entry['instance']} {entry['skew_ps']:.1f} ps "
                            f"over {args.skew_ps:g} ps ({entry['launch']} -> {entry['capture']})")

    # reports
    result = {"format": FORMAT, "design": "fme_top", "block": "fme_tile", "instances": instances,
              "modes": list(top_modes), "corners": CORNERS, "skew_limit_ps": args.skew_ps,
              "verdict": "FAIL" if problems else "PASS", "problems": problems,
              "timing": timing, "budgets": records, "skew": skews}
    (out / "budgets.json").write_text(json.dumps(result, indent=1) + "\n")
    (out / "budgets.txt").write_text("\n".join(budget_tables(records, instances, sessions)))
    lines = summary_lines(timing, records, skews, instances, sessions, args.skew_ps)
    (out / "summary.txt").write_text("\n".join(verdict(problems, lines)) + "\n")
    return 1 if problems else 0


def run_sessions(args, out, top, block, instances, modes, sessions):
    problems = []
    parallel = max(1, min(args.sessions, args.threads, len(sessions)))

    # parasitics, one flat file a corner
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(parallel, len(CORNERS))) as pool:
        stitched = {}
        for corner, process in CORNERS.items():
            (out / f"{corner}.spef").unlink(missing_ok=True)
            command = [sys.executable, "scripts/flat_spef.py", "--top", str(top / f"parasitics/{process}.spef"),
                       "--out", str(out / f"{corner}.spef")]
            for instance in instances:
                command += ["--block", f"{instance}={block / f'parasitics/{process}.spef'}"]
            stitched[corner] = pool.submit(run, command, out / f"spef_{corner}.log")
        for corner, result in stitched.items():
            if result.result():
                problems.append(f"{corner}: see {out / f'spef_{corner}.log'}, SPEF not stitched")
    if problems:
        return problems

    # one sta session for each mode and corner
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=parallel) as pool:
        for mode, corner in sessions:
            name = f"{mode}_{corner}"
            variables = modes[mode]["vars"]
            env = dict(os.environ, **variables,
                       SIGNOFF_MODE=mode, SIGNOFF_CORNER=CORNERS[corner], SIGNOFF_ROLE=corner,
                       FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_TOP="fme_top", FLAT_BLOCK="fme_tile",
                       FLAT_CLOCK="clk", FLAT_THREADS=str(max(1, args.threads // parallel)),
                       FLAT_INSTANCES=tcl_list(instances),
                       FLAT_TOP_NETLIST=str(top / "layout/final.v"),
                       FLAT_BLOCK_NETLIST=str(block / "layout/final.v"),
                       FLAT_SPEF=str(out / f"{corner}.spef"), FLAT_SDC=tcl_list(modes[mode]["sdc"]),
                       FLAT_VARS=tcl_list([word for pair in variables.items() for word in pair]),
                       FLAT_REPORT=str(out / f"{name}.rpt"), FLAT_FIGURES=str(out / f"{name}.tsv"))
            for suffix in (".tsv", ".rpt", ".sdc", ".log"):
                (out / f"{name}{suffix}").unlink(missing_ok=True)
            command = ["sta", "-no_init", "-no_splash", "-exit", "scripts/flat_timing.tcl"]
            jobs[name] = pool.submit(run, command, out / f"{name}.log", env)
    for name, job in jobs.items():
        code = job.result()
        if code:
            problems.append(f"{name}: session ended with exit code {code} (see {out / f'{name}.log'})")
    return problems


if __name__ == "__main__":
    sys.exit(main())
