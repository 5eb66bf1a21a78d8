#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports of its top turned into plain wires."""
import re
import sys

source, target, top, *names = sys.argv[1:]
text = open(source).read()
start = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
if not start:
    sys.exit(f"{source}: no module {top}")
end = text.index(");", start.end())
ports = [port.strip() for port in text[start.end():end].split(",")]
kept = [port for port in ports if port not in names]
if len(kept) + len(names) != len(ports):
    sys.exit(f"{source}: {top} lacks a port among {' '.join(names)}")
body_end = text.index("endmodule", end)
body = text[end:body_end]
for name in names:
    body, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"wire\1{name};", body)
    if count != 1:
        sys.exit(f"{source}: no single output declaration of {name}")
text = text[:start.end()] + ", ".join(kept) + body + text[body_end:]
open(target, "w").write(text)
