"""Tables of power, cells added and cells resized, by class and place, for a layout."""

import argparse
import re
import sys
from collections import Counter, defaultdict

SYNTHESIZED_GATE = re.compile(r"^_\d+_$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILLER = re.compile(r"^FILLER")
FLIP_FLOP = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
DRIVE = re.compile(r"x\d*p?\d+[A-Za-z]*$")
THRESHOLD = re.compile(r"_(L|SL|R)$")

# Names that the place-and-route steps give the cells they add. Rebuffers that
# the placed layout already holds come from timing-driven placement, which
# buffers for slew, load and fanout, and the rest from the setup repair.
ADDED_NAMES = [
    ("clock tree", re.compile(r"^(clkbuf|clkload)_")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("setup repair", re.compile(r"^(rebuffer|split|remap)\d+$")),
    ("electrical repair, ports and limits",
     re.compile(r"^(input|output|max_length|max_cap|load_slew|wire|fanout)\d+$|_port_buffer\d*$|_driver(_\d+)?$")),
]
# The placement script's owner rule ignores these inputs: a register is not
# owned through its scan or clock pins.
IGNORED_LOAD_PINS = {"SI", "SE", "CLK"}

CLASS_ORDER = ["flip-flops", "clock gates", "clock-tree buffers", "hold repair", "setup repair",
               "electrical repair, timing-driven placement", "electrical repair, ports and limits", "logic",
               "hardened blocks", "physical"]


def fail(message):
    sys.exit(f"power_breakdown: FAIL, {message}")


def plain(name):
    return name.replace("\\", "").strip()


# INPUTS
def read_lefs(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"area": 0.0, "size": (0.0, 0.0), "block": False, "outputs": set(), "clocks": set(),
                                    "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    cells[macro]["block"] = True
                elif words[0] == "SIZE" and pin is None:
                    cells[macro]["area"] = float(words[1]) * float(words[3])
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    cells[macro]["outputs"].add(pin)
                elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                    cells[macro]["clocks"].add(pin)
                elif words[0] == "RECT" and pin is not None and pin not in cells[macro]["pins"]:
                    left, bottom, right, top = (float(word) for word in words[1:5])
                    cells[macro]["pins"][pin] = ((left + right) / 2, (bottom + top) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return cells


def read_netlist(path):
    """Each instance's master and its pins' nets, from a flat structural netlist."""
    instances = {}
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            if statement and not re.match(r"(module|input|output|inout|wire)\b", statement):
                fail(f"{path}: unparsed statement '{statement[:80]}'")
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()\s]*)\s*\)", body):
            if net.strip():
                pins[pin] = plain(net)
        instances[plain(name)] = (master, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_power(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: unparsed line '{line.strip()}'")
            rows[plain(fields[0])] = (fields[1], [float(value) * 1e3 for value in fields[2:]])
    return rows


def read_def(path, names_only=False):
    """Components with their origins, and the fences with their members."""
    places, regions, groups = {}, {}, {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "REGIONS", "GROUPS"):
                section = words[0]
                continue
            if words[:1] == ["END"] and words[1:2] == [section]:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                name = plain(words[1])
                if names_only:
                    places[name] = None
                    continue
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
                places[name] = (int(match.group(1)), int(match.group(2))) if match else None
            elif section == "REGIONS" and not names_only:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                regions[words[1]] = numbers[:4]
            elif section == "GROUPS" and not names_only:
                members = []
                for word in words[2:]:
                    if word in ("+", ";"):
                        break
                    members.append(plain(word))
                groups[words[1]] = members
    if not places:
        fail(f"{path}: no components")
    return places, regions, groups


# CLASSES
class Design:
    def __init__(self, netlist, cells, clock_ports, level, synthesized):
        self.netlist = netlist
        self.cells = cells
        self.level = level
        self.synthesized = synthesized
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        for name, (master, pins) in netlist.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"no LEF view of {master} ({name})")
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.outputs[name].append(net)
                else:
                    clock = pin in cell["clocks"] or (cell["block"] and pin in clock_ports)
                    self.loads[net].append((name, pin, clock))
        self.units = {}
        for name, (master, _) in netlist.items():
            if cells[master]["block"]:
                self.units[name] = master
            elif name in synthesized and not SYNTHESIZED_GATE.match(name):
                self.units[name] = name.split(".")[0] if "." in name else level

    def owner(self, start):
        """The unit that most of a cell's loads belong to, as the placement script's owner rule finds it."""
        if start in self.units:
            return self.units[start]
        self.units[start] = ""
        stack = [(start, iter(self.load_cells(start)), Counter())]
        while stack:
            name, loads, votes = stack[-1]
            descended = False
            for load in loads:
                if load not in self.units:
                    self.units[load] = ""
                    stack.append((load, iter(self.load_cells(load)), Counter()))
                    descended = True
                    break
                if self.units[load]:
                    votes[self.units[load]] += 1
            if descended:
                continue
            stack.pop()
            most = max(votes.values(), default=0)
            unit = next((candidate for candidate, count in votes.items() if count == most), "")
            self.units[name] = unit
            if stack and unit:
                stack[-1][2][unit] += 1
        return self.units[start]

    def load_cells(self, name):
        for net in self.outputs[name]:
            for load, pin, _ in self.loads[net]:
                if pin not in IGNORED_LOAD_PINS:
                    yield load

    def clock_buffers(self, named):
        """Buffers and inverters whose every load is a clock pin or another such cell."""
        clock = set(named)
        candidates = [name for name, (master, _) in self.netlist.items() if BUFFER.match(master)]
        changed = True
        while changed:
            changed = False
            for name in candidates:
                if name in clock:
                    continue
                loads = [load for net in self.outputs[name] for load in self.loads[net]]
                if loads and all(is_clock or load in clock for load, _, is_clock in loads):
                    clock.add(name)
                    changed = True
        return clock


def classify(design, placed_names):
    classes = {}
    added_cause = {}
    for name, (master, _) in design.netlist.items():
        if design.cells[master]["block"]:
            classes[name] = "hardened blocks"
        elif PHYSICAL.match(master):
            classes[name] = "physical"
        elif FLIP_FLOP.match(master):
            classes[name] = "flip-flops"
        elif CLOCK_GATE.match(master):
            classes[name] = "clock gates"
        elif name not in design.synthesized:
            cause = next((cause for cause, pattern in ADDED_NAMES if pattern.search(name)), None)
            if cause is None:
                fail(f"no class for the added cell {name} ({master}); name its pattern in ADDED_NAMES")
            if cause == "setup repair" and name.startswith("rebuffer") and name in placed_names:
                cause = "electrical repair, timing-driven placement"
            added_cause[name] = cause
            classes[name] = {"clock tree": "clock-tree buffers"}.get(cause, cause)
        else:
            classes[name] = "logic"
    named_clock = [name for name, cause in added_cause.items() if cause == "clock tree"]
    for name in design.clock_buffers(named_clock):
        if classes[name] not in ("flip-flops", "clock gates"):
            classes[name] = "clock-tree buffers"
    return classes


# PLACES
def column_places(design, places, regions, groups, correlation_column):
    """Column fence, spine band between the tile rows, or outside, for each cell."""
    member = {}
    for group, names in groups.items():
        label = group.replace("_", " ")
        if group == f"column_{correlation_column}":
            label += ", correlation"
        for name in names:
            member[name] = label
    low = min(box[1] for box in regions.values())
    high = max(box[3] for box in regions.values())
    result = {}
    for name in places:
        if name in member:
            result[name] = member[name]
        elif places.get(name) and low <= places[name][1] < high:
            result[name] = "spine"
        else:
            result[name] = "outside"
    order = sorted({label for label in member.values()}, key=lambda label: int(re.search(r"\d+", label).group()))
    return result, order + ["spine", "outside"]


def unit_places(design):
    result = {name: design.owner(name) or "no unit" for name in design.netlist}
    order = sorted({unit for unit in result.values()} - {"no unit"}) + ["no unit"]
    return result, order


# TABLES
def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def power_table(design, classes, power, title):
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (master, figures) in power.items():
        label = classes.get(name)
        if label is not None and design.netlist[name][0] != master:
            fail(f"{name} is {master} in the power table and {design.netlist[name][0]} in the netlist")
        if label is None:
            if not PHYSICAL.match(master):
                fail(f"{name} ({master}) of the power table is not in the netlist")
            label = "physical"
        if label == "logic":
            label = f"logic, {design.owner(name) or 'no unit'}"
        row = totals[label]
        row[0] += 1
        row[1] += design.cells[master]["area"] if master in design.cells else 0.0
        for index, value in enumerate(figures):
            row[2 + index] += value
    missing = [name for name in design.netlist if name not in power]
    if missing:
        fail(f"{len(missing)} cells of the netlist are not in the power table, first {missing[0]}")
    grand = sum(row[5] for row in totals.values())

    def rank(label):
        base = "logic" if label.startswith("logic, ") else label
        return (CLASS_ORDER.index(base), label == "logic, no unit", label)

    rows = []
    for label in sorted(totals, key=rank):
        row = totals[label]
        rows.append([label, str(row[0]), f"{row[1]:.1f}", f"{row[2]:.3f}", f"{row[3]:.3f}", f"{row[4]:.4f}",
                     f"{row[5]:.3f}", f"{100 * row[5] / grand:.1f}" if grand else "0.0"])
    sums = [sum(totals[label][index] for label in totals) for index in range(6)]
    rows.append(["total", str(sums[0]), f"{sums[1]:.1f}", f"{sums[2]:.3f}", f"{sums[3]:.3f}", f"{sums[4]:.4f}",
                 f"{sums[5]:.3f}", "100.0"])
    header = ["Class", "Cells", "Area (um²)", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
              "Share (%)"]
    return list_table(title, header, rows)


def added_table(design, classes, places, order, synthesized, power, title):
    # Tap and edge cells may be in the power table alone, since a netlist written
    # for simulation leaves them out.
    counts = defaultdict(Counter)
    for name, (master, _) in power.items():
        if name in synthesized or FILLER.match(master):
            continue
        counts[classes.get(name, "physical")][places.get(name, "no unit")] += 1
    rows = []
    for label in [label for label in CLASS_ORDER if label in counts]:
        row = counts[label]
        rows.append([label] + [str(row[place]) for place in order] + [str(sum(row.values()))])
    column_totals = [sum(counts[label][place] for label in counts) for place in order]
    rows.append(["total"] + [str(total) for total in column_totals] + [str(sum(column_totals))])
    removed = sum(1 for name, master in synthesized.items() if name not in design.netlist)
    note = (f"Fill cells are left out. {removed} synthesized cells are not in the layout, "
            "removed or rebuilt by the repairs.\n")
    return list_table(title, ["Cause"] + order + ["Total"], rows) + "\n" + note


def added_power_table(design, classes, power, synthesized, title):
    totals = defaultdict(lambda: defaultdict(float))
    for name, (master, figures) in power.items():
        if name in synthesized or name not in design.netlist or PHYSICAL.match(master):
            continue
        totals[classes[name]][design.owner(name) or "no unit"] += figures[3]
    units = sorted({unit for row in totals.values() for unit in row} - {"no unit"}) + ["no unit"]
    rows = []
    for label in [label for label in CLASS_ORDER if label in totals]:
        row = totals[label]
        rows.append([label] + [f"{row[unit]:.3f}" for unit in units] + [f"{sum(row.values()):.3f}"])
    column_totals = [sum(totals[label][unit] for label in totals) for unit in units]
    rows.append(["total"] + [f"{total:.3f}" for total in column_totals] + [f"{sum(column_totals):.3f}"])
    return list_table(title, ["Cause"] + units + ["Total"], rows)


# The kit's large clock inverters are inverters of another name.
FUNCTION_ALIASES = {"CKINVDC": "INV"}


def function(master):
    base = DRIVE.sub("", master.split("_ASAP7")[0])
    return FUNCTION_ALIASES.get(base, base)


def resized_table(design, synthesized, title):
    # A flip-flop swapped for its scan twin counts first as a swap to the twin
    # of the same drive, and then as resized from the twin.
    kinds = defaultdict(lambda: [0, 0, 0, 0, 0.0, 0.0])
    for name, before in synthesized.items():
        if name not in design.netlist:
            continue
        after = design.netlist[name][0]
        if after == before:
            continue
        group = 1 if FLIP_FLOP.match(before) else 2 if CLOCK_GATE.match(before) else 3
        reference = before
        if before.startswith("DFFHQN") and after.startswith("SDFH"):
            reference = before.replace("DFFHQN", "SDFH", 1)
            if reference not in design.cells:
                fail(f"no scan twin {reference} of {before}")
            add_kind(kinds["scan swap to the twin"], group, design.cells[before]["area"], design.cells[reference]["area"])
            if reference == after:
                continue
        area_before, area_after = design.cells[reference]["area"], design.cells[after]["area"]
        if function(reference) != function(after):
            kind = "other function"
        elif area_after > area_before + 1e-9:
            kind = "larger"
        elif area_after < area_before - 1e-9:
            kind = "smaller"
        elif THRESHOLD.search(reference).group(1) != THRESHOLD.search(after).group(1):
            kind = "threshold voltage only"
        else:
            kind = "other"
        add_kind(kinds[kind], group, area_before, area_after)
    order = ["scan swap to the twin", "larger", "smaller", "threshold voltage only", "other function", "other"]
    rows = []
    for kind in [kind for kind in order if kind in kinds]:
        row = kinds[kind]
        rows.append([kind] + [str(count) for count in row[:4]] + [f"{row[4]:.1f}", f"{row[5]:.1f}",
                                                                   f"{row[5] - row[4]:+.1f}"])
    header = ["Change", "Cells", "Flip-flops", "Clock gates", "Logic", "Area before (um²)", "Area after (um²)",
              "Change (um²)"]
    return list_table(title, header, rows)


def add_kind(row, group, area_before, area_after):
    row[0] += 1
    row[group] += 1
    row[4] += area_before
    row[5] += area_after


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="per-instance power table")
    parser.add_argument("--netlist", required=True, help="the layout's netlist")
    parser.add_argument("--synth", required=True, help="the synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and block LEF files")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, for the top's places")
    parser.add_argument("--placed", help="DEF of the placed layout, before the clock tree")
    parser.add_argument("--level", required=True)
    parser.add_argument("--clock-ports", nargs="*", default=[], help="clock pins of hardened blocks")
    parser.add_argument("--correlation-column", type=int)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", help="reStructuredText file, else standard output")
    arguments = parser.parse_args()

    cells = read_lefs(arguments.lef)
    netlist = read_netlist(arguments.netlist)
    synthesized = {name: master for name, (master, _) in read_netlist(arguments.synth).items()}
    power = read_power(arguments.power)
    design = Design(netlist, cells, set(arguments.clock_ports), arguments.level, synthesized)
    placed_names = set(read_def(arguments.placed, names_only=True)[0]) if arguments.placed else set()
    classes = classify(design, placed_names)

    regions = {}
    if arguments.def_file:
        places, regions, groups = read_def(arguments.def_file)
        absent = [name for name in netlist if name not in places]
        if absent:
            fail(f"{len(absent)} cells of the netlist are not in the DEF, first {absent[0]}")
    if regions:
        cell_places, order = column_places(design, places, regions, groups, arguments.correlation_column)
        by = "place"
    else:
        cell_places, order = unit_places(design)
        by = "unit"

    text = power_table(design, classes, power, f"Power by class, {arguments.title}")
    text += "\n" + added_table(design, classes, cell_places, order, synthesized, power,
                               f"Cells added after synthesis, by cause and {by}, {arguments.title}")
    text += "\n" + added_power_table(design, classes, power, synthesized,
                                     f"Power of the added cells in mW, by cause and unit, {arguments.title}")
    text += "\n" + resized_table(design, synthesized, f"Cells resized after synthesis, {arguments.title}")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        print(f"{arguments.out}: {len(power)} cells, {sum(row[1][3] for row in power.values()):.3f} mW, "
              f"{sum(1 for name, row in power.items() if name not in synthesized and not FILLER.match(row[0]))} "
              "added after synthesis, fill cells left out")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
