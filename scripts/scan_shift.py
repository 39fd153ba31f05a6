"""Trace every scan chain of a netlist, compare it with the stitcher's listing,
and shift a pattern through the chains at their traced lengths."""

import argparse
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
PASSING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(CK)?INV")
SCAN_FLOP = re.compile(r"^SDFH")
TILE = "mimo_tile"
FINISH = re.compile(r"^- \S+:\d+: Verilog \$finish$")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Returns, for each net, the pins that read it and the pin that drives it."""
    text = Path(path).read_text()
    body = text[text.index(");") + 2:] if ");" in text else text
    loads = defaultdict(list)
    drivers = {}
    cells = 0
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, instance, pins = match.group(1), plain(match.group(2)), match.group(3)
        cells += 1
        for pin, net in PIN.findall(pins):
            if net.startswith("{") or not net:
                continue
            net = plain(net)
            if pin in ("Y", "QN", "GCLK", "scan_out") or (cell == TILE and pin.startswith(("sym", "grd"))):
                drivers[net] = (cell, instance, pin)
            else:
                loads[net].append((cell, instance, pin))
    if not cells:
        raise Failure(f"{path}: no cell instances found")
    return loads, drivers


def next_stage(loads, outputs, net, out_port, parity):
    """Follows buffers and inverters from a net to the chain elements that it feeds."""
    found = []
    queue = [(net, parity)]
    visited = set()
    while queue:
        current, parity = queue.pop()
        if current in visited:
            continue
        visited.add(current)
        if current == out_port:
            found.append(("port", out_port, parity))
        for cell, instance, pin in loads.get(current, []):
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, parity))
            elif cell == TILE and pin == "scan_in":
                found.append(("tile", instance, parity))
            elif pin == "A" and (PASSING.match(cell) or INVERTING.match(cell)) and (instance, "Y") in outputs:
                queue.append((outputs[(instance, "Y")], parity ^ bool(INVERTING.match(cell))))
    return found


def output_net(outputs, instance, pin):
    key = (instance, pin)
    if key not in outputs:
        raise Failure(f"{instance}/{pin} drives no net")
    return outputs[key]


def trace(netlist, in_port, out_port, tile_chain=None):
    """Returns the chain from in_port to out_port as (flip-flop, inverted) pairs."""
    loads, drivers = netlist
    outputs = {(instance, pin): net for net, (cell, instance, pin) in drivers.items()}
    chain = []
    net, parity = in_port, 0
    while True:
        found = next_stage(loads, outputs, net, out_port, parity)
        if len(found) != 1:
            where = chain[-1][0] if chain else in_port
            kinds = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            raise Failure(f"chain from {in_port}: after {where} the scan path reaches {kinds}")
        kind, name, parity = found[0]
        if kind == "port":
            if parity:
                raise Failure(f"chain from {in_port}: {out_port} sees the complement of the shifted bit")
            return chain
        if kind == "flop":
            parity ^= 1
            chain.append((name, bool(parity)))
            net = output_net(outputs, name, "QN")
        else:
            if tile_chain is None:
                raise Failure(f"chain from {in_port} enters {name}, but no tile netlist was given")
            chain.extend((f"{name}/{flop}", inverted ^ bool(parity)) for flop, inverted in tile_chain)
            net = output_net(outputs, name, "scan_out")
        if len(chain) > 100000:
            raise Failure(f"chain from {in_port} does not end")


def read_listing(path):
    chains = defaultdict(list)
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise Failure(f"{path} is empty")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) == 3:
            words.insert(0, "0")
        if len(words) != 4 or words[3] not in ("true", "inverted") or not words[0].isdigit() or not words[1].isdigit():
            raise Failure(f"{path}:{number}: unreadable line: {line}")
        chain, index = int(words[0]), int(words[1])
        if index != len(chains[chain]) + 1:
            raise Failure(f"{path}:{number}: flip-flop {index} of chain {chain} is out of order")
        chains[chain].append((plain(words[2]), words[3] == "inverted"))
    return chains


def compare(chain, traced, listed, problems):
    if len(traced) != len(listed):
        problems.append(f"chain {chain}: {len(traced)} flip-flops in the netlist, {len(listed)} in the listing")
    for index, (netlist_entry, listing_entry) in enumerate(zip(traced, listed), 1):
        if netlist_entry[0] != listing_entry[0]:
            problems.append(f"chain {chain}: flip-flop {index} is {netlist_entry[0]} in the netlist, "
                            f"{listing_entry[0]} in the listing")
            return
        if netlist_entry[1] != listing_entry[1]:
            problems.append(f"chain {chain}: flip-flop {index}, {listing_entry[0]}, holds the "
                            f"{'complement' if netlist_entry[1] else 'true bit'} in the netlist, "
                            f"not as the listing says")
            return


def verdict(log, lengths, problems):
    if not log.exists():
        problems.append(f"{log} was not written")
        return
    # The two-state simulator reports where $finish was called, after the bench's last line.
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()
             if line.strip() and not FINISH.match(line.strip())]
    reported = {}
    for line in lines:
        match = re.match(r"SCAN chain (\d+) length (\d+) compared (\d+) mismatches (\d+)$", line)
        if match:
            reported[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
        if "BENCH FAIL" in line or "%Error" in line or "%Fatal" in line:
            problems.append(f"simulation: {line}")
    for chain, length in lengths.items():
        if chain not in reported:
            problems.append(f"simulation: no result for chain {chain}")
        elif reported[chain][0] != length or reported[chain][2] or reported[chain][1] < 256:
            problems.append(f"simulation: chain {chain} gave {reported[chain]}")
    if not lines or lines[-1] != "BENCH PASS":
        problems.append(f"simulation: {log} does not end in BENCH PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--listing", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-listing")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="make command that runs the simulation")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []

    # CHAINS IN THE NETLIST AND THE LISTING
    try:
        listing = read_listing(args.listing)
        netlist = read_netlist(args.netlist)
        tile_chain = None
        tile_listing = None
        if args.tile_netlist:
            tile_listing = read_listing(args.tile_listing)[0]
            tile_chain = trace(read_netlist(args.tile_netlist), "scan_in", "scan_out")
            compare("of the tile", tile_chain, tile_listing, problems)
        tile_instances = {instance for cell, instance, _ in netlist[1].values() if cell == TILE}
        ports = sorted({int(match) for net in netlist[0] for match in re.findall(r"^scan_in\[(\d+)\]$", net)})
        if not ports:
            ports = [None]
    except (Failure, OSError) as error:
        sys.exit(f"FAIL scan shift of {args.level}: {error}")

    lengths = {}
    report = []
    for chain in ports:
        in_port, out_port = ("scan_in", "scan_out") if chain is None else (f"scan_in[{chain}]", f"scan_out[{chain}]")
        number = 0 if chain is None else chain
        listed = listing.get(number)
        if listed is None:
            problems.append(f"chain {number}: not in the listing {args.listing}")
            continue
        try:
            traced = trace(netlist, in_port, out_port, tile_chain)
        except Failure as error:
            problems.append(str(error))
            traced = None
        if traced is not None:
            compare(number, traced, listed, problems)
        # The simulation takes the listing's length, so a netlist that differs fails there too.
        lengths[number] = len(listed)
        # A chain through a tile lists the tile's flip-flops as tile/flip-flop,
        # ahead of them the segment of the level's own.
        tiles = list(dict.fromkeys(flop.split("/")[0] for flop, _ in listed if flop.split("/")[0] in tile_instances))
        own = sum(flop.split("/")[0] not in tile_instances for flop, _ in listed)
        through = f", {own} of the level's own and {len(listed) - own} in {', '.join(tiles)}" if tiles else ""
        report.append(f"chain {number}: {len(listed)} flip-flops listed{through}, "
                      f"{'untraced' if traced is None else str(len(traced)) + ' traced'}")
    extra = sorted(set(listing) - set(lengths))
    if extra:
        problems.append(f"chains {extra} of the listing have no ports in the netlist")
    (out / "chains.txt").write_text("\n".join(report) + "\n")

    # SHIFT
    plusargs = "+lengths=" + ",".join(str(length) for chain, length in sorted(lengths.items()))
    log = out / "shift.log"
    log.unlink(missing_ok=True)
    command = shlex.split(args.run) + [f"SCAN_PLUSARGS={plusargs}"]
    result = subprocess.run(command)
    if result.returncode:
        problems.append(f"simulation: make exited with {result.returncode}")
    verdict(log, lengths, problems)

    print("\n".join(report))
    if problems:
        print("\n".join(problems))
        sys.exit(f"FAIL scan shift of {args.level}: {len(problems)} findings")
    print(f"PASS scan shift of {args.level}: {len(lengths)} chains, lengths and polarity as listed")


if __name__ == "__main__":
    main()
