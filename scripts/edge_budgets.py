#!/usr/bin/env python3
"""Hold the tile's -min port budgets to what the routed top gives its tiles.

Reads the reports of flow/edge_budgets.tcl, one for each mode at the fast
corner, and the tile's constraints of each mode. For every tile pin a report
gives the earliest input arrival, or the -min output delay that the flat hold
slack through the pin stands for, both counted from the tile's mean early clock
arrival. The check fails when any pin reads less than the budget that the
tile's constraints give its port group, when a budget or report line can't be
read, or when a report lacks a tile or a pin.
"""
import argparse
import collections
import re
import sys

# Port groups of the tile and the constraint variable that holds each budget.
GROUPS = [
    ("input_min", re.compile(r"^(rst|scan_in|win_vld|win_co\[\d+\]|win_cr\[\d+\]|tap_vld|tap_co\[\d+\]|tap_cr\[\d+\]|cfg_\w+(\[\d+\])?)$")),
    ("symbol_min", re.compile(r"^(sym_vld|sym\[\d+\])$")),
    ("gradient_min", re.compile(r"^(grd_vld|grd_co\[\d+\]|grd_cr\[\d+\])$")),
    ("scan_out_min", re.compile(r"^scan_out$")),
]
# scan_en is held by case analysis in both modes, so no timed path crosses it.
HELD = re.compile(r"^scan_en$")
TILES = 16


def fail(message):
    print(f"edge budgets: FAIL: {message}")
    sys.exit(1)


def budgets(path):
    found = {}
    with open(path) as sdc:
        for line in sdc:
            match = re.match(r"^set (\w+_min) (-?\d+(?:\.\d+)?)\s*$", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    missing = [name for name, _ in GROUPS if name not in found]
    if missing:
        fail(f"{path} sets no {', '.join(missing)}")
    return found


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    if HELD.match(port):
        return None
    fail(f"port {port} belongs to no budget group")


def read_report(path, corner, mode):
    figures = collections.defaultdict(list)
    untimed = collections.Counter()
    tiles = collections.Counter()
    with open(path) as report:
        header = report.readline().split()
        if header[:5] != ["#", "corner", corner, "mode", mode]:
            fail(f"{path}: header {' '.join(header)} is not corner {corner} mode {mode}")
        for number, line in enumerate(report, 2):
            words = line.split()
            if not words or words[0] == "#":
                continue
            if len(words) == 4 and words[2] in ("input", "output") and words[3] in ("untimed", "unconstrained"):
                tiles[words[0]] += 1
                untimed[(words[1].split("[")[0], words[3])] += 1
                continue
            if len(words) != 6 or words[2] not in ("input", "output"):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            tile, port, direction = words[:3]
            try:
                figure = float(words[3])
            except ValueError:
                fail(f"{path}:{number}: unparsed figure: {line.strip()}")
            tiles[tile] += 1
            group = group_of(port)
            if group is None:
                untimed[(port, "held")] += 1
                continue
            figures[group].append((figure, f"{tile}/{port}"))
    if len(tiles) != TILES:
        fail(f"{path}: {len(tiles)} tiles, not {TILES}")
    counts = set(tiles.values())
    if len(counts) != 1:
        fail(f"{path}: tiles report different numbers of pins: {sorted(counts)}")
    for name, _ in GROUPS:
        if not figures[name]:
            fail(f"{path}: no timed pin in group {name}")
    return figures, untimed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--mode", action="append", nargs=2, metavar=("MODE", "SDC"), required=True)
    args = parser.parse_args()
    failed = False
    print(f"{'mode':6s} {'budget':14s} {'ps':>7s} {'earliest':>9s} {'headroom':>9s}  pin")
    for mode, sdc in args.mode:
        given = budgets(sdc)
        figures, untimed = read_report(f"{args.folder}/flat_{args.corner}_{mode}.txt", args.corner, mode)
        for name, _ in GROUPS:
            worst, pin = min(figures[name])
            headroom = worst - given[name]
            verdict = "" if headroom >= 0 else "  BELOW THE BUDGET"
            failed |= headroom < 0
            print(f"{mode:6s} {name:14s} {given[name]:7.1f} {worst:9.1f} {headroom:9.1f}  {pin}{verdict}")
        for (port, kind), count in sorted(untimed.items()):
            print(f"{mode:6s} {port} {kind} at {count} tile pins")
    if failed:
        fail("a tile pin reads less than its budget")
    print("edge budgets: PASS")


if __name__ == "__main__":
    main()
