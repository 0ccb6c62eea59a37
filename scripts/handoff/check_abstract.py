#!/usr/bin/env python3
import argparse
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


# Pins of the macro in a LEF abstract, {name: direction, use and shapes as
# (layer, rect)} in database units, and its size.
def read_lef(path, units):
    pins, size = {}, None
    pin, layer = None, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
        elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
            pin = None
        elif words[0] == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if pin:
                pins[pin]["shapes"].add((layer, tuple(round(float(value) * units) for value in words[1:5])))
    return pins, size


# Pins of a DEF's PINS section, each shape moved to its placement.
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                corners = [int(value) for value in words[index + 3:index + 5] + words[index + 7:index + 9]]
                shapes.append((words[index + 1], corners))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                turn = ORIENTATIONS[words[index + 5]]
                for layer, (x1, y1, x2, y2) in shapes:
                    (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                    pin["shapes"].add((layer, (min(ax, bx) + x - die[0], min(ay, by) + y - die[1],
                                               max(ax, bx) + x - die[0], max(ay, by) + y - die[1])))
                shapes = []
            index += 1
        pins[name] = pin
    return pins, units, (die[2] - die[0], die[3] - die[1])


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a LEF abstract with those of its DEF.")
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    arguments = parser.parse_args()

    def_pins, units, die = read_def(arguments.def_file)
    lef_pins, size = read_lef(arguments.lef, units)
    failures = []

    if size != die:
        failures.append(f"size {size} in the LEF, die {die} in the DEF (database units)")
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name}: in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name}: in the LEF only")

    shapes = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                failures.append(f"pin {name}: {key} {lef_pin[key]} in the LEF, {def_pin[key]} in the DEF")
        shapes += len(def_pin["shapes"])
        if lef_pin["shapes"] != def_pin["shapes"]:
            moved = sorted(lef_pin["shapes"] ^ def_pin["shapes"])
            failures.append(f"pin {name}: shapes differ, {moved[:4]} (layer, rect in database units)")
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} {arguments.lef}: {len(lef_pins)} pins against {len(def_pins)} in the DEF, "
          f"{shapes} shapes compared by layer and position, {len(failures)} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
