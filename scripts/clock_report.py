"""Summarize the clock report of each corner beside the tile's own insertion
from its timing views. Exit 0 only if every corner's report is complete."""

import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


def clock_tree_paths(liberty):
    """The min and max clock tree path delays of the tile's clock pin, over the view's slews."""
    text = Path(liberty).read_text()
    found = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(r"timing_type\s*:\s*" + kind + r"\s*;(.*?)\n\s*\}\s*\n\s*\}", text, re.S)
        if not match:
            raise Failure(f"{liberty} has no {kind}")
        values = [float(value) for table in re.findall(r'values\s*\(\s*"([^"]*)"', match.group(1))
                  for value in table.split(",")]
        if not values:
            raise Failure(f"{liberty}: {kind} has no values")
        found[kind] = (min(values), max(values))
    return found


def read_report(path):
    if not path.exists():
        raise Failure(f"{path} was not written")
    top = {}
    tiles = {}
    skews = {}
    header = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "corner":
            header = line
        elif len(words) == 8 and words[1] == "top_registers":
            top[words[0]] = (int(words[2]), words[3], [float(value) for value in words[5:8]])
        elif len(words) == 9 and words[1] == "tile":
            tiles[words[2]] = (float(words[4]), [float(value) for value in words[6:9]])
        elif words[0] == "skew" and len(words) == 13 and "none" not in words:
            skews[(words[1], words[2])] = [float(value) for value in words[4:8] + words[9:13]]
        else:
            raise Failure(f"{path}: unparsed line: {line}")
    if header is None or "clk" not in top or "ring_clk" not in top or len(tiles) != 16 or len(skews) != 32:
        raise Failure(f"{path} is incomplete: {len(top)} clocks, {len(tiles)} tiles, {len(skews)} skew lines")
    return header, top, tiles, skews


def main():
    folder = Path(sys.argv[1])
    lines = []
    try:
        for entry in sys.argv[2:]:
            corner, liberty = entry.split(":", 1)
            header, top, tiles, skews = read_report(folder / f"flat_{corner}_func.rpt")
            views = clock_tree_paths(liberty)
            lines.append(header)
            for clock, (count, kind, (low, mean, high)) in top.items():
                lines.append(f"  {clock}: {count} top registers, {kind}, insertion {low:.1f} min, {mean:.1f} mean, "
                             f"{high:.1f} max ps")
            pins = [at_pin for at_pin, _ in tiles.values()]
            inside_low = min(inside[0] for _, inside in tiles.values())
            inside_mean = sum(inside[1] for _, inside in tiles.values()) / len(tiles)
            inside_high = max(inside[2] for _, inside in tiles.values())
            lines.append(f"  clk at the 16 tiles' clock pins: {min(pins):.1f} to {max(pins):.1f} ps")
            lines.append(f"  clk inside the tiles, from the pin: {inside_low:.1f} min, {inside_mean:.1f} mean, "
                         f"{inside_high:.1f} max ps")
            lines.append(f"  tile view clock tree path: min {views['min_clock_tree_path'][0]:.1f} to "
                         f"{views['min_clock_tree_path'][1]:.1f}, max {views['max_clock_tree_path'][0]:.1f} to "
                         f"{views['max_clock_tree_path'][1]:.1f} ps over the view's slews")
            for side in ("setup", "hold"):
                chosen = [values for (tile, kind), values in skews.items() if kind == side]
                into = [value for values in chosen for value in values[0:2]]
                into_midway = [value for values in chosen for value in values[2:4]]
                out = [value for values in chosen for value in values[4:6]]
                out_midway = [value for values in chosen for value in values[6:8]]
                lines.append(f"  skew at {side}, capture less launch, as checked (midway): top to tile "
                             f"{min(into):.1f} to {max(into):.1f} ({min(into_midway):.1f} to {max(into_midway):.1f}) ps, "
                             f"tile to top {min(out):.1f} to {max(out):.1f} ({min(out_midway):.1f} to "
                             f"{max(out_midway):.1f}) ps")
    except (Failure, ValueError, OSError) as error:
        sys.exit(f"FAIL clock report: {error}")
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
