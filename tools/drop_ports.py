#!/usr/bin/env python3
"""Netlist filter: the named output ports of the first module become plain wires."""

import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header[1].split(",")]
kept = ", ".join(port for port in ports if port not in names)
text = text[:header.start(1)] + kept + text[header.end(1):]

# turn each declaration into a wire
for name in names:
    pattern = rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;"
    text, count = re.subn(pattern, rf"\1wire\2{name};", text, count=1, flags=re.M)
    if not count:
        sys.exit(f"drop_ports: no output {name}")
sys.stdout.write(text)
