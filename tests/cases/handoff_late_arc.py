import re
import sys

# A Liberty view whose clock-to-output delays of one pin are made later by a
# fixed amount, in every table of its rising_edge arcs.
source, target, pin, extra = sys.argv[1:]
text = open(source).read()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"handoff_late_arc: no pin {pin} in {source}")
end = text.find('pin("', start + 1)
block = text[start:end]


def later(match):
    values = ",".join(f"{float(value) + float(extra):.2f}" for value in match.group(1).split(","))
    return f'"{values}"'


def later_tables(arc):
    if "timing_type : rising_edge" not in arc:
        return arc
    return re.sub(r"(cell_(?:rise|fall)\([^)]*\) \{.*?\})",
                  lambda table: re.sub(r'"([-0-9.,]+)"', later, table.group(1)), arc, flags=re.S)


changed = re.sub(r"timing\(\) \{.*?\n      \}", lambda arc: later_tables(arc.group(0)), block, flags=re.S)
if changed == block:
    sys.exit(f"handoff_late_arc: pin {pin} has no rising_edge arc")
open(target, "w").write(text[:start] + changed + text[end:])
