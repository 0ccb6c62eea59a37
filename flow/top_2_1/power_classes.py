import csv
import re
import sys
from collections import Counter

CLASSES = [
    ("hold cells", lambda name, cell: name.startswith("hold")),
    ("repeaters", lambda name, cell: re.match(r"(rebuffer|load_slew|max_length|input\d|output\d|split|wire|remap)", name)),
    ("clock tree", lambda name, cell: re.match(r"(clk|clkbuf|clkload|delaybuf)", name)),
    ("logic and registers", lambda name, cell: True),
]


def classify(path):
    power = Counter()
    for row in csv.DictReader(open(path), delimiter="\t"):
        name, cell = row["instance"], row["cell"]
        if cell == "dfe_lane" or cell.startswith(("fakeregfile", "DECAP", "FILLER", "TAPCELL")):
            continue
        for label, test in CLASSES:
            if test(name, cell):
                power[label] += float(row["total_w"]) * 1e3
                break
    return power


runs = [(label, classify(path)) for label, path in (argument.split("=", 1) for argument in sys.argv[1:])]
print("%-22s" % "class" + "".join("%12s" % label for label, _ in runs))
for label, _ in CLASSES + [("own cells", None)]:
    values = [sum(power.values()) if label == "own cells" else power[label] for _, power in runs]
    print("%-22s" % label + "".join("%9.2f mW" % value for value in values))
