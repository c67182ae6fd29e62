#!/usr/bin/env python3
"""Netlist filter: named output ports of the first module become plain wires, and named instance pins are cut."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("outputs", nargs="*", help="output ports that become wires")
parser.add_argument("--cut", action="append", default=[], metavar="INSTANCE.PIN[=PORT]",
                    help="leave the pin unconnected; with PORT, a new input drives its net")
arguments = parser.parse_args()
text = sys.stdin.read()


def closing(text, start):
    """Index of the parenthesis that closes the one before start, stepping over escaped names."""
    depth = 1
    index = start
    while depth:
        char = text[index]
        if char == "\\":
            index = re.compile(r"\s").search(text, index).end()
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        index += 1
    return index - 1


def add_port(text, name):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    text = text[:header.end(1)] + f", {name}" + text[header.end(1):]
    end = text.index(";", header.start()) + 1
    return text[:end] + f"\n  input {name};" + text[end:]


# cut instance pins
for item in arguments.cut:
    target, _, port = item.partition("=")
    instance, pin = target.rsplit(".", 1)
    match = re.search(rf"(?:^|\s){re.escape(instance)}\s*\(", text, re.M)
    if not match:
        sys.exit(f"drop_ports: no instance {instance}")
    block_end = closing(text, match.end())
    connection = re.compile(rf"\.{re.escape(pin)}\s*\(").search(text, match.end(), block_end)
    if not connection:
        sys.exit(f"drop_ports: no pin {pin} on {instance}")
    net_end = closing(text, connection.end())
    net = text[connection.end():net_end].strip()
    text = text[:connection.end()] + text[net_end:]
    if port:
        if not net:
            sys.exit(f"drop_ports: pin {pin} on {instance} drives nothing")
        text = add_port(text, port)
        last = text.index("endmodule")
        text = text[:last] + f"  assign {net} = {port};\n" + text[last:]

# drop output ports
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header[1].split(",")]
kept = ", ".join(port for port in ports if port not in arguments.outputs)
text = text[:header.start(1)] + kept + text[header.end(1):]

# turn each declaration into a wire
for name in arguments.outputs:
    pattern = rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;"
    text, count = re.subn(pattern, rf"\1wire\2{name};", text, count=1, flags=re.M)
    if not count:
        sys.exit(f"drop_ports: no output {name}")
sys.stdout.write(text)
