import re
import sys

# A netlist whose bus port loses its top bit in the declaration.
source, target, port = sys.argv[1:]
text = open(source).read()
text, count = re.subn(rf"\b(input|output)\s*\[(\d+):(\d+)\]\s*{re.escape(port)};",
                      lambda match: f"{match.group(1)} [{int(match.group(2)) - 1}:{match.group(3)}] {port};",
                      text, count=1)
if count != 1:
    sys.exit(f"handoff_port_narrowed: no bus port {port} in {source}")
open(target, "w").write(text)
