#!/usr/bin/env python3

import argparse
import os
import sys

PHYSICAL_ONLY = ("FILLER", "DECAP")
TIE_MASTERS = ("TIELO", "TIEHI")
KINDS = ("grid", "control", "coverage")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
ROTATED = ("E", "W", "FE", "FW")
# A listing written from odb carries the database's names (R0, MX).
DATABASE_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                    "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
SUPPLY_USES = ("POWER", "GROUND")
SCAN_CLOCK_PINS = ("SI", "SE", "CLK")
PRINT_LIMIT = 20                # failure lines shown per reason
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS"}
DEF_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
                  "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}


class CheckError(Exception):
    pass


# LEF READING

def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        try:
            handle = open(path, errors="replace")
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error.strerror}")
        macro = None
        pin = None
        site = None
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                try:
                    if site is not None:
                        if keyword == "SIZE":
                            sites[site] = (float(words[1]), float(words[3]))
                        elif keyword == "END" and words[1:2] == [site]:
                            site = None
                    elif macro is None:
                        if keyword == "MACRO":
                            macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                        elif keyword == "SITE" and len(words) == 2:
                            site = words[1]
                    elif pin is not None:
                        if keyword == "DIRECTION":
                            pin["direction"] = words[1]
                        elif keyword == "USE":
                            pin["use"] = words[1]
                        elif keyword == "END" and words[1:2] == [pin["name"]]:
                            macro["pins"][pin["name"]] = pin
                            pin = None
                    elif keyword == "CLASS":
                        macro["class"] = " ".join(word for word in words[1:] if word != ";")
                    elif keyword == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif keyword == "PIN":
                        pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                    elif keyword == "END" and words[1:2] == [macro["name"]]:
                        macros[macro["name"]] = macro
                        macro = None
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{number}: unparsed LEF line '{line.strip()}'")
        if macro is not None or site is not None:
            raise CheckError(f"{path}: the file ends inside {'MACRO ' + macro['name'] if macro else 'SITE ' + site}")
    if not macros:
        raise CheckError("the LEF files hold no MACRO")
    return macros, sites


def signal_pins(macro, direction):
    return [name for name, pin in macro["pins"].items()
            if pin["direction"] == direction and pin["use"] not in SUPPLY_USES]


def cell_size(macro):
    if macro["size"] is None:
        raise CheckError(f"LEF MACRO {macro['name']} has no SIZE")
    return macro["size"]


# LISTING READING

def listing_item(words):
    if words[0] == "group" and len(words) == 5:
        if words[2] not in KINDS:
            raise ValueError(f"kind {words[2]} is none of {', '.join(KINDS)}")
        return {"kind": words[2], "anchor": (float(words[3]), float(words[4])), "cells": [], "ties": []}
    if (words[0] == "cell" and len(words) == 7) or (words[0] == "tie" and len(words) == 8):
        if not words[2].startswith("spare_"):
            raise ValueError(f"instance {words[2]} does not start with spare_")
        orient = DATABASE_ORIENTS.get(words[6], words[6])
        if orient not in ORIENTS:
            raise ValueError(f"unknown orientation {words[6]}")
        return {"role": words[0], "group": words[1], "master": words[3],
                "location": (int(words[4]), int(words[5])), "orient": orient,
                "net": words[7] if words[0] == "tie" else None}
    raise ValueError("no such line")


def read_listing(path, problems):
    groups = {}
    members = {}
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read the listing {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{os.path.basename(path)}:{number}"
            try:
                item = listing_item(words)
            except ValueError as error:
                problems.add("listing", f"{where}: unparsed line, {error}: '{line.strip()[:100]}'")
                continue
            item["line"] = where
            table = members if words[0] != "group" else groups
            name = words[1] if words[0] == "group" else words[2]
            if name in table:
                problems.add("listing", f"{where}: {words[0]} {name} is given twice")
                continue
            table[name] = item

    if not members and not groups:
        problems.add("listing", f"{path} lists nothing")
    elif not groups:
        problems.add("listing", f"{path} lists no group")
    for name, member in members.items():
        group = groups.get(member["group"])
        if group is None:
            problems.add("listing", f"{member['line']}: {name} names group {member['group']}, which is not listed")
            continue
        group["cells" if member["role"] == "cell" else "ties"].append(name)
    return groups, members


def read_connections(path, members, problems):
    """The pins that a metal-only ECO moved: instance, pin and the net it must be on."""
    used = {}
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read the ECO's connections {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3:
                problems.add("listing", f"{os.path.basename(path)}:{number}: unparsed line '{line.strip()[:100]}'")
                continue
            instance = words[0].replace("\\", "")
            used[(instance, words[1])] = words[2].replace("\\", "")
    if not used:
        problems.add("listing", f"{path} lists no connection")
    return used


def read_mix(text):
    mix = {}
    for item in text.split():
        master, _, count = item.rpartition(":")
        if not master or not count.isdigit() or int(count) < 1:
            raise CheckError(f"unparsed --mix item '{item}'")
        mix[master] = mix.get(master, 0) + int(count)
    if not mix:
        raise CheckError("--mix names no cell")
    return mix


# DEF READING
# The layout can be hundreds of megabytes, so it is read line by line and only
# the nets that touch a spare_ instance, or a listed tie net, are kept.

def placement(words, start, where):
    status = None
    location = None
    orient = None
    index = start
    last = len(words)
    while index < last:
        if words[index] != "+" or index + 1 >= last:
            raise CheckError(f"{where}: unparsed component text '{' '.join(words)[:120]}'")
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            if index + 6 >= last or words[index + 2] != "(" or words[index + 5] != ")":
                raise CheckError(f"{where}: unparsed placement '{' '.join(words)[:120]}'")
            try:
                location = (int(words[index + 3]), int(words[index + 4]))
            except ValueError:
                raise CheckError(f"{where}: unparsed placement '{' '.join(words)[:120]}'")
            status = keyword
            orient = words[index + 6]
            if orient not in ORIENTS:
                raise CheckError(f"{where}: unknown orientation {orient}")
            index += 7
        else:
            if keyword == "UNPLACED":
                status = keyword
            index += 2
            while index < last and words[index] != "+":
                index += 1
    return status, location, orient


def read_layout(path, macros, listed_nets, watched=frozenset()):
    layout = {"design": None, "units": None, "die": None, "rows": [], "members": {}, "own": [], "blocks": [],
              "tap_area": 0.0, "unknown_masters": {}, "unplaced_own": [], "nets": {}, "pin_nets": {},
              "double_pins": [], "declared": {}, "counted": {"COMPONENTS": 0, "NETS": 0}, "component_names": set()}
    members = layout["members"]
    own = layout["own"]
    nets = layout["nets"]
    pin_nets = layout["pin_nets"]
    names = layout["component_names"]
    try:
        handle = open(path, errors="replace", buffering=1 << 22)
    except OSError as error:
        raise CheckError(f"cannot read the layout {path}: {error.strerror}")

    section = None
    pending = []
    net_name = None
    connections = []
    collecting = False
    ended = False
    number = 0

    def component(words, where):
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"{where}: unparsed component text '{' '.join(words)[:120]}'")
        name = words[1]
        master = words[2]
        if name in names:
            raise CheckError(f"{where}: component {name} is given twice")
        layout["counted"]["COMPONENTS"] += 1
        spare = name.startswith("spare_")
        if master.startswith(PHYSICAL_ONLY) and not spare:
            return
        names.add(name)
        status, location, orient = placement(words, 3, where)
        if spare:
            members[name] = (master, status, location, orient)
            return
        macro = macros.get(master)
        if macro is None:
            layout["unknown_masters"].setdefault(master, name)
            return
        if macro["class"].startswith("BLOCK"):
            layout["blocks"].append((name, master, location, orient))
        elif master.startswith("TAPCELL"):
            width, height = cell_size(macro)
            layout["tap_area"] += width * height
        elif status in ("PLACED", "FIXED", "COVER"):
            own.append((name, master, location[0], location[1], orient))
        else:
            layout["unplaced_own"].append(name)
            own.append((name, master, None, None, None))

    def finish_net():
        layout["counted"]["NETS"] += 1
        plain = [(instance.replace("\\", ""), pin) for instance, pin in connections]
        if net_name in listed_nets or any(instance.startswith("spare_") or instance in watched for instance, _ in plain):
            if net_name in nets:
                raise CheckError(f"{path}: net {net_name} is given twice")
            nets[net_name] = connections
            for item in plain:
                if item[0].startswith("spare_") or item[0] in watched:
                    if item in pin_nets:
                        layout["double_pins"].append((item, pin_nets[item], net_name))
                    pin_nets[item] = net_name

    with handle:
        for number, line in enumerate(handle, 1):
            if section == "NETS":
                if net_name is not None and not collecting:
                    if ";" not in line:
                        continue
                    if line.partition(";")[2].strip():
                        raise CheckError(f"{path}:{number}: text after the end of net {net_name}")
                    finish_net()
                    net_name = None
                    continue
                words = line.split()
                if not words:
                    continue
                if net_name is None:
                    if words[0] == "END":
                        if words != ["END", "NETS"]:
                            raise CheckError(f"{path}:{number}: unparsed line in NETS '{line.strip()[:120]}'")
                        section = None
                        continue
                    if words[0] != "-" or len(words) < 2:
                        raise CheckError(f"{path}:{number}: unparsed net text '{line.strip()[:120]}'")
                    net_name = words[1]
                    connections = []
                    collecting = True
                    index = 2
                else:
                    index = 0
                last = len(words)
                while index < last:
                    word = words[index]
                    if collecting and word == "(":
                        end = index + 3
                        if end < last and words[end] == "+":
                            end += 2
                        if end >= last or words[end] != ")":
                            raise CheckError(f"{path}:{number}: unparsed connection in net {net_name}")
                        connections.append((words[index + 1], words[index + 2]))
                        index = end + 1
                    elif collecting and word == "MUSTJOIN":
                        index += 1
                    elif word == "+":
                        collecting = False
                        index += 1
                    elif word == ";":
                        if index != last - 1:
                            raise CheckError(f"{path}:{number}: text after the end of net {net_name}")
                        finish_net()
                        net_name = None
                        break
                    elif collecting:
                        raise CheckError(f"{path}:{number}: unparsed net text '{line.strip()[:120]}'")
                    else:
                        index += 1
                continue

            if section == "COMPONENTS":
                words = line.split()
                if not words:
                    continue
                if not pending and words[-1] == ";" and ";" not in words[:-1]:
                    component(words[:-1], f"{path}:{number}")
                    continue
                if not pending and words[0] == "END":
                    if words != ["END", "COMPONENTS"]:
                        raise CheckError(f"{path}:{number}: unparsed line in COMPONENTS '{line.strip()[:120]}'")
                    section = None
                    continue
                for word in words:
                    if word == ";":
                        component(pending, f"{path}:{number}")
                        pending = []
                    else:
                        pending.append(word)
                continue

            if section is not None:
                stripped = line.lstrip()
                if stripped.startswith("END") and stripped.split()[:2] == ["END", section]:
                    section = None
                continue

            words = line.split()
            if not words:
                continue
            if ended:
                raise CheckError(f"{path}:{number}: text after END DESIGN")
            if pending:
                pending.extend(words)
            elif words[0] in ("COMPONENTS", "NETS"):
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    raise CheckError(f"{path}:{number}: unparsed section head '{line.strip()}'")
                section = words[0]
                layout["declared"][section] = int(words[1])
                continue
            elif words[0] in DEF_SECTIONS:
                section = words[0]
                continue
            elif words == ["END", "DESIGN"]:
                ended = True
                continue
            elif words[0] in DEF_STATEMENTS:
                pending = words
            else:
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()[:120]}'")
            if pending[-1] != ";":
                continue
            statement = pending[:-1]
            pending = []
            try:
                if statement[0] == "DESIGN":
                    layout["design"] = statement[1]
                elif statement[0] == "UNITS":
                    if statement[1:3] != ["DISTANCE", "MICRONS"]:
                        raise ValueError
                    layout["units"] = int(statement[3])
                elif statement[0] == "DIEAREA":
                    points = [int(word) for word in statement[1:] if word not in ("(", ")")]
                    layout["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif statement[0] == "ROW":
                    count_x = count_y = 1
                    step_x = step_y = 0
                    if "DO" in statement:
                        at = statement.index("DO")
                        count_x, count_y = int(statement[at + 1]), int(statement[at + 3])
                        if "STEP" in statement:
                            at = statement.index("STEP")
                            step_x, step_y = int(statement[at + 1]), int(statement[at + 2])
                    layout["rows"].append((statement[1], statement[2], int(statement[3]), int(statement[4]),
                                           statement[5], count_x, count_y, step_x, step_y))
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: unparsed {statement[0]} statement")

    if section is not None:
        raise CheckError(f"{path}: the file ends inside {section} (line {number})")
    if net_name is not None or pending:
        raise CheckError(f"{path}: the file ends inside a statement (line {number})")
    if not ended:
        raise CheckError(f"{path}: no END DESIGN, the file is cut short (line {number})")
    for required, seen in (("UNITS DISTANCE MICRONS", layout["units"]), ("DIEAREA", layout["die"]),
                           ("ROW", layout["rows"]), ("COMPONENTS", "COMPONENTS" in layout["declared"]),
                           ("NETS", "NETS" in layout["declared"])):
        if not seen:
            raise CheckError(f"{path}: no {required} in the layout")
    return layout


# CHECKS

class Problems:
    def __init__(self):
        self.by_reason = {}

    def add(self, reason, text):
        self.by_reason.setdefault(reason, []).append(text)

    def count(self):
        return sum(len(items) for items in self.by_reason.values())

    def lines(self):
        for reason, items in self.by_reason.items():
            for text in items[:PRINT_LIMIT]:
                yield f"SPARES FAIL {reason}: {text}"
            if len(items) > PRINT_LIMIT:
                yield f"SPARES FAIL {reason}: {len(items) - PRINT_LIMIT} more of this kind"


def check_layout_file(layout, level, problems):
    if layout["design"] != level:
        problems.add("layout", f"the layout is of design {layout['design']}, not {level}")
    for section in ("COMPONENTS", "NETS"):
        if layout["declared"][section] != layout["counted"][section]:
            problems.add("layout", f"{section} declares {layout['declared'][section]} items, "
                                   f"the section holds {layout['counted'][section]}")
    for master, name in sorted(layout["unknown_masters"].items()):
        problems.add("layout", f"{name} is a {master}, which no LEF describes")
    for name in layout["unplaced_own"]:
        problems.add("layout", f"own cell {name} is not placed")
    for item, first, second in layout["double_pins"]:
        problems.add("connection", f"{item[0]} pin {item[1]} is on two nets, {first} and {second}")


def check_members(members, layout, macros, vt, problems):
    found = layout["members"]
    suffix = f"_ASAP7_75t_{vt}"
    for name, member in members.items():
        if not member["master"].endswith(suffix):
            problems.add("vt", f"{name} is a {member['master']}, whose name does not end in {suffix}")
        if member["master"] not in macros:
            problems.add("listing", f"{name} is a {member['master']}, which no LEF describes")
        if member["role"] == "tie" and not member["master"].startswith(TIE_MASTERS):
            problems.add("listing", f"tie {name} is a {member['master']}, not a tie cell")
        if name not in found:
            problems.add("missing", f"{name} ({member['master']}, group {member['group']}) is not in the layout")
            continue
        master, status, location, orient = found[name]
        if master != member["master"]:
            problems.add("master", f"{name} is a {master} in the layout, the listing has {member['master']}")
        if status not in ("PLACED", "FIXED"):
            problems.add("unplaced", f"{name} is {(status or 'without placement').lower()} in the layout")
        elif (location, orient) != (member["location"], member["orient"]):
            problems.add("moved", f"{name} is at ({location[0]} {location[1]}) {orient} in the layout, "
                                  f"the listing has ({member['location'][0]} {member['location'][1]}) "
                                  f"{member['orient']}")
    for name, (master, _, _, _) in sorted(found.items()):
        if name not in members:
            problems.add("unlisted", f"{name} ({master}) is in the layout but not in the listing")

    # A signal pin without a direction would escape both the input and the output rule.
    for master in sorted({member["master"] for member in members.values()} | {item[0] for item in found.values()}):
        for pin_name, pin in macros.get(master, {"pins": {}})["pins"].items():
            if pin["use"] not in SUPPLY_USES and pin["direction"] not in ("INPUT", "OUTPUT"):
                problems.add("connection", f"{master} pin {pin_name} is neither input nor output in the LEF")


def present(name, members, layout, macros):
    found = layout["members"].get(name)
    return (found is not None and found[0] == members[name]["master"] and found[0] in macros
            and found[1] in ("PLACED", "FIXED"))


def check_groups(groups, members, layout, macros, mix, problems):
    complete = []
    for group_name, group in groups.items():
        counts = {}
        for name in group["cells"]:
            if present(name, members, layout, macros):
                master = members[name]["master"]
                counts[master] = counts.get(master, 0) + 1
        short = [f"{counts.get(master, 0)} {master} of {wanted}" for master, wanted in mix.items()
                 if counts.get(master, 0) < wanted]
        ties = [name for name in group["ties"] if present(name, members, layout, macros)]
        if short:
            problems.add("incomplete", f"group {group_name} ({group['kind']}) holds only {', '.join(short)}")
        if not ties:
            problems.add("incomplete", f"group {group_name} ({group['kind']}) has no tie cell in the layout")
        if not short and ties:
            complete.append(group_name)
    return complete


def check_connections(groups, members, layout, macros, problems, used):
    nets = layout["nets"]
    pin_nets = layout["pin_nets"]
    found = layout["members"]
    tied = {pin: 0 for pin in SCAN_CLOCK_PINS}
    totals = {"inputs": 0, "inputs_tied": 0, "outputs": 0, "outputs_open": 0}

    def master_of(name):
        return macros.get(found[name][0]) if name in found else None

    # Allowed connections of each group
    allowed = {}
    drivers = {}
    for group_name, group in groups.items():
        allowed[group_name] = set()
        drivers[group_name] = set()
        for name in group["ties"]:
            macro = master_of(name)
            if macro is None:
                continue
            outputs = signal_pins(macro, "OUTPUT")
            if len(outputs) != 1:
                problems.add("connection", f"tie {name} ({macro['name']}) has {len(outputs)} outputs in the LEF")
                continue
            item = (name, outputs[0])
            allowed[group_name].add(item)
            drivers[group_name].add(item)
            net = pin_nets.get(item)
            if net != members[name]["net"]:
                problems.add("connection", f"tie {name} pin {outputs[0]} is on "
                                           f"{'net ' + net if net else 'no net'}, the listing has net "
                                           f"{members[name]['net']}")
        for name in group["cells"]:
            macro = master_of(name)
            if macro is not None:
                allowed[group_name].update((name, pin) for pin in signal_pins(macro, "INPUT"))

    # Spare pins
    to_judge = {}
    for group_name, group in groups.items():
        for name in group["ties"]:
            to_judge.setdefault((members[name]["net"], group_name), name)
        for name in group["cells"]:
            macro = master_of(name)
            if macro is None:
                continue
            for pin in signal_pins(macro, "INPUT"):
                totals["inputs"] += 1
                net = pin_nets.get((name, pin))
                if (name, pin) in used:
                    continue
                if net is None:
                    problems.add("input", f"{name} pin {pin} (group {group_name}) is on no net, "
                                          f"it must be on its group's tie net")
                    continue
                to_judge.setdefault((net, group_name), f"{name} pin {pin}")
            for pin in signal_pins(macro, "OUTPUT"):
                totals["outputs"] += 1
                net = pin_nets.get((name, pin))
                if (name, pin) in used:
                    continue
                if net is None or len(nets[net]) == 1:
                    totals["outputs_open"] += 1
                    continue
                others = [f"{instance} {other}" for instance, other in nets[net]
                          if (instance, other) != (name, pin)]
                problems.add("output", f"{name} pin {pin} (group {group_name}) shares net {net} with "
                                       f"{', '.join(others[:4])}{' ...' if len(others) > 4 else ''}")

    # Tie nets
    good_nets = set()
    for (net, group_name), cause in to_judge.items():
        if net not in nets:
            problems.add("input", f"net {net} of {cause} is not in the layout's NETS")
            continue
        connections = nets[net]
        driving = [item for item in connections if item in drivers[group_name]]
        strangers = [f"{instance} {pin}" for instance, pin in connections
                     if (instance, pin) not in allowed[group_name]]
        if len(driving) != 1 or strangers:
            text = f"net {net} of {cause} (group {group_name})"
            if len(driving) != 1:
                text += f" has {len(driving)} drivers from its group's ties"
            if strangers:
                text += f"{' and' if len(driving) != 1 else ''} also connects " \
                        f"{', '.join(strangers[:4])}{' ...' if len(strangers) > 4 else ''}"
            problems.add("input", text)
        else:
            good_nets.add((net, group_name))

    for group_name, group in groups.items():
        for name in group["cells"]:
            macro = master_of(name)
            if macro is None:
                continue
            for pin in signal_pins(macro, "INPUT"):
                net = pin_nets.get((name, pin))
                if net is not None and (net, group_name) in good_nets:
                    totals["inputs_tied"] += 1
                    if pin in tied:
                        tied[pin] += 1

    # Pins that the ECO moved, spares and frozen cells alike
    for (name, pin), wanted in sorted(used.items()):
        net = pin_nets.get((name, pin))
        if (net or "").replace("\\", "") != wanted:
            problems.add("eco", f"{name} pin {pin} is on {'net ' + net if net else 'no net'}, "
                                f"the ECO's connections give net {wanted}")
    totals["used_pins"] = len(used)
    totals["used_cells"] = len({name for name, _ in used if name in members})

    # Pins unknown to the LEF
    for (name, pin), net in sorted(pin_nets.items()):
        macro = master_of(name)
        if macro is not None and pin not in macro["pins"]:
            problems.add("connection", f"net {net} connects {name} pin {pin}, which {macro['name']} lacks")
    return totals, tied


def centre(macros, master, x, y, orient):
    width, height = cell_size(macros[master])
    if orient in ROTATED:
        width, height = height, width
    return x + width / 2.0, y + height / 2.0


def check_distance(groups, complete, layout, macros, target_um, problems, report_only=False):
    units = layout["units"]
    found = layout["members"]
    reach = []
    for group_name in complete:
        sums = []
        differences = []
        for name in groups[group_name]["cells"]:
            master, _, location, orient = found[name]
            x, y = centre(macros, master, location[0] / units, location[1] / units, orient)
            sums.append(x + y)
            differences.append(x - y)
        if sums:
            reach.append((group_name, min(sums), max(sums), min(differences), max(differences)))

    cells = [item for item in layout["own"] if item[2] is not None]
    if not cells:
        problems.add("distance", "the layout holds no placed own cell")
        return None
    if not reach:
        problems.add("distance", "no complete spare group serves the own cells")
        return None

    # The largest Manhattan distance from a point to a set of points is set by
    # the extremes of x+y and x-y over the set, so each group costs four numbers.
    worst = (-1.0, None, None)
    total = 0.0
    beyond = 0
    beyond_box = None
    sizes = {}
    for name, master, x, y, orient in cells:
        size = sizes.get(master)
        if size is None:
            size = sizes[master] = cell_size(macros[master])
        width, height = (size[1], size[0]) if orient in ROTATED else size
        cx = x / units + width / 2.0
        cy = y / units + height / 2.0
        s = cx + cy
        d = cx - cy
        best = None
        best_group = None
        for group_name, low_sum, high_sum, low_difference, high_difference in reach:
            distance = max(s - low_sum, high_sum - s, d - low_difference, high_difference - d)
            if best is None or distance < best:
                best = distance
                best_group = group_name
        total += best
        if best > target_um:
            beyond += 1
            if beyond_box is None:
                beyond_box = [cx, cy, cx, cy]
            beyond_box = [min(beyond_box[0], cx), min(beyond_box[1], cy),
                          max(beyond_box[2], cx), max(beyond_box[3], cy)]
        if best > worst[0]:
            worst = (best, name, best_group)
    if worst[0] > target_um and not report_only:
        problems.add("distance", f"own cell {worst[1]} is {worst[0]:.1f} um from its nearest complete group "
                                 f"{worst[2]}, above the target of {target_um:g} um "
                                 f"({beyond} of {len(cells)} own cells beyond it)")
    return {"worst": worst, "mean": total / len(cells), "cells": len(cells), "beyond": beyond,
            "beyond_box": beyond_box}


def areas(members, layout, macros):
    spare_area = 0.0
    tie_area = 0.0
    for name, (master, _, _, _) in layout["members"].items():
        if name not in members or master not in macros:
            continue
        width, height = cell_size(macros[master])
        if members[name]["role"] == "tie":
            tie_area += width * height
        else:
            spare_area += width * height
    own_area = 0.0
    for _, master, _, _, _ in layout["own"]:
        width, height = cell_size(macros[master])
        own_area += width * height
    return spare_area, tie_area, own_area


# REPORT

def run(arguments):
    problems = Problems()
    table = []
    mix = read_mix(arguments.mix)
    macros, sites = read_lef(arguments.lef)
    for master in mix:
        if master not in macros:
            raise CheckError(f"--mix names {master}, which no LEF describes")
    groups, members = read_listing(arguments.listing, problems)
    listed_nets = {member["net"] for member in members.values() if member["net"]}
    used = read_connections(arguments.eco_connections, members, problems) if arguments.eco_connections else {}
    layout = read_layout(arguments.layout, macros, listed_nets, {name for name, _ in used})
    check_layout_file(layout, arguments.level, problems)

    check_members(members, layout, macros, arguments.vt, problems)
    complete = check_groups(groups, members, layout, macros, mix, problems)
    totals, tied = check_connections(groups, members, layout, macros, problems, used)
    # After a metal-only ECO a group serves further changes only if the ECO
    # left all of it, and the distance to such groups is reported, not judged.
    touched = {members[name]["group"] for name, _ in used if name in members}
    whole = [name for name in complete if name not in touched]
    reach = check_distance(groups, whole, layout, macros, arguments.target_um, problems, report_only=bool(used))

    spare_area, tie_area, own_area = 0.0, 0.0, 0.0
    if not layout["unknown_masters"]:
        spare_area, tie_area, own_area = areas(members, layout, macros)
    share = None
    if own_area > 0:
        share = 100.0 * (spare_area + tie_area) / own_area
        if not arguments.area_min_pct <= share <= arguments.area_max_pct:
            problems.add("area", f"the spares take {share:.2f}% of the own cell area, outside "
                                 f"{arguments.area_min_pct:g}% to {arguments.area_max_pct:g}%")
    elif not layout["unknown_masters"]:
        problems.add("area", "the layout holds no own cell area")

    free = 0.0
    for row in layout["rows"]:
        if row[1] not in sites:
            raise CheckError(f"row {row[0]} has site {row[1]}, which no LEF describes")
        width, height = sites[row[1]]
        free += row[5] * row[6] * width * height

    kinds = {kind: sum(1 for group in groups.values() if group["kind"] == kind) for kind in KINDS}
    cell_count = sum(len(group["cells"]) for group in groups.values())
    tie_count = sum(len(group["ties"]) for group in groups.values())
    table.append(f"spare check of {arguments.level}: {arguments.layout}, {arguments.listing}")
    table.append(f"{'groups':<22}{len(groups)} ({', '.join(f'{kind} {count}' for kind, count in kinds.items())}), "
                 f"{len(complete)} complete")
    if used:
        table.append(f"{'ECO':<22}{totals['used_pins']} pins moved, {totals['used_cells']} spares used in "
                     f"{len(touched)} groups ({', '.join(sorted(touched, key=lambda g: int(g[1:]) if g[1:].isdigit() else 0))}), "
                     f"{len(whole)} groups left whole")
    table.append(f"{'spare cells':<22}{cell_count} cells and {tie_count} ties listed, "
                 f"{len(layout['members'])} spare_ instances in the layout")
    table.append(f"{'spare area':<22}{spare_area + tie_area:.2f} um2 (cells {spare_area:.2f}, ties {tie_area:.2f})")
    table.append(f"{'own cell area':<22}{own_area:.2f} um2 in {len(layout['own'])} cells")
    table.append(f"{'spare share':<22}" + (f"{share:.2f}% (limits {arguments.area_min_pct:g}% to "
                                           f"{arguments.area_max_pct:g}%)" if share is not None else "not computed"))
    if reach:
        distance, cell, group_name = reach["worst"]
        table.append(f"{'worst distance':<22}{distance:.2f} um from {cell} to group {group_name} "
                     f"(target {arguments.target_um:g} um, {reach['beyond']} cells beyond)")
        if used and reach["beyond_box"]:
            box = reach["beyond_box"]
            table.append(f"{'short of the target':<22}{reach['beyond']} own cells, within x {box[0]:.1f} to "
                         f"{box[2]:.1f} um and y {box[1]:.1f} to {box[3]:.1f} um, lie farther than "
                         f"{arguments.target_um:g} um from every whole group")
        table.append(f"{'mean distance':<22}{reach['mean']:.2f} um to the nearest complete group, "
                     f"over {reach['cells']} own cells")
    else:
        table.append(f"{'worst distance':<22}not computed")
    if free > 0:
        base = own_area + layout["tap_area"]
        table.append(f"{'utilization':<22}{100.0 * base / free:.2f}% without spares, "
                     f"{100.0 * (base + spare_area + tie_area) / free:.2f}% with spares, over {free:.1f} um2")
        table.append(f"{'':<22}(own cells, spares and tap cells over the area of the rows)")
    else:
        problems.add("layout", "the rows leave no core area outside the macros")
    table.append(f"{'spare inputs':<22}{totals['inputs_tied']} of {totals['inputs']} tied within their group "
                 f"(SI {tied['SI']}, SE {tied['SE']}, CLK {tied['CLK']})")
    table.append(f"{'spare outputs':<22}{totals['outputs_open']} of {totals['outputs']} open")
    if used:
        table.append(f"{'':<22}besides the pins that the ECO moved, as its connections list them")
    elif totals["inputs"] and totals["inputs_tied"] == totals["inputs"] and totals["outputs_open"] == totals["outputs"]:
        table.append(f"{'':<22}so no spare is in a scan chain or on a clock tree (SI, SE and CLK are tied)")
    else:
        table.append(f"{'':<22}so some spares may join a scan chain or a clock tree, see the failures")
    return table, problems


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a routed layout against their listing.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--listing", required=True, help="spares.txt written by the insertion")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", required=True, help="'MASTER:COUNT ...' that every group must hold")
    parser.add_argument("--target-um", type=float, required=True)
    parser.add_argument("--area-min-pct", type=float, required=True)
    parser.add_argument("--area-max-pct", type=float, required=True)
    parser.add_argument("--vt", required=True)
    parser.add_argument("--eco-connections", help="the pins that a metal-only ECO moved, with their nets")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    try:
        table, problems = run(arguments)
        lines = table + list(problems.lines())
        count = problems.count()
    except CheckError as error:
        lines = [f"spare check of {arguments.level}: {arguments.layout}, {arguments.listing}",
                 f"SPARES FAIL parse: {error}"]
        count = 1
    lines.append(f"SPARES PASS {arguments.level}" if count == 0
                 else f"SPARES FAIL {arguments.level}: {count} problems")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 0 if count == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
