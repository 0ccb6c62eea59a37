import re
import sys

# Ties the scan enable of the first scan flop in a lane netlist low, which
# must break the shift of its chain.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flop = re.search(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S)
if not flop:
    sys.exit(f"no scan flop in {source}")
pins, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"{flop.group(1)} has no SE pin")
open(target, "w").write(text[:flop.start(2)] + pins + text[flop.end(2):])
print(f"scan enable of {flop.group(1)} tied low in {target}")
