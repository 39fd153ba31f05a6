#!/usr/bin/env python3
"""Compare the placement and wiring of two DEF files of one design, before and after a metal-only ECO."""

import argparse
import collections
import re
import sys

FILL_TAP = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS")
# Sections that a metal-only ECO must leave as they are, line for line.
FROZEN_SECTIONS = ("HEADER", "REGIONS", "PINS", "BLOCKAGES", "GROUPS")


class DefError(Exception):
    pass


def statements(lines, section):
    """The section's statements, each as its token list from '-' to ';'."""
    tokens = []
    for line in lines:
        for token in line.split():
            if not tokens and token != "-":
                raise DefError(f"{section}: unexpected '{token}' outside a statement")
            tokens.append(token)
            if token == ";":
                yield tokens
                tokens = []
    if tokens:
        raise DefError(f"{section}: statement without ';': {' '.join(tokens[:6])}")


def read_sections(path):
    """The DEF's text by section; everything outside the sections is the header."""
    sections = collections.defaultdict(list)
    current = "HEADER"
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current == "HEADER" and words[0] in SECTIONS:
                current = words[0]
                continue
            if current != "HEADER" and words[0] == "END" and len(words) > 1 and words[1] == current:
                current = "HEADER"
                continue
            if words[0] == "END" and words[1:] == ["DESIGN"]:
                continue
            sections[current].append(line.rstrip("\n"))
    if current != "HEADER":
        raise DefError(f"{path}: section {current} has no END")
    return sections


def point(tokens, index, last):
    """A point '( x y [ext] )' at tokens[index], with '*' taken from the last point."""
    if tokens[index] != "(":
        raise DefError(f"expected '(' at '{' '.join(tokens[index:index + 4])}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"bad point {' '.join(tokens[index:end + 1])}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 and values[2] != "*" else None
    return (x, y, extension), end + 1


class Wiring:
    """Canonical wiring elements of nets, each with the layer that it counts on."""

    def __init__(self, via_cuts):
        self.via_cuts = via_cuts

    def via_layer(self, name):
        if name not in self.via_cuts:
            raise DefError(f"via {name} is defined neither in the DEF nor in the LEF files")
        return self.via_cuts[name]

    def path(self, tokens, index, special):
        """Elements of one path from its layer name on; returns them and the index after the path."""
        layer = tokens[index]
        index += 1
        attributes = []
        if special:
            attributes.append(tokens[index])  # width
            index += 1
        elements = []
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("NEW", ";"):
                break
            if token == "+":
                keyword = tokens[index + 1]
                if special and keyword in ("SHAPE", "MASK", "STYLE"):
                    attributes.append(f"{keyword}={tokens[index + 2]}")
                    index += 3
                    continue
                break
            if token == "TAPER":
                attributes.append(token)
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                attributes.append(f"{token}={tokens[index + 1]}")
                index += 2
            elif token == "(":
                here, index = point(tokens, index, last)
                if last is not None:
                    ends = sorted([last, here], key=repr)
                    elements.append((layer, ("WIRE", *attributes, *ends[0], *ends[1])))
                last = here
            elif token == "RECT" and tokens[index + 1] == "(":
                end = tokens.index(")", index + 1)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:end])
                elements.append((layer, ("RECT", *attributes, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                index = end + 1
            elif token == "VIRTUAL":
                here, index = point(tokens, index + 1, last)
                last = here
            elif token == "DO":
                # A via array: DO n BY m STEP dx dy.
                elements[-1] = (elements[-1][0], elements[-1][1] + tuple(tokens[index:index + 7]))
                index += 7
            elif re.match(r"^[A-Za-z_]", token):
                if last is None:
                    raise DefError(f"via {token} before any point")
                elements.append((self.via_layer(token), ("VIA", token, last[0], last[1])))
                index += 1
            else:
                raise DefError(f"unexpected '{token}' in the wiring")
        if special and last is not None and not elements:
            elements.append((layer, ("POINT", *attributes, last[0], last[1])))
        return elements, index

    def net(self, tokens, special):
        """Connections, options and wiring elements of one NETS or SPECIALNETS statement."""
        name = tokens[1]
        index = 2
        connections = []
        while tokens[index] == "(":
            end = tokens.index(")", index)
            connections.append(tuple(tokens[index + 1:end]))
            index = end + 1
        options = []
        elements = []
        while index < len(tokens) and tokens[index] != ";":
            if tokens[index] != "+":
                raise DefError(f"net {name}: unexpected '{tokens[index]}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                if keyword == "SHIELD":
                    index += 1
                while True:
                    path, index = self.path(tokens, index, special)
                    elements.extend(path)
                    if tokens[index] != "NEW":
                        break
                    index += 1
            elif keyword == "RECT" and special:
                layer = tokens[index]
                index += 1
                attributes = []
                while tokens[index] == "+":
                    attributes.append(f"{tokens[index + 1]}={tokens[index + 2]}")
                    index += 3
                first, index = point(tokens, index, None)
                second, index = point(tokens, index, None)
                elements.append((layer, ("SPECIALRECT", *attributes, *first[:2], *second[:2])))
            elif keyword == "POLYGON" and special:
                layer = tokens[index]
                end = tokens.index("+", index) if "+" in tokens[index:] else len(tokens) - 1
                elements.append((layer, ("POLYGON", *tokens[index + 1:end])))
                index = end
            else:
                start = index
                while index < len(tokens) and tokens[index] not in ("+", ";"):
                    index += 1
                options.append((keyword, *tokens[start:index]))
        return name, tuple(sorted(connections)), tuple(options), tuple(sorted(elements, key=repr))


def via_cut_layers(sections, lef_files):
    """Each via's cut layer, from the LEF files' VIA blocks and the DEF's VIAS."""
    cut_layers = set()
    via_layers = {}
    for lef in lef_files:
        with open(lef) as stream:
            layer = None
            via = None
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1] == "CUT":
                    cut_layers.add(layer)
                elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    via_layers[via] = []
                elif via and words[0] == "LAYER":
                    via_layers[via].append(words[1])
                elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
    for tokens in statements(sections["VIAS"], "VIAS"):
        name = tokens[1]
        layers = []
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                layers.extend(tokens[index + 1:index + 4])
            elif token == "RECT":
                layers.append(tokens[index + 1])
        via_layers[name] = layers
    if not cut_layers:
        raise DefError("no cut layer in the LEF files: give the technology LEF")
    cuts = {}
    for via, layers in via_layers.items():
        found = sorted(set(layers) & cut_layers)
        if len(found) == 1:
            cuts[via] = found[0]
    return cuts


def components(sections):
    """Each component's master, status, location, orientation and its statement's text."""
    result = {}
    for tokens in statements(sections["COMPONENTS"], "COMPONENTS"):
        name, master = tokens[1], tokens[2]
        status = location = orient = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                status = token
                location = (int(tokens[index + 2]), int(tokens[index + 3]))
                orient = tokens[index + 5]
            elif token == "UNPLACED" and tokens[index - 1] == "+":
                status = token
        result[name] = (master, status, location, orient, " ".join(tokens))
    return result


def nets(sections, section, wiring):
    result = {}
    for tokens in statements(sections[section], section):
        name, connections, options, elements = wiring.net(tokens, special=(section == "SPECIALNETS"))
        result[name] = (connections, options, elements, " ".join(tokens))
    return result


def read_connections(path):
    """(instance, pin, net) of each line of a connection file."""
    result = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 3:
                raise DefError(f"{path} line {number}: expected <instance> <pin> <net>")
            result.append(tuple(fields))
    return result


def layer_counts(elements):
    counts = collections.Counter()
    for layer, _ in elements:
        counts[layer] += 1
    return counts


def element_changes(before, after):
    """Per layer, the elements only before and only after."""
    old = collections.Counter(before)
    new = collections.Counter(after)
    return layer_counts((old - new).elements()), layer_counts((new - old).elements())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("eco", help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for the vias' cut layers")
    parser.add_argument("--connections", help="the ECO's connection file: its nets, and the old nets of its pins, count as touched")
    parser.add_argument("--held-layers", nargs="*", default=[], help="layers whose special wiring must not change, for the report")
    parser.add_argument("--max-rerouted", type=int, help="most nets, touched and others, whose wiring may change")
    parser.add_argument("--list", type=int, default=20, help="how many changed nets of each kind to name")
    args = parser.parse_args()

    try:
        start_sections = read_sections(args.start)
        eco_sections = read_sections(args.eco)
        wiring = Wiring({**via_cut_layers(start_sections, args.lef), **via_cut_layers(eco_sections, args.lef)})
        start_cells = components(start_sections)
        eco_cells = components(eco_sections)
        start_special = nets(start_sections, "SPECIALNETS", wiring)
        eco_special = nets(eco_sections, "SPECIALNETS", wiring)
        start_nets = nets(start_sections, "NETS", wiring)
        eco_nets = nets(eco_sections, "NETS", wiring)
        connections = read_connections(args.connections) if args.connections else []
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"DEF DIFF ERROR {error}")
        return 2

    failures = []

    # COMPONENTS
    added = sorted(set(eco_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(eco_cells))
    resized, moved, restated, retexted = [], [], [], []
    for name in sorted(set(start_cells) & set(eco_cells)):
        old, new = start_cells[name], eco_cells[name]
        if old[0] != new[0]:
            resized.append(name)
        if old[2:4] != new[2:4]:
            moved.append(name)
        if old[1] != new[1]:
            restated.append(name)
        if old[4] != new[4]:
            retexted.append(name)
    changed_cells = set(added) | set(removed) | set(resized) | set(moved) | set(restated) | set(retexted)
    fill_tap = sorted(name for name in changed_cells
                      if FILL_TAP.match((start_cells.get(name) or eco_cells.get(name))[0]))
    print(f"components: {len(start_cells)} before, {len(eco_cells)} after")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                         ("status changed", restated), ("statement text changed", retexted),
                         ("fill or tap cells changed", fill_tap)):
        print(f"  {label}: {len(names)}" + (f" ({', '.join(names[:args.list])})" if names else ""))
        if names:
            failures.append(f"components {label}")

    # FROZEN SECTIONS
    for section in FROZEN_SECTIONS:
        same = start_sections[section] == eco_sections[section]
        print(f"section {section}: {'identical' if same else 'differs'}")
        if not same:
            failures.append(f"section {section} changed")
    for section in ("VIAS", "NONDEFAULTRULES"):
        same = start_sections[section] == eco_sections[section]
        print(f"section {section}: {'identical' if same else 'differs'}")

    # SPECIAL NETS
    print(f"special nets: {len(start_special)} before, {len(eco_special)} after")
    held = set(args.held_layers)
    for name in sorted(set(start_special) | set(eco_special)):
        if name not in start_special or name not in eco_special:
            print(f"  {name}: only in one DEF")
            failures.append(f"special net {name} added or removed")
            continue
        old, new = start_special[name], eco_special[name]
        gone, came = element_changes(old[2], new[2])
        layers = sorted(set(layer_counts(old[2])) | set(layer_counts(new[2])))
        text = "identical text" if old[3] == new[3] else "text differs"
        print(f"  {name}: {len(old[2])} shapes before, {len(new[2])} after, {text}")
        for layer in layers:
            mark = " (held)" if layer in held else ""
            print(f"    {layer}{mark}: {layer_counts(old[2])[layer]} shapes, -{gone[layer]} +{came[layer]}")
        if gone or came or old[:2] != new[:2] or old[3] != new[3]:
            failures.append(f"special net {name} changed")
        for layer in held:
            if gone[layer] or came[layer]:
                failures.append(f"special net {name} changed on held layer {layer}")

    # SIGNAL NETS
    touched = set()
    for instance, pin, net in connections:
        touched.add(net)
        for name, (net_connections, _, _, _) in start_nets.items():
            if (instance, pin) in net_connections:
                touched.add(name)
                break
    created = sorted(set(eco_nets) - set(start_nets))
    deleted = sorted(set(start_nets) - set(eco_nets))
    rewired = {"touched": [], "other": []}
    reconnected_other = []
    for name in sorted(set(start_nets) & set(eco_nets)):
        old, new = start_nets[name], eco_nets[name]
        kind = "touched" if name in touched else "other"
        if old[0] != new[0] and kind == "other":
            reconnected_other.append(name)
        if old[2] != new[2]:
            rewired[kind].append(name)
    for name in created:
        if eco_nets[name][2]:
            rewired["touched" if name in touched else "other"].append(name)
        if name not in touched:
            reconnected_other.append(name)
    print(f"nets: {len(start_nets)} before, {len(eco_nets)} after, {len(created)} created, {len(deleted)} deleted")
    print(f"  touched by the connection file: {len(touched)}")
    for kind in ("touched", "other"):
        names = rewired[kind]
        clocks = [name for name in names if ("USE", "CLOCK") in (eco_nets.get(name) or start_nets[name])[1]]
        print(f"  wiring changed, {kind}: {len(names)}, of which clock nets {len(clocks)}")
        layer_gone, layer_came = collections.Counter(), collections.Counter()
        for name in names:
            gone, came = element_changes(start_nets[name][2] if name in start_nets else (), eco_nets[name][2])
            layer_gone.update(gone)
            layer_came.update(came)
        if names:
            print("    shapes by layer: " + ", ".join(f"{layer} -{layer_gone[layer]} +{layer_came[layer]}"
                                                       for layer in sorted(set(layer_gone) | set(layer_came))))
            print(f"    {', '.join(names[:args.list])}" + (" ..." if len(names) > args.list else ""))
    rerouted = len(rewired["touched"]) + len(rewired["other"])
    print(f"  rerouted in all: {rerouted}")
    if reconnected_other or deleted:
        print(f"  connections changed outside the connection file: {', '.join((reconnected_other + deleted)[:args.list])}")
        failures.append("nets changed connections outside the connection file")
    if args.max_rerouted is not None and rerouted > args.max_rerouted:
        failures.append(f"{rerouted} nets rerouted, over {args.max_rerouted}")

    for failure in failures:
        print(f"DEF DIFF FAIL {failure}")
    if failures:
        return 1
    print("DEF DIFF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
