#!/usr/bin/env python3

import argparse
import re
import sys


def drop_port(text, port, source):
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    if not declaration.search(text):
        raise ValueError(f"no output {port} in {source}")
    text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)

    # The port leaves the module's port list, wherever it stands in it.
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise ValueError(f"{port} is not in the port list of {source}")
    names.remove(port)
    return text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]


def open_pin(text, module, pin, source):
    """Leaves one input pin of every instance of a module unconnected."""
    instance = re.compile(r"^(\s*" + re.escape(module) + r"\s+\S+\s*\()(.*?)(\);)", re.M | re.S)
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\([^()]*\)")
    opened = 0

    def unhook(match):
        nonlocal opened
        body, count = connection.subn(f".{pin}()", match.group(2))
        opened += count
        return match.group(1) + body + match.group(3)

    text = instance.sub(unhook, text)
    if not opened:
        raise ValueError(f"no instance of {module} in {source} has its pin {pin} connected")
    return text, opened


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("ports", nargs="*", help="outputs that leave the top module")
    parser.add_argument("--open", action="append", default=[], metavar="MODULE.PIN",
                        help="an input pin that every instance of MODULE leaves unconnected")
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()
    try:
        for port in arguments.ports:
            text = drop_port(text, port, arguments.netlist)
        for item in arguments.open:
            module, _, pin = item.partition(".")
            text, opened = open_pin(text, module, pin, arguments.netlist)
            print(f"drop_ports: {pin} of {opened} instances of {module} left open")
    except ValueError as error:
        print(f"drop_ports: {error}")
        return 1
    open(arguments.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
