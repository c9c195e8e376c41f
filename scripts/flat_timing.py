"""Flat timing of fme_top with its tile copies at both corners in both modes."""

import argparse
import concurrent.futures
import os
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["slow", "fast"]
# sign-off names its extracted parasitics by process corner
SPEF_NAMES = {"slow": "SS", "fast": "FF"}
MODES = ["func", "shift"]
CLASSES = ["all", "inside", "crossing", "top"]


def budgets(config, mode):
    """The [[timing.port]] entries of a configuration and its includes, as a Tcl list."""
    entries = []
    pending = [ROOT / config]
    while pending:
        path = pending.pop()
        data = tomllib.loads(path.read_text())
        entries += data.get("timing", {}).get("port", [])
        include = data.get("include", [])
        pending += [ROOT / name for name in ([include] if isinstance(include, str) else include)]
    words = []
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        ranges = []
        for key in ("input_ns", "output_ns"):
            value = entry.get(key, [])
            if value and (len(value) != 2 or value[0] > value[1]):
                raise ValueError(f"{config}: {entry['name']} {key} = {value} is not a (min, max) pair")
            ranges.append("{" + " ".join(repr(float(number)) for number in value) + "}")
        words.append("{" + " ".join(["{" + entry["name"] + "}"] + ranges) + "}")
    if not words:
        raise ValueError(f"{config}: no [[timing.port]] budget for {mode} mode")
    return " ".join(words)


def run(command, log, env=None):
    with open(log, "w") as output:
        return subprocess.run(command, cwd=ROOT, env=env, stdout=output, stderr=subprocess.STDOUT).returncode


def figures(path):
    found = {}
    for line in path.read_text().splitlines():
        key, value = line.split()
        found[key] = value
    return found


def verdict(problems, lines=()):
    lines = list(lines) + [f"flat: FAIL {problem}" for problem in problems]
    lines.append("FLAT TIMING FAIL" if problems else "FLAT TIMING PASS")
    print("\n".join(lines))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's sign-off output folder")
    parser.add_argument("--block", required=True, help="the tile's sign-off output folder")
    parser.add_argument("--instances", required=True, help="the tile's instances in the top, space separated")
    parser.add_argument("--config", default="signoff/fme_tile.toml", help="the tile's sign-off configuration")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4, help="threads in all, shared by the sessions")
    parser.add_argument("--sessions", type=int, default=2, help="sta sessions at once")
    parser.add_argument("--skew-ps", type=float, default=30.0)
    args = parser.parse_args()

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    top = Path(args.top)
    block = Path(args.block)
    instances = args.instances.split()
    problems = []

    if "FLOW_HOME" not in os.environ:
        problems.append("FLOW_HOME is not set")
    inputs = [top / "layout/final.v", block / "layout/final.v"]
    inputs += [level / f"parasitics/{SPEF_NAMES[corner]}.spef" for level in (top, block) for corner in CORNERS]
    problems += [f"{path} is missing" for path in inputs if not (ROOT / path).is_file()]
    if not instances:
        problems.append("no tile instance named")
    try:
        windows = {mode: budgets(args.config, mode) for mode in MODES}
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        problems.append(f"budgets: {error}")
    if problems:
        verdict(problems)
        return 1

    # parasitics, one flat file a corner
    sessions = max(1, min(args.sessions, args.threads, len(CORNERS) * len(MODES)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(sessions, len(CORNERS))) as pool:
        stitched = {}
        for corner in CORNERS:
            command = [sys.executable, "scripts/flat_spef.py", "--top", str(top / f"parasitics/{SPEF_NAMES[corner]}.spef"),
                       "--out", str(out / f"{corner}.spef")]
            for instance in instances:
                command += ["--block", f"{instance}={block / f'parasitics/{SPEF_NAMES[corner]}.spef'}"]
            stitched[corner] = pool.submit(run, command, out / f"spef_{corner}.log")
        for corner, result in stitched.items():
            if result.result():
                problems.append(f"{corner} SPEF not stitched (see {out / f'spef_{corner}.log'})")
    if problems:
        verdict(problems)
        return 1

    # one sta session for each corner and mode
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=sessions) as pool:
        for corner in CORNERS:
            for mode in MODES:
                name = f"{mode}_{corner}"
                env = dict(os.environ,
                           FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_TOP="fme_top", FLAT_BLOCK="fme_tile",
                           FLAT_CLOCK="clk", FLAT_THREADS=str(max(1, args.threads // sessions)),
                           FLAT_TOP_NETLIST=str(top / "layout/final.v"),
                           FLAT_BLOCK_NETLIST=str(block / "layout/final.v"),
                           FLAT_SPEF=str(out / f"{corner}.spef"), FLAT_SDC=f"constraints/fme_top/{mode}.sdc",
                           FLAT_BUDGETS=windows[mode], FLAT_SKEW_PS=str(args.skew_ps),
                           FLAT_REPORT=str(out / f"{name}.rpt"), FLAT_FIGURES=str(out / f"{name}.txt"))
                for suffix in (".txt", ".rpt", ".sdc"):
                    (out / f"{name}{suffix}").unlink(missing_ok=True)
                command = ["sta", "-no_init", "-no_splash", "-exit", "scripts/flat_timing.tcl"]
                jobs[name] = pool.submit(run, command, out / f"{name}.log", env)

    # summary
    rows = []
    by_tile = {}
    for name, job in jobs.items():
        code = job.result()
        log = out / f"{name}.log"
        path = out / f"{name}.txt"
        reported = [line[len("flat: FAIL "):] for line in log.read_text().splitlines()
                    if line.startswith("flat: FAIL ")]
        problems += [f"{name}: {line}" for line in reported]
        if not path.is_file():
            problems.append(f"{name}: session stopped with exit code {code} (see {log})")
            continue
        if code and not reported:
            problems.append(f"{name}: session ended with exit code {code} (see {log})")
        found = figures(path)
        tiles = [key[len("budget_"):-len("_ps")] for key in found if key.startswith("budget_")]
        for tile in tiles:
            by_tile.setdefault(tile, {})[name] = (found[f"budget_{tile}_ps"], found[f"skew_{tile}_ps"])
        margins = [float(found[f"budget_{tile}_ps"]) for tile in tiles if found[f"budget_{tile}_ps"] != "-"]
        skews = [float(found[f"skew_{tile}_ps"]) for tile in tiles if found[f"skew_{tile}_ps"] != "-"]
        row = [name]
        for check in ("setup", "hold"):
            row += [found.get(f"{check}_{key}_ps", "-") for key in CLASSES]
            row += [found.get(f"{check}_all_tns_ps", "-"), found.get(f"{check}_all_violating", "-")]
        row += [f"{min(margins):.1f}" if margins else "-", f"{max(skews):.1f}" if skews else "-"]
        rows.append(row)

    header = ["session", "setup", "inside", "crossing", "top", "TNS", "violating",
              "hold", "inside", "crossing", "top", "TNS", "violating", "budget", "skew"]
    lines = ["Flat timing: worst slack by path (all, inside a tile, crossing, top), TNS and violating",
             "endpoints, worst port budget margin and worst boundary skew, in ps", ""]
    lines.append(" ".join(f"{word:>10}" for word in header))
    lines += [" ".join(f"{word:>10}" for word in row) for row in rows]
    sessions_run = [row[0] for row in rows]
    for index, title in enumerate(["Worst port budget margin by tile (ps, negative is a miss)",
                                   f"Worst boundary skew by tile (ps, limit {args.skew_ps:g})"]):
        lines += ["", title, "", " ".join(f"{word:>10}" for word in ["tile"] + sessions_run)]
        for tile in sorted(by_tile):
            lines.append(" ".join(f"{word:>10}" for word in
                                  [tile] + [by_tile[tile].get(name, ("-", "-"))[index] for name in sessions_run]))
    lines.append("")
    (out / "summary.txt").write_text("\n".join(verdict(problems, lines)) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
