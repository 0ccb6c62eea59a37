#!/usr/bin/env python3
"""Compares the outline and pins of two LEF abstracts of one macro."""
import argparse
import re
import sys


def macro(path):
    text = open(path).read()
    match = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path} has no MACRO section")
    name, body = match.groups()
    outline = {}
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        found = re.search(rf"^  {key} (.*?) ;$", body, re.M)
        outline[key] = " ".join(found.group(1).split()) if found else None
    pins = {}
    for pin, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        fields = {}
        for key in ("DIRECTION", "USE", "SHAPE"):
            found = re.search(rf"^    {key} (.*?) ;$", block, re.M)
            fields[key] = found.group(1).strip() if found else None
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]):
                shapes.append((layer, words[0], tuple(round(float(value), 4) for value in words[1:])))
        fields["shapes"] = sorted(shapes)
        pins[pin] = fields
    return name, outline, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="the LEF whose pins and outline must be kept")
    parser.add_argument("candidate")
    args = parser.parse_args()

    failures = 0

    def item(passed, text):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        failures += not passed

    try:
        reference = macro(args.reference)
        candidate = macro(args.candidate)
    except (OSError, ValueError) as error:
        print(f"FAIL lef: {error}")
        return 1

    item(reference[0] == candidate[0], f"macro name: {candidate[0]} (reference {reference[0]})")
    for key, value in reference[1].items():
        item(candidate[1][key] == value, f"outline {key}: {candidate[1][key]} (reference {value})")

    kept = 0
    for pin, fields in reference[2].items():
        other = candidate[2].get(pin)
        if other is None:
            item(False, f"pin {pin}: missing from {args.candidate}")
            continue
        changed = [key for key in ("DIRECTION", "USE", "SHAPE") if other[key] != fields[key]]
        if changed:
            item(False, f"pin {pin}: " + ", ".join(f"{key} {other[key]} (reference {fields[key]})" for key in changed))
        elif other["shapes"] != fields["shapes"]:
            item(False, f"pin {pin}: shapes differ, {len(other['shapes'])} against {len(fields['shapes'])} "
                        f"in the reference, first {other['shapes'][:1]} against {fields['shapes'][:1]}")
        else:
            kept += 1
    for pin in sorted(set(candidate[2]) - set(reference[2])):
        item(False, f"pin {pin}: not in {args.reference}")
    print(f"lef pins: {kept} of {len(reference[2])} pins kept, obstructions not compared")
    print(f"lef: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
