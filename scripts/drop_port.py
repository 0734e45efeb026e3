#!/usr/bin/env python3
# Drop output ports from a netlist
#
# Usage: drop_port.py IN.v OUT.v MODULE PORT...
# Each named output of MODULE becomes an internal wire, so that an equivalence
# check can compare a netlist with scan chains against RTL that has none.

import re
import sys

source, target, module, *ports = sys.argv[1:]
text = open(source).read()

header = re.search(r"module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"drop_port: module {module} not found in {source}")

names = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in names if name not in ports]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"drop_port: {', '.join(missing)} not ports of {module}")

body_start = header.end()
body_end = text.index("endmodule", body_start)
body = text[body_start:body_end]
for port in ports:
    body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                          lambda match: "wire" + (match.group(1) or "") + " " + port + ";", body)
    if count != 1:
        sys.exit(f"drop_port: no single output declaration of {port}")

text = (text[:header.start()] + f"module {module} (" + ", ".join(kept) + ");" + body + text[body_end:])
open(target, "w").write(text)
print(f"drop_port: {module}: dropped {', '.join(ports)}")
