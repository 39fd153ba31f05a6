import gzip
import re

# LIBERTY PIN DIRECTIONS
def pin_directions(liberty_files):
    directions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


# NETLIST
token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|[(){},;.:\[\]]|\d+")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in token_pattern.findall(text):
        if token.startswith("\\"):
            yield token[1:]
        else:
            yield re.sub(r"\s+", "", token)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.wires = {}
        self.instances = []  # (type, name, {pin: [bits]})


def expand(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0], value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    width = int(width)
    return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


def parse(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0

    def take():
        nonlocal position
        token = stream[position]
        position += 1
        return token

    def peek():
        return stream[position]

    def bits_of(module):
        token = take()
        if token == "{":
            result = []
            while True:
                result += bits_of(module)
                token = take()
                if token == "}":
                    return result
        if "'" in token:
            return constant_bits(token)
        if peek() == "[":
            take()
            high = int(take())
            separator = take()
            if separator == ":":
                low = int(take())
                take()
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            return [f"{token}[{high}]"]
        return expand(token, module.ranges)

    while position < len(stream):
        token = take()
        if token != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        if peek() == "(":
            take()
            while True:
                token = take()
                if token == ")":
                    break
                if token != ",":
                    module.ports.append(token)
        take()
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take()
                    msb = int(take())
                    take()
                    lsb = int(take())
                    take()
                    width = (msb, lsb)
                while True:
                    name = take()
                    if width:
                        module.ranges[name] = width
                    if token != "wire":
                        module.directions[name] = token
                    if take() == ";":
                        break
                continue
            if token == "assign":
                left = bits_of(module)
                take()
                right = bits_of(module)
                take()
                for target, source in zip(left, right):
                    module.instances.append(("assign", f"assign_{target}", {"A": [source], "Y": [target]}))
                continue
            cell_type = token
            name = take()
            take()
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                pin = take()
                take()
                if peek() == ")":
                    take()
                    pins[pin] = []
                    continue
                pins[pin] = bits_of(module)
                take()
            take()
            module.instances.append((cell_type, name, pins))
    return modules


def parse_header(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    match = re.search(r"module\s+(\w+)\s*\(([^)]*)\)\s*;", text)
    module = Module(match.group(1))
    module.ports = [port.strip() for port in match.group(2).split(",")]
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+:\d+)\]\s+)?(\w+)\s*;", text, flags=re.M):
        module.directions[name] = direction
        if width:
            msb, lsb = width.split(":")
            module.ranges[name] = (int(msb), int(lsb))
    return {module.name: module}
