"""Manifest of the hand-off: each file, its sha256, the command and run that made it, and whether
a figure in it rests on the typical-only SRAM views."""

import argparse
import datetime
import functools
import hashlib
import json
import subprocess
import sys
from pathlib import Path

CORNERS = ["slow", "typical", "fast"]
PROCESS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ["func", "shift"]
NO_FIGURE = "no: holds no timing figure"


@functools.lru_cache(maxsize=None)
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def finished(path):
    """When a stage or session ended, from its time file."""
    return datetime.datetime.fromtimestamp(path.stat().st_mtime).isoformat(timespec="seconds")


class Manifest:
    def __init__(self, args):
        self.args = args
        self.handoff = Path(args.handoff)
        self.work = Path(args.work)
        self.problems = []
        self.entries = []
        self.builds = {"fme_tile": Path(args.tile_build), "fme_top": Path(args.top_build)}
        self.signoffs = {"fme_tile": Path(args.tile_signoff), "fme_top": Path(args.top_signoff)}
        self.reports = {}
        for level, folder in self.signoffs.items():
            try:
                self.reports[level] = json.loads((folder / "report.json").read_text())
            except (OSError, ValueError) as error:
                self.problems.append(f"{level}: no sign-off report ({error})")
                self.reports[level] = {"inputs": {}}
        self.reach = {level: self.read_reach(level) for level in self.builds}

    def read_reach(self, level):
        path = self.work / f"sram_reach_{level}.txt"
        found = {"macros": None, "ports": []}
        try:
            for line in path.read_text().splitlines():
                key, _, value = line.partition(" ")
                if key == "macros":
                    found["macros"] = int(value)
                elif key == "reaches":
                    found["ports"].append(value)
                elif key not in ("top", "ports"):
                    self.problems.append(f"{path}: unparsed line {line!r}")
        except (OSError, ValueError) as error:
            self.problems.append(f"{level}: SRAM reach not read ({error})")
            return None
        if not found["macros"]:
            self.problems.append(f"{path}: no SRAM or register file counted")
            return None
        return found

    def command(self, name):
        path = self.work / "logs" / f"{name}.cmd"
        if not path.is_file():
            self.problems.append(f"no command recorded for {name} ({path})")
            return ""
        return path.read_text().strip()

    def signoff_run(self, level, key=None, digest=None):
        """The sign-off run of a level and, given an input key, whether it judged that very file."""
        report = self.reports[level]
        run = {"folder": str(self.signoffs[level]), "signoff": report.get("version"), "verdict": report.get("verdict")}
        if key is not None:
            judged = report["inputs"].get(key)
            run["judged_this_file"] = judged == digest
            if judged is None:
                self.problems.append(f"{level}: the sign-off run lists no input {key}")
            elif judged != digest:
                self.problems.append(f"{level}: the sign-off run judged another {key} than the one handed off")
        return run

    def sram_note(self, level):
        reach = self.reach[level]
        if reach is None:
            return "unknown: the SRAM reach was not found"
        if reach["ports"]:
            return (f"estimate: the arcs of {len(reach['ports'])} ports pass through the typical-only SRAM views "
                    f"({', '.join(reach['ports'][:8])})")
        return (f"no: no port of {level} meets one of its {reach['macros']} SRAMs and register files without a "
                "register between, so no arc passes through their typical-only views")

    def add(self, name, origin, command, run, sram):
        path = self.handoff / name
        if not path.is_file():
            self.problems.append(f"{name} is missing")
            return None
        digest = sha256(path)
        if origin is not None:
            if not origin.is_file():
                self.problems.append(f"{name}: its source {origin} is missing")
            elif sha256(origin) != digest:
                self.problems.append(f"{name} differs from its source {origin}")
        self.entries.append({"file": name, "sha256": digest, "bytes": path.stat().st_size,
                             "source": str(origin) if origin else None,
                             "command": command, "run": run, "typical_only_sram": sram})
        return digest

    def stage_run(self, level, stage):
        build = self.builds[level]
        times = build / "logs" / f"{stage}.time"
        run = {"label": self.args.run, "build": str(build), "log": str(build / "logs" / f"{stage}.log")}
        if times.is_file():
            run["finished"] = finished(times)
        else:
            self.problems.append(f"{level}: no time file of stage {stage} ({times})")
        return run

    def session_run(self, name):
        times = self.work / "logs" / f"{name}.time"
        run = {"label": self.args.run, "log": str(self.work / "logs" / f"{name}.log")}
        if times.is_file():
            run["finished"] = finished(times)
        else:
            self.problems.append(f"no time file of session {name} ({times})")
        return run

    def layout(self, level):
        build = self.builds[level]
        command = f"flow/gds.sh, stage 9_gds of make {level[4:]}-final"
        run = self.stage_run(level, "9_gds")
        digest = self.add(f"{level}/{level}.gds", build / "9_final.gds", command, run, NO_FIGURE)
        if digest:
            run["signoff_run"] = self.signoff_run(level, f"build/{level}/9_final.gds", digest)
            if level == "fme_top":
                run["tile_layout_in_that_run"] = self.signoff_run("fme_top", "build/fme_tile/9_final.gds",
                                                              sha256(self.builds["fme_tile"] / "9_final.gds"))
                log = self.work / "logs" / "gds_merged.log"
                merged = log.is_file() and "GDS MERGE PASS" in log.read_text()
                run["tiles_merged"] = {"command": self.command("gds_merged"), "log": str(log), "passed": merged}
                if not merged:
                    self.problems.append(f"the merge check of the top's GDS did not pass ({log})")

    def netlist_and_parasitics(self, level):
        signoff = self.signoffs[level]
        export = signoff / "layout" / "export.log.cmd"
        command = export.read_text().strip() if export.is_file() else ""
        if not command:
            self.problems.append(f"{level}: sign-off's export command is not recorded ({export})")
        self.add(f"{level}/{level}.v", signoff / "layout" / "final.v", command, self.signoff_run(level), NO_FIGURE)
        extraction = signoff / "parasitics" / "SS.log.cmd"
        command = extraction.read_text().strip() if extraction.is_file() else ""
        if not command:
            self.problems.append(f"{level}: sign-off's extraction command is not recorded ({extraction})")
        slow = signoff / "parasitics" / "SS.spef"
        for corner in CORNERS:
            source = signoff / "parasitics" / f"{PROCESS[corner]}.spef"
            said = command
            if corner != "slow" and source.is_file() and slow.is_file() and sha256(source) != sha256(slow):
                said = f"sign-off's extraction at {PROCESS[corner]} (its command is not recorded)"
            elif corner != "slow":
                said = f"{command} (ASAP7 has one rule set: {PROCESS[corner]} is the same extraction)"
            self.add(f"{level}/{level}_{corner}.spef", source, said, self.signoff_run(level), NO_FIGURE)

    def constraints(self, level):
        for mode in MODES:
            name = f"sdc_{level}_{mode}"
            self.add(f"{level}/{level}_{mode}.sdc", None, self.command(name), self.session_run(name),
                     "no: the reference registers are chosen by clock arrival, which no SRAM view enters")

    def tile_views(self):
        build = self.builds["fme_tile"]
        top = "fme_top"
        for corner in CORNERS:
            stage = f"6_abstract_{corner}"
            command = f"env CORNER={corner} openroad -no_init -exit flow/abstract.tcl, make tile-abstract"
            for suffix, sram in ((".lib", self.sram_note("fme_tile")),
                                 (".latency", "no: clock arrival at the boundary registers")):
                name = f"fme_tile_{corner}{suffix}"
                run = self.stage_run("fme_tile", stage)
                digest = self.add(f"fme_tile/{name}", build / name, command, run, sram)
                if digest and suffix == ".lib":
                    run["signoff_run_of_top"] = self.signoff_run(top, f"build/fme_tile/{name}", digest)
        run = self.stage_run("fme_tile", "6_abstract_slow")
        digest = self.add("fme_tile/fme_tile.lef", build / "fme_tile.lef",
                          "env CORNER=slow openroad -no_init -exit flow/abstract.tcl, make tile-abstract", run, NO_FIGURE)
        if digest:
            run["signoff_run_of_top"] = self.signoff_run(top, "build/fme_tile/fme_tile.lef", digest)

    def top_views(self):
        odb = self.builds["fme_top"] / "9_final.odb"
        for corner in CORNERS:
            name = f"top_abstract_{corner}"
            run = self.session_run(name)
            if odb.is_file():
                run["layout"] = self.signoff_run("fme_top", "build/fme_top/9_final.odb", sha256(odb))
            self.add(f"fme_top/fme_top_{corner}.lib", None, self.command(name), run, self.sram_note("fme_top"))
            self.add(f"fme_top/fme_top_{corner}.latency", None, self.command(name), run,
                     "no: clock arrival at the top's registers")
        self.add("fme_top/fme_top.lef", None, self.command("top_abstract_slow"), self.session_run("top_abstract_slow"),
                 NO_FIGURE)

    def write(self):
        self.layout("fme_tile")
        self.tile_views()
        self.netlist_and_parasitics("fme_tile")
        self.constraints("fme_tile")
        self.layout("fme_top")
        self.top_views()
        self.netlist_and_parasitics("fme_top")
        self.constraints("fme_top")

        listed = {entry["file"] for entry in self.entries}
        for path in sorted(self.handoff.rglob("*")):
            name = str(path.relative_to(self.handoff))
            if path.is_file() and name != "manifest.json" and name not in listed:
                self.problems.append(f"{name} is in the hand-off but not accounted for")

        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True).stdout.strip() != ""
        manifest = {"run": self.args.run, "commit": commit, "modified_files": dirty,
                    "signoff_verdicts": {level: report.get("verdict") for level, report in self.reports.items()},
                    "files": self.entries, "problems": self.problems}
        (self.handoff / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")

        for entry in self.entries:
            print(f"{entry['sha256'][:16]}  {entry['file']:32} {entry['typical_only_sram'].split(':')[0]}")
        for problem in self.problems:
            print(f"manifest: FAIL {problem}")
        print("HANDOFF MANIFEST FAIL" if self.problems else "HANDOFF MANIFEST PASS")
        return 1 if self.problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True, help="the hand-off sessions' logs and SRAM reach files")
    parser.add_argument("--run", required=True, help="the run's name, as the documents give it")
    parser.add_argument("--tile-build", required=True)
    parser.add_argument("--top-build", required=True)
    parser.add_argument("--tile-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    return Manifest(parser.parse_args()).write()


if __name__ == "__main__":
    sys.exit(main())
