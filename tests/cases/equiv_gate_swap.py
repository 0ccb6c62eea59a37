import re
import sys

# A deliberate fault for the equivalence check: the first AND2 cell of the
# netlist becomes an OR2 with the same pins.
source, target = sys.argv[1:]
text = open(source).read()
text, count = re.subn(r"\bAND2x2_ASAP7_75t_(L|SL|R)\b", r"OR2x2_ASAP7_75t_\1", text, count=1)
if count != 1:
    sys.exit(f"equiv_gate_swap: no AND2x2 cell in {source}")
open(target, "w").write(text)
