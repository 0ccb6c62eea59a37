#!/usr/bin/env python3
import re
import sys

# A Liberty view in which one input pin gains a setup arc to another clock,
# a copy of its first setup arc with the related pin changed.
source, target, pin, clock = sys.argv[1:]
text = open(source).read()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"regbus_case: no pin {pin} in {source}")
end = text.find('pin("', start + 1)
block = text[start:end]
arc = re.search(r"\n(\s*)timing\(\) \{.*?\n\1\}", block, re.S)
while arc and "timing_type : setup_rising" not in arc.group(0):
    arc = re.compile(r"\n(\s*)timing\(\) \{.*?\n\1\}", re.S).search(block, arc.end())
if not arc:
    sys.exit(f"regbus_case: pin {pin} has no setup arc")
copy = re.sub(r'related_pin : "[^"]+"', f'related_pin : "{clock}"', arc.group(0))
changed = block[:arc.end()] + copy + block[arc.end():]
open(target, "w").write(text[:start] + changed + text[end:])
print(f"regbus_case: {pin} of {target} has a setup arc to {clock}")
