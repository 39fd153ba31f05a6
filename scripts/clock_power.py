"""Power, wire and placement of each clock tree, by clock port and by clock gate."""

import argparse
import gzip
import re
import sys
from collections import Counter

from power_breakdown import BUFFER, CLOCK_GATE, Design, list_table, plain, read_lefs, read_netlist, read_power

FARTHEST_DRIVERS = 12


def fail(message):
    sys.exit(f"clock_power: FAIL, {message}")


# INPUTS
def read_pin_capacitance(paths):
    """Input capacitance of each cell pin in fF, from the typical timing views."""
    capacitance = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
    value_pattern = re.compile(r"^\s*capacitance\s*:\s*([-+\d.eE]+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                if "capacitive_load_unit" in line and not re.search(r"\(\s*1\s*,\s*ff\s*\)", line, re.I):
                    fail(f"{path}: capacitance not in fF, '{line.strip()}'")
                match = cell_pattern.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_pattern.match(line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = value_pattern.match(line)
                if match and pin and (cell, pin) not in capacitance:
                    capacitance[(cell, pin)] = float(match.group(1))
    if not capacitance:
        fail("no pin capacitance in the timing views")
    return capacitance


def read_wire_capacitance(path, nets):
    """Wire capacitance in fF of the given nets, from a SPEF without pin capacitance."""
    names = {}
    capacitance = {}
    scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                scale = {"PF": 1e3, "FF": 1.0}[line.split()[2].upper()] * float(line.split()[1])
            elif line.startswith("*D_NET"):
                words = line.split()
                name = plain(names.get(words[1], words[1]))
                if name in nets:
                    capacitance[name] = float(words[2]) * scale
            elif line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    missing = sorted(nets - set(capacitance))
    if missing:
        fail(f"{path}: {len(missing)} clock nets have no parasitics, first {missing[0]}")
    return capacitance


def routed_length(text):
    """Length of a DEF net's routed wires, from the points of each segment."""
    total = 0
    text = re.sub(r"RECT \( [-\d]+ [-\d]+ [-\d]+ [-\d]+ \)", "", text)
    for segment in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b", text)[1:]:
        segment = segment.split("+")[0]
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
        last = None
        for x, y in points:
            x = int(x) if x != "*" else last[0]
            y = int(y) if y != "*" else last[1]
            if last:
                total += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
    return total


def read_def(path, nets):
    """Placed components, port positions and the routed length of the given nets."""
    components, ports, lengths = {}, {}, {}
    scale = 1000.0
    section = None
    statement = ""
    skipping = False
    with open(path) as handle:
        for line in handle:
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                scale = float(words[3])
            if words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                continue
            if words[:1] == ["END"] and words[1:2] == [section]:
                section = None
                continue
            if section is None:
                continue
            if section == "NETS" and not statement and words[:1] == ["-"] and plain(words[1]) not in nets:
                skipping = not line.rstrip().endswith(";")
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            text, statement = statement, ""
            if words[0] != "-":
                continue
            name = plain(words[1])
            if section == "COMPONENTS":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if match:
                    components[name] = (words[2], int(match.group(1)) / scale, int(match.group(2)) / scale,
                                        match.group(3))
            elif section == "PINS":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    ports[name] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
            elif section == "NETS":
                lengths[name] = routed_length(text) / scale
    if not components:
        fail(f"{path}: no placed components")
    return components, ports, lengths


# PLACES
def pin_place(cells, components, instance, pin):
    """A pin's position on the die, from its cell's origin and orientation."""
    if instance not in components:
        fail(f"{instance} is not placed in the DEF")
    master, x, y, orientation = components[instance]
    width, height = cells[master]["size"]
    if pin not in cells[master]["pins"]:
        fail(f"no shape of pin {pin} of {master} in its LEF view")
    pin_x, pin_y = cells[master]["pins"][pin]
    if orientation not in ("N", "S", "FN", "FS"):
        fail(f"{instance} is placed in orientation {orientation}, which this script does not turn")
    if orientation in ("S", "FN"):
        pin_x = width - pin_x
    if orientation in ("S", "FS"):
        pin_y = height - pin_y
    return x + pin_x, y + pin_y


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# TREES
class Tree:
    def __init__(self, root, master):
        self.root = root
        self.master = master
        self.drives = []
        self.buffers = []
        self.sinks = []
        self.kinds = Counter()


def output_pins(design, name):
    master, pins = design.netlist[name]
    return [(pin, net) for pin, net in pins.items() if pin in design.cells[master]["outputs"]]


def trace(design, root, master):
    """The buffers from a root to the next clock gates or clock pins, and the pins that end it."""
    tree = Tree(root, master)
    outputs = output_pins(design, root) if master else [(None, root)]
    tree.drives = [(root, pin, net) for pin, net in outputs]
    stack = [net for _, _, net in tree.drives]
    while stack:
        net = stack.pop()
        for load, pin, clock in design.loads[net]:
            load_master = design.netlist[load][0]
            if CLOCK_GATE.match(load_master) and clock:
                tree.kinds["clock gates"] += 1
            elif design.cells[load_master]["block"] and clock:
                tree.kinds["block pins"] += 1
            elif clock:
                tree.kinds["registers"] += 1
            elif BUFFER.match(load_master):
                tree.buffers.append(load)
                for output, output_net in output_pins(design, load):
                    tree.drives.append((load, output, output_net))
                    stack.append(output_net)
                continue
            else:
                fail(f"clock net {net} reaches pin {pin} of {load} ({load_master}), neither a clock pin nor a buffer")
            tree.sinks.append((load, pin))
    if not tree.sinks:
        fail(f"the clock tree of {root} reaches no clock pin")
    return tree


# TABLES
def tree_table(design, trees, power, wire_power, lengths, places, title):
    rows = []
    totals = Counter()
    for tree in trees:
        buffer_power = sum(power[name][1][0] + power[name][1][1] for name in tree.buffers)
        gate_power = sum(power[tree.root][1][:2]) if tree.master else 0.0
        wire = sum(wire_power.get(net, 0.0) for _, _, net in tree.drives)
        length = sum(lengths[net] for _, _, net in tree.drives)
        single = sum(1 for name, _, net in tree.drives if name in tree.buffers and len(design.loads[net]) == 1)
        sinks = [places[sink] for sink in tree.sinks]
        middle = centroid(sinks)
        spread = sum(distance(sink, middle) for sink in sinks) / len(sinks)
        root, pin, _ = tree.drives[0]
        kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(tree.kinds.items()))
        rows.append([f"``{tree.root}``", tree.master or "port", str(len(tree.buffers)), str(single), kinds,
                     f"{buffer_power:.3f}", f"{gate_power:.3f}" if tree.master else "", f"{wire:.3f}",
                     f"{length:.0f}", f"{spread:.1f}", f"{distance(places[(root, pin)], middle):.1f}"])
        totals.update({"buffers": len(tree.buffers), "single": single, "sinks": len(tree.sinks),
                       "buffer power": buffer_power, "gate power": gate_power, "wire power": wire, "length": length})
    rows.append(["total", f"{sum(1 for tree in trees if tree.master)} gates", str(totals["buffers"]),
                 str(totals["single"]), f"{totals['sinks']} pins", f"{totals['buffer power']:.3f}",
                 f"{totals['gate power']:.3f}", f"{totals['wire power']:.3f}", f"{totals['length']:.0f}", "", ""])
    header = ["Root", "Cell", "Buffers", "Of them with one load", "Sinks", "Buffers (mW)", "Gate (mW)",
              "On wires (mW)", "Routed wire (um)",
              "Sinks to their centroid, mean (um)", "Root to the sinks' centroid (um)"]
    return list_table(title, header, rows), totals


def driver_table(design, trees, power, wire_power, lengths, places, title):
    # Trunk buffers stand between their branches by design, so only the cells
    # that drive sinks are ranked.
    entries = []
    for tree in trees:
        sinks = set(tree.sinks)
        for name, output, net in tree.drives:
            loads = [(load, pin) for load, pin, _ in design.loads[net]]
            if output is None or (name in tree.buffers and not sinks.intersection(loads)):
                continue
            reach = distance(places[(name, output)], centroid([places[load] for load in loads]))
            entries.append((reach, name, design.netlist[name][0], len(loads), lengths[net],
                            sum(power[name][1][:2]), wire_power[net]))
    entries.sort(reverse=True)
    rows = [[f"``{name}``", master, str(fanout), f"{reach:.1f}", f"{length:.0f}", f"{total:.4f}", f"{wire:.4f}"]
            for reach, name, master, fanout, length, total, wire in entries[:FARTHEST_DRIVERS]]
    header = ["Driver", "Cell", "Loads", "To its loads' centroid (um)", "Net length (um)", "Power (mW)",
              "On the wire (mW)"]
    return list_table(title, header, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="per-instance power table")
    parser.add_argument("--netlist", required=True, help="the layout's netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and block LEF files")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical timing views of cells and blocks")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--spef", required=True, help="the parasitics of the power session")
    parser.add_argument("--clock-ports", nargs="+", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", help="reStructuredText file, else standard output")
    arguments = parser.parse_args()

    cells = read_lefs(arguments.lef)
    netlist = read_netlist(arguments.netlist)
    power = read_power(arguments.power)
    design = Design(netlist, cells, set(arguments.clock_ports), "", {})

    # TREES
    trees = []
    for port in arguments.clock_ports:
        if not design.loads[port]:
            fail(f"clock port {port} drives nothing in {arguments.netlist}")
        trees.append(trace(design, port, None))
    for name, (master, _) in sorted(netlist.items()):
        if CLOCK_GATE.match(master):
            trees.append(trace(design, name, master))
    for tree in trees:
        for name in ([tree.root] if tree.master else []) + tree.buffers:
            if name not in power:
                fail(f"{name} ({netlist[name][0]}) of the clock tree of {tree.root} is not in the power table")
            if power[name][0] != netlist[name][0]:
                fail(f"{name} is {power[name][0]} in the power table and {netlist[name][0]} in the netlist")
    buffers = [name for tree in trees for name in tree.buffers]
    if len(buffers) != len(set(buffers)):
        fail("a buffer belongs to two clock trees")

    # PLACES AND WIRES
    drives = [drive for tree in trees for drive in tree.drives]
    nets = {net for _, _, net in drives}
    components, ports, lengths = read_def(arguments.def_file, nets)
    places = {}
    for name, output, net in drives:
        if output is None and name not in ports:
            fail(f"clock port {name} is not placed in the DEF")
        places[(name, output)] = ports[name] if output is None else pin_place(cells, components, name, output)
        for load, pin, _ in design.loads[net]:
            places[(load, pin)] = pin_place(cells, components, load, pin)
    unrouted = sorted(net for net in nets if not lengths.get(net))
    if unrouted:
        fail(f"{len(unrouted)} clock nets have no routed wires in the DEF, first {unrouted[0]}")

    # WIRE SHARE
    # A driver's switching power charges its whole net, so the wire's part of it
    # is taken in the ratio of the wire's capacitance to the net's.
    wire_capacitance = read_wire_capacitance(arguments.spef, nets)
    pin_capacitance = read_pin_capacitance(arguments.liberty)
    wire_power = {}
    for name, output, net in drives:
        if output is None:
            continue
        pins = 0.0
        for load, pin, _ in design.loads[net]:
            key = (netlist[load][0], pin)
            if key not in pin_capacitance:
                fail(f"no capacitance of pin {pin} of {key[0]} in the timing views")
            pins += pin_capacitance[key]
        wire_power[net] = power[name][1][1] * wire_capacitance[net] / (wire_capacitance[net] + pins)

    text, totals = tree_table(design, trees, power, wire_power, lengths, places,
                              f"Clock trees by root, {arguments.title}")
    text += "\n" + driver_table(design, trees, power, wire_power, lengths, places,
                                f"Clock gates and leaf buffers farthest from their loads, {arguments.title}")
    text += ("\nPower is internal and switching at TT. A driver's switching power includes its output net. "
             "The wire's part is the switching power in the ratio of the net's wire capacitance to its wire and "
             "pin capacitance. The clock ports' own nets have no driver in the table.\n")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        gates = sum(1 for tree in trees if tree.master)
        print(f"{arguments.out}: {len(trees)} roots, {totals['buffers']} buffers {totals['buffer power']:.3f} mW "
              f"({totals['single']} with one load), {gates} gates {totals['gate power']:.3f} mW, "
              f"{totals['wire power']:.3f} mW on wires, {totals['sinks']} sinks, {totals['length']:.0f} um of wire")
    else:
        sys.stdout.write(text)

if __name__ == "__main__":
    main()
