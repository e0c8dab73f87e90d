"""Netlist view against the database: instances, masters, ports and the scan chains traced in each."""

import argparse
import collections
import re
import sys
from pathlib import Path

# Cells a scan hop may pass through, input pin then output pin
REPEATERS = {r"BUFx\w+": ("A", "Y"), r"INVx\w+": ("A", "Y"), r"HB\dx\w+": ("A", "Y")}
SCAN_FLOP = r"SDF[HL]x\w+"


def fail(message):
    print(f"views check: FAIL: {message}")
    sys.exit(1)


def plain(name):
    """A name as the database keeps it, without Verilog escapes"""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")


class Design:
    def __init__(self, source):
        self.source = source
        self.ports = {}  # name: (direction, net)
        self.masters = {}  # instance: master
        self.pins = collections.defaultdict(dict)  # instance: {pin: net}
        self.loads = collections.defaultdict(list)  # net: [(instance, pin)]
        self.port_of_net = collections.defaultdict(list)  # net: [output port]

    def connect(self, instance, pin, net):
        self.pins[instance][pin] = net
        self.loads[net].append((instance, pin))

    def finish(self):
        for name, (direction, net) in self.ports.items():
            if direction == "output":
                self.port_of_net[net].append(name)


def read_database(path):
    design = Design(str(path))
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 4:
            design.ports[plain(fields[1])] = (fields[2], plain(fields[3]))
        elif fields[0] == "instance" and len(fields) == 3:
            design.masters[plain(fields[1])] = fields[2]
        elif fields[0] == "pin" and len(fields) == 5:
            design.connect(plain(fields[1]), fields[2], plain(fields[4]))
        else:
            fail(f"unparsed line {number} in {path}: {line}")
    design.finish()
    return design


def read_netlist(path):
    design = Design(str(path))
    text = path.read_text()
    statements = split_statements(text)
    aliases = {}
    module = False
    declared = {}
    for statement in statements:
        words = statement.strip()
        if not words:
            continue
        if words.startswith("module "):
            module = True
            continue
        if not module:
            fail(f"text before the module in {path}: {words[:80]}")
        if words == "endmodule":
            module = False
            continue
        match = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)$", words)
        if match:
            kind, high, low, name = match.groups()
            name = plain(name)
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            if kind != "wire":
                for bit in bits:
                    declared[bit] = kind
            continue
        match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", words)
        if match:
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", words, re.S)
        if not match:
            fail(f"unparsed statement in {path}: {words[:120]}")
        master, instance, body = match.group(1), plain(match.group(2)), match.group(3)
        design.masters[instance] = master
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            # A bus pin takes a concatenation, its highest bit first
            if net.startswith("{"):
                bits = re.findall(r"\\\S+\s|[^,\s{}]+", net)
                connections = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                connections = [(pin, net)]
            for name, bit in connections:
                if bit and not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", bit.strip()):
                    design.connect(instance, name, plain(bit))
    if module:
        fail(f"{path} ends inside its module")
    if not declared:
        fail(f"no ports declared in {path}")

    # A port driven through an assign keeps its own name, and the nets on the two sides are one
    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for instance, pins in design.pins.items():
        for pin, net in pins.items():
            pins[pin] = root(net)
    design.loads = collections.defaultdict(list)
    for instance, pins in design.pins.items():
        for pin, net in pins.items():
            design.loads[net].append((instance, pin))
    for name, direction in declared.items():
        design.ports[name] = (direction, root(name))
    design.finish()
    return design


def split_statements(text):
    """Statements up to each semicolon. Escaped names end at white space and may hold a semicolon."""
    statements, current, position = [], [], 0
    while position < len(text):
        character = text[position]
        if character == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[position:end + 1])
            position = end + 1
            continue
        if character == ";":
            statements.append("".join(current))
            current = []
        elif text.startswith("endmodule", position) and not "".join(current).strip():
            statements.append("endmodule")
            position += len("endmodule")
            continue
        else:
            current.append(character)
        position += 1
    statements.append("".join(current))
    return statements


def role(master):
    for pattern, pins in REPEATERS.items():
        if re.fullmatch(pattern, master):
            return "repeater", pins
    if re.fullmatch(SCAN_FLOP, master):
        return "flop", ("SI", "QN")
    return None, None


def next_stop(design, net, chain, origin):
    """The scan flop or scan output that the net reaches through repeaters alone"""
    reached, queue, seen = [], [net], set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in design.port_of_net.get(net, []):
            if port.startswith("scan_out["):
                reached.append(("port", port))
        for instance, pin in design.loads.get(net, []):
            kind, pins = role(design.masters.get(instance, ""))
            entry, exit_pin = pins or (None, None)
            if kind == "repeater" and pin == entry and exit_pin in design.pins[instance]:
                queue.append(design.pins[instance][exit_pin])
            elif kind == "flop" and pin == entry:
                reached.append(("flop", instance))
    if len(reached) != 1:
        fail(f"chain {chain} in {design.source}: {origin} reaches {reached or 'no scan flop or scan output'}")
    return reached[0]


def chains(design):
    found = {}
    for port, (direction, net) in sorted(design.ports.items()):
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match or direction != "input":
            continue
        chain = int(match.group(1))
        flops, stop, visited = [], next_stop(design, net, chain, port), set()
        while stop[0] == "flop":
            instance = stop[1]
            if instance in visited:
                fail(f"chain {chain} in {design.source} loops at {instance}")
            visited.add(instance)
            flops.append(instance)
            output = design.pins[instance].get("QN")
            if output is None:
                fail(f"chain {chain} in {design.source}: {instance} has no QN connection")
            stop = next_stop(design, output, chain, instance)
        if stop[1] != f"scan_out[{chain}]":
            fail(f"chain {chain} in {design.source} ends at {stop[1]}")
        found[chain] = flops
    if not found:
        fail(f"no scan_in port in {design.source}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--database", type=Path, required=True, help="the database's instances and connections")
    parser.add_argument("--chains", type=int, required=True, help="scan chains the block has")
    parser.add_argument("--listing", type=Path, required=True, help="the chains as traced, for the integrator")
    arguments = parser.parse_args()
    for path in (arguments.netlist, arguments.database):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
    database = read_database(arguments.database)
    netlist = read_netlist(arguments.netlist)

    # Instances and masters, leaving out the database's cells without signal pins (fill, taps, decaps)
    logical = {name: master for name, master in database.masters.items() if database.pins.get(name)}
    left_out = collections.Counter(master for name, master in database.masters.items() if name not in logical)
    missing = sorted(set(logical) - set(netlist.masters))
    extra = sorted(set(netlist.masters) - set(logical))
    if missing or extra:
        fail(f"{len(missing)} instances of the database are missing in the netlist (first {missing[:3]}), "
             f"{len(extra)} of the netlist are not in the database (first {extra[:3]})")
    changed = [name for name, master in logical.items() if netlist.masters[name] != master]
    if changed:
        fail(f"{len(changed)} instances have another master in the netlist, the first {changed[0]}: "
             f"{logical[changed[0]]} in the database, {netlist.masters[changed[0]]} in the netlist")
    for name, pins in netlist.pins.items():
        if set(pins) != set(database.pins[name]):
            fail(f"{name} has the connected pins {sorted(pins)} in the netlist and {sorted(database.pins[name])} in the database")

    # Ports
    if {name: direction for name, (direction, _) in netlist.ports.items()} != {name: direction for name, (direction, _) in database.ports.items()}:
        differing = sorted(set(netlist.ports.items()) ^ set(database.ports.items()))
        fail(f"the ports differ between the netlist and the database, the first {differing[:2]}")

    # Scan chains
    traced = {"netlist": chains(netlist), "database": chains(database)}
    if len(traced["database"]) != arguments.chains:
        fail(f"the database has {len(traced['database'])} scan chains, not {arguments.chains}")
    for chain, flops in traced["database"].items():
        other = traced["netlist"].get(chain)
        if other != flops:
            position = next((index for index, (a, b) in enumerate(zip(flops, other or [])) if a != b), min(len(flops), len(other or [])))
            fail(f"chain {chain} differs: {len(flops)} flops in the database and {len(other or [])} in the netlist, "
                 f"first at position {position}")
    listing = [f"Scan chains of txs, generated by scripts/views_check_netlist.py from {arguments.netlist}",
               "Each chain from scan_in to scan_out, its flops in shift order, traced alike in the netlist and the database.", ""]
    for chain, flops in sorted(traced["netlist"].items()):
        master = collections.Counter(netlist.masters[flop] for flop in flops)
        listing.append(f"chain {chain}: scan_in[{chain}] to scan_out[{chain}], {len(flops)} flops "
                       f"({', '.join(f'{count} {name}' for name, count in sorted(master.items()))})")
        listing.extend(f"  {flop}" for flop in flops)
    arguments.listing.write_text("\n".join(listing) + "\n")

    lengths = collections.Counter(len(flops) for flops in traced["database"].values())
    flops = sum(lengths[length] * length for length in lengths)
    print(f"views check: {arguments.netlist} against {arguments.database}, {len(logical)} instances on "
          f"{len(set(logical.values()))} masters alike ({sum(left_out.values())} without signal pins left out), "
          f"{len(netlist.ports)} ports, {len(traced['database'])} scan chains of {flops} flops alike, lengths "
          + ", ".join(f"{length} x{count}" for length, count in sorted(lengths.items())))


if __name__ == "__main__":
    main()
