#!/usr/bin/env python3
"""Driver-to-load wire resistance of every clock net in a routed SPEF."""

import argparse
import csv
import heapq
import re
import sys
import time
from collections import Counter, defaultdict

from netlist import VT_SUFFIX, Design, Library, NetlistError, read_verilog

R_UNITS = {"OHM": 1.0, "KOHM": 1e3}
DIRECTIONS = ("I", "O", "B")
ESCAPE = re.compile(r"\\(.)")
SHOWN = 20
LISTED = 40


class SpefError(Exception):
    pass


def unescape(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


# Clock trace in the netlist

def trace_clocks(design, ports):
    """Nets reached from the clock ports through buffers, inverters and clock gates, and where the trace ends."""
    nets = {}
    ends = Counter()
    others = []
    followers = {}
    queue = []
    for port in ports:
        if port not in design.ports:
            raise NetlistError(f"the netlist has no port {port}")
        net = design.port_net(port)
        if net < 0:
            raise NetlistError(f"port {port} is tied to a constant")
        nets[net] = port
        queue.append(net)

    while queue:
        net = queue.pop()
        for index, pin in design.net_pins.get(net, []):
            if design.direction(index, pin) == "output":
                continue
            name, cell_name = design.instances[index]
            cell = design.cell(index)
            output = None
            if cell is not None:
                if cell_name not in followers:
                    followers[cell_name] = cell.follower()
                follower = followers[cell_name]
                if follower and pin == follower[0]:
                    output = cell.outputs()[0]
                elif cell.integrated_clock_gate and pin == cell.clock_gate.get("clock"):
                    output = cell.clock_gate.get("out")
            if output:
                following = design.instance_pins[index].get(output)
                if following is None or following < 0:
                    ends["dummy loads with an open output"] += 1
                elif following not in nets:
                    nets[following] = nets[net]
                    queue.append(following)
                continue

            if cell is None or not VT_SUFFIX.search(cell_name):
                ends["macro pins"] += 1
            elif cell.ff and pin == cell.ff.get("clocked_on", "").strip("!() "):
                ends["register clock pins"] += 1
            elif cell.latch and pin == cell.latch.get("enable", "").strip("!() "):
                ends["latch enable pins"] += 1
            else:
                ends["other pins"] += 1
                others.append(f"{cell_name} {name}/{pin}")
        for port, bit, direction in design.port_nets.get(net, []):
            if direction != "input":
                ends["output ports"] += 1
    return nets, ends, others


def netlist_pins(design, net):
    pins = {f"{design.instances[index][0]}:{pin}" for index, pin in design.net_pins.get(net, [])}
    for port, bit, direction in design.port_nets.get(net, []):
        pins.add(port if bit is None else f"{port}[{bit}]")
    return pins


def net_aliases(design, roots):
    """Every name of the given nets, for nets that an assignment joined under another name."""
    aliases = defaultdict(list)
    for node in range(len(design.parent)):
        root = design.find(node)
        if root in roots:
            aliases[root].append(design.names[node])
    return aliases


# SPEF reader

class Net:
    def __init__(self, name):
        self.name = name
        self.keep = False
        self.connections = []
        self.resistors = []


def value(token):
    """A SPEF value; for a triplet the largest of the three."""
    if ":" in token:
        parts = token.split(":")
        if len(parts) != 3:
            raise ValueError(token)
        return max(float(part) for part in parts)
    return float(token)


def read_spef(path, wanted):
    """Header, the sections of the wanted nets, and every clknet net that is not wanted.

    Every line of every *D_NET section is read and checked, but only the
    wanted nets are kept, so the file is streamed once and memory stays small."""
    header = {}
    names = {}
    found = {}
    unwanted_clock = []
    delimiter = ":"
    scale = None
    section = None
    net = None
    net_count = 0
    header_done = False

    def fail(number, line, reason):
        where = f" in net {net.name}" if net is not None else ""
        raise SpefError(f"{path}:{number}{where}: {reason}: '{line.strip()[:120]}'")

    def node(token):
        if token.startswith("*"):
            index = token[1:].partition(delimiter)[0]
            if index not in names:
                raise KeyError(token)
        elif not token:
            raise KeyError(token)
        return token

    def resolve(token):
        if token.startswith("*"):
            index, separator, pin = token[1:].partition(delimiter)
            return unescape(names[index]) + (delimiter + unescape(pin) if separator else "")
        return unescape(token)

    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]

            # net sections
            if net is not None:
                try:
                    if keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                        if len(fields) != 1:
                            fail(number, line, "unexpected text after a section keyword")
                        section = keyword
                    elif keyword == "*END":
                        if len(fields) != 1:
                            fail(number, line, "unexpected text after *END")
                        if net.keep:
                            found[net.name] = net
                        net = None
                        section = None
                    elif section == "*CONN":
                        if keyword not in ("*P", "*I") or len(fields) < 3 or fields[2] not in DIRECTIONS:
                            fail(number, line, "not a connection")
                        node(fields[1])
                        position = 3
                        while position < len(fields):
                            attribute = fields[position]
                            count = {"*C": 2, "*L": 1, "*S": 2, "*D": 1}.get(attribute)
                            if count is None:
                                fail(number, line, f"unknown connection attribute {attribute}")
                            if position + count >= len(fields):
                                fail(number, line, f"{attribute} without its value")
                            if attribute != "*D":
                                for item in fields[position + 1:position + 1 + count]:
                                    value(item)
                            position += 1 + count
                        if net.keep:
                            net.connections.append((keyword, resolve(fields[1]), fields[2]))
                    elif section == "*CAP":
                        if len(fields) == 3:
                            node(fields[1])
                        elif len(fields) == 4:
                            node(fields[1])
                            node(fields[2])
                        else:
                            fail(number, line, "not a capacitor")
                        int(keyword)
                        value(fields[-1])
                    elif section in ("*RES", "*INDUC"):
                        if len(fields) != 4:
                            fail(number, line, "not a resistor" if section == "*RES" else "not an inductor")
                        int(keyword)
                        node(fields[1])
                        node(fields[2])
                        amount = value(fields[3])
                        if section == "*RES":
                            if amount < 0:
                                fail(number, line, "negative resistance")
                            if net.keep:
                                net.resistors.append((resolve(fields[1]), resolve(fields[2]), amount * scale))
                    else:
                        fail(number, line, "line outside *CONN, *CAP and *RES")
                except (ValueError, KeyError, IndexError):
                    fail(number, line, "cannot read the line")
                continue

            if keyword == "*D_NET":
                if len(fields) != 3:
                    fail(number, line, "not a *D_NET header")
                if scale is None:
                    fail(number, line, "*D_NET before *R_UNIT")
                try:
                    node(fields[1])
                    value(fields[2])
                except (ValueError, KeyError):
                    fail(number, line, "cannot read the *D_NET header")
                header_done = True
                net = Net(resolve(fields[1]))
                net.keep = net.name in wanted
                net_count += 1
                if not net.keep and net.name.startswith("clknet_"):
                    unwanted_clock.append(net.name)
                section = None
            elif keyword in ("*R_NET", "*D_PNET", "*R_PNET"):
                fail(number, line, f"{keyword} sections are not read")
            elif header_done:
                fail(number, line, "line between net sections")
            elif keyword == "*NAME_MAP":
                section = keyword
            elif keyword in ("*PORTS", "*PHYSICAL_PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = keyword
            elif section == "*NAME_MAP" and keyword.startswith("*") and keyword[1:].isdigit():
                if len(fields) != 2:
                    fail(number, line, "not a name map entry")
                names[keyword[1:]] = fields[1]
            elif section is None and keyword.startswith("*"):
                header[keyword] = fields[1:]
                if keyword == "*DELIMITER":
                    delimiter = fields[1]
                elif keyword == "*R_UNIT":
                    if len(fields) != 3 or fields[2].upper() not in R_UNITS:
                        fail(number, line, "unknown resistance unit")
                    scale = float(fields[1]) * R_UNITS[fields[2].upper()]
            elif section in ("*PORTS", "*PHYSICAL_PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                continue
            else:
                fail(number, line, "cannot read the line")

    if net is not None:
        raise SpefError(f"{path}: net {net.name} has no *END")
    if net_count == 0:
        raise SpefError(f"{path} holds no *D_NET section")
    header["nets"] = net_count
    return header, found, unwanted_clock


# Shortest path by resistance

def driver_and_loads(net):
    drivers, loads = [], []
    for kind, name, direction in net.connections:
        driving = direction == "O" if kind == "*I" else direction == "I"
        if direction == "B" or driving:
            drivers.append(name)
        else:
            loads.append(name)
    return drivers, loads


def resistances(net, driver):
    graph = defaultdict(list)
    for first, second, amount in net.resistors:
        graph[first].append((second, amount))
        graph[second].append((first, amount))
    distance = {driver: 0.0}
    heap = [(0.0, driver)]
    while heap:
        reached, point = heapq.heappop(heap)
        if reached > distance[point]:
            continue
        for neighbour, amount in graph[point]:
            total = reached + amount
            if total < distance.get(neighbour, float("inf")):
                distance[neighbour] = total
                heapq.heappush(heap, (total, neighbour))
    return distance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--netlist", required=True, help="netlist written with the SPEF, for the clock trace")
    parser.add_argument("--top", help="top module (default: the netlist's only module)")
    parser.add_argument("--clock", action="append", help="clock port to trace from (default clk)")
    parser.add_argument("--max-ohm", type=float, default=1000.0)
    parser.add_argument("--csv", help="table of every clock net")
    args = parser.parse_args()
    clocks = args.clock or ["clk"]
    failures = []
    start = time.time()

    # clock nets from the netlist
    try:
        modules = read_verilog(args.netlist)
        top = args.top or (next(iter(modules)) if len(modules) == 1 else None)
        if top is None:
            raise NetlistError(f"{args.netlist} holds {len(modules)} modules, give --top")
        design = Design(modules, top, Library())
        traced, ends, others = trace_clocks(design, clocks)
    except NetlistError as error:
        print(f"FAIL {error}")
        print("clock_wires: cannot trace the clocks")
        return 1
    names = {design.net_name(root): root for root in traced}
    print(f"clock_wires: {top}, {len(traced)} nets from {', '.join(clocks)} in {args.netlist}")
    print("trace ends at " + ", ".join(f"{count} {kind}" for kind, count in sorted(ends.items())))
    for other in others[:10]:
        print(f"note clock reaches {other}")
    if len(others) > 10:
        print(f"note clock reaches {len(others) - 10} more pins that are not clock pins")

    # SPEF
    reading = time.time()
    try:
        header, found, unwanted_clock = read_spef(args.spef, set(names))
        missing = [root for name, root in names.items() if name not in found]
        if missing:
            aliases = net_aliases(design, set(missing))
            renamed = {alias: root for root in missing for alias in aliases[root] if alias != design.net_name(root)}
            if renamed:
                header, found, unwanted_clock = read_spef(args.spef, set(names) | set(renamed))
                names.update(renamed)
    except (OSError, SpefError) as error:
        print(f"FAIL {error}")
        print("clock_wires: cannot read the SPEF")
        return 1
    design_name = header.get("*DESIGN", ["?"])[0].strip('"')
    unit = " ".join(header.get("*R_UNIT", []))
    print(f"SPEF {args.spef}: design {design_name}, {header['nets']} nets, R unit {unit}, "
          f"{len(found)} clock nets, read in {time.time() - reading:.0f} s")
    if design_name != top:
        failures.append(f"the SPEF is of {design_name}, the netlist of {top}")
    if not found:
        failures.append(f"the SPEF holds none of the {len(traced)} clock nets")
    checked = {names[name] for name in found}
    for root in traced:
        if root not in checked:
            failures.append(f"clock net {design.net_name(root)} is not in the SPEF")
    for name in unwanted_clock:
        failures.append(f"{name} is not reached from {', '.join(clocks)} in the netlist")

    # resistance per net
    rows = []
    over = []
    for name, net in found.items():
        spef_pins = {pin for kind, pin, direction in net.connections}
        netlist_side = netlist_pins(design, names[name])
        if spef_pins != netlist_side:
            only_spef = sorted(spef_pins - netlist_side)[:3]
            only_netlist = sorted(netlist_side - spef_pins)[:3]
            failures.append(f"{name}: netlist and SPEF disagree on its pins "
                            f"(SPEF only {only_spef}, netlist only {only_netlist})")
        drivers, loads = driver_and_loads(net)
        if len(drivers) != 1:
            failures.append(f"{name}: {len(drivers)} drivers in the SPEF")
            continue
        distance = resistances(net, drivers[0])
        unreached = [load for load in loads if load not in distance]
        for load in unreached:
            failures.append(f"{name}: load {load} is not reached from {drivers[0]} through *RES")
        reached = [(distance[load], load) for load in loads if load in distance]
        worst, farthest = max(reached) if reached else (0.0, "")
        rows.append({"net": name, "clock": traced[names[name]], "driver": drivers[0], "loads": len(loads),
                     "worst_ohm": worst, "farthest_load": farthest, "unreached": len(unreached)})
        if worst > args.max_ohm:
            over.append((worst, f"{name}: {worst:.1f} ohm from {drivers[0]} to {farthest}, over {args.max_ohm:g} ohm"))
    failures.extend(text for worst, text in sorted(over, reverse=True))

    rows.sort(key=lambda row: -row["worst_ohm"])
    width = max([len(row["net"]) for row in rows[:SHOWN]] + [3])
    print(f"{'net':<{width}} {'loads':>5} {'worst ohm':>10}  farthest load")
    for row in rows[:SHOWN]:
        print(f"{row['net']:<{width}} {row['loads']:>5} {row['worst_ohm']:>10.1f}  {row['farthest_load']}")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]) if rows else ["net"])
            writer.writeheader()
            for row in rows:
                writer.writerow(row | {"worst_ohm": f"{row['worst_ohm']:.2f}"})
        print(f"table of {len(rows)} nets in {args.csv}")

    for failure in failures[:LISTED]:
        print(f"FAIL {failure}")
    if len(failures) > LISTED:
        print(f"FAIL and {len(failures) - LISTED} more")
    elapsed = time.time() - start
    if failures:
        print(f"clock_wires: {len(failures)} failures ({elapsed:.0f} s)")
        return 1
    print(f"clock_wires: pass, {len(rows)} clock nets at most {rows[0]['worst_ohm']:.1f} ohm "
          f"against {args.max_ohm:g} ohm ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
