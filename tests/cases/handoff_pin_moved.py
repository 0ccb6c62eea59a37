import re
import sys

# A LEF abstract with the shapes of one pin moved east by a distance in um.
source, target, pin, distance = sys.argv[1:]
text = open(source).read()
match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
if not match:
    sys.exit(f"handoff_pin_moved: no pin {pin} in {source}")


def moved(rect):
    x1, y1, x2, y2 = (float(value) for value in rect.group(1).split())
    step = float(distance)
    return f"RECT  {x1 + step:.3f} {y1:.3f} {x2 + step:.3f} {y2:.3f} ;"


block = re.sub(r"RECT\s+([-0-9. ]+?)\s*;", moved, match.group(0))
open(target, "w").write(text[:match.start()] + block + text[match.end():])
