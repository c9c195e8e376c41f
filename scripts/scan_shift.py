#!/usr/bin/env python3
"""Scan chains of a level's netlist, traced and then shifted in Verilator."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

from netlist import PLATFORM_DIR, Design, Library, NetlistError, read_verilog

CHAIN_MAX = 1000
TILES = 8
TILE_CHAINS = 8
LEVELS = {"fme_tile": 8, "fme_top": 74}
# top chains 64 to 72 run on clk, chain 73 on pclk
TOP_PCLK_CHAIN = 73
# cycles shifted beyond the longest chain
EXTRA_CYCLES = 256
BUILD_TIMEOUT = 3600
RUN_TIMEOUT = 900


class ScanError(Exception):
    pass


class Tracer:
    def __init__(self, design):
        self.design = design
        self.kinds = {}
        self.scan_flops = []
        self.plain_flops = []
        self.async_flops = []
        for index in range(len(design.instances)):
            cell = design.cell(index)
            if cell is None or not cell.ff:
                continue
            flop = cell.flop()
            self.kinds[index] = flop
            if flop["async"]:
                self.async_flops.append(index)
            elif "SI" in cell.pins:
                self.scan_flops.append(index)
            else:
                self.plain_flops.append(index)
        self.clock_cache = {}
        self.enable_cache = {}

    def name(self, index):
        return self.design.instances[index][0]

    def forward(self, net):
        """Scan inputs and scan_out bits reached from a net through buffers and inverters."""
        design = self.design
        found = []
        seen = set()
        stack = [(net, False)]
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for kind, where, pin in design.loads(net):
                if kind == "port":
                    if where == "scan_out":
                        found.append(("port", pin, inverted))
                    continue
                cell = design.cell(where)
                if cell is None:
                    continue
                follower = cell.follower()
                if follower and follower[0] == pin:
                    output = design.instance_pins[where].get(cell.outputs()[0])
                    if output is not None:
                        stack.append((output, inverted ^ follower[1]))
                elif pin == "SI" and where in self.kinds:
                    found.append(("flop", where, inverted))
        return found

    def backward(self, net, cache, stop):
        """Follow a net back through buffers and inverters (and clock gates, if stop allows).

        Returns (port, inverted) or raises ScanError with the cell where the trace ends."""
        if net in cache:
            return cache[net]
        design = self.design
        inverted = False
        visited = []
        while True:
            if net in cache:
                port, more = cache[net]
                result = (port, inverted ^ more)
                break
            visited.append((net, inverted))
            if net < 0:
                raise ScanError("a constant")
            drivers, unknown = design.drivers(net)
            if len(drivers) != 1:
                raise ScanError(f"net {design.net_name(net)} with {len(drivers)} drivers"
                                + (f" and a pin of unknown direction on {design.instances[unknown[0][0]][1]}" if unknown else ""))
            kind, where, pin = drivers[0]
            if kind == "port":
                result = (where if pin is None else f"{where}[{pin}]", inverted)
                break
            cell = design.cell(where)
            follower = cell.follower() if cell else None
            if follower:
                net = design.instance_pins[where].get(follower[0])
                inverted ^= follower[1]
            elif cell is not None and cell.integrated_clock_gate and stop == "clock" and pin == cell.clock_gate.get("out"):
                net = design.instance_pins[where].get(cell.clock_gate["clock"])
            else:
                raise ScanError(f"{design.instances[where][1]} {self.name(where)} pin {pin}")
            if net is None:
                raise ScanError(f"an unconnected input of {self.name(where)}")
        for visited_net, before in visited:
            cache[visited_net] = (result[0], result[1] ^ before)
        return result

    def clock(self, index):
        """Clock port and edge of a flop."""
        net = self.design.instance_pins[index].get("CLK")
        if net is None:
            raise ScanError(f"flop {self.name(index)} has no clock")
        try:
            port, inverted = self.backward(net, self.clock_cache, "clock")
        except ScanError as error:
            raise ScanError(f"clock of {self.name(index)} stops at {error}")
        if self.kinds[index]["clock"].startswith("!"):
            inverted = not inverted
        return port + (" falling" if inverted else "")

    def enable(self, index):
        net = self.design.instance_pins[index].get("SE")
        if net is None:
            raise ScanError(f"SE of {self.name(index)} is unconnected")
        try:
            port, inverted = self.backward(net, self.enable_cache, "enable")
        except ScanError as error:
            raise ScanError(f"SE of {self.name(index)} stops at {error}")
        if port != "scan_en" or inverted:
            raise ScanError(f"SE of {self.name(index)} is driven by {'inverted ' if inverted else ''}{port}")

    def chain(self, number):
        """Flops of chain number in order, the inversions from scan_in to scan_out, and problems."""
        design = self.design
        flops = []
        inverted = False
        problems = []
        members = set()
        net = design.port_net("scan_in", number)
        while True:
            targets = self.forward(net)
            if not targets:
                where = self.name(flops[-1]) if flops else f"scan_in[{number}]"
                problems.append(f"broken after {where}: reaches no SI pin or scan_out")
                break
            if len(targets) > 1:
                where = self.name(flops[-1]) if flops else f"scan_in[{number}]"
                problems.append(f"forks after {where} into {len(targets)} scan inputs")
                break
            kind, target, path_inverted = targets[0]
            inverted ^= path_inverted
            if kind == "port":
                if target != number:
                    problems.append(f"ends at scan_out[{target}]")
                break
            if target in members:
                problems.append(f"loops back to {self.name(target)}")
                break
            flops.append(target)
            members.add(target)
            inverted ^= self.kinds[target]["scan_inverted"]
            net = design.instance_pins[target].get(self.kinds[target]["output"])
            if net is None:
                problems.append(f"broken at {self.name(target)}, whose output is unconnected")
                break
        return flops, inverted, problems


def trace(design, level, tile_chains):
    """Every chain of the level with its clock and length; a list of failures."""
    tracer = Tracer(design)
    failures = []
    inputs, outputs = design.port_width("scan_in"), design.port_width("scan_out")
    if inputs != outputs or inputs != LEVELS[level]:
        failures.append(f"{inputs} scan_in and {outputs} scan_out bits, planned {LEVELS[level]} chains")
    chains = []
    stitched = set()
    for number in range(min(inputs, outputs)):
        flops, inverted, problems = tracer.chain(number)
        clocks = set()
        errors = []
        for index in flops:
            try:
                clocks.add(tracer.clock(index))
                tracer.enable(index)
            except ScanError as error:
                errors.append(str(error))
        if errors:
            problems.append(errors[0] + (f" (and {len(errors) - 1} more flops)" if len(errors) > 1 else ""))
        if len(flops) > CHAIN_MAX:
            problems.append(f"{len(flops)} flops, at most {CHAIN_MAX}")
        if len(clocks) > 1:
            problems.append(f"crosses clocks {sorted(clocks)}")
        planned = "pclk" if level == "fme_top" and number == TOP_PCLK_CHAIN else "clk"
        if clocks and clocks != {planned}:
            problems.append(f"runs on {sorted(clocks)}, planned {planned}")
        if not flops:
            problems.append("holds no flop")
        if level == "fme_top" and number < TILES * TILE_CHAINS:
            tile, local = divmod(number, TILE_CHAINS)
            prefix = f"u_tile_{tile}/"
            expected = [prefix + name for name in tile_chains[local]]
            inside = [tracer.name(index) for index in flops if tracer.name(index).startswith(prefix)]
            if inside != expected:
                common = len(set(inside) & set(expected))
                problems.append(f"does not run through chain {local} of u_tile_{tile} in order "
                                f"({len(inside)} flops of the tile, {common} of {len(expected)} from that chain)")
        duplicated = stitched.intersection(flops)
        if duplicated:
            problems.append(f"shares {len(duplicated)} flops with another chain")
        stitched.update(flops)
        chains.append({"number": number, "flops": flops, "names": [tracer.name(index) for index in flops],
                       "inverted": inverted, "clocks": sorted(clocks), "clock": ", ".join(sorted(clocks)) or "-",
                       "problems": problems})
        failures.extend(f"chain {number}: {problem}" for problem in problems)

    loose = [index for index in tracer.scan_flops if index not in stitched]
    if loose:
        failures.append(f"{len(loose)} scan flops on no chain, such as {tracer.name(loose[0])}")
    if tracer.plain_flops:
        failures.append(f"{len(tracer.plain_flops)} flops without scan, such as {tracer.name(tracer.plain_flops[0])}")
    return chains, failures, tracer


# simulation

# Own models of the sequential cells, with nonblocking updates. The kit's
# models are built on UDP tables with zero delay, and in Verilator a flop on a
# gated or buffered clock then takes its neighbour's new value.
SEQUENTIAL = {
    "DFFASRHQN": ("QN, D, RESETN, SETN, CLK", "output reg QN; input D, RESETN, SETN, CLK;",
                  "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                  "    if (!SETN) QN <= 1'b0; else if (!RESETN) QN <= 1'b1; else QN <= ~D;"),
    "DFFHQN": ("QN, D, CLK", "output reg QN; input D, CLK;", "always @(posedge CLK) QN <= ~D;"),
    "DFFHQ": ("Q, D, CLK", "output reg Q; input D, CLK;", "always @(posedge CLK) Q <= D;"),
    "DFFLQN": ("QN, D, CLK", "output reg QN; input D, CLK;", "always @(negedge CLK) QN <= ~D;"),
    "DFFLQ": ("Q, D, CLK", "output reg Q; input D, CLK;", "always @(negedge CLK) Q <= D;"),
    "DHL": ("Q, D, CLK", "output reg Q; input D, CLK;", "always @(CLK or D) if (CLK) Q <= D;"),
    "DLL": ("Q, D, CLK", "output reg Q; input D, CLK;", "always @(CLK or D) if (!CLK) Q <= D;"),
    "ICG": ("GCLK, ENA, SE, CLK", "output GCLK; input ENA, SE, CLK; reg enabled;",
            "always @(CLK or ENA or SE) if (!CLK) enabled <= ENA | SE;\n  assign GCLK = CLK & enabled;"),
    "SDFH": ("QN, D, SE, SI, CLK", "output reg QN; input D, SE, SI, CLK;",
             "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    "SDFL": ("QN, D, SE, SI, CLK", "output reg QN; input D, SE, SI, CLK;",
             "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
}
FLAVOURS = ("R", "L", "SL")


def sequential_model(name):
    family = re.match(r"([A-Z]+?)(x\d|$)", name.split("_")[0])
    template = SEQUENTIAL.get(family.group(1)) if family else None
    if template is None:
        raise ScanError(f"no sequential model for {name}")
    ports, declarations, body = template
    return f"module {name} ({ports});\n  {declarations}\n  {body}\nendmodule\n"


def cell_models(work, cells, macro_dir):
    """Kit models of the logic cells in all three flavours, own sequential and SRAM models, empty physical cells."""
    stdcell = os.path.join(PLATFORM_DIR, "verilog", "stdcell")
    kit = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_TT_*.v")))
    logic = [path for path in kit if "_SEQ_" not in path]
    sequential = [path for path in kit if "_SEQ_" in path]
    if len(logic) != 4 or len(sequential) != 1:
        raise ScanError(f"kit cell models not found under {stdcell}")
    text = ""
    for path in logic:
        with open(path) as handle:
            text += handle.read() + "\n"
    with open(sequential[0]) as handle:
        sequential_names = re.findall(r"^module (\w+)_ASAP7_75t_R\b", handle.read(), flags=re.M)
    # The kit ships RVT models only; the other flavours are the same logic under their own names.
    models = "".join(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text) for flavour in FLAVOURS)
    models += "".join(sequential_model(f"{name}_ASAP7_75t_{flavour}")
                      for name in sequential_names for flavour in FLAVOURS)
    defined = set(re.findall(r"^module (\w+)", models, flags=re.M))
    files = []
    stubs = []
    for cell, connected in sorted(cells.items()):
        if cell in defined:
            continue
        model = os.path.join(macro_dir, f"{cell}.sv")
        if os.path.isfile(model):
            files.append(model)
        elif not connected:
            stubs.append(f"module {cell};\nendmodule\n")
        else:
            raise ScanError(f"no simulation model for {cell}")
    path = os.path.join(work, "cells.v")
    with open(path, "w") as handle:
        handle.write(models + "\n" + "".join(stubs))
    return [path] + files


def testbench(work, design, clocks, cycles):
    top = design.top
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port in top.ports:
        direction = top.directions[port]
        span = top.ranges[port]
        width = "" if span is None else f"[{span[0]}:{span[1]}] "
        if direction == "output":
            lines.append(f"  wire {width}{port};")
        elif port in clocks:
            lines.append(f"  logic {port} = 1'b0;")
        elif port in ("test_mode", "scan_en", "rst_n", "preset_n"):
            lines.append(f"  logic {width}{port} = '1;")
        else:
            lines.append(f"  logic {width}{port} = '0;")
        connections.append(f"    .{port}({port})")
    lines += [
        "",
        f"  {top.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // both clocks shift at 100 MHz, in phase",
    ]
    for clock in sorted(clocks):
        lines.append(f"  always #5 {clock} = ~{clock};")
    first = sorted(clocks)[0]
    width = design.port_width("scan_in")
    lines += [
        "",
        f"  logic [{width - 1}:0] pattern [{cycles}];",
        "  integer handle;",
        "",
        "  initial begin",
        '    $readmemh("pattern.hex", pattern);',
        '    handle = $fopen("scan_out.hex", "w");',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      @(negedge {first});",
        '      $fwrite(handle, "%h\\n", scan_out);',
        "      scan_in = pattern[cycle];",
        "    end",
        "    $fclose(handle);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def simulate(work, design, netlists, chains, clocks, jobs, seed):
    width = len(chains)
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(seed)
    pattern = [generator.getrandbits(width) for _ in range(cycles)]
    digits = (width + 3) // 4
    with open(os.path.join(work, "pattern.hex"), "w") as handle:
        handle.write("".join(f"{value:0{digits}x}\n" for value in pattern))

    cells = {}
    for index, (name, cell) in enumerate(design.instances):
        cells[cell] = cells.get(cell, False) or bool(design.instance_pins[index])
    for module in design.modules.values():
        for name, cell, pins in module.instances:
            if cell not in design.modules:
                cells[cell] = cells.get(cell, False) or any(pins.values())
    sources = cell_models(work, cells, os.path.join("rtl", "macros")) + netlists
    bench = testbench(work, design, clocks, cycles)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/10ps", "--top-module", "scan_shift_tb", "--Mdir", os.path.join(work, "obj"),
               "--build-jobs", str(jobs), bench] + sources
    print(f"building the shift bench ({len(design.instances)} cells, {cycles} cycles)")
    run(command, os.path.join(work, "build.log"), BUILD_TIMEOUT)
    output = os.path.join(work, "scan_out.hex")
    if os.path.exists(output):
        os.remove(output)
    run([os.path.abspath(os.path.join(work, "obj", "Vscan_shift_tb"))], os.path.join(work, "run.log"),
        RUN_TIMEOUT, cwd=work)
    if not os.path.isfile(output):
        raise ScanError(f"the bench wrote no {output}")
    with open(output) as handle:
        try:
            seen = [int(line, 16) for line in handle.read().split()]
        except ValueError as error:
            raise ScanError(f"unreadable line in {output}: {error}")
    if len(seen) != cycles:
        raise ScanError(f"{output} holds {len(seen)} cycles, {cycles} were run")
    return pattern, seen


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} ran over {timeout} s; see {log}")
        except FileNotFoundError:
            raise ScanError(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise ScanError(f"{os.path.basename(command[0])} failed with code {result.returncode}; see {log}")


def compare(chain, pattern, seen):
    """Cycles after which scan_out gives back scan_in, and whether inverted; None if never."""
    number = chain["number"]
    sent = [value >> number & 1 for value in pattern]
    got = [value >> number & 1 for value in seen]
    cycles = len(sent)

    def matches(delay, inverted):
        return all(got[cycle] == sent[cycle - delay] ^ inverted for cycle in range(delay, cycles))

    length = len(chain["flops"])
    if length < cycles and matches(length, chain["inverted"]):
        return length, chain["inverted"]
    for delay in range(cycles - 64):
        for inverted in (False, True):
            if matches(delay, inverted):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", help="the level's netlist (default: its 9_final.v)")
    parser.add_argument("--tile-netlist", help="netlist of fme_tile for the top (default: build/fme_tile/9_final.v)")
    parser.add_argument("--work", help="folder for the bench and its logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    level = args.level
    netlist = args.netlist or f"build/{level}/9_final.v"
    work = args.work or f"build/checks/{level}/scan_shift"
    os.makedirs(work, exist_ok=True)
    failures = []
    try:
        library = Library()
        modules = read_verilog(netlist)
        netlists = [netlist]
        tile_chains = None
        if level == "fme_top":
            tile_netlist = args.tile_netlist or "build/fme_tile/9_final.v"
            tile_modules = read_verilog(tile_netlist)
            if "fme_tile" not in tile_modules:
                raise ScanError(f"{tile_netlist} holds no fme_tile")
            if "fme_tile" in modules:
                raise ScanError(f"{netlist} defines fme_tile itself")
            modules.update(tile_modules)
            netlists.append(tile_netlist)
            tile = Design(tile_modules, "fme_tile", library)
            chains, tile_failures, _ = trace(tile, "fme_tile", None)
            if tile_failures:
                raise ScanError(f"the tile netlist {tile_netlist} fails its own trace: {tile_failures[0]}")
            tile_chains = [chain["names"] for chain in chains]
        design = Design(modules, level, library)
        if design.unknown:
            cell, instance = next(iter(design.unknown.items()))
            raise ScanError(f"cell {cell} ({instance}) is neither in Liberty nor in the netlists")
        chains, failures, tracer = trace(design, level, tile_chains)
        clocks = sorted({clock for chain in chains for clock in chain["clocks"]})
        clock_ports = sorted({clock.split()[0] for clock in clocks})
        total = sum(len(chain["flops"]) for chain in chains)
        print(f"{level}: {len(chains)} chains, {total} flops, clocks {', '.join(clocks) or 'none'}; "
              f"{len(tracer.async_flops)} flops with asynchronous set or reset stay out of scan")

        results = {}
        if chains and all(chain["flops"] for chain in chains) and clock_ports:
            pattern, seen = simulate(work, design, netlists, chains, clock_ports, args.jobs, args.seed)
            for chain in chains:
                results[chain["number"]] = compare(chain, pattern, seen)
        else:
            failures.append("not simulated, since the trace found an empty chain or no clock")
    except (NetlistError, ScanError) as error:
        print(f"FAIL {error}")
        print(f"scan_shift: {level} fails")
        return 1

    print(f"{'chain':>5}  {'clock':<6} {'flops':>5}  {'inverted':<8}  {'seen after':>10}  result")
    for chain in chains:
        number = chain["number"]
        result = results.get(number)
        seen_text = "-" if result is None else f"{result[0]}{' inv' if result[1] else ''}"
        verdict = not chain["problems"] and result == (len(chain["flops"]), chain["inverted"])
        if not chain["problems"] and result != (len(chain["flops"]), chain["inverted"]):
            expected = f"{len(chain['flops'])}{' inverted' if chain['inverted'] else ''}"
            seen_words = f"seen after {seen_text}" if result else "never seen"
            failures.append(f"chain {number}: shifted pattern {seen_words}, traced {expected}")
        print(f"{number:>5}  {chain['clock']:<6} {len(chain['flops']):>5}  "
              f"{'yes' if chain['inverted'] else 'no':<8}  {seen_text:>10}  {'PASS' if verdict else 'FAIL'}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"scan_shift: {level} fails, {len(failures)} problems")
        return 1
    print(f"scan_shift: {level} passes, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
