"""Scan flops and chains of one level, on OpenDB.

With --swap, every DFFHQN flop becomes an SDFH flop of the same size and Vt,
with SE on scan_en. With --stitch, after the clock tree, the flops of each
clock domain are cut into the domain's chains by clock leaf and location and wired
scan_in -> SI ... QN -> SI ... QN -> buffer -> scan_out. ASAP7's scan flop has
QN only, so every stage inverts the shifted data.
"""

import argparse
import json
import math
import os
import re
import sys

from openroad import Design, Tech
import odb

CHAIN_MAX = 1000
# Chains of each level, by scan port index and source clock port
CHAINS = {
    "fme_tile": {"clk": range(0, 8)},
    "fme_top": {"clk": range(64, 73), "pclk": range(73, 74)},
}
# The first stage of a synchronizer samples another domain, so no chain may
# end on it: crossing checks would see scan_out fed from it.
SYNC_FIRST_STAGE = re.compile(r"u_sync/meta")


def fail(message):
    raise SystemExit(f"scan: {message}")


def plain(name):
    return name.replace("\\", "")


def vt_suffix(master_name):
    return master_name[master_name.index("_ASAP7"):]


def find_master(db, name):
    master = db.findMaster(name)
    if master is None:
        fail(f"library has no {name}")
    return master


def port_load_net(block, bterm):
    """The net behind an input port's own buffer, or the port's net."""
    net = bterm.getNet()
    if net is None:
        fail(f"port {bterm.getName()} has no net")
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
        output = [iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal()]
        if output[0].getNet() is not None:
            return output[0].getNet()
    return net


def swap(db, block):
    scan_en = block.findBTerm("scan_en")
    if scan_en is None:
        fail("no scan_en port")
    enable = port_load_net(block, scan_en)

    swapped = 0
    for inst in list(block.getInsts()):
        name = inst.getMaster().getName()
        match = re.match(r"DFFHQNx(\d)(_ASAP7_75t_\w+)$", name)
        if not match:
            if name.startswith(("DFF", "ASYNC", "DHL", "DLL")):
                fail(f"{plain(inst.getName())} is {name}, which has no scan twin here")
            continue
        # swapMaster wants equal pin counts, so the flop is rebuilt under its name.
        name = inst.getName()
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
        odb.dbInst_destroy(inst)
        flop = odb.dbInst_create(block, find_master(db, f"SDFHx{match.group(1)}{match.group(2)}"), name)
        if flop is None:
            fail(f"cannot rebuild {plain(name)} as a scan flop")
        for pin, net in nets.items():
            if net is not None:
                flop.findITerm(pin).connect(net)
        flop.findITerm("SE").connect(enable)
        # Until the chains are stitched, SI takes the flop's own output, so
        # that no input floats and shift timing has a path to judge.
        if nets["QN"] is None:
            nets["QN"] = odb.dbNet_create(block, f"scan_link_{plain(name)}")
            flop.findITerm("QN").connect(nets["QN"])
        flop.findITerm("SI").connect(nets["QN"])
        swapped += 1
    print(f"scan: {swapped} flops swapped to SDFH, SE on {enable.getName()}")


def clock_source(inst):
    """The clock port that reaches a flop, through clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(256):
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return plain(bterms[0].getName())
        driver = net.getFirstOutput()
        if driver is None:
            return None
        gate = driver.getInst()
        if not gate.getMaster().getName().startswith(("ICG", "BUF", "CKINV", "INV")):
            return None
        clock = gate.findITerm("CLK") or gate.findITerm("A")
        net = clock.getNet()
    return None


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def order_chains(flops, count, dbu):
    """Cut the flops into chains of equal length. Flops on one clock leaf
    net follow each other, so that most links see no clock skew, and the
    leaves are walked in horizontal bands as a snake, so that each link is
    short."""
    leaves = {}
    for inst in flops:
        net = inst.findITerm("CLK").getNet()
        leaves.setdefault(net.getName() if net else "", []).append(inst)
    centres = {}
    for name, members in leaves.items():
        xs = [location(inst)[0] for inst in members]
        ys = [location(inst)[1] for inst in members]
        centres[name] = (sum(xs) / len(xs), sum(ys) / len(ys))
    y_low = min(y for _, y in centres.values())
    y_high = max(y for _, y in centres.values())
    bands = max(1, count * 2)
    step = max(1.0, (y_high - y_low) / bands)

    def band(name):
        return min(bands - 1, int((centres[name][1] - y_low) / step))

    names = sorted(leaves, key=lambda name: (band(name),
                   centres[name][0] if band(name) % 2 == 0 else -centres[name][0]))
    walked = []
    for name in names:
        members = leaves[name]
        start = walked[-1] if walked else None
        # within a leaf, nearest neighbour from the previous flop
        while members:
            if start is None:
                chosen = min(members, key=lambda inst: location(inst)[0])
            else:
                here = location(start)
                chosen = min(members, key=lambda inst: abs(location(inst)[0] - here[0]) +
                             abs(location(inst)[1] - here[1]))
            members.remove(chosen)
            walked.append(chosen)
            start = chosen
    length = math.ceil(len(walked) / count)
    return [walked[index * length:(index + 1) * length] for index in range(count)]


def last_not_sync(chain):
    """Move a synchronizer's first stage off the end of a chain."""
    for position in range(len(chain) - 1, -1, -1):
        if not SYNC_FIRST_STAGE.search(plain(chain[position].getName())):
            chain.append(chain.pop(position))
            return
    fail("a chain holds only synchronizer first stages")


def port_location(bterm):
    """The centre of a port's first pin, where its buffer is put, so that a
    chain's long link lies inside the level, where repair can buffer it."""
    pins = list(bterm.getBPins())
    if not pins:
        fail(f"port {bterm.getName()} has no pin")
    box = pins[0].getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def move_beside(inst, near):
    inst.setLocation(int(near[0]), int(near[1]))
    inst.setPlacementStatus("PLACED")


def new_buffer(block, master, name, near):
    inst = odb.dbInst_create(block, master, name)
    inst.setLocation(int(near[0]), int(near[1]))
    inst.setPlacementStatus("PLACED")
    return inst


def stitch(db, block, level):
    dbu = block.getDbUnitsPerMicron()
    buffer_master = find_master(db, "BUFx2_ASAP7_75t_L")
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    by_clock = {}
    for inst in flops:
        by_clock.setdefault(clock_source(inst), []).append(inst)
    unknown = set(by_clock) - set(CHAINS[level])
    if unknown:
        fail(f"flops on clocks without chains: {sorted(map(str, unknown))}")

    record = {}
    for clock, ports in CHAINS[level].items():
        members = by_clock.get(clock, [])
        if not members:
            fail(f"no scan flops on {clock}")
        chains = order_chains(members, len(ports), dbu)
        for port, chain in zip(ports, chains):
            if not chain:
                fail(f"chain {port} is empty")
            if len(chain) > CHAIN_MAX:
                fail(f"chain {port} holds {len(chain)} flops, over {CHAIN_MAX}")
            last_not_sync(chain)

            # scan_in to the first SI
            scan_in = block.findBTerm(f"scan_in[{port}]")
            if scan_in is None:
                fail(f"no port scan_in[{port}]")
            net = port_load_net(block, scan_in)
            # (odb hands out a new wrapper for each query, so nets compare by id)
            if net.getId() == scan_in.getNet().getId() and not any(True for _ in net.getITerms()):
                # no port buffer yet, since the port had no load
                inner = odb.dbNet_create(block, f"scan_in_{port}_buffered")
                buffer = new_buffer(block, buffer_master, f"scan_in_{port}_buffer", port_location(scan_in))
                buffer.findITerm("A").connect(net)
                buffer.findITerm("Y").connect(inner)
                net = inner
            else:
                driver = net.getFirstOutput()
                if driver is not None and driver.getInst().getMaster().getName().startswith("BUF"):
                    move_beside(driver.getInst(), port_location(scan_in))
            chain[0].findITerm("SI").connect(net)

            # QN to the next SI
            for previous, flop in zip(chain, chain[1:]):
                output = previous.findITerm("QN")
                if output.getNet() is None:
                    link = odb.dbNet_create(block, f"scan_link_{plain(previous.getName())}")
                    output.connect(link)
                flop.findITerm("SI").connect(output.getNet())

            # last QN to scan_out through the port's own buffer
            scan_out = block.findBTerm(f"scan_out[{port}]")
            if scan_out is None:
                fail(f"no port scan_out[{port}]")
            tail = chain[-1].findITerm("QN")
            if tail.getNet() is None:
                tail.connect(odb.dbNet_create(block, f"scan_link_{plain(chain[-1].getName())}"))
            port_net = scan_out.getNet()
            driver = port_net.getFirstOutput() if port_net else None
            if (driver is not None and driver.getInst().getMaster().getName().startswith("BUF")
                    and len(list(port_net.getBTerms())) == 1):
                driver.getInst().findITerm("A").connect(tail.getNet())
                move_beside(driver.getInst(), port_location(scan_out))
            else:
                scan_out.disconnect()
                outer = odb.dbNet_create(block, f"scan_out_{port}")
                scan_out.connect(outer)
                buffer = new_buffer(block, buffer_master, f"scan_out_{port}_buffer", port_location(scan_out))
                buffer.findITerm("A").connect(tail.getNet())
                buffer.findITerm("Y").connect(outer)
            record[port] = {"clock": clock, "length": len(chain),
                            "flops": [plain(inst.getName()) for inst in chain]}
            print(f"scan: chain {port} on {clock}, {len(chain)} flops")

    # Tie cells that drove only the unstitched scan outputs are left unloaded.
    for inst in list(block.getInsts()):
        if not inst.getMaster().getName().startswith("TIE"):
            continue
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        net = outputs[0].getNet()
        if net is None or (not list(net.getBTerms()) and
                           not [iterm for iterm in net.getITerms() if iterm.isInputSignal()]):
            if net is not None:
                odb.dbNet_destroy(net)
            odb.dbInst_destroy(inst)
    return record


def main():
    parser = argparse.ArgumentParser()
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--swap", action="store_true")
    group.add_argument("--stitch", action="store_true")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    level = os.environ["DESIGN"]
    tech = Tech()
    design = Design(tech)
    design.readDb(args.input)
    db = design.getDb() if hasattr(design, "getDb") else tech.getDB()
    block = design.getBlock()

    if args.swap:
        swap(db, block)
    else:
        record = stitch(db, block, level)
        with open(os.path.join(os.path.dirname(args.output), "scan_chains.json"), "w") as handle:
            json.dump(record, handle, indent=1)
    design.writeDb(args.output)


main()
