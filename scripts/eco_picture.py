#!/usr/bin/env python3
"""Draws the cells that an ECO added among the frozen cells of a layout, as a PPM picture."""
import argparse
import fnmatch
import sys

from layout_text import macro_sizes, placed_components

COLOURS = {
    "added": (214, 39, 40),
    "register": (31, 119, 180),
    "frozen": (170, 170, 170),
    "block": (90, 90, 90),
    "empty": (255, 255, 255),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--added", nargs="+", required=True, help="patterns of the ECO's cell names")
    parser.add_argument("--registers", nargs="*", default=[], help="the ECO's new registers")
    parser.add_argument("--scale", type=float, default=20.0, help="pixels per um")
    parser.add_argument("--margin", type=float, default=4.0, help="um around the ECO's cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, _ = macro_sizes(args.lef)
    units, _, components = placed_components(args.def_file)
    cells = [(name.replace("\\", ""), master, x, y) for name, master, x, y, _ in components]
    if units is None or not cells:
        sys.exit(f"FAIL {args.def_file}: no units or no placed components")

    def kind(name, master):
        if name in args.registers:
            return "register"
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.added):
            return "added"
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            return None
        if master not in sizes:
            sys.exit(f"FAIL no LEF size for {master}")
        return "block" if sizes[master][0] > 20 else "frozen"

    marked = [(x / units, y / units) for name, master, x, y in cells
              if name in args.registers or any(fnmatch.fnmatchcase(name, pattern) for pattern in args.added)]
    if not marked:
        sys.exit(f"FAIL no cell matches {' '.join(args.added)}")
    # The picture frames the largest group of the ECO's cells, where groups lie
    # more than two margins apart in y.
    marked.sort(key=lambda point: point[1])
    groups = [[marked[0]]]
    for point in marked[1:]:
        if point[1] - groups[-1][-1][1] > 2 * args.margin:
            groups.append([])
        groups[-1].append(point)
    marked = max(groups, key=len)
    x0 = min(x for x, _ in marked) - args.margin
    y0 = min(y for _, y in marked) - args.margin
    x1 = max(x for x, _ in marked) + args.margin
    y1 = max(y for _, y in marked) + args.margin
    width = int((x1 - x0) * args.scale)
    height = int((y1 - y0) * args.scale)
    pixels = [[COLOURS["empty"]] * width for _ in range(height)]

    # Frozen cells first, so the ECO's cells lie on top.
    counts = {}
    for layer in ("block", "frozen", "added", "register"):
        for name, master, x, y in cells:
            if kind(name, master) != layer:
                continue
            w, h = sizes.get(master, (0.2, 0.27))
            left = int((x / units - x0) * args.scale)
            bottom = int((y / units - y0) * args.scale)
            right = int((x / units + w - x0) * args.scale)
            top = int((y / units + h - y0) * args.scale)
            if right < 0 or top < 0 or left >= width or bottom >= height:
                continue
            counts[layer] = counts.get(layer, 0) + 1
            # A frozen cell keeps a white edge, so neighbours stay apart.
            inset = 1 if layer == "frozen" else 0
            for row in range(max(bottom, 0), min(top - inset, height)):
                line = pixels[height - 1 - row]
                for column in range(max(left, 0), min(right - inset, width)):
                    line[column] = COLOURS[layer]

    with open(args.out, "wb") as picture:
        picture.write(f"P6 {width} {height} 255\n".encode())
        for line in pixels:
            picture.write(bytes(value for pixel in line for value in pixel))
    print(f"ECO PICTURE {len(groups)} groups, the largest framed, {x0:.1f} {y0:.1f} to {x1:.1f} {y1:.1f} um: "
          + ", ".join(f"{counts.get(layer, 0)} {layer}" for layer in ("added", "register", "frozen", "block")))


if __name__ == "__main__":
    main()
