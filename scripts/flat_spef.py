"""One flat SPEF from the top's SPEF and a block SPEF for each hardened instance."""

# Each net that crosses a block boundary is joined here into one D_NET under
# the top's name, because OpenSTA's read_spef -path left the block's half of a
# net that enters a block out of its delay (at placement, u_tile_0's
# xi_rsp_data[0] lost 11 fF and its whole 197 ps of wire delay). The block's
# own nets follow under the instance's path.

import argparse
import os
import sys

# unit names, in femtofarads and ohms, as written out
UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
SECTIONS = ("*CONN", "*CAP", "*RES", "*INDUC")


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conn = []
        self.cap = []
        self.res = []


class Spef:
    """A parsed SPEF with its name map expanded and values in femtofarads and ohms."""

    def __init__(self, path):
        self.path = path
        self.header = {}
        self.name_map = {}
        self.ports = []
        self.nets = []
        self.read()

    def fail(self, number, message):
        raise SpefError(f"{self.path}:{number}: {message}")

    def name(self, token):
        if token.startswith("*") and token[1:].isdigit():
            if token not in self.name_map:
                raise SpefError(f"{self.path}: {token} is not in the name map")
            return self.name_map[token]
        return token

    def node(self, token):
        """A node name with its map references expanded."""
        head, delimiter, tail = split_node(token, self.delimiter)
        if not delimiter:
            return self.name(token)
        return self.name(head) + delimiter + tail

    def value(self, token, scale):
        return [float(part) * scale for part in token.split(":")]

    def read(self):
        net = None
        section = None
        with open(self.path) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]

                if net is None:
                    if key == "*D_NET":
                        if len(words) != 3:
                            self.fail(number, "unparsed D_NET line")
                        self.start()
                        net = Net(self.name(words[1]), float(words[2]) * self.cap_scale)
                        section = None
                    elif key in ("*R_NET", "*D_PNET", "*R_PNET", "*DEFINE", "*PDEFINE"):
                        self.fail(number, f"{key} is not supported")
                    elif key == "*NAME_MAP":
                        section = "map"
                    elif key == "*PORTS":
                        section = "ports"
                    elif key in ("*POWER_NETS", "*GROUND_NETS"):
                        section = "supplies"
                    elif key.startswith("*") and not key[1:].isdigit() and section != "ports":
                        self.header[key] = words[1:]
                        section = None
                    elif section == "map" and len(words) == 2:
                        self.name_map[key] = words[1]
                    elif section == "ports":
                        self.ports.append((self.name(key), words[1]))
                    elif section != "supplies":
                        self.fail(number, "unparsed line")
                    continue

                if key == "*END":
                    self.nets.append(net)
                    net = None
                elif key in SECTIONS:
                    section = key
                elif section == "*CONN":
                    if key in ("*P", "*I") and len(words) >= 3:
                        cell = words[words.index("*D") + 1] if "*D" in words else ""
                        net.conn.append((key, self.node(words[1]), words[2], cell))
                    elif key != "*N":
                        self.fail(number, "unparsed connection")
                elif section == "*CAP" and len(words) in (3, 4):
                    nodes = [self.node(word) for word in words[1:-1]]
                    net.cap.append((nodes, self.value(words[-1], self.cap_scale)))
                elif section == "*RES" and len(words) == 4:
                    nodes = [self.node(word) for word in words[1:3]]
                    net.res.append((nodes, self.value(words[-1], self.res_scale)))
                elif section == "*INDUC":
                    continue
                else:
                    self.fail(number, "unparsed line")
        if net is not None:
            raise SpefError(f"{self.path}: ends inside D_NET {net.name}")
        self.start()

    def start(self):
        if hasattr(self, "cap_scale"):
            return
        for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*C_UNIT", "*R_UNIT"):
            if key not in self.header:
                raise SpefError(f"{self.path}: no {key} line")
        self.divider = self.header["*DIVIDER"][0]
        self.delimiter = self.header["*DELIMITER"][0]
        self.cap_scale = unit(self.header["*C_UNIT"], self.path)
        self.res_scale = unit(self.header["*R_UNIT"], self.path)


def unit(words, path):
    if len(words) != 2 or words[1].upper() not in UNITS:
        raise SpefError(f"{path}: unit {' '.join(words)} not understood")
    return float(words[0]) * UNITS[words[1].upper()]


def split_node(token, delimiter):
    """Split at the last delimiter that no backslash escapes."""
    index = token.rfind(delimiter)
    while index > 0 and token[index - 1] == "\\":
        index = token.rfind(delimiter, 0, index - 1)
    if index <= 0:
        return token, "", ""
    return token[:index], delimiter, token[index + 1:]


def last_id(net, delimiter):
    """The highest subnode number of a net's own nodes."""
    found = 0
    for nodes, _ in net.cap + net.res:
        for node in nodes:
            head, _, tail = split_node(node, delimiter)
            if head == net.name and tail.isdigit():
                found = max(found, int(tail))
    return found


def plain(name):
    return name.replace("\\", "")


def format_value(value):
    return ":".join(f"{part:.6g}" for part in value)


class Block:
    """A block SPEF as seen from the top: its boundary nets by port name."""

    def __init__(self, spef):
        self.spef = spef
        self.net_names = {net.name for net in spef.nets}
        self.port_net = {}
        for net in spef.nets:
            ports = [name for kind, name, _, _ in net.conn if kind == "*P"]
            if len(ports) > 1:
                raise SpefError(f"{spef.path}: net {net.name} joins ports {', '.join(ports)}, "
                                "which a flat stitch can't name")
            if ports:
                self.port_net[plain(ports[0])] = net


class Copy:
    """One instance of a block: where its ports and boundary nets went."""

    def __init__(self, instance, block):
        self.instance = instance
        self.block = block
        self.ports = {}
        self.nets = {}

    def rename(self, node, divider, delimiter):
        head, found, tail = split_node(node, delimiter)
        if not found:
            return self.ports[plain(head)]
        if tail.isdigit() and head in self.block.net_names:
            if head in self.nets:
                top_net, offset = self.nets[head]
                return f"{top_net}{delimiter}{int(tail) + offset}"
            return f"{self.instance}{divider}{head}{delimiter}{tail}"
        return f"{self.instance}{divider}{node}"


def write_net(out, name, total, conn, cap, res):
    out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    for kind, node, direction, cell in conn:
        out.write(f"{kind} {node} {direction}" + (f" *D {cell}" if cell else "") + "\n")
    out.write("*CAP\n")
    for index, (nodes, value) in enumerate(cap, 1):
        out.write(f"{index} {' '.join(nodes)} {format_value(value)}\n")
    out.write("*RES\n")
    for index, (nodes, value) in enumerate(res, 1):
        out.write(f"{index} {' '.join(nodes)} {format_value(value)}\n")
    out.write("*END\n\n")


def stitch(top, blocks, out):
    divider = top.divider
    delimiter = top.delimiter
    for block in blocks.values():
        for key in ("*DELIMITER", "*BUS_DELIMITER"):
            if block.spef.header[key] != top.header[key]:
                raise SpefError(f"{block.spef.path}: {key} differs from the top's")
        # A flat block's names hold no divider, so the top's can stand in.
        if block.spef.header["*DIVIDER"] != top.header["*DIVIDER"]:
            own = block.spef.divider
            for net in block.spef.nets:
                for name in [net.name] + [node for _, node, _, _ in net.conn]:
                    if own in name.replace("\\" + own, ""):
                        raise SpefError(f"{block.spef.path}: *DIVIDER differs from the top's, "
                                        f"and {name} is hierarchical")
    copies = {instance: Copy(instance, block) for instance, block in blocks.items()}

    # Each block side of a boundary net joins the top's net at a new subnode,
    # and its own subnodes are numbered on above the top's.
    merged = []
    for net in top.nets:
        next_id = last_id(net, delimiter) + 1
        sides = []
        for kind, node, _, _ in net.conn:
            instance, found, port = split_node(node, delimiter)
            if kind != "*I" or not found or instance not in copies:
                continue
            copy = copies[instance]
            copy.ports[plain(port)] = f"{net.name}{delimiter}{next_id}"
            next_id += 1
            inner = copy.block.port_net.get(plain(port))
            if inner is not None:
                copy.nets[inner.name] = (net.name, next_id)
                next_id += last_id(inner, delimiter) + 1
                sides.append((copy, inner))
        merged.append((net, sides))

    # A named instance that no top net reaches is missing from the top.
    missing = [instance for instance, copy in copies.items() if not copy.ports]
    if missing:
        raise SpefError(f"{top.path}: no net reaches {', '.join(missing)}")

    # A block port that the top leaves open keeps its net inside the instance.
    for copy in copies.values():
        for port, inner in copy.block.port_net.items():
            if port not in copy.ports:
                copy.ports[port] = f"{copy.instance}{divider}{inner.name}{delimiter}{last_id(inner, delimiter) + 1}"

    out.write('*SPEF "ieee 1481-1999"\n')
    out.write(f'*DESIGN {" ".join(top.header.get("*DESIGN", ["flat"]))}\n')
    out.write('*DATE ""\n*VENDOR ""\n*PROGRAM "flat_spef.py"\n*VERSION ""\n')
    out.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
    for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        out.write(f"{key} {' '.join(top.header[key])}\n")
    out.write("*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*PORTS\n")
    for name, direction in top.ports:
        out.write(f"{name} {direction}\n")
    out.write("\n")

    def top_node(node):
        instance, found, port = split_node(node, delimiter)
        if found and instance in copies:
            return copies[instance].ports[plain(port)]
        return node

    def block_lines(copy, net):
        names = lambda node: copy.rename(node, divider, delimiter)
        conn = [(kind, names(node), direction, cell)
                for kind, node, direction, cell in net.conn if kind == "*I"]
        cap = [([names(node) for node in nodes], value) for nodes, value in net.cap]
        res = [([names(node) for node in nodes], value) for nodes, value in net.res]
        return conn, cap, res

    for net, sides in merged:
        conn = [entry for entry in net.conn
                if not (entry[0] == "*I" and split_node(entry[1], delimiter)[0] in copies)]
        cap = [([top_node(node) for node in nodes], value) for nodes, value in net.cap]
        res = [([top_node(node) for node in nodes], value) for nodes, value in net.res]
        total = net.total
        for copy, inner in sides:
            more_conn, more_cap, more_res = block_lines(copy, inner)
            conn += more_conn
            cap += more_cap
            res += more_res
            total += inner.total
        write_net(out, net.name, total, conn, cap, res)

    for copy in copies.values():
        for net in copy.block.spef.nets:
            if net.name in copy.nets:
                continue
            conn, cap, res = block_lines(copy, net)
            write_net(out, f"{copy.instance}{divider}{net.name}", net.total, conn, cap, res)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=SPEF",
                        help="a hardened instance and its block's SPEF, once per instance")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        top = Spef(args.top)
        read = {}
        blocks = {}
        for entry in args.block:
            instance, found, path = entry.partition("=")
            if not found or not instance or not path:
                raise SpefError(f"--block {entry}: give INSTANCE=SPEF")
            if path not in read:
                read[path] = Block(Spef(path))
            blocks[instance] = read[path]
        with open(args.out, "w") as out:
            stitch(top, blocks, out)
    except (OSError, SpefError, ValueError) as error:
        print(f"flat_spef: {error}", file=sys.stderr)
        if os.path.isfile(args.out):
            os.remove(args.out)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
