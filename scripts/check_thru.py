#!/usr/bin/env python3
"""Through-bus stages in the top's netlist, and the bench's through-bus latency."""

import argparse
import json
import sys
from collections import Counter

from netlist import Design, Library, NetlistError, read_verilog

STAGES = 3
CLOCK = "clk"
BUSES = [("thru_in_data", "thru_out_data", 288), ("thru_in_valid", "thru_out_valid", 1)]
FIGURE = "bench_thru_latency_cycles"
# a path longer than this is reported, not followed further
STAGE_LIMIT = 10


def clock_source(design, index, cache):
    """Port and edge that clock a flop, through buffers, inverters and clock gates; a problem otherwise."""
    cell = design.cell(index)
    net = design.instance_pins[index].get(cell.ff["clocked_on"].lstrip("!"))
    inverted = cell.ff["clocked_on"].startswith("!")
    visited = []
    while True:
        if net in cache:
            port, more, problem = cache[net]
            inverted ^= more
            break
        if net is None:
            port, problem = None, "an unconnected clock pin"
            break
        visited.append((net, inverted))
        drivers, unknown = design.drivers(net)
        if len(drivers) != 1:
            port, problem = None, f"net {design.net_name(net)} with {len(drivers)} drivers"
            break
        kind, where, pin = drivers[0]
        if kind == "port":
            port, problem = where, None
            break
        driver = design.cell(where)
        follower = driver.follower() if driver else None
        if follower:
            net = design.instance_pins[where].get(follower[0])
            inverted ^= follower[1]
        elif driver is not None and driver.integrated_clock_gate and pin == driver.clock_gate.get("out"):
            net = design.instance_pins[where].get(driver.clock_gate["clock"])
        else:
            port, problem = None, f"{design.instances[where][1]} {design.instances[where][0]}"
            break
    for visited_net, before in visited:
        cache[visited_net] = (port, inverted ^ before, problem)
    if problem:
        return f"clock stops at {problem}"
    if port != CLOCK:
        return f"clocked from {port}"
    if inverted:
        return f"clocked on the falling edge of {port}"
    return None


def trace_bit(design, source, sink, bit, clocks):
    """Flops and buffers from sink[bit] back to source[bit], and the problems found."""
    net = design.port_net(sink, bit)
    stages = followers = 0
    inverted = False
    problems = []
    while True:
        drivers, unknown = design.drivers(net)
        if len(drivers) != 1:
            problems.append(f"net {design.net_name(net)} has {len(drivers)} drivers"
                            + (" and pins of a black box" if unknown else ""))
            break
        kind, where, pin = drivers[0]
        if kind == "port":
            if (where, pin) != (source, bit):
                problems.append(f"starts at port {where}" + ("" if pin is None else f"[{pin}]"))
            break
        name, cell_name = design.instances[where]
        cell = design.cell(where)
        follower = cell.follower() if cell else None
        flop = cell.flop() if cell and cell.ff else None
        if follower:
            followers += 1
            inverted ^= follower[1]
            net = design.instance_pins[where].get(follower[0])
        elif flop and pin == flop["output"] and not flop["async"]:
            stages += 1
            inverted ^= flop["data_inverted"]
            clock_problem = clock_source(design, where, clocks)
            if clock_problem:
                problems.append(f"flop {name} {clock_problem}")
            net = design.instance_pins[where].get("D")
        else:
            problems.append(f"{cell_name} {name} in the path")
            break
        if net is None:
            problems.append(f"an unconnected input of {name}")
            break
        if stages > STAGE_LIMIT:
            problems.append(f"more than {STAGE_LIMIT} flops")
            break
    if inverted and not problems:
        problems.append("the bit arrives inverted")
    return stages, followers, problems


def check_netlist(path, failures):
    library = Library()
    modules = read_verilog(path)
    design = Design(modules, "fme_top", library)
    for cell, instance in design.unknown.items():
        print(f"note {cell} ({instance} and others) is read as a black box")
    clocks = {}
    print(f"{'signal':<16} {'bits':>4}  {'flops':<20} {'buffers and inverters':<22} result")
    for source, sink, width in BUSES:
        for port in (source, sink):
            if design.port_width(port) != width:
                raise NetlistError(f"port {port} has {design.port_width(port)} bits, expected {width}")
        counts = Counter()
        followers = []
        bad = []
        for bit in range(width):
            index = bit if design.ports[sink][1] is not None else None
            stages, buffers, problems = trace_bit(design, source, sink, index, clocks)
            counts[stages] += 1
            followers.append(buffers)
            if stages != STAGES:
                problems.insert(0, f"{stages} flops")
            if problems:
                bad.append((bit, problems))
        summary = ", ".join(f"{stages}" if len(counts) == 1 else f"{stages} on {count}" for stages, count in sorted(counts.items()))
        print(f"{sink:<16} {width:>4}  {summary:<20} {f'{min(followers)} to {max(followers)}':<22} "
              f"{'FAIL' if bad else 'PASS'}")
        for bit, problems in bad:
            label = sink if width == 1 else f"{sink}[{bit}]"
            failures.append(f"{label}: " + "; ".join(problems))


def check_report(path, failures):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        failures.append(f"cannot read {path}: {error}")
        return
    bench = report.get("checks", {}).get("bench")
    if bench is None:
        failures.append(f"{path} holds no bench check")
        return
    if bench.get("status") != "pass":
        failures.append(f"the bench check in {path} is {bench.get('status')}, not pass")
    figures = bench.get("figures", {})
    if FIGURE not in figures:
        failures.append(f"{path} holds no {FIGURE}")
        return
    for name in (FIGURE, FIGURE.replace("bench_", "bench_min_"), FIGURE.replace("bench_", "bench_max_")):
        if name not in figures:
            continue
        value = figures[name].get("value")
        print(f"{name} {value} (bench, {path})")
        if value != STAGES:
            failures.append(f"{name} is {value}, expected {STAGES}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/fme_top/9_final.v")
    parser.add_argument("--report", required=True, help="report.json of a sign-off run with the bench check")
    args = parser.parse_args()
    failures = []
    try:
        check_netlist(args.netlist, failures)
    except NetlistError as error:
        failures.append(str(error))
    check_report(args.report, failures)
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if failures:
        print(f"check_thru: {len(failures)} failures")
        return 1
    print(f"check_thru: pass, every bit through {STAGES} flops on {CLOCK}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
