#!/usr/bin/env python3

import argparse
import re
import sys

from layout_text import macro_sizes, placed_components

BACKGROUND = (255, 255, 255)
CELL = (170, 170, 170)
BLOCK = (225, 225, 225)
BLOCK_EDGE = (120, 120, 120)
SPARE = (215, 25, 30)
REACH = (240, 150, 150)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target-um", type=float, required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, classes = macro_sizes(args.lef)
    units, die, cells = placed_components(args.def_file)
    if units is None or die is None or not cells:
        sys.exit(f"{args.def_file}: no units, die area or placed cells")

    width = int(die[0] / units * args.scale) + 1
    height = int(die[1] / units * args.scale) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0)), min(height, int(y1) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0)), min(width, int(x1) + 1)):
                line[column] = colour

    def point(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            pixels[height - 1 - int(y)][int(x)] = colour

    # CELLS
    groups = {}
    for name, master, x, y, orient in cells:
        if master not in sizes:
            sys.exit(f"{master} of {name} is in no LEF")
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        x0 = x / units * args.scale
        y0 = y / units * args.scale
        x1 = x0 + size_x * args.scale
        y1 = y0 + size_y * args.scale
        if classes.get(master) == "BLOCK":
            fill(x0, y0, x1, y1, BLOCK)
            for column in range(int(x0), int(x1) + 1):
                point(column, y0, BLOCK_EDGE)
                point(column, y1, BLOCK_EDGE)
            for row in range(int(y0), int(y1) + 1):
                point(x0, row, BLOCK_EDGE)
                point(x1, row, BLOCK_EDGE)
        elif re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        elif name.startswith("spare_"):
            group = name.split("_")[1]
            groups.setdefault(group, []).append((x0, y0, x1, y1))
        else:
            fill(x0, y0, x1, y1, CELL)

    # SPARE GROUPS
    # Each group's spares, enlarged to stay visible, and the diamond of points
    # within the target of the group's centre.
    reach = args.target_um * args.scale
    for boxes in groups.values():
        centre_x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
        centre_y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
        steps = int(4 * reach)
        for step in range(steps):
            offset = reach * step / steps
            for sign_x, sign_y in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
                point(centre_x + sign_x * offset, centre_y + sign_y * (reach - offset), REACH)
        for x0, y0, x1, y1 in boxes:
            fill(x0 - 1, y0 - 1, x1 + 1, y1 + 1, SPARE)

    with open(args.out, "wb") as picture:
        picture.write(f"P6 {width} {height} 255\n".encode())
        for line in pixels:
            picture.write(bytes(value for pixel in line for value in pixel))
    print(f"SPARE PICTURE {len(groups)} groups over {len(cells)} components, {width} x {height} pixels")


if __name__ == "__main__":
    main()
