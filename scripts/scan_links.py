#!/usr/bin/env python3
"""Scan links of a routed top against its north strip.

Reads the layout's DEF and its chain listing. A link joins two consecutive
registers of the level's own in one chain. The north strip is the part of the
core above the upper row of blocks. A chain must take its north strip
registers first and leave the strip once: the check fails where a link runs
from a register below the strip into it, since that link crosses the row of
blocks and loads the register below with a long wire, and where a chain holds
a north strip register after one below. It prints the longest links.
"""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units = None
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if units is None or not components:
        raise SystemExit(f"FAIL {path}: no units or no placed components")
    return units, components


def block_height(lef, macro):
    inside = False
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[3])
    raise SystemExit(f"FAIL {lef}: no SIZE of {macro}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("listing")
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--block", required=True, help="the master of the placed blocks")
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()

    units, components = read_def(args.def_file)
    height = block_height(args.block_lef, args.block) * units
    blocks = {name for name, (master, _, _) in components.items() if master == args.block}
    if not blocks:
        raise SystemExit(f"FAIL {args.def_file}: no {args.block} placed")
    north_edge = max(components[name][2] + height for name in blocks)

    links = []
    crossing = []
    previous = None
    chains = 0
    with open(args.listing) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 3:
                words.insert(0, "0")
            if len(words) != 4 or words[3] not in ("true", "inverted"):
                raise SystemExit(f"FAIL {args.listing}:{number}: unreadable line: {line.strip()}")
            chain, name = words[0], words[2].replace("\\", "")
            if name.split("/")[0] in blocks:
                previous = None
                continue
            if name not in components:
                raise SystemExit(f"FAIL {args.listing}:{number}: {name} is not in the layout")
            _, x, y = components[name]
            if previous and previous[0] == chain:
                _, last_name, last_x, last_y = previous
                length = (abs(x - last_x) + abs(y - last_y)) / units
                links.append((length, chain, last_name, name))
                if y >= north_edge and last_y < north_edge:
                    crossing.append((length, chain, last_name, name))
            if previous is None or previous[0] != chain:
                chains += 1
                below = False
            if y >= north_edge and below and not (crossing and crossing[-1][3] == name):
                crossing.append((0.0, chain, "a register below the strip", name))
            below = below or y < north_edge
            previous = (chain, name, x, y)
    if not links:
        raise SystemExit(f"FAIL {args.listing}: no links between the level's own registers")

    links.sort(reverse=True)
    print(f"scan links: {len(links)} links in {chains} runs, north strip from y = {north_edge / units:.3f} um")
    for length, chain, first, second in links[:args.show]:
        print(f"  {length:7.1f} um  chain {chain}: {first} -> {second}")
    for length, chain, first, second in crossing:
        print(f"SCAN LINKS FAIL chain {chain}: {first} -> {second} in the north strip ({length:.1f} um)")
    if crossing:
        return 1
    print(f"SCAN LINKS PASS: every chain leaves the north strip once, from its head; longest link {links[0][0]:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
