"""Fan-in cones of registers in a flat gate-level netlist, for the layout ECO.

Usage: cone.py NETLIST MASTERS REGISTER... > CONES

MASTERS lists each library master with its sequential flag and its pins
(name:direction:use), as eco/eco.tcl writes it from the database. Each
register is named as in ECO_REGISTERS: the instance itself, or a bus whose
bits and flop suffixes follow the name. The cones are written as Tcl lists:

    register INSTANCE PIN NET
    leaf NET pin INSTANCE PIN
    leaf NET port PORT
    cell INSTANCE MASTER {PIN NET ...}
"""

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+")
CELL = re.compile(r"^  (\S+) (\\\S+|\S+)\s+\(\n(.*?)\n  \);", re.M | re.S)
CONNECTION = re.compile(r"^\s*\.([^(\s]+)\((.*)\),?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)


def plain(name):
    """The database's name: an escaped identifier keeps its brackets escaped."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return re.sub(r"\s+\[", "[", name)


def bits(value):
    value = value.strip()
    if value.startswith("{"):
        value = value.strip("{} ")
    tokens = [plain(token) for token in TOKEN.findall(value)]
    if not tokens:
        sys.exit(f"cone.py: cannot read the connection '{value}'")
    return tokens


def read_masters(path):
    masters = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            pins = {}
            for pin in fields[2:]:
                name, direction, use = pin.rsplit(":", 2)
                pins[name] = (direction, use)
            masters[fields[0]] = (fields[1] == "1", pins)
    return masters


def read_netlist(path, masters):
    with open(path) as file:
        text = file.read()
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit("cone.py: the netlist has assign statements, which the cone tracer does not follow")
    ports = {}
    for direction, msb, lsb, name in PORT.findall(text):
        name = plain(name)
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for index in range(low, high + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction

    cells = {}
    drivers = {}
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
    for master, instance, body in CELL.findall(text):
        instance = plain(instance)
        if master not in masters:
            sys.exit(f"cone.py: {instance} is a {master}, which no library of the database holds")
        pins = masters[master][1]
        connections = {}
        for line in body.split("\n"):
            match = CONNECTION.match(line)
            if not match:
                sys.exit(f"cone.py: cannot read '{line.strip()}' in {instance}")
            pin, value = match.groups()
            if not value.strip():
                continue
            nets = bits(value)
            if len(nets) == 1:
                connections[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    connections[f"{pin}[{index}]"] = net
        for pin, net in connections.items():
            if pin not in pins:
                sys.exit(f"cone.py: {instance} connects pin {pin}, which {master} does not have")
            if pins[pin][0] == "OUTPUT":
                if net in drivers:
                    sys.exit(f"cone.py: net {net} has two drivers")
                drivers[net] = ("cell", instance, pin)
        cells[instance] = (master, connections)
    return cells, drivers


def registers_named(cells, masters, name):
    found = []
    for instance, (master, _) in cells.items():
        if instance == name or any(instance.startswith(name + mark) for mark in ("$", "[", "\\[")):
            if not masters[master][0]:
                sys.exit(f"cone.py: {instance} matches {name} but is no register ({master})")
            found.append(instance)
    if not found:
        sys.exit(f"cone.py: no register in the netlist is named {name}")
    return sorted(found)


def quote(word):
    if re.search(r"[{}]", word):
        sys.exit(f"cone.py: the name {word} cannot be written as a Tcl word")
    return "{" + word + "}"


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    masters = read_masters(sys.argv[2])
    cells, drivers = read_netlist(sys.argv[1], masters)

    roots = []
    for name in sys.argv[3:]:
        for register in registers_named(cells, masters, name):
            master, connections = cells[register]
            for pin, net in sorted(connections.items()):
                direction, use = masters[master][1][pin]
                if direction == "INPUT" and use != "CLOCK":
                    roots.append((register, pin, net))

    # walk back through combinational cells to registers, macros and ports
    cone = {}
    leaves = {}
    pending = [net for _, _, net in roots]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.match(r"\d+'", net):
            sys.exit(f"cone.py: the cone reads the constant {net}; only tie cells are taken as constants")
        if net not in drivers:
            sys.exit(f"cone.py: nothing drives {net} in the cone")
        driver = drivers[net]
        if driver[0] == "port":
            leaves[net] = ("port", driver[1])
            continue
        instance, pin = driver[1], driver[2]
        master, connections = cells[instance]
        if masters[master][0]:
            leaves[net] = ("pin", instance, pin)
            continue
        cone[instance] = (master, connections)
        for input_pin, input_net in connections.items():
            if masters[master][1][input_pin][0] == "INPUT":
                pending.append(input_net)

    for register, pin, net in roots:
        if net in leaves:
            sys.exit(f"cone.py: {register}/{pin} reads {net} straight from a leaf, so its cone is empty")
    if not cone:
        sys.exit("cone.py: the cones are empty")

    for register, pin, net in roots:
        print(" ".join(quote(word) for word in ("register", register, pin, net)))
    for net, leaf in sorted(leaves.items()):
        print(" ".join(quote(word) for word in ("leaf", net) + leaf))
    for instance, (master, connections) in sorted(cone.items()):
        pins = " ".join(f"{quote(pin)} {quote(net)}" for pin, net in sorted(connections.items()))
        print(f"{quote('cell')} {quote(instance)} {quote(master)} {{{pins}}}")


if __name__ == "__main__":
    main()
