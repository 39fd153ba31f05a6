"""Compare the hand-off read of a level on its blocks' timing views with the
flat read of the same folders, on the paths that cross the blocks' edges.

Usage: edge_agreement.py READ_DIR TOLERANCE_PS MODE...

For each mode, setup at SS and TT and hold at TT and FF: the worst path into and out of the
blocks, and for each block the chain segments into its scan_in and out of its
scan_out. Exit 0 only if every figure is there in both reads and each pair
agrees within the tolerance."""

import sys
from pathlib import Path

SIDES = (("setup", "SS"), ("setup", "TT"), ("hold", "TT"), ("hold", "FF"))


class Failure(Exception):
    pass


def number(path, word):
    if word == "none":
        return None
    try:
        return float(word)
    except ValueError:
        raise Failure(f"{path}: unparsed figure {word}")


def read(path):
    """Return the edge figures and the per-block scan figures of one report."""
    if not path.exists():
        raise Failure(f"{path} was not written")
    edges, blocks = {}, {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "block_scan":
            if len(words) != 10:
                raise Failure(f"{path}: unparsed line: {line}")
            blocks[words[1]] = {words[i]: number(path, words[i + 1]) for i in range(2, 10, 2)}
        elif words[0].endswith("_blocks_ps") and len(words) == 2:
            edges[words[0].replace("_blocks_ps", "")] = number(path, words[1])
    if not blocks:
        raise Failure(f"{path} has no block_scan lines")
    return edges, blocks


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: edge_agreement.py READ_DIR TOLERANCE_PS MODE...")
    folder, tolerance, modes = Path(sys.argv[1]), float(sys.argv[2]), sys.argv[3:]
    lines, problems = [], []
    try:
        for mode in modes:
            for side, corner in SIDES:
                handoff_edges, handoff_blocks = read(folder / f"read_{mode}_{corner}.rpt")
                flat_edges, flat_blocks = read(folder / f"flat_{mode}_{corner}.rpt")
                if set(handoff_blocks) != set(flat_blocks):
                    raise Failure(f"{mode} {corner}: the blocks differ between the reports")
                pairs = []
                for where in ("into", "out_of"):
                    name = f"{side}_{where}"
                    pairs.append((f"worst {where.replace('_', ' ')}", handoff_edges.get(name), flat_edges.get(name)))
                for block in sorted(handoff_blocks):
                    for port in ("in", "out"):
                        name = f"{side}_{port}"
                        pairs.append((f"{block} scan_{port}", handoff_blocks[block][name], flat_blocks[block][name]))
                worst = 0.0
                for label, handoff, flat in pairs:
                    if handoff is None or flat is None:
                        problems.append(f"{mode} {corner} {side} {label}: no path in the "
                                        f"{'read on the views' if handoff is None else 'flat read'}")
                        continue
                    difference = handoff - flat
                    worst = max(worst, abs(difference))
                    if abs(difference) > tolerance:
                        problems.append(f"{mode} {corner} {side} {label}: on the views {handoff:.1f} ps, flat {flat:.1f} ps, "
                                        f"{difference:+.1f} ps")
                scan = [pair for pair in pairs if "scan_" in pair[0] and None not in pair[1:]]
                lowest = min(scan, key=lambda pair: pair[1]) if scan else None
                shown = f", worst scan segment {lowest[0]} {lowest[1]:.1f} against {lowest[2]:.1f} ps" if lowest else ""
                lines.append(f"{mode:5} {corner} {side:5} {len(handoff_blocks)} blocks, largest difference "
                             f"{worst:.1f} ps{shown}")
    except Failure as error:
        sys.exit(f"FAIL edge agreement: {error}")
    print("\n".join(lines))
    if problems:
        print("\n".join(problems))
        sys.exit(f"FAIL edge agreement: {len(problems)} figures differ by more than {tolerance:g} ps or lack a path")
    print(f"PASS edge agreement: the read on the blocks' views is within {tolerance:g} ps of the flat read "
          "across the blocks' edges")


if __name__ == "__main__":
    main()
