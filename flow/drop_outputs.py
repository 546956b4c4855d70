#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports of its top turned into plain wires, for an equivalence
check against a reference that lacks them (the scan outputs). Usage: drop_outputs.py IN OUT PORT..."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(");")
header = text[:header_end]
for port in ports:
    header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), " ", header, count=1)
header = re.sub(r",\s*$", "", header.rstrip())
body = text[header_end:]
for port in ports:
    body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
    if count != 1:
        sys.exit(f"drop_outputs: no output {port} in {source}")
open(target, "w").write(header + body)
