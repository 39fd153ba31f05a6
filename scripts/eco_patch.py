#!/usr/bin/env python3
"""Writes the logic that a functional ECO adds to a routed layout, from two synthesized netlists."""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule"}
# Buffers and delay cells pass their input on, so a signature looks through
# them, and through pairs of inverters.
PASSING = {"BUF", "HB1", "HB2", "HB3", "HB4"}


class Failure(Exception):
    pass


def family(master):
    """The cell's logic function: its name without drive strength and threshold voltage."""
    return re.sub(r"x[0-9p]+[A-Za-z]*_ASAP7_75t_[A-Z]+$", "", master)


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.cells = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            pins = {pin: net for pin, net in CONNECTION.findall(body)}
            name = name.lstrip("\\")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (name, pin)
        self.ports = set()
        for direction, high, low, name in PORT.findall(text):
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports.add(f"{name}[{bit}]")
            else:
                self.ports.add(name)
        if not self.cells:
            raise Failure(f"{path}: no cells read")
        self.hashes = {}

    def is_boundary(self, master):
        return bool(REGISTER.match(master) or CLOCK_GATE.match(master)) or "_ASAP7_" not in master

    def signature(self, net):
        """A structural signature of the function on a net, down to registers, blocks and ports."""
        if net in self.hashes:
            return self.hashes[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            if current not in self.driver:
                self.hashes[current] = ("input", current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            if self.is_boundary(master):
                self.hashes[current] = ("boundary", name, pin)
                stack.pop()
                continue
            inputs = [(p, n) for p, n in sorted(pins.items()) if p not in OUTPUT_PINS]
            missing = [n for _, n in inputs if n not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            if family(master) in PASSING:
                self.hashes[current] = self.hashes[inputs[0][1]]
            elif family(master) == "INV":
                inner = self.hashes[inputs[0][1]]
                self.hashes[current] = inner[1] if inner[0] == "not" else ("not", inner)
            else:
                self.hashes[current] = (family(master), pin, tuple((p, self.hashes[n]) for p, n in inputs))
            stack.pop()
        return self.hashes[net]


def db_name(name):
    """The layout database's form of a netlist name: brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the frozen routed layout")
    parser.add_argument("--changed", nargs="*", default=[], help="registers whose next state the patch changes")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    routed = Netlist(args.routed)

    old_registers = {n for n, (m, _) in old.cells.items() if REGISTER.match(m)}
    new_registers = {n for n, (m, _) in new.cells.items() if REGISTER.match(m)}
    added = sorted(new_registers - old_registers)
    dropped = sorted(old_registers - new_registers)
    if dropped:
        raise Failure(f"the patch drops registers, which this stage does not handle: {dropped[:5]}")
    for name in args.changed:
        if name not in new_registers or name not in old_registers:
            raise Failure(f"changed register {name} is not a register of both netlists")
    targets = added + list(args.changed)
    if not targets:
        raise Failure("the patch adds and changes no register")

    # Old nets by signature, where the routed layout still has the same driver.
    # A routed driver of the same name and function computes the same signal,
    # since the flow only sizes, buffers and swaps like pins.
    reusable = {}
    for net, (name, pin) in old.driver.items():
        master = old.cells[name][0]
        if old.is_boundary(master) or name not in routed.cells:
            continue
        routed_master, routed_pins = routed.cells[name]
        if family(routed_master) != family(master) or routed_pins.get(pin) != net:
            continue
        reusable.setdefault(old.signature(net), net)

    cells = []
    new_nets = {}
    keys = {}

    def net_key(net):
        if net in keys:
            return keys[net]
        if net in ("1'b0", "1'b1") or net == "":
            raise Failure(f"constant or open input {net!r} in the added logic")
        if net in new.ports or net not in new.driver:
            if net not in new.ports:
                raise Failure(f"net {net} has no driver in the patched netlist")
            keys[net] = ["port", net]
            return keys[net]
        name, pin = new.driver[net]
        master, pins = new.cells[name]
        if REGISTER.match(master):
            keys[net] = ["register", name, pin]
            return keys[net]
        if new.is_boundary(master):
            raise Failure(f"net {net} comes from {master} {name}, which the stage does not copy")
        signature = new.signature(net)
        if signature in reusable:
            keys[net] = ["net", reusable[signature]]
            return keys[net]
        key = ["new", f"{args.prefix}_net_{len(new_nets)}"]
        new_nets[net] = key
        keys[net] = key
        connections = []
        for p, n in sorted(pins.items()):
            if p in OUTPUT_PINS:
                if n == net:
                    connections.append([p, key])
            else:
                connections.append([p, None, n])
        cells.append([f"{args.prefix}_cell_{len(cells)}", master, connections])
        return key

    registers = []
    rewired = []
    for name in targets:
        master, pins = new.cells[name]
        data = net_key(pins["D"])
        if name in added:
            clock = pins.get("CLK")
            siblings = sorted(n for n, (m, p) in new.cells.items()
                              if REGISTER.match(m) and p.get("CLK") == clock and n in old_registers)
            if not siblings:
                raise Failure(f"no frozen register shares the clock of {name}")
            registers.append([name, master, data, siblings])
        else:
            rewired.append([name, data])

    # Resolve the inputs of copied cells, which may add more cells.
    index = 0
    while index < len(cells):
        for connection in cells[index][2]:
            if connection[1] is None:
                connection[1] = net_key(connection[2])
                del connection[2]
        index += 1

    # The layout database escapes brackets in the names of instances and nets,
    # but not in those of ports.
    def tcl(value):
        if isinstance(value, list):
            if value and value[0] == "port":
                return "{" + " ".join("{" + v + "}" for v in value) + "}"
            return "{" + " ".join(tcl(v) for v in value) + "}"
        return "{" + db_name(str(value)) + "}"

    lines = ["# Generated by scripts/eco_patch.py from the two synthesized netlists; do not edit."]
    lines.append("set eco_cells {")
    lines += [f"  {tcl(cell)}" for cell in cells]
    lines.append("}")
    lines.append("set eco_registers {")
    lines += [f"  {tcl(register)}" for register in registers]
    lines.append("}")
    lines.append("set eco_rewired {")
    lines += [f"  {tcl(entry)}" for entry in rewired]
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    patch = {"cells": cells, "registers": registers, "rewired": rewired}
    Path(args.out).with_suffix(".json").write_text(json.dumps(patch, indent=1) + "\n")

    reused = sum(1 for key in keys.values() if key[0] == "net")
    families = defaultdict(int)
    for cell in cells:
        families[family(cell[1])] += 1
    print(f"ECO PATCH {len(added)} registers added, {len(rewired)} rewired, {len(cells)} cells copied, "
          f"{reused} nets of the frozen layout reused")
    print("ECO PATCH cells by function: " + ", ".join(f"{f} {n}" for f, n in sorted(families.items())))
    for name in added:
        print(f"ECO PATCH new register {name}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    try:
        main()
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
