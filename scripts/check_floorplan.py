#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys
import tomllib

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
GRID_DBU = 144                  # 0.144 um at 1000 units per um
STARTING_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.015
CHANNEL_MAX_UM = 12.0
OUTLINE_RATIO = (1.9, 2.1)      # the top's die width over its height
SLVT_SHARE_MAX = 0.28
CHAIN_EXCESS_MAX = 0.10         # a chain over the mean of its clock's chains
TILE_HALO_UM = 1.08             # the plan's keep-out around each tile
ROW_HEIGHT_DBU = 270
NOT_CELLS = ("TAPCELL", "FILLER", "DECAP")


class CheckError(Exception):
    pass


# DEF READING

def read_def(path):
    text = open(path).read()
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}, "rows": [],
              "placement_blockages": []}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise CheckError(f"{path}: no UNITS line")
    design["units"] = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise CheckError(f"{path}: no rectangular DIEAREA")
    design["die"] = tuple(int(value) for value in match.groups())

    for x, y, orient, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        design["rows"].append((int(x), int(y), int(x) + int(count) * int(step)))
    if len(design["rows"]) != len(re.findall(r"^ROW ", text, re.M)):
        raise CheckError(f"{path}: a ROW line is not a single horizontal row")
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for statement in section.group(1).split(";") if section else []:
        if not statement.split():
            continue
        if not re.match(r"\s*- (PLACEMENT|LAYER)", statement):
            raise CheckError(f"{path}: unparsed blockage text '{statement.strip()[:60]}'")
        if statement.split()[1] == "PLACEMENT":
            if re.search(r"\+ (SOFT|PARTIAL)", statement):
                continue
            rects = re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if not rects:
                raise CheckError(f"{path}: a placement blockage without a rectangle")
            design["placement_blockages"] += [tuple(int(value) for value in rect) for rect in rects]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unparsed component text '{statement.strip()[:60]}'")
        placement = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "location": (int(placement.group(2)), int(placement.group(3))) if placement else None,
            "orient": placement.group(4) if placement else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no PINS section")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        name = words[1]
        placement = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        layers = re.findall(r"\+ LAYER (\w+)", statement)
        special = "+ SPECIAL" in statement or re.search(r"\+ USE (POWER|GROUND)", statement) is not None
        design["pins"][name] = {
            "location": (int(placement.group(2)), int(placement.group(3))) if placement else None,
            "layers": layers,
            "special": special,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no NETS section")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        head = statement.split("+")[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        design["nets"][words[1]] = {
            "connections": connections,
            "layers": set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement)),
        }
    return design


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?([A-Z_]+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# CHECKS

def check_routing_layer(level, settings, limits, failures):
    wanted = limits.get("routing", {}).get("top_layer")
    if not wanted:
        raise CheckError(f"{level}: the limits give no routing top layer")
    chosen = settings.get("MAX_ROUTING_LAYER")
    if chosen is None:
        failures.append(f"routing: flow/{level}.mk sets no MAX_ROUTING_LAYER")
    elif chosen != wanted:
        failures.append(f"routing: the flow routes up to {chosen}, the specification's top layer is {wanted}")
    return wanted


def check_wires(design, top_layer, failures):
    order = [f"M{index}" for index in range(1, 10)]
    allowed = set(order[: order.index(top_layer) + 1])
    for name, net in design["nets"].items():
        above = net["layers"] - allowed
        if above:
            failures.append(f"routing: net {name} has wires on {sorted(above)}")
            return


def check_vt(design, failures):
    cells = [item["master"] for item in design["components"].values()
             if not item["master"].startswith(NOT_CELLS) and item["master"].endswith(("_L", "_SL", "_R"))]
    if not cells:
        raise CheckError("no standard cells found")
    share = sum(master.endswith("_SL") for master in cells) / len(cells)
    print(f"slvt_share {share:.4f} of {len(cells)} cells")
    if share > SLVT_SHARE_MAX:
        failures.append(f"vt: SLVT is {share:.1%} of cells, above the specification's {SLVT_SHARE_MAX:.0%}")
    if any(master.endswith("_R") for master in cells):
        failures.append("vt: RVT cells are in the layout; the plan uses LVT and SLVT only")


def check_utilization(design, sizes, core_area_um2, failures):
    area = 0.0
    for item in design["components"].values():
        master = item["master"]
        if master.startswith(NOT_CELLS):
            continue
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        width, height = sizes[master]
        area += width * height
    utilization = area / core_area_um2
    print(f"starting_utilization {utilization:.4f}")
    if abs(utilization - STARTING_UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization: starts at {utilization:.1%}, the specification's start is "
                        f"{STARTING_UTILIZATION:.0%}")


def pin_side(design, location):
    x0, y0, x1, y1 = design["die"]
    x, y = location
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pin_sides(design, rules, failures):
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["location"] is None:
            failures.append(f"pins: {name} is not placed")
            continue
        wanted = next(side for pattern, side in rules if re.match(pattern, name))
        seen = pin_side(design, pin["location"])
        if seen != wanted:
            failures.append(f"pins: {name} lies on the {seen} edge, the plan puts it {wanted}")


def trace_chains(design, pass_through):
    """Follows each scan chain from its input port, through buffers, inverters and the listed
    pass-through instances, to an output port. Returns {port: [register, ...]}."""
    sinks = {}
    drivers = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            sinks.setdefault(net_name, []).append((instance, pin))
            drivers.setdefault((instance, pin), net_name)
    def is_pass(instance, pin):
        master = design["components"][instance]["master"]
        return re.match(r"(BUF|INV|HB)\w*_ASAP7", master) and pin == "A"

    def leads_on(net_name, depth):
        for instance, pin in sinks.get(net_name, []):
            if instance == "PIN" and pin.startswith("scan_out"):
                return True
            if instance == "PIN":
                continue
            master = design["components"][instance]["master"]
            if (master.startswith("SDFH") and pin == "SI") or (master in pass_through and pin == pass_through[master][0]):
                return True
            if depth and is_pass(instance, pin) and leads_on(drivers.get((instance, "Y")), depth - 1):
                return True
        return False

    chains = {}
    for port in sorted(design["pins"]):
        if not re.match(r"scan_in(\[\d+\])?$", port):
            continue
        net_name = drivers.get(("PIN", port))
        registers = []
        visited = set()
        end = None
        while net_name and net_name not in visited and end is None:
            visited.add(net_name)
            next_net = None
            followers = []
            for instance, pin in sinks[net_name]:
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        end = pin
                    continue
                master = design["components"][instance]["master"]
                if master.startswith("SDFH") and pin == "SI":
                    followers.append((instance, drivers.get((instance, "QN")) or drivers.get((instance, "Q"))))
                elif master in pass_through and pin == pass_through[master][0]:
                    followers.append((instance, drivers.get((instance, pass_through[master][1]))))
            if len(followers) > 1:
                raise CheckError(f"the chain from {port} forks at net {net_name}")
            if followers:
                registers.append(followers[0][0])
                next_net = followers[0][1]
            elif end is None:
                for instance, pin in sinks[net_name]:
                    if instance != "PIN" and is_pass(instance, pin) and leads_on(drivers.get((instance, "Y")), 32):
                        next_net = drivers.get((instance, "Y"))
                        break
            net_name = next_net
        chains[port] = (registers, end)
    return chains


def clock_root(design, instance, drivers_of_pin, pin="CLK"):
    """The clock port that reaches a register or a block, through clock gates and buffers."""
    net_name = drivers_of_pin.get((instance, pin))
    seen = set()
    while net_name and net_name not in seen:
        seen.add(net_name)
        source = design["net_driver"].get(net_name)
        if source is None:
            return None
        source_instance, source_pin = source
        if source_instance == "PIN":
            return source_pin
        master = design["components"][source_instance]["master"]
        if master.startswith("ICG"):
            net_name = drivers_of_pin.get((source_instance, "CLK"))
        elif re.match(r"(BUF|INV|CKINV|HB)\w*_ASAP7", master):
            net_name = drivers_of_pin.get((source_instance, "A"))
        else:
            return None
    return None


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def index_nets(design, sizes_of_macro_outputs):
    design["net_driver"] = {}
    pin_net = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            pin_net[(instance, pin)] = net_name
            if instance == "PIN":
                if not re.match(r"(scan_out|out_|ring_o_|sym|grd_)", pin):
                    design["net_driver"][net_name] = (instance, pin)
            elif pin in OUTPUT_PINS or pin in sizes_of_macro_outputs:
                design["net_driver"][net_name] = (instance, pin)
    return pin_net


def read_listing(path):
    """The stitcher's listing as {chain: [flip-flop, ...]}. A block's flip-flops
    are named block/flip-flop."""
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 3:
            words.insert(0, "0")
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit() or words[3] not in ("true", "inverted"):
            raise CheckError(f"{path}:{number}: unreadable line: {line.strip()}")
        chains.setdefault(int(words[0]), []).append(words[2].replace("\\", ""))
    if not chains:
        raise CheckError(f"{path} is empty")
    return chains


def chain_number(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else 0


def check_chains(design, expected, pass_through, listing, failures, spares=frozenset()):
    pin_net = index_nets(design, {"scan_out", "sym", "grd_vld", "sym_vld"})
    chains = trace_chains(design, pass_through)
    registers = {name for name, item in design["components"].items() if item["master"].startswith("SDFH")}
    # A kept module's registers are named module/register too; a block's are
    # named after the block's instance.
    block_instances = {name.replace("\\", "") for name, item in design["components"].items()
                       if item["master"] in pass_through}
    plain = [name for name, item in design["components"].items()
             if re.match(r"(DFF|DHL|DLL)", item["master"])]
    if plain:
        failures.append(f"scan: {len(plain)} flip-flops are not scan flip-flops, e.g. {plain[0]}")
    if len(chains) != expected:
        failures.append(f"scan: {len(chains)} chains found, the plan has {expected}")
    on_chain = set()
    lengths = {}
    for port, (members, end) in sorted(chains.items(), key=lambda item: chain_number(item[0])):
        wanted_end = port.replace("scan_in", "scan_out")
        if end != wanted_end:
            failures.append(f"scan: the chain from {port} ends at {end}, not {wanted_end}")
        flops = [member for member in members if member in registers]
        blocks = [member for member in members if member not in registers]
        roots = {clock_root(design, member, pin_net) for member in flops}
        roots |= {clock_root(design, member, pin_net, pass_through[design["components"][member]["master"]][2])
                  for member in blocks}
        if len(roots) > 1 or None in roots:
            failures.append(f"scan: the chain from {port} mixes clocks {sorted(map(str, roots))}")
        # The last register ahead of a block ends a segment as a chain's last ends the chain.
        for index, member in enumerate(members):
            last = index + 1 == len(members) or members[index + 1] in blocks
            if member in registers and last and "first_stage" in member:
                failures.append(f"scan: the chain from {port} has {member}, a synchronizer's first stage, "
                                f"ahead of {members[index + 1] if index + 1 < len(members) else wanted_end}")

        # The listing must hold the chain's registers in the layout's order and
        # the blocks that the chain passes through. It gives the chain's length,
        # flip-flops inside the blocks included.
        listed = listing.get(chain_number(port))
        if listed is None:
            failures.append(f"scan: the chain from {port} is not in the listing")
            continue
        listed_flops = [name for name in listed if name.split("/")[0] not in block_instances]
        listed_blocks = list(dict.fromkeys(name.split("/")[0] for name in listed
                                           if name.split("/")[0] in block_instances))
        layout_flops = [name.replace("\\", "") for name in flops]
        if listed_flops != layout_flops:
            index = next((i for i, pair in enumerate(zip(listed_flops, layout_flops)) if pair[0] != pair[1]),
                         min(len(listed_flops), len(layout_flops)))
            failures.append(f"scan: the chain from {port} holds {len(layout_flops)} registers, the listing "
                            f"{len(listed_flops)}, first apart at register {index + 1}")
        if listed_blocks != [name.replace("\\", "") for name in blocks]:
            failures.append(f"scan: the chain from {port} passes {blocks}, the listing {listed_blocks}")
        if len(roots) == 1 and None not in roots:
            lengths.setdefault(next(iter(roots)), {})[port] = len(listed)
        print(f"chain {port} registers {len(flops)} blocks {len(blocks)} length {len(listed)} "
              f"clock {','.join(sorted(map(str, roots)))}")
        on_chain.update(flops)
    # Spare flip-flops stay off the chains until an ECO uses them.
    idle = {name for name in registers - on_chain if name in spares}
    if spares:
        print(f"spare flip-flops: {len(idle)} off the chains, {len(spares & on_chain)} on them")
    missing = registers - on_chain - idle
    if missing:
        failures.append(f"scan: {len(missing)} scan flip-flops are on no chain, e.g. {sorted(missing)[0]}")

    # BALANCE
    # The longest chain sets the shift time of every pattern.
    for clock, of_clock in sorted(lengths.items()):
        mean = sum(of_clock.values()) / len(of_clock)
        limit = mean * (1 + CHAIN_EXCESS_MAX)
        longest = max(of_clock, key=of_clock.get)
        print(f"clock {clock} chains {len(of_clock)} mean {mean:.1f} longest {of_clock[longest]} ({longest}) "
              f"limit {limit:.1f}")
        for port, length in of_clock.items():
            if length > limit:
                failures.append(f"scan: the chain from {port} holds {length} flip-flops, "
                                f"{length / mean - 1:.1%} above the mean of the {clock} chains, "
                                f"the plan allows {CHAIN_EXCESS_MAX:.0%}")


def check_tiles(design, tile_master, tile_size, failures):
    units = design["units"]
    tiles = {name: item for name, item in design["components"].items() if item["master"] == tile_master}
    if len(tiles) != 16:
        failures.append(f"tiles: {len(tiles)} instances of {tile_master}, the plan has 16")
        return
    width = round(tile_size[0] * units)
    rows = {}
    for name, item in tiles.items():
        match = re.match(r"u_tile_([12])_(\d)$", name)
        if not match or item["location"] is None:
            failures.append(f"tiles: {name} is unnamed by the plan or not placed")
            continue
        row, column = int(match.group(1)), int(match.group(2))
        x, y = item["location"]
        if x % GRID_DBU or y % GRID_DBU:
            failures.append(f"tiles: {name} origin ({x / units}, {y / units}) is off the 0.144 um grid")
        wanted = "N" if row == 1 else "FS"
        if item["orient"] != wanted:
            failures.append(f"tiles: {name} is placed {item['orient']}, the plan has {wanted}")
        rows.setdefault(row, []).append((column, x))
    x0, _, x1, _ = design["die"]
    for row, members in sorted(rows.items()):
        members.sort()
        if [column for column, _ in members] != list(range(8)):
            failures.append(f"tiles: row {row} columns are not 0 to 7 from west to east")
        xs = [x for _, x in members]
        if sorted(xs) != xs:
            failures.append(f"tiles: row {row} is not in column order from west to east")
        gaps = [(xs[0] - x0, "west strip")]
        gaps += [(right - left - width, f"channel {index}") for index, (left, right) in enumerate(zip(xs, xs[1:]))]
        gaps += [(x1 - xs[-1] - width, "east strip")]
        for gap, label in gaps:
            if gap < 0 or gap / units > CHANNEL_MAX_UM:
                failures.append(f"tiles: row {row} {label} is {gap / units:.3f} um, the plan allows 0 to "
                                f"{CHANNEL_MAX_UM} um")
        print(f"row {row} strips and channels um: " + " ".join(f"{gap / units:.3f}" for gap, _ in gaps))


# KEEP-OUTS

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def check_keep_outs(design, legal, tile_master, tile_size, settings, cell_sizes, failures):
    """The halo setting against the plan, a placement blockage over each row of tiles and its halos,
    no row inside a tile's halo, and no own cell there once the cells are legalized."""
    units = design["units"]
    halo_setting = flow_length(settings, "TILE_HALO", units)
    if halo_setting != round(TILE_HALO_UM * units):
        failures.append(f"keep-outs: the flow's TILE_HALO is {halo_setting / units:.3f} um, the plan has "
                        f"{TILE_HALO_UM} um")
    halo = round(TILE_HALO_UM * units)
    width, height = (round(size * units) for size in tile_size)
    halos = {}
    bands = {}
    for name, item in design["components"].items():
        match = re.match(r"u_tile_([12])_(\d)$", name)
        if item["master"] != tile_master or not match or item["location"] is None:
            continue
        x, y = item["location"]
        halos[name] = (x - halo, y - halo, x + width + halo, y + height + halo)
        band = bands.setdefault(match.group(1), list(halos[name]))
        bands[match.group(1)] = [min(band[0], x - halo), min(band[1], y - halo),
                                 max(band[2], x + width + halo), max(band[3], y + height + halo)]
    if sorted(bands) != ["1", "2"]:
        raise CheckError("the keep-out check needs both rows of tiles")

    for row, band in sorted(bands.items()):
        if not any(contains(blockage, band) for blockage in design["placement_blockages"]):
            failures.append(f"keep-outs: no placement blockage covers tile row {row} and its halos "
                            f"({', '.join(f'{value / units:.3f}' for value in band)} um)")

    rows_inside = [(x0, y) for x0, y, x1 in design["rows"]
                   if any(overlaps((x0, y, x1, y + ROW_HEIGHT_DBU), box) for box in halos.values())]
    if rows_inside:
        x, y = rows_inside[0]
        rows = "1 row enters" if len(rows_inside) == 1 else f"{len(rows_inside)} rows enter"
        failures.append(f"keep-outs: {rows} a tile's halo, e.g. the row at "
                        f"({x / units:.3f}, {y / units:.3f}) um")

    cells_inside = []
    for name, item in legal["components"].items():
        if item["master"] == tile_master or item["location"] is None:
            continue
        if item["master"] not in cell_sizes:
            raise CheckError(f"no LEF size for {item['master']}")
        x, y = item["location"]
        cell_width, cell_height = cell_sizes[item["master"]]
        box = (x, y, x + round(cell_width * units), y + round(cell_height * units))
        inside = next((tile for tile, halo_box in halos.items() if overlaps(box, halo_box)), None)
        if inside:
            cells_inside.append((name, inside))
    for name, tile in cells_inside[:5]:
        failures.append(f"keep-outs: cell {name} lies inside {tile} or its halo")
    if len(cells_inside) > 5:
        failures.append(f"keep-outs: {len(cells_inside) - 5} more cells inside a tile or its halo")
    print(f"keep-outs: halo {halo / units:.3f} um, {len(design['placement_blockages'])} placement blockages, "
          f"{len(rows_inside)} rows inside the {len(halos)} tiles' halos, and {len(cells_inside)} of "
          f"{len(legal['components']) - len(halos)} legalized cells")


# OUTLINE AND PIN EDGES

def read_pin_shapes(path):
    """{pin: [(x0, y0, x1, y1), ...]} of every signal pin's shapes, in the die's coordinates."""
    text = open(path).read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no PINS section")
    shapes = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words or re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        name = words[1]
        shapes[name] = []
        for port in re.split(r"\+ PORT\b", statement):
            rects = re.findall(r"\+ LAYER \w+ (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            placement = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not rects and not placement:
                continue
            if not rects or not placement:
                raise CheckError(f"{path}: pin {name} has a shape without a place or a place without a shape")
            if placement.group(3) != "N":
                raise CheckError(f"{path}: pin {name} is turned {placement.group(3)}, which is not read")
            x, y = int(placement.group(1)), int(placement.group(2))
            shapes[name] += [(x + int(a), y + int(b), x + int(c), y + int(d)) for a, b, c, d in rects]
    return shapes


def read_port_edges(path):
    """{port: edge} from the Edge column of the port table in the Ports section."""
    text = open(path).read()
    section = re.search(r"^Ports\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n|\Z)", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no Ports section")
    rows = []
    for line in section.group(1).splitlines():
        cell = re.match(r"^\s*(\* )?- (.*)$", line)
        if cell:
            if cell.group(1):
                rows.append([])
            elif not rows:
                raise CheckError(f"{path}: unparsed port table line '{line}'")
            rows[-1].append(cell.group(2).strip())
    if not rows:
        raise CheckError(f"{path}: the Ports section has no table")
    header = [cell.lower() for cell in rows[0]]
    if "port" not in header or "edge" not in header:
        raise CheckError(f"{path}: the port table has no Port or Edge column")
    edges = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise CheckError(f"{path}: port table row {row[:1]} has {len(row)} cells, not {len(header)}")
        edge = row[header.index("edge")]
        if edge not in ("north", "south", "east", "west"):
            raise CheckError(f"{path}: port table gives the edge '{edge}'")
        names = re.findall(r"``(\w+)``", row[header.index("port")])
        if not names:
            raise CheckError(f"{path}: port table row without a port name: {row[0]}")
        for name in names:
            edges[name] = edge
    return edges


def touched_edges(design, rects):
    x0, y0, x1, y1 = design["die"]
    edges = set()
    for left, bottom, right, top in rects:
        if left < x0 or bottom < y0 or right > x1 or top > y1:
            edges.add("outside the die")
            continue
        edges |= {edge for edge, touches in (("west", left == x0), ("east", right == x1),
                                             ("south", bottom == y0), ("north", top == y1)) if touches}
    return edges


def check_pin_edges(design, shapes, wanted_edge, failures):
    wrong = []
    for name, rects in sorted(shapes.items()):
        port = re.sub(r"\[\d+\]$", "", name)
        wanted = wanted_edge(port)
        if wanted is None:
            failures.append(f"pin edges: {name} is not in the port table")
            continue
        seen = touched_edges(design, rects)
        if wanted not in seen:
            where = ("outside the die" if "outside the die" in seen else
                     f"on the {' and '.join(sorted(seen))} edge" if seen else "on no edge")
            wrong.append(f"{name} lies {where}, not on the {wanted} edge")
    placed = sum(wanted_edge(re.sub(r"\[\d+\]$", "", name)) is not None for name in shapes) - len(wrong)
    print(f"pin edges: {placed} of {len(shapes)} signal pins on their own edge")
    for item in wrong[:10]:
        failures.append(f"pin edges: {item}")
    if len(wrong) > 10:
        failures.append(f"pin edges: {len(wrong) - 10} more pins off their edge")


def check_table_ports(shapes, edges, failures):
    present = {re.sub(r"\[\d+\]$", "", name) for name in shapes}
    for port in sorted(set(edges) - present):
        failures.append(f"pin edges: port {port} of the port table has no pin in the layout")


def flow_length(settings, name, units):
    if name not in settings:
        raise CheckError(f"the flow's settings give no {name}")
    return round(float(settings[name]) * units)


def check_outline(design, tile_master, tile_size, settings, failures):
    """The die's aspect ratio, and the north strip, spine and south margin against the flow's settings."""
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    ratio = (x1 - x0) / (y1 - y0)
    print(f"outline {(x1 - x0) / units:.3f} x {(y1 - y0) / units:.3f} um, ratio {ratio:.3f}")
    if not OUTLINE_RATIO[0] <= ratio <= OUTLINE_RATIO[1]:
        failures.append(f"outline: width over height is {ratio:.3f}, outside {OUTLINE_RATIO[0]} to "
                        f"{OUTLINE_RATIO[1]}")

    height = round(tile_size[1] * units)
    rows = {}
    for name, item in design["components"].items():
        match = re.match(r"u_tile_([12])_(\d)$", name)
        if item["master"] == tile_master and match and item["location"]:
            rows.setdefault(int(match.group(1)), {})[int(match.group(2))] = item["location"][1]
    if sorted(rows) != [1, 2] or sorted(rows[1]) != sorted(rows[2]):
        raise CheckError("the outline check needs both rows of tiles, column for column")
    measured = [
        ("NORTH_STRIP", "north strip", {column: y1 - (y + height) for column, y in rows[1].items()}),
        ("SPINE_HEIGHT", "spine", {column: rows[1][column] - (y + height) for column, y in rows[2].items()}),
        ("SOUTH_MARGIN", "south margin", {column: y - y0 for column, y in rows[2].items()}),
    ]
    for setting, label, spans in measured:
        wanted = flow_length(settings, setting, units)
        wrong = {}
        for column, span in sorted(spans.items()):
            if span != wanted:
                wrong.setdefault(span, []).append(str(column))
        for span, columns in sorted(wrong.items()):
            failures.append(f"outline: the {label} is {span / units:.3f} um at columns {','.join(columns)}, "
                            f"the flow's {setting} is {wanted / units:.3f} um")
        print(f"{label} um: " + " ".join(f"{span / units:.3f}" for span in sorted(set(spans.values()))))


# LEVELS

TILE_PINS = [(r".*", "south")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["mimo_tile", "satinwood_mimo"])
    parser.add_argument("placed_def", help="the placed and stitched layout")
    parser.add_argument("--floorplan-def", help="the layout at the floorplan, after the scan swap (tile)")
    parser.add_argument("--listing", required=True, help="the stitcher's chain listing")
    parser.add_argument("--tile-lef", default="build/mimo_tile/mimo_tile.lef")
    parser.add_argument("--port-table", default="doc/interface.rst", help="the top's port table, with its edges")
    parser.add_argument("--spares", help="the spare listing, for a layout after a metal-only ECO")
    parser.add_argument("--settings", help="the flow's settings of the level (flow/LEVEL.mk)")
    parser.add_argument("--legal-def", help="the layout after legalization, for the cells around the top's tiles")
    arguments = parser.parse_args()

    failures = []
    limits = tomllib.load(open(f"signoff/{arguments.level}.limits.toml", "rb"))
    settings = read_settings(arguments.settings or f"flow/{arguments.level}.mk")
    design = read_def(arguments.placed_def)
    listing = read_listing(arguments.listing)
    unplaced = [name for name, item in design["components"].items() if item["location"] is None]
    if unplaced:
        failures.append(f"placement: {len(unplaced)} instances are not placed, e.g. {unplaced[0]}")

    top_layer = check_routing_layer(arguments.level, settings, limits, failures)
    check_wires(design, top_layer, failures)
    check_vt(design, failures)

    if arguments.level == "mimo_tile":
        check_pin_sides(design, TILE_PINS, failures)
        check_chains(design, 1, {}, listing, failures)
        if not arguments.floorplan_def:
            raise CheckError("the tile needs --floorplan-def for its starting utilization")
        start = read_def(arguments.floorplan_def)
        rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                          open(arguments.floorplan_def).read(), re.M)
        if not rows:
            raise CheckError(f"{arguments.floorplan_def}: no rows")
        site_height = 0.27
        core_area = sum(int(count) * int(step) / start["units"] * site_height for _, _, count, _, step, _ in rows)
        sizes = read_macro_sizes(sorted(glob.glob(os.path.join(PLATFORM_LEF, "asap7sc7p5t_28_*_1x_*.lef"))))
        check_utilization(start, sizes, core_area, failures)
    else:
        tile_size = read_macro_sizes([arguments.tile_lef]).get("mimo_tile")
        if tile_size is None:
            raise CheckError(f"{arguments.tile_lef}: no size for mimo_tile")
        check_tiles(design, "mimo_tile", tile_size, failures)
        if not arguments.legal_def:
            raise CheckError("the top needs --legal-def for the cells around its tiles")
        legal = read_def(arguments.legal_def)
        cell_sizes = read_macro_sizes(sorted(glob.glob(os.path.join(PLATFORM_LEF, "asap7sc7p5t_28_*_1x_*.lef"))))
        check_keep_outs(design, legal, "mimo_tile", tile_size, settings, cell_sizes, failures)
        spares = set()
        if arguments.spares:
            spares = {line.split()[2] for line in open(arguments.spares)
                      if line.startswith("cell ") and len(line.split()) > 3 and line.split()[3].startswith("SDFH")}
            if not spares:
                raise CheckError(f"{arguments.spares} lists no spare flip-flop")
        check_chains(design, 20, {"mimo_tile": ("scan_in", "scan_out", "clk")}, listing, failures, spares)

    shapes = read_pin_shapes(arguments.placed_def)
    if arguments.level == "mimo_tile":
        tile_edge = lambda port: next(side for pattern, side in TILE_PINS if re.match(pattern, port))
        check_pin_edges(design, shapes, tile_edge, failures)
    else:
        edges = read_port_edges(arguments.port_table)
        check_pin_edges(design, shapes, edges.get, failures)
        check_table_ports(shapes, edges, failures)
        check_outline(design, "mimo_tile", tile_size, settings, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"floorplan check {arguments.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError, StopIteration) as error:
        print(f"floorplan check could not run: {error}")
        print("floorplan check: FAIL")
        sys.exit(2)
