#!/usr/bin/env python3
import re
import sys

# The netlist with one flop's SI moved onto the net of its D pin, as if a
# connection meant for D had been made on SI.
source, target, flop = sys.argv[1:4]
text = open(source).read()
pattern = re.compile(r"(\s" + re.escape(flop) + r"\s*\()(.*?)(\);)", re.S)
found = pattern.search(text)
if not found:
    sys.exit(f"no instance {flop} in {source}")
body = found.group(2)
data = re.search(r"\.D\(([^)]*)\)", body)
scan = re.search(r"\.SI\(([^)]*)\)", body)
if not data or not scan:
    sys.exit(f"{flop} has no D or SI connection in {source}")
body = body.replace(scan.group(0), f".SI({data.group(1)})")
open(target, "w").write(text[:found.start(2)] + body + text[found.end(2):])
print(f"{flop}: SI moved from {scan.group(1)} to {data.group(1)} in {target}")
