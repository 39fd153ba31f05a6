#!/usr/bin/env python3

import argparse
import re
import sys

LOWER_LAYER = "M6"
UPPER_LAYER = "M7"
MIRRORS = ("N", "S", "FN", "FS")


class LandingError(Exception):
    pass


# TOP DEF

def statements(text, section, path):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise LandingError(f"{path}: no {section} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def via_layers(text, path):
    layers = {}
    for statement in statements(text, "VIAS", path):
        words = statement.split()
        if words[0] != "-":
            raise LandingError(f"{path}: unparsed via text '{statement[:60]}'")
        match = re.search(r"\+ LAYERS (\w+) \w+ (\w+)", statement)
        if match:
            layers[words[1]] = {match.group(1), match.group(2)}
        else:
            layers[words[1]] = set(re.findall(r"\+ RECT (\w+)", statement))
    return layers


def tokens(segment):
    return re.findall(r"\(|\)|[^\s()]+", segment)


def segment_vias(segment, path):
    """The vias of one path segment of a special net, each at the point before it."""
    words = tokens(segment)
    found = []
    point = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) < 2:
                raise LandingError(f"{path}: unparsed point in '{segment[:80]}'")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            index = close + 1
        elif word == "+":
            if index + 1 < len(words) and words[index + 1] in ("VIA", "POLYGON"):
                raise LandingError(f"{path}: unparsed {words[index + 1]} statement in '{segment[:80]}'")
            index += 3
        elif point is None:
            raise LandingError(f"{path}: unparsed word '{word}' in '{segment[:80]}'")
        else:
            if index + 1 < len(words) and words[index + 1] in ("DO", "N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                raise LandingError(f"{path}: via arrays and turned vias are not read: '{segment[:80]}'")
            found.append((word, point))
            index += 1
    return found


def read_top(path, tile_master):
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise LandingError(f"{path}: no UNITS line")
    units = int(match.group(1))
    layers = via_layers(text, path)

    tiles = {}
    for statement in statements(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise LandingError(f"{path}: unparsed component text '{statement[:60]}'")
        if words[2] != tile_master:
            continue
        placement = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not placement:
            raise LandingError(f"{path}: {words[1]} is not placed")
        orient = placement.group(3)
        if orient not in MIRRORS:
            raise LandingError(f"{path}: {words[1]} is turned {orient}, so its M6 straps would run along the M7")
        tiles[words[1]] = (int(placement.group(1)), int(placement.group(2)), orient)
    if not tiles:
        raise LandingError(f"{path}: no instance of {tile_master}")

    nets = {}
    for statement in statements(text, "SPECIALNETS", path):
        words = statement.split()
        if words[0] != "-":
            raise LandingError(f"{path}: unparsed special net text '{statement[:60]}'")
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        vias = []
        if "+ SHIELD" in statement:
            raise LandingError(f"{path}: shield wiring of net {words[1]} is not read")
        for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER) |\bNEW ", statement)[1:]:
            for name, point in segment_vias(segment, path):
                if name not in layers:
                    raise LandingError(f"{path}: via {name} of net {words[1]} is not in the VIAS section")
                if layers[name] == {LOWER_LAYER, UPPER_LAYER}:
                    vias.append(point)
        nets[words[1]] = {"connections": connections, "vias": vias}
    return units, tiles, nets


# TILE LEF

def read_tile(path, tile_master, units):
    size = None
    pins = {}
    macro = None
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != tile_master:
            continue
        elif words[0] == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": None, "rects": []}
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT" and layer == LOWER_LAYER:
            pin["rects"].append(tuple(round(float(value) * units) for value in words[1:5]))
        elif pin and words[0] == "END" and words[1:] == [pin["name"]]:
            if pin["use"] in ("POWER", "GROUND"):
                pins[pin["name"]] = pin["rects"]
            pin = None
        elif words[0] == "END" and words[1:] == [tile_master]:
            macro = None
    if size is None:
        raise LandingError(f"{path}: no SIZE for {tile_master}")
    if not pins or not all(pins.values()):
        raise LandingError(f"{path}: {tile_master} has no {LOWER_LAYER} supply pins")
    return size, pins


# LANDINGS

def to_tile(point, placement, size):
    """A point of the top in the tile's own coordinates; the four mirrors are their own inverse."""
    x0, y0, orient = placement
    x, y = point[0] - x0, point[1] - y0
    width, height = size
    if orient in ("S", "FN"):
        x = width - x
    if orient in ("S", "FS"):
        y = height - y
    return x, y


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def landings(tiles, nets, size, pins, path):
    """{(instance, pin): [(x, y), ...]} in the tile's coordinates, DBU."""
    found = {(instance, pin): [] for instance in tiles for pin in pins}
    for net_name, net in nets.items():
        fed = {pin for pin in pins for instance, name in net["connections"]
               if name == pin and (instance == "*" or instance in tiles)}
        for point in net["vias"]:
            for instance, placement in tiles.items():
                local = to_tile(point, placement, size)
                if not (0 <= local[0] <= size[0] and 0 <= local[1] <= size[1]):
                    continue
                pin = next((name for name, rects in pins.items() if any(inside(local, rect) for rect in rects)), None)
                if pin is None:
                    raise LandingError(f"{path}: a {LOWER_LAYER}-{UPPER_LAYER} via of {net_name} over {instance} "
                                       f"lands on no supply pin, at {local} in the tile")
                if pin not in fed:
                    raise LandingError(f"{path}: a via of {net_name} over {instance} lands on the tile's {pin}")
                found[(instance, pin)].append(local)
    for (instance, pin), points in found.items():
        if not points:
            raise LandingError(f"{path}: no {UPPER_LAYER} strap lands on {pin} of {instance}")
    return found


def longest_reach(points, rects):
    """The longest stretch of a supply strap from its nearest landing, along the strap."""
    reach = 0
    for rect in rects:
        along = sorted(x for x, y in points if inside((x, y), rect))
        if not along:
            return float("inf")
        spans = [along[0] - rect[0], rect[2] - along[-1]]
        spans += [(right - left) / 2 for left, right in zip(along, along[1:])]
        reach = max(reach, *spans)
    return reach


def worst_tile(found, pin, pins):
    ranked = sorted((len(points), -longest_reach(points, pins[pin]), instance)
                    for (instance, name), points in found.items() if name == pin)
    return ranked[0][2], ranked


# OUTPUT

def write_sources(out, command, chosen, found, pins, units, ranked, named):
    lines = [
        f"# Generated by scripts/tile_landings.py, do not edit: {command}",
        f"# The points where the top's {UPPER_LAYER} straps land on the tile's {LOWER_LAYER} supply pins, in the",
    ]
    if named:
        lines.append("# tile's own coordinates, over the one tile that the command names.")
    else:
        lines += [
            "# tile's own coordinates. Each net takes the tile with the fewest landings of its own, and",
            "# among equals the one with the longest stretch of strap beyond its nearest landing, then the",
            "# first by name.",
        ]
    for pin, instance in chosen.items():
        counts = sorted({count for count, _, _ in ranked[pin]})
        reach = -next(item[1] for item in ranked[pin] if item[2] == instance) / units
        lines.append(f"# {pin}: {instance}, {len(found[(instance, pin)])} landings, reach {reach:.3f} um "
                     f"(landings per tile {counts[0]} to {counts[-1]})")
    lines += ["", "[power]"]
    for pin, instance in chosen.items():
        points = sorted(found[(instance, pin)], key=lambda point: (point[1], point[0]))
        cells = [f'["{LOWER_LAYER}", {x / units:.3f}, {y / units:.3f}]' for x, y in points]
        lines.append(f"sources.{pin} = [")
        for start in range(0, len(cells), 4):
            lines.append("  " + ", ".join(cells[start:start + 4]) + ",")
        lines.append("]")
    text = "\n".join(lines) + "\n"
    if out == "-":
        sys.stdout.write(text)
    else:
        with open(out, "w") as handle:
            handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def", help="the top's layout at the power-grid stage")
    parser.add_argument("tile_lef", help="the tile's abstract")
    parser.add_argument("--tile", default="mimo_tile", help="the tile's macro name")
    parser.add_argument("--instance", help="take the landings over this tile instead of the worst")
    parser.add_argument("--out", default="-")
    arguments = parser.parse_args()
    command = " ".join(["python3 scripts/tile_landings.py", arguments.top_def, arguments.tile_lef]
                       + (["--instance", arguments.instance] if arguments.instance else []))

    units, tiles, nets = read_top(arguments.top_def, arguments.tile)
    size, pins = read_tile(arguments.tile_lef, arguments.tile, units)
    found = landings(tiles, nets, size, pins, arguments.top_def)
    chosen = {}
    ranked = {}
    for pin in sorted(pins, key=lambda name: (name != "VDD", name)):
        chosen[pin], ranked[pin] = worst_tile(found, pin, pins)
        if arguments.instance:
            if arguments.instance not in tiles:
                raise LandingError(f"{arguments.top_def}: no tile {arguments.instance}")
            chosen[pin] = arguments.instance
    for pin, instance in chosen.items():
        print(f"{pin}: {instance} with {len(found[(instance, pin)])} landings", file=sys.stderr)
    write_sources(arguments.out, command, chosen, found, pins, units, ranked, bool(arguments.instance))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LandingError, OSError, ValueError, IndexError) as error:
        print(f"tile landings could not be written: {error}", file=sys.stderr)
        sys.exit(2)
