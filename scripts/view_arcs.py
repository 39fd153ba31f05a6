"""Check that a block's timing view holds the arcs of both modes at its scan ports.

Usage: view_arcs.py LIBERTY CLOCK:PORT... where each PORT is scan_en, a scan
input or a scan output, named as in the view, for instance clk:scan_in or
ring_clk:scan_in[19]. An input must have setup and hold against the rising edge
of its clock, an output a delay from that edge. Exit 0 only if every port has
them."""

import gzip
import re
import sys


def read_pins(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.MULTILINE):
        depth = 0
        start = match.end() - 1
        for position in range(start, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise SystemExit(f"FAIL view arcs: unbalanced group of pin {match.group(1)} in {path}")
        body = text[start:position]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = set(re.findall(r'related_pin\s*:\s*"([^"]+)";\s*timing_type\s*:\s*(\w+)', body))
        pins[match.group(1)] = (direction.group(1) if direction else None, arcs)
    if not pins:
        raise SystemExit(f"FAIL view arcs: no pin groups in {path}")
    return pins


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: view_arcs.py LIBERTY CLOCK:PORT...")
    path = sys.argv[1]
    pins = read_pins(path)
    problems = []
    for entry in sys.argv[2:]:
        clock, _, port = entry.partition(":")
        if port not in pins:
            problems.append(f"{port}: no such pin")
            continue
        direction, arcs = pins[port]
        if direction == "input":
            wanted = {"setup_rising", "hold_rising"}
        elif direction == "output":
            wanted = {"rising_edge"}
        else:
            problems.append(f"{port}: direction {direction}")
            continue
        lacking = sorted(kind for kind in wanted if (clock, kind) not in arcs)
        if lacking:
            problems.append(f"{port}: no {' or '.join(lacking)} arc against {clock}")
    if problems:
        print("\n".join(problems))
        raise SystemExit(f"FAIL view arcs: {path}: {len(problems)} ports lack arcs")
    print(f"PASS view arcs: {path}: {len(sys.argv) - 2} scan ports have their arcs")


if __name__ == "__main__":
    main()
