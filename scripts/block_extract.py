import argparse
import re
import sys

import block_netlist as netlist

parser = argparse.ArgumentParser()
parser.add_argument("--flat", required=True)
parser.add_argument("--boxed", required=True)
parser.add_argument("--ports", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--instance", default="u_correlation")
parser.add_argument("--module", default="correlation")
parser.add_argument("--out", required=True)
parser.add_argument("--combined")
arguments = parser.parse_args()

directions = netlist.pin_directions(arguments.liberty)
flat = netlist.parse(arguments.flat)["satinwood_mimo"]
boxed = netlist.parse(arguments.boxed)["satinwood_mimo"]
reference = netlist.parse_header(arguments.ports)[arguments.module]
prefix = arguments.instance + "."


def is_output(cell_type, pin):
    return directions.get(cell_type, {}).get(pin) == "output"


def is_register(cell_type):
    return cell_type.startswith("DFF")


def drivers_of(module):
    drivers = {}
    for index, (cell_type, name, pins) in enumerate(module.instances):
        for pin, bits in pins.items():
            if is_output(cell_type, pin):
                for bit in bits:
                    if bit in drivers:
                        sys.exit(f"net {bit} has two drivers")
                    drivers[bit] = (index, pin)
    return drivers


def top_inputs(module):
    inputs = set()
    for port in module.ports:
        if module.directions.get(port) == "input":
            inputs.update(netlist.expand(port, module.ranges))
    return inputs


# PORT SOURCES IN THE BOXED TOP
# Each input bit of the box is traced back through buffers and inverters to a
# register of the top or to an input port.
boxed_drivers = drivers_of(boxed)
boxed_inputs = top_inputs(boxed)
box = [instance for instance in boxed.instances if instance[1] == arguments.instance]
if len(box) != 1:
    sys.exit(f"{arguments.instance} is not a single instance of the boxed top")
box_pins = box[0][2]

port_bits = {}
for port in reference.ports:
    port_bits[port] = netlist.expand(port, reference.ranges)

source_of_bit = {}
unresolved = []
for port in reference.ports:
    if reference.directions[port] != "input":
        continue
    nets = box_pins.get(port, [])
    if len(nets) != len(port_bits[port]):
        sys.exit(f"port {port}: {len(nets)} nets at the box, {len(port_bits[port])} bits in the RTL")
    for bit, net in zip(port_bits[port], nets):
        inverted = False
        while True:
            if net in boxed_inputs:
                source_of_bit[bit] = ("input", net, inverted)
                break
            if net.startswith("1'b"):
                source_of_bit[bit] = ("constant", net, inverted)
                break
            if net not in boxed_drivers:
                unresolved.append((bit, net, "undriven"))
                break
            index, pin = boxed_drivers[net]
            cell_type, name, pins = boxed.instances[index]
            if is_register(cell_type):
                # A register's QN carries the inverse of its state.
                source_of_bit[bit] = ("register", name, not inverted)
                break
            if cell_type.startswith("INV"):
                inverted = not inverted
                net = pins["A"][0]
                continue
            if cell_type.startswith("BUF"):
                net = pins["A"][0]
                continue
            unresolved.append((bit, net, f"{cell_type} {name}"))
            break

if unresolved:
    for item in unresolved:
        print("unresolved port bit", *item)
    sys.exit("some input bits of the box have no register or port as their source")

inverted_sources = [bit for bit, source in source_of_bit.items() if source[2]]
if inverted_sources:
    sys.exit(f"input bits that carry an inverted register or port: {inverted_sources[:10]}")

bits_of_register = {}
bits_of_input = {}
for bit, (kind, name, _) in source_of_bit.items():
    if kind == "register":
        bits_of_register.setdefault(name, []).append(bit)
    elif kind == "input":
        bits_of_input.setdefault(name, []).append(bit)

# CONE IN THE FLAT NETLIST
flat_drivers = drivers_of(flat)
flat_inputs = top_inputs(flat)
seeds = [index for index, instance in enumerate(flat.instances) if instance[1].startswith(prefix)]
seed_types = sorted({flat.instances[index][0] for index in seeds})
print(f"flat cells named {prefix}*: {len(seeds)} ({', '.join(seed_types)})")
for index in seeds:
    cell_type = flat.instances[index][0]
    if not (is_register(cell_type) or cell_type.startswith("ICG")):
        sys.exit(f"{flat.instances[index][1]} is neither a register nor a clock gate")

block = set(seeds)
leaf_registers = {}   # QN net -> register name
leaf_inputs = set()
leaf_constants = set()
leaf_other = set()
stack = []
for index in seeds:
    cell_type, name, pins = flat.instances[index]
    for pin, bits in pins.items():
        if not is_output(cell_type, pin):
            stack += bits
seen = set()
while stack:
    net = stack.pop()
    if net in seen:
        continue
    seen.add(net)
    if net.startswith("1'b"):
        leaf_constants.add(net)
        continue
    if net in flat_inputs:
        leaf_inputs.add(net)
        continue
    if net not in flat_drivers:
        leaf_other.add(net)
        continue
    index, pin = flat_drivers[net]
    cell_type, name, pins = flat.instances[index]
    if name.startswith(prefix):
        continue
    if is_register(cell_type):
        leaf_registers[net] = name
        continue
    if cell_type.startswith("ICG") or cell_type not in directions:
        leaf_other.add(net)
        continue
    block.add(index)
    for input_pin, bits in pins.items():
        if not is_output(cell_type, input_pin):
            stack += bits

combinational = [index for index in block if index not in seeds]
print(f"cone: {len(block)} cells, {len(combinational)} of them combinational")
print(f"leaves: {len(leaf_registers)} register outputs, inputs {sorted(leaf_inputs)}, constants {sorted(leaf_constants)}")
if leaf_other:
    sys.exit(f"leaves that are neither register, input nor constant: {sorted(leaf_other)[:20]}")

# Cells of the cone that also drive logic outside it are copied into the block;
# the boxed top has its own logic, so nothing is taken away from it.
readers = {}
for index, (cell_type, name, pins) in enumerate(flat.instances):
    for pin, bits in pins.items():
        if not is_output(cell_type, pin):
            for bit in bits:
                readers.setdefault(bit, set()).add(index)
shared = 0
for index in combinational:
    cell_type, name, pins = flat.instances[index]
    outside = set()
    for pin, bits in pins.items():
        if is_output(cell_type, pin):
            for bit in bits:
                outside |= readers.get(bit, set()) - block
    if outside:
        shared += 1
print(f"cone cells that also feed cells outside the cone: {shared}")

missing = [name for name in leaf_registers.values() if name not in bits_of_register]
if missing:
    sys.exit(f"register leaves that feed no input of the box: {sorted(missing)[:20]}")
missing = [net for net in leaf_inputs if net not in bits_of_input]
if missing:
    sys.exit(f"input leaves that feed no input of the box: {sorted(missing)}")

# OUTPUT PORTS
# Each output is the state of the register of the same name, so the inverse of
# its QN. An inverter of the flat netlist on that QN is copied where there is one.
qn_of_register = {}
for index in seeds:
    cell_type, name, pins = flat.instances[index]
    if is_register(cell_type):
        qn_of_register[name[len(prefix):]] = pins["QN"][0]
inverter_on = {}
for index, (cell_type, name, pins) in enumerate(flat.instances):
    if cell_type.startswith("INV") and pins["A"][0] not in inverter_on:
        inverter_on[pins["A"][0]] = index

added = []
copied_inverters = 0
for port in reference.ports:
    if reference.directions[port] != "output":
        continue
    for bit in port_bits[port]:
        register = bit + "$_DFF_P_"
        if register not in qn_of_register:
            sys.exit(f"output bit {bit} has no register {prefix}{register} in the flat netlist")
        qn = qn_of_register[register]
        if qn in inverter_on:
            cell_type, name, _ = flat.instances[inverter_on[qn]]
            added.append((cell_type, f"{name}_{port}", {"A": [qn], "Y": [bit]}))
            copied_inverters += 1
        else:
            added.append(("INVx1_ASAP7_75t_L", f"port_{bit}", {"A": [qn], "Y": [bit]}))

# Register leaves read the box's input bit through an inverter, so that the
# flat netlist's QN net keeps its polarity.
for net, register in sorted(leaf_registers.items()):
    bit = sorted(bits_of_register[register])[0]
    added.append(("INVx1_ASAP7_75t_L", f"leaf_{net.strip('_')}", {"A": [bit], "Y": [net]}))
print(f"output inverters copied from the flat netlist: {copied_inverters}; inverters on register leaves: {len(leaf_registers)}")

# WRITE THE BLOCK
def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def net_text(bit):
    if bit.startswith("1'b"):
        return bit
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", bit)
    if match and match.group(1) in reference.ranges:
        return bit
    if bit in flat_inputs and bit in bits_of_input:
        return sorted(bits_of_input[bit])[0]
    return escape(bit)


lines = [f"module {arguments.module}({', '.join(reference.ports)});"]
for port in reference.ports:
    width = reference.ranges.get(port)
    declared = f"[{width[0]}:{width[1]}] " if width else ""
    lines.append(f"  {reference.directions[port]} {declared}{port};")

wires = set()
cells = [flat.instances[index] for index in sorted(block)] + added
for cell_type, name, pins in cells:
    for bits in pins.values():
        for bit in bits:
            text = net_text(bit)
            if not bit.startswith("1'b") and text == escape(bit) and bit not in port_bits:
                wires.add(bit)
for wire in sorted(wires):
    lines.append(f"  wire {escape(wire)};")

for cell_type, name, pins in cells:
    if name.startswith(prefix):
        name = name[len(prefix):]
    connections = []
    for pin, bits in pins.items():
        if len(bits) == 1:
            connections.append(f".{pin}({net_text(bits[0])})")
        elif not bits:
            connections.append(f".{pin}()")
        else:
            connections.append(f".{pin}({{ {', '.join(net_text(bit) for bit in bits)} }})")
    lines.append(f"  {cell_type} {escape(name)} ({', '.join(connections)});")
lines.append("endmodule")

with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"wrote {arguments.out}: {len(cells)} cells")

# COMBINED NETLIST
# The boxed top as synthesis wrote it, followed by the block.
if arguments.combined:
    with open(arguments.boxed) as handle:
        top_text = handle.read()
    with open(arguments.combined, "w") as handle:
        handle.write(top_text.rstrip() + "\n\n" + "\n".join(lines) + "\n")
    print(f"wrote {arguments.combined}")
