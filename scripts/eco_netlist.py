#!/usr/bin/env python3
"""Applies an ECO's patch to the frozen synthesized netlist, as the ECO stage applies it to the layout."""
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import OUTPUT_PINS, REGISTER, Failure, Netlist  # noqa: E402

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")
BIT = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*\[\d+\]$")


def verilog_name(name):
    return name if SIMPLE.match(name) else f"\\{name} "


def net_reference(name):
    # A bit of a port or wire vector stays as written.
    return name if SIMPLE.match(name) or BIT.match(name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patch", required=True, help="the patch that scripts/eco_patch.py wrote, as JSON")
    parser.add_argument("--prefix", default="eco", help="the name prefix of the patch's cells and nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    netlist = Netlist(args.netlist)
    patch = json.loads(Path(args.patch).read_text())

    added_registers = {entry[0] for entry in patch["registers"]}

    def net_of(key):
        kind, name = key[0], key[1]
        if kind == "new":
            return name
        if kind == "register":
            if name in added_registers:
                return f"{name}_qn"
            if name not in netlist.cells:
                raise Failure(f"register {name} is not in {args.netlist}")
            return netlist.cells[name][1][key[2]]
        if kind == "net":
            if name not in netlist.driver:
                raise Failure(f"net {name} has no driver in {args.netlist}")
            return name
        if kind == "port":
            if name not in netlist.ports:
                raise Failure(f"port {name} is not in {args.netlist}")
            return name
        raise Failure(f"unknown net key {key}")

    # ADDED CELLS AND REGISTERS
    # An added register keeps the synthesized flip-flop and the clock of the
    # frozen registers that the patched netlist clocks alike.
    new_wires = set()
    instances = []
    for name, master, _, _ in patch["registers"]:
        new_wires.add(f"{name}_qn")
    for name, master, connections in patch["cells"]:
        pins = {pin: net_of(key) for pin, key in connections}
        new_wires.update(net for pin, net in pins.items() if net.startswith(f"{args.prefix}_net_"))
        instances.append((master, name, pins))
    for name, master, data, siblings in patch["registers"]:
        clock = netlist.cells[siblings[0]][1]["CLK"]
        instances.append((master, name, {"D": net_of(data), "CLK": clock, "QN": f"{name}_qn"}))
        new_wires.add(net_of(data))

    # CHANGED REGISTERS
    rewired = {}
    for name, data in patch["rewired"]:
        if name not in netlist.cells or not REGISTER.match(netlist.cells[name][0]):
            raise Failure(f"changed register {name} is not in {args.netlist}")
        rewired[name] = net_of(data)

    # SWEEP
    # Gates that fed only the old next state of a changed register go.
    loads = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, set()).add((name, pin))
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, set()).add((name, pin))
    removed = set()
    queue = []
    for name, net in rewired.items():
        old = netlist.cells[name][1]["D"]
        loads[old].discard((name, "D"))
        queue.append(old)
    while queue:
        net = queue.pop()
        if loads.get(net) or net in netlist.ports or net not in netlist.driver:
            continue
        driver, _ = netlist.driver[net]
        master, pins = netlist.cells[driver]
        if driver in removed or netlist.is_boundary(master):
            continue
        outputs = [n for p, n in pins.items() if p in OUTPUT_PINS]
        if any(loads.get(n) for n in outputs):
            continue
        removed.add(driver)
        for pin, input_net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[input_net].discard((driver, pin))
                queue.append(input_net)

    # WRITE
    def instance_text(master, name, pins):
        connections = ", ".join(f".{pin}({net_reference(net)})" for pin, net in sorted(pins.items()))
        return f"  {master} {verilog_name(name)} ( {connections} );\n"

    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.S | re.M)
    pieces = []
    last = 0
    for match in pattern.finditer(text):
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if name in removed:
            pieces.append(text[last:match.start()])
            last = match.end()
        elif name in rewired:
            pins = dict(netlist.cells[name][1])
            pins["D"] = rewired[name]
            pieces.append(text[last:match.start()])
            pieces.append(instance_text(master, name, pins))
            last = match.end()
    pieces.append(text[last:])
    body = "".join(pieces)
    first_instance = None
    for match in pattern.finditer(body):
        if match.group(1) not in ("module", "input", "output", "wire", "assign"):
            first_instance = match.start()
            break
    if first_instance is None:
        raise Failure(f"{args.netlist} holds no instance")
    declarations = "".join(f"  wire {verilog_name(wire)};\n" for wire in sorted(new_wires))
    added = "".join(instance_text(*instance) for instance in instances)
    end = body.rindex("endmodule")
    body = body[:first_instance] + declarations + body[first_instance:end] + added + body[end:]
    header = "/* Generated by scripts/eco_netlist.py: the frozen synthesized netlist with the ECO's patch. */\n"
    Path(args.out).write_text(header + body)
    print(f"ECO NETLIST {len(instances)} instances added, {len(rewired)} registers rewired, {len(removed)} removed: "
          + " ".join(sorted(removed)))


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    try:
        main()
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
