import re
import sys

# A SPEF without the first net that has a driver and two or more loads.
source, target = sys.argv[1:]
text = open(source).read()
for match in re.finditer(r"^\*D_NET .*?^\*END\n", text, re.M | re.S):
    connections = re.findall(r"^\*[IP] \S+ ([IOB])", match.group(0), re.M)
    if connections.count("I") >= 2 and "O" in connections:
        open(target, "w").write(text[:match.start()] + text[match.end():])
        break
else:
    sys.exit(f"handoff_net_dropped: no net with loads in {source}")
